module tcu_capture_buffer #(
  parameter int DEPTH = 4,
  parameter int LOOP = 5
) (
  input  logic         clk,
  input  logic         clock_enable = 1'b1,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         pop,
  output logic         not_empty,
  output logic [127:0] head,
  output logic         ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SUM_BITS = $clog2(DEPTH + LOOP + 1);

  logic [DEPTH-1:0][127:0] entry;
  logic [DEPTH-1:0]        write_select_q;
  logic [DEPTH-1:0]        read_select_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [LOOP-1:0]         grant_q;
  logic [SUM_BITS-1:0]     reserved;
  logic                    buffer_clk;

  // buffer clock gate
  // The collector passes its own gate's enable. Left unconnected, the port keeps the gate open, so the
  // buffer also runs alone on a free clock.
  tcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // entries, with one-hot pointers so that the head is a plain and-or select
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    tcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (((write_valid & write_select_q[i]) | !rst_n) & clock_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry[i] = data_q;
  end

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q  <= DEPTH'(1);
      count_q        <= '0;
    end else begin
      if (write_valid) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_q + COUNT_BITS'(write_valid) - COUNT_BITS'(pop);
    end
  end

  always_comb begin
    head = 128'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {128{read_select_q[i]}});
    end
  end

  assign not_empty = (count_q != '0);

  // A grant becomes a write LOOP edges later, so every grant of the last LOOP cycles holds an entry.
  // The oldest one is written or expires on the coming edge, and a pop frees its entry on that edge.
  always_comb begin
    reserved = SUM_BITS'(count_q);
    for (int i = 0; i < LOOP; i++) begin
      reserved = reserved + SUM_BITS'(grant_q[i]);
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= {grant_q[LOOP-2:0], reserved < SUM_BITS'(DEPTH) + SUM_BITS'(pop)};
    end
  end

  assign ready = grant_q[0];

  // The check starts once a reset has been seen, because the state before the first reset is
  // arbitrary. The flag has no load outside the assertion and is removed with it in synthesis.
  bit reset_seen = 1'b0;

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      capture_overflow: assert (!(write_valid && count_q == COUNT_BITS'(DEPTH) && !pop));
    end
  end

endmodule
