module tcu_broadcast (
  input  logic              clk,
  input  logic              weight_clk,
  input  logic              weight_gate_enable,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        tile_enable,
  input  logic              act_request_valid,
  input  logic              act_request_bank,
  input  logic [2:0]        act_request_row,
  input  logic              act_request_first,
  input  logic              act_request_last,
  input  logic [255:0]      bank0_data,
  input  logic [7:0]        bank0_scale,
  input  logic [255:0]      bank1_data,
  input  logic [7:0]        bank1_scale,
  input  logic              wgt_request_valid,
  input  logic [767:0]      wgt_data,
  output logic [3:0]        column_valid,
  output logic [3:0][255:0] column_data,
  output logic [3:0][7:0]   column_scale,
  output logic [3:0][2:0]   column_row,
  output logic [3:0]        column_first,
  output logic [3:0]        column_last,
  output logic [7:0]        tile_wgt_valid,
  output logic [7:0][95:0]  tile_wgt_data
);

  // controls follow the read through the macro input register, the macro and the read register
  logic [2:0]      act_valid_q;
  logic [2:0]      act_bank_q;
  logic [2:0][2:0] act_row_q;
  logic [2:0]      act_first_q;
  logic [2:0]      act_last_q;
  logic [2:0]      wgt_valid_q;

  always_ff @(posedge weight_clk) begin
    if (!rst_n) begin
      act_valid_q <= 3'd0;
      wgt_valid_q <= 3'd0;
    end else begin
      act_valid_q <= {act_valid_q[1:0], act_request_valid};
      wgt_valid_q <= {wgt_valid_q[1:0], wgt_request_valid};
    end
  end

  always_ff @(posedge weight_clk) begin
    act_bank_q  <= {act_bank_q[1:0], act_request_bank};
    act_row_q   <= {act_row_q[1:0], act_request_row};
    act_first_q <= {act_first_q[1:0], act_request_first};
    act_last_q  <= {act_last_q[1:0], act_request_last};
  end

  // broadcast root beside the banks
  logic         root_clk;
  logic         root_valid_q;
  logic [255:0] root_data_q;
  logic [7:0]   root_scale_q;
  logic [2:0]   root_row_q;
  logic         root_first_q;
  logic         root_last_q;

  always_ff @(posedge weight_clk) begin
    if (!rst_n) begin
      root_valid_q <= 1'b0;
    end else begin
      root_valid_q <= act_valid_q[2];
    end
  end

  // The gates here take the ungated clock and include the weight gate's enable, so that their
  // registers see only the edges of weight_clk without a second gate level in the tree.
  tcu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      ((act_valid_q[2] | !rst_n) & weight_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_data_q  <= act_bank_q[2] ? bank1_data : bank0_data;
    root_scale_q <= act_bank_q[2] ? bank1_scale : bank0_scale;
    root_row_q   <= act_row_q[2];
    root_first_q <= act_first_q[2];
    root_last_q  <= act_last_q[2];
  end

  // column repeaters, one per pair of tiles
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic         column_load;
    logic         column_clk;
    logic         valid_q;
    logic [255:0] data_q;
    logic [7:0]   scale_q;
    logic [2:0]   row_q;
    logic         first_q;
    logic         last_q;

    assign column_load = root_valid_q & (tile_enable[2 * c] | tile_enable[2 * c + 1]);

    always_ff @(posedge weight_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= column_load;
      end
    end

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((column_load | !rst_n) & weight_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      data_q  <= root_data_q;
      scale_q <= root_scale_q;
      row_q   <= root_row_q;
      first_q <= root_first_q;
      last_q  <= root_last_q;
    end

    assign column_valid[c] = valid_q;
    assign column_data[c]  = data_q;
    assign column_scale[c] = scale_q;
    assign column_row[c]   = row_q;
    assign column_first[c] = first_q;
    assign column_last[c]  = last_q;
  end

  // two weight registers per tile, the first beside the buffers and the second beside the tile
  for (genvar t = 0; t < 8; t++) begin : g_weight
    logic        near_load;
    logic        near_clk;
    logic        near_valid_q;
    logic [95:0] near_data_q;
    logic        far_clk;
    logic        far_valid_q;
    logic [95:0] far_data_q;

    assign near_load = wgt_valid_q[2] & tile_enable[t];

    always_ff @(posedge weight_clk) begin
      if (!rst_n) begin
        near_valid_q <= 1'b0;
        far_valid_q  <= 1'b0;
      end else begin
        near_valid_q <= near_load;
        far_valid_q  <= near_valid_q;
      end
    end

    tcu_clock_gate u_near_gate (
      .clk         (clk),
      .enable      ((near_load | !rst_n) & weight_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_data_q <= wgt_data[96 * t +: 96];
    end

    tcu_clock_gate u_far_gate (
      .clk         (clk),
      .enable      ((near_valid_q | !rst_n) & weight_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_data_q <= near_data_q;
    end

    assign tile_wgt_valid[t] = far_valid_q;
    assign tile_wgt_data[t]  = far_data_q;
  end

endmodule
