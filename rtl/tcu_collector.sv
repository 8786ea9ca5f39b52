module tcu_collector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              run_active,
  input  logic [7:0]        tile_enable,
  input  logic              last_slot_start,
  input  logic [7:0]        tile_res_valid,
  input  logic [7:0][127:0] tile_res_data,
  input  logic [7:0]        tile_res_overwrite,
  output logic [7:0]        tile_res_ready,
  output logic [255:0]      result_data,
  output logic              result_last,
  output logic              result_valid,
  input  logic              result_ready,
  output logic              drain_credit,
  output logic              group_sent,
  output logic              result_overwrite
);

  logic              collector_clk;
  logic              gate_enable;
  logic              sent_q;
  logic              overwrite_any_q;
  logic [7:0]        not_empty;
  logic [7:0][127:0] head;
  logic [7:0]        captured;
  logic [7:0]        overwrite;
  logic [7:0]        overwrite_pending;
  logic              row_taken;
  logic              group_captured;

  // kept open until the event pulses have cleared
  assign gate_enable = run_active | sent_q | overwrite_any_q | (|overwrite_pending) | !rst_n;

  // The other gates of the collector take the ungated clock with this enable in theirs, so that their
  // registers see only the edges of collector_clk without a second gate level in the tree.
  tcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (collector_clk)
  );

  // Tiles of columns 2 and 3 sit too far from the buffers for one cycle, so their beats and their
  // ready take one more register each way, and their buffers count two more edges in flight.
  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int HOPS = (t >= 4) ? 1 : 0;

    logic         valid_q;
    logic [127:0] data_q;
    logic         overwrite_q;
    logic         ready_q;
    logic         arrive_valid;
    logic [127:0] arrive_data;
    logic         arrive_overwrite;
    logic         grant;
    logic         ready;
    logic         write_valid;
    logic [3:0]   count_q;

    // spine registers beside the tile
    always_ff @(posedge collector_clk) begin
      if (!rst_n) begin
        valid_q     <= 1'b0;
        overwrite_q <= 1'b0;
        ready_q     <= 1'b0;
      end else begin
        valid_q     <= tile_res_valid[t];
        overwrite_q <= tile_res_overwrite[t];
        ready_q     <= ready;
      end
    end

    logic data_clk;

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((tile_res_valid[t] | !rst_n) & gate_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= tile_res_data[t];
    end

    assign tile_res_ready[t] = ready_q;

    if (HOPS == 1) begin : g_hop
      logic         hop_valid_q;
      logic [127:0] hop_data_q;
      logic         hop_overwrite_q;
      logic         hop_ready_q;
      logic         hop_clk;

      always_ff @(posedge collector_clk) begin
        if (!rst_n) begin
          hop_valid_q     <= 1'b0;
          hop_overwrite_q <= 1'b0;
          hop_ready_q     <= 1'b0;
        end else begin
          hop_valid_q     <= valid_q;
          hop_overwrite_q <= overwrite_q;
          hop_ready_q     <= grant;
        end
      end

      tcu_clock_gate u_hop_gate (
        .clk         (clk),
        .enable      ((valid_q | !rst_n) & gate_enable),
        .test_enable (scan_en),
        .gated_clk   (hop_clk)
      );

      always_ff @(posedge hop_clk) begin
        hop_data_q <= data_q;
      end

      assign arrive_valid         = hop_valid_q;
      assign arrive_data          = hop_data_q;
      assign arrive_overwrite     = hop_overwrite_q;
      assign ready                = hop_ready_q;
      assign overwrite_pending[t] = overwrite_q | hop_overwrite_q;
    end else begin : g_direct
      assign arrive_valid         = valid_q;
      assign arrive_data          = data_q;
      assign arrive_overwrite     = overwrite_q;
      assign ready                = grant;
      assign overwrite_pending[t] = overwrite_q;
    end

    assign write_valid = arrive_valid & tile_enable[t];

    // in flight: the grant register, the hops, ready_q, the tile's res_ready and res_valid registers, valid_q
    tcu_capture_buffer #(
      .DEPTH (4),
      .LOOP  (5 + 2 * HOPS)
    ) u_buffer (
      .clk          (clk),
      .clock_enable (gate_enable),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_valid  (write_valid),
      .write_data   (arrive_data),
      .pop          (row_taken & tile_enable[t]),
      .not_empty    (not_empty[t]),
      .head         (head[t]),
      .ready        (grant)
    );

    // beats of the oldest group that has not been captured whole
    always_ff @(posedge collector_clk) begin
      if (!rst_n) begin
        count_q <= 4'd0;
      end else if (group_captured) begin
        count_q <= {3'd0, write_valid};
      end else if (write_valid) begin
        count_q <= count_q + 4'd1;
      end
    end

    assign captured[t]  = !tile_enable[t] | (count_q == 4'd8);
    assign overwrite[t] = arrive_overwrite & tile_enable[t];
  end

  // drain credit, withheld from the start of a group's last slot until that group is captured whole
  logic expect_q;

  assign group_captured = expect_q & (&captured);

  always_ff @(posedge collector_clk) begin
    if (!rst_n) begin
      expect_q <= 1'b0;
    end else if (last_slot_start) begin
      expect_q <= 1'b1;
    end else if (group_captured) begin
      expect_q <= 1'b0;
    end
  end

  assign drain_credit = !expect_q;

  // result beats, row by row, beat j from tiles 2j and 2j+1
  logic [1:0]   beat_q;
  logic [2:0]   row_q;
  logic [8:0]   released_q;
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         take;

  // with no tile enabled a group's zero beats wait until its last slot has started
  assign beat_valid = (tile_enable == 8'd0) ? (released_q != 9'd0) : (&(not_empty | ~tile_enable));
  assign beat_last  = (row_q == 3'd7) & (beat_q == 2'd3);
  assign row_taken  = take & (beat_q == 2'd3);

  always_comb begin
    beat_data = 256'd0;
    for (int j = 0; j < 4; j++) begin
      if (beat_q == 2'(j)) begin
        beat_data = {head[2 * j + 1] & {128{tile_enable[2 * j + 1]}}, head[2 * j] & {128{tile_enable[2 * j]}}};
      end
    end
  end

  always_ff @(posedge collector_clk) begin
    if (!rst_n) begin
      beat_q     <= 2'd0;
      row_q      <= 3'd0;
      released_q <= 9'd0;
    end else begin
      if (take) begin
        beat_q <= beat_q + 2'd1;
      end
      if (row_taken) begin
        row_q <= row_q + 3'd1;
      end
      released_q <= released_q + {8'd0, group_captured} - {8'd0, take & beat_last};
    end
  end

  // two result slots used in turn
  // result_ready arrives too late to fan out to the slots' data inputs, so only the read pointer, the
  // full flags and sent_q see it.
  logic              write_pointer_q;
  logic              read_pointer_q;
  logic [1:0]        slot_full;
  logic [1:0][255:0] slot_data;
  logic [1:0]        slot_last;
  logic              accepted;

  assign take     = beat_valid & !slot_full[write_pointer_q];
  assign accepted = result_valid & result_ready;

  always_ff @(posedge collector_clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
    end else begin
      if (take) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (accepted) begin
        read_pointer_q <= !read_pointer_q;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         load;
    logic         unload;
    logic         full_q;
    logic [255:0] data_q;
    logic         last_q;
    logic         slot_clk;

    assign load   = take & (write_pointer_q == 1'(s));
    assign unload = accepted & (read_pointer_q == 1'(s));

    always_ff @(posedge collector_clk) begin
      if (!rst_n) begin
        full_q <= 1'b0;
      end else if (load) begin
        full_q <= 1'b1;
      end else if (unload) begin
        full_q <= 1'b0;
      end
    end

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load | !rst_n) & gate_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        last_q <= 1'b0;
      end else begin
        last_q <= beat_last;
      end
    end

    always_ff @(posedge slot_clk) begin
      data_q <= beat_data;
    end

    assign slot_full[s] = full_q;
    assign slot_data[s] = data_q;
    assign slot_last[s] = last_q;
  end

  assign result_valid = slot_full[read_pointer_q];
  assign result_data  = read_pointer_q ? slot_data[1] : slot_data[0];
  assign result_last  = read_pointer_q ? slot_last[1] : slot_last[0];

  // events for the sequencer and the error register
  always_ff @(posedge collector_clk) begin
    if (!rst_n) begin
      sent_q          <= 1'b0;
      overwrite_any_q <= 1'b0;
    end else begin
      sent_q          <= accepted & result_last;
      overwrite_any_q <= |overwrite;
    end
  end

  assign group_sent       = sent_q;
  assign result_overwrite = overwrite_any_q;

endmodule
