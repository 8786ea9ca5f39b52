module dabke_tcu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [255:0] s_act_axis_tdata,
  input  logic [7:0]   s_act_axis_tuser,
  input  logic         s_act_axis_tlast,
  input  logic         s_act_axis_tvalid,
  output logic         s_act_axis_tready,
  input  logic [255:0] s_wgt_axis_tdata,
  input  logic         s_wgt_axis_tlast,
  input  logic         s_wgt_axis_tvalid,
  output logic         s_wgt_axis_tready,
  output logic [255:0] m_res_axis_tdata,
  output logic         m_res_axis_tlast,
  output logic         m_res_axis_tvalid,
  input  logic         m_res_axis_tready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // reset synchronizers
  logic core_reset_n;
  logic register_reset_n;

  tcu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  tcu_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (register_reset_n)
  );

  // unit reset registers
  // Each unit takes the core reset one cycle after the synchronizer from a register of its own, placed
  // with the unit, so that no single flop drives the reset across the spine. The attribute stands on
  // the process, since synthesis merges equal registers and a kept wire only keeps its name.
  logic regs_reset_n;
  logic bist_reset_n;
  logic sequencer_reset_n;
  logic act_loader_reset_n;
  logic wgt_loader_reset_n;
  logic wgt_buffer_reset_n;
  logic broadcast_reset_n;
  logic collector_reset_n;
  logic [1:0] bank_reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    regs_reset_n <= core_reset_n;
    bist_reset_n <= core_reset_n;
    sequencer_reset_n <= core_reset_n;
    act_loader_reset_n <= core_reset_n;
    wgt_loader_reset_n <= core_reset_n;
    wgt_buffer_reset_n <= core_reset_n;
    broadcast_reset_n <= core_reset_n;
    collector_reset_n <= core_reset_n;
  end

  // the two bits of one kept vector register still came out as one flop
  for (genvar b = 0; b < 2; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_reset_n[b] <= core_reset_n;
    end
  end

  // register file
  logic [4:0]  k_blocks_m1;
  logic [7:0]  row_groups_m1;
  logic [7:0]  tile_enable;
  logic        start;
  logic        bist_start;
  logic        config_write;
  logic        armed;
  logic        busy;
  logic        image_ready;
  logic [1:0]  bank_full;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [11:0] bist_fail;
  logic        image_length_error;
  logic        group_length_error;
  logic        result_overwrite;

  tcu_regs u_regs (
    .clk                (clk),
    .rst_n              (regs_reset_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (register_reset_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .k_blocks_m1        (k_blocks_m1),
    .row_groups_m1      (row_groups_m1),
    .tile_enable        (tile_enable),
    .start              (start),
    .bist_start         (bist_start),
    .config_write       (config_write),
    .armed              (armed),
    .busy               (busy),
    .image_ready        (image_ready),
    .bank_full          (bank_full),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail          (bist_fail),
    .image_length_error (image_length_error),
    .group_length_error (group_length_error),
    .result_overwrite   (result_overwrite)
  );

  // memory test
  logic        bist_active;
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_checkerboard;
  logic        bist_invert;
  logic        bist_compare;
  logic        bist_expect_checkerboard;
  logic        bist_expect_invert;
  logic [11:0] bist_mismatch;

  tcu_bist u_bist (
    .clk                 (clk),
    .rst_n               (bist_reset_n),
    .scan_en             (scan_en),
    .start               (bist_start),
    .busy                (bist_busy),
    .done                (bist_done),
    .pass                (bist_pass),
    .fail                (bist_fail),
    .active              (bist_active),
    .mem_enable          (bist_enable),
    .mem_write           (bist_write),
    .mem_address         (bist_address),
    .pattern_checkerboard(bist_checkerboard),
    .pattern_invert      (bist_invert),
    .compare             (bist_compare),
    .expect_checkerboard (bist_expect_checkerboard),
    .expect_invert       (bist_expect_invert),
    .mismatch            (bist_mismatch)
  );

  logic restart;
  logic bist_hold;

  assign restart   = config_write | bist_start;
  assign bist_hold = bist_start | bist_busy | bist_active;

  // run control
  logic       run_end;
  logic       run_active;
  logic [7:0] run_tile_enable;
  logic       act_read_valid;
  logic       act_read_bank;
  logic [7:0] act_read_address;
  logic       act_read_first;
  logic       act_read_last;
  logic       wgt_read_valid;
  logic [7:0] wgt_read_row;
  logic       release_soon;
  logic       release_now;
  logic       last_slot_start;
  logic       drain_credit;
  logic       group_sent;

  tcu_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (sequencer_reset_n),
    .start            (start),
    .restart          (restart),
    .k_blocks_m1      (k_blocks_m1),
    .row_groups_m1    (row_groups_m1),
    .tile_enable      (tile_enable),
    .image_ready      (image_ready),
    .bank_full        (bank_full),
    .drain_credit     (drain_credit),
    .group_sent       (group_sent),
    .armed            (armed),
    .busy             (busy),
    .run_end          (run_end),
    .run_tile_enable  (run_tile_enable),
    .act_read_valid   (act_read_valid),
    .act_read_bank    (act_read_bank),
    .act_read_address (act_read_address),
    .act_read_first   (act_read_first),
    .act_read_last    (act_read_last),
    .wgt_read_valid   (wgt_read_valid),
    .wgt_read_row     (wgt_read_row),
    .release_soon     (release_soon),
    .release_now      (release_now),
    .last_slot_start  (last_slot_start)
  );

  assign run_active = armed | busy;

  // activation stream and banks
  logic         act_ready;
  logic [1:0]   act_write_valid;
  logic [7:0]   act_write_address;
  logic [255:0] act_write_data;
  logic [7:0]   act_write_scale;

  tcu_act_loader u_act_loader (
    .clk                (clk),
    .rst_n              (act_loader_reset_n),
    .scan_en            (scan_en),
    .stream_data        (s_act_axis_tdata),
    .stream_scale       (s_act_axis_tuser),
    .stream_last        (s_act_axis_tlast),
    .stream_valid       (s_act_axis_tvalid),
    .stream_ready       (act_ready),
    .k_blocks_m1        (k_blocks_m1),
    .restart            (restart),
    .bist_busy          (bist_hold),
    .release_soon       (release_soon),
    .release_now        (release_now),
    .release_bank       (act_read_bank),
    .bank_full          (bank_full),
    .group_length_error (group_length_error),
    .write_valid        (act_write_valid),
    .write_address      (act_write_address),
    .write_data         (act_write_data),
    .write_scale        (act_write_scale)
  );

  logic [1:0][255:0] bank_data;
  logic [1:0][7:0]   bank_scale;

  // a run with no tile enabled reads no activations
  logic act_read_used;

  assign act_read_used = act_read_valid & (run_tile_enable != 8'd0);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tcu_act_bank u_bank (
      .clk                      (clk),
      .rst_n                    (bank_reset_n[b]),
      .scan_en                  (scan_en),
      .write_valid              (act_write_valid[b]),
      .write_address            (act_write_address),
      .write_data               (act_write_data),
      .write_scale              (act_write_scale),
      .read_valid               (act_read_used & (act_read_bank == 1'(b))),
      .read_address             (act_read_address),
      .read_data                (bank_data[b]),
      .read_scale               (bank_scale[b]),
      .bist_active              (bist_active),
      .bist_enable              (bist_enable),
      .bist_write               (bist_write),
      .bist_address             (bist_address),
      .bist_checkerboard        (bist_checkerboard),
      .bist_invert              (bist_invert),
      .bist_compare             (bist_compare),
      .bist_expect_checkerboard (bist_expect_checkerboard),
      .bist_expect_invert       (bist_expect_invert),
      .mismatch                 (bist_mismatch[6 + 3 * b +: 3])
    );
  end

  // weight stream and buffers
  logic         wgt_ready;
  logic         wgt_write_valid;
  logic [1:0]   wgt_write_beat;
  logic [7:0]   wgt_write_row;
  logic [255:0] wgt_write_data;

  tcu_wgt_loader u_wgt_loader (
    .clk                (clk),
    .rst_n              (wgt_loader_reset_n),
    .scan_en            (scan_en),
    .stream_data        (s_wgt_axis_tdata),
    .stream_last        (s_wgt_axis_tlast),
    .stream_valid       (s_wgt_axis_tvalid),
    .stream_ready       (wgt_ready),
    .k_blocks_m1        (k_blocks_m1),
    .restart            (restart),
    .bist_busy          (bist_hold),
    .run_end            (run_end),
    .image_ready        (image_ready),
    .image_length_error (image_length_error),
    .write_valid        (wgt_write_valid),
    .write_beat         (wgt_write_beat),
    .write_row          (wgt_write_row),
    .write_data         (wgt_write_data)
  );

  logic         weight_clk;
  logic         weight_gate_enable;
  logic         buffer_active;
  logic [767:0] wgt_row_data;

  assign weight_gate_enable = run_active | wgt_write_valid | buffer_active | bist_active | !wgt_buffer_reset_n;

  tcu_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (weight_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  // The buffer and the broadcast clock their registers on weight_clk, and their own gates take clk
  // directly so that the tree has one gate level.
  tcu_wgt_buffer u_wgt_buffer (
    .clk                      (clk),
    .weight_clk               (weight_clk),
    .rst_n                    (wgt_buffer_reset_n),
    .scan_en                  (scan_en),
    .write_valid              (wgt_write_valid),
    .write_beat               (wgt_write_beat),
    .write_row                (wgt_write_row),
    .write_data               (wgt_write_data),
    .read_valid               (wgt_read_valid),
    .read_row                 (wgt_read_row),
    .tile_enable              (run_tile_enable),
    .read_data                (wgt_row_data),
    .active                   (buffer_active),
    .bist_active              (bist_active),
    .bist_enable              (bist_enable),
    .bist_write               (bist_write),
    .bist_address             (bist_address),
    .bist_checkerboard        (bist_checkerboard),
    .bist_invert              (bist_invert),
    .bist_compare             (bist_compare),
    .bist_expect_checkerboard (bist_expect_checkerboard),
    .bist_expect_invert       (bist_expect_invert),
    .mismatch                 (bist_mismatch[5:0])
  );

  // broadcast to the tiles
  logic [3:0]        column_valid;
  logic [3:0][255:0] column_data;
  logic [3:0][7:0]   column_scale;
  logic [3:0][2:0]   column_row;
  logic [3:0]        column_first;
  logic [3:0]        column_last;
  logic [7:0]        tile_wgt_valid;
  logic [7:0][95:0]  tile_wgt_data;

  tcu_broadcast u_broadcast (
    .clk                (clk),
    .weight_clk         (weight_clk),
    .weight_gate_enable (weight_gate_enable),
    .rst_n              (broadcast_reset_n),
    .scan_en            (scan_en),
    .tile_enable        (run_tile_enable),
    .act_request_valid  (act_read_valid),
    .act_request_bank   (act_read_bank),
    .act_request_row    (act_read_address[2:0]),
    .act_request_first  (act_read_first),
    .act_request_last   (act_read_last),
    .bank0_data         (bank_data[0]),
    .bank0_scale        (bank_scale[0]),
    .bank1_data         (bank_data[1]),
    .bank1_scale        (bank_scale[1]),
    .wgt_request_valid  (wgt_read_valid),
    .wgt_data           (wgt_row_data),
    .column_valid       (column_valid),
    .column_data        (column_data),
    .column_scale       (column_scale),
    .column_row         (column_row),
    .column_first       (column_first),
    .column_last        (column_last),
    .tile_wgt_valid     (tile_wgt_valid),
    .tile_wgt_data      (tile_wgt_data)
  );

  // results
  logic [7:0]        tile_res_valid;
  logic [7:0][127:0] tile_res_data;
  logic [7:0]        tile_res_ready;
  logic [7:0]        tile_res_overwrite;
  logic              result_valid;

  tcu_collector u_collector (
    .clk                (clk),
    .rst_n              (collector_reset_n),
    .scan_en            (scan_en),
    .run_active         (run_active),
    .tile_enable        (run_tile_enable),
    .last_slot_start    (last_slot_start),
    .tile_res_valid     (tile_res_valid),
    .tile_res_data      (tile_res_data),
    .tile_res_overwrite (tile_res_overwrite),
    .tile_res_ready     (tile_res_ready),
    .result_data        (m_res_axis_tdata),
    .result_last        (m_res_axis_tlast),
    .result_valid       (result_valid),
    .result_ready       (m_res_axis_tready),
    .drain_credit       (drain_credit),
    .group_sent         (group_sent),
    .result_overwrite   (result_overwrite)
  );

  // The stream handshakes are masked by the synchronizer output, which falls on the first edge of a
  // reset, and by the unit's own reset register, which rises one cycle after it.
  assign s_act_axis_tready = act_ready & core_reset_n & act_loader_reset_n;
  assign s_wgt_axis_tready = wgt_ready & core_reset_n & wgt_loader_reset_n;
  assign m_res_axis_tvalid = result_valid & core_reset_n & collector_reset_n;

  // tile reset pipeline
  logic       tile_reset_root_q;
  logic [3:0] column_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    tile_reset_root_q <= core_reset_n;
  end

  // The four column registers share one input and would be merged into one flop that reaches every
  // tile, so each is kept beside its own column.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic reset_q;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_q <= tile_reset_root_q;
    end

    assign column_reset[c] = reset_q;
  end

  // tiles, t = 2c + r for column c and row r
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic gate_enable_q;
    logic tile_clk;

    // The reset terms open the gate for the edge on which the tile's reset register takes the column's
    // reset, and keep it open for the edge on which it takes the release. Opened any earlier, a
    // disabled tile would run from its frozen state and take the column's rows before its reset acts.
    always_ff @(posedge clk) begin
      gate_enable_q <= (run_active & run_tile_enable[t]) | !tile_reset_root_q | !column_reset[t / 2];
    end

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable_q),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    tcu_tile u_tile (
      .clk           (tile_clk),
      .rst_n         (column_reset[t / 2]),
      .act_valid     (column_valid[t / 2]),
      .act_data      (column_data[t / 2]),
      .act_scale     (column_scale[t / 2]),
      .act_row       (column_row[t / 2]),
      .act_first     (column_first[t / 2]),
      .act_last      (column_last[t / 2]),
      .wgt_valid     (tile_wgt_valid[t]),
      .wgt_data      (tile_wgt_data[t]),
      .res_valid     (tile_res_valid[t]),
      .res_data      (tile_res_data[t]),
      .res_ready     (tile_res_ready[t]),
      .res_overwrite (tile_res_overwrite[t]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4 * t +: 4]),
      .scan_out      (scan_out[4 * t +: 4])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[39:32] = 8'd0;

endmodule
