`timescale 1ns / 1ps

module bist_gate_tb;

  // registers and fields
  localparam logic [7:0]  ID = 8'h00;
  localparam logic [7:0]  COMMAND = 8'h02;
  localparam logic [7:0]  STATUS = 8'h03;
  localparam logic [7:0]  ERROR = 8'h04;
  localparam logic [7:0]  BIST_FAIL = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'hDAB4_7C01;
  localparam logic [31:0] BIST_START = 32'h2;
  localparam int          BIST_BUSY = 5;
  localparam int          BIST_DONE = 6;
  localparam int          BIST_PASS = 7;
  localparam int          MACROS = 12;

  localparam int BIST_CYCLES = 5125;
  localparam int ACK_LIMIT = 64;

  // A whole access, up to the fall of its acknowledge, takes about 7 reg_clk cycles. The start is
  // performed in the core up to one access before its acknowledge is seen, and BIST_DONE is seen up to
  // two accesses after it is set, so the count from the acknowledge is held within that window.
  localparam int ACCESS_CYCLES = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         s_act_axis_tready;
  logic         s_wgt_axis_tready;
  logic [255:0] m_res_axis_tdata;
  logic         m_res_axis_tlast;
  logic         m_res_axis_tvalid;
  logic [39:0]  scan_out;

  always #0.5 clk = !clk;

  // reg_clk starts off the core clock's edges, as the two clocks are asynchronous
  initial begin
    #0.37;
    forever #2.5 reg_clk = !reg_clk;
  end

  dabke_tcu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .s_act_axis_tdata  (256'd0),
    .s_act_axis_tuser  (8'd0),
    .s_act_axis_tlast  (1'b0),
    .s_act_axis_tvalid (1'b0),
    .s_act_axis_tready (s_act_axis_tready),
    .s_wgt_axis_tdata  (256'd0),
    .s_wgt_axis_tlast  (1'b0),
    .s_wgt_axis_tvalid (1'b0),
    .s_wgt_axis_tready (s_wgt_axis_tready),
    .m_res_axis_tdata  (m_res_axis_tdata),
    .m_res_axis_tlast  (m_res_axis_tlast),
    .m_res_axis_tvalid (m_res_axis_tvalid),
    .m_res_axis_tready (1'b1),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (40'd0),
    .scan_out          (scan_out)
  );

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic stop(input string message);
    $display("BIST GATE ERROR %s", message);
    $fatal(1, "bist gate bench stopped");
  endtask

  task automatic wait_for_ack(input logic level, input logic [7:0] address);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) stop($sformatf("reg_ack not %b at address 0x%02h", level, address));
    end
  endtask

  // register port, driven on the falling edge of reg_clk so that no input moves on a sampling edge
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_for_ack(1'b1, address);
    value = reg_rdata;
    reg_req = 1'b0;
    wait_for_ack(1'b0, address);
  endtask

  function automatic string failing_macros(input logic [31:0] fail);
    string text;
    text = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      if (fail[macro]) text = {text, $sformatf(" %0d", macro)};
    end
    return text;
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] fail;
    longint      started;
    longint      elapsed;
    logic        busy_seen;

    $display("tiles: idle stand-in with every output low, because BIST does not reach the tiles");

    // both resets, twice their minimum length
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // state after reset
    access(1'b0, ID, 32'h0, value);
    if (value !== ID_VALUE) stop($sformatf("ID reads 0x%08h", value));
    access(1'b0, STATUS, 32'h0, status);
    if (status !== 32'h0) stop($sformatf("STATUS reads 0x%08h after reset", status));
    access(1'b0, BIST_FAIL, 32'h0, fail);
    if (fail !== 32'h0) stop($sformatf("BIST_FAIL reads 0x%08h after reset", fail));

    // start
    access(1'b1, COMMAND, BIST_START, value);
    started = cycle;
    if (value !== 32'h0) stop($sformatf("the BIST_START write returned 0x%08h", value));
    $display("BIST_START acknowledged at cycle %0d", started);

    // poll until done
    busy_seen = 1'b0;
    do begin
      access(1'b0, STATUS, 32'h0, status);
      busy_seen |= status[BIST_BUSY];
      if (cycle - started > 4 * BIST_CYCLES) stop($sformatf("no BIST_DONE %0d cycles after BIST_START", 4 * BIST_CYCLES));
    end while (status[BIST_DONE] !== 1'b1);
    elapsed = cycle - started;
    $display("STATUS 0x%08h, BIST_DONE seen %0d cycles after BIST_START was acknowledged", status, elapsed);

    // result
    access(1'b0, ERROR, 32'h0, value);
    access(1'b0, BIST_FAIL, 32'h0, fail);
    $display("ERROR 0x%08h, BIST_FAIL 0x%08h", value, fail);
    if (!busy_seen) stop("BIST_BUSY never read as 1");
    if (status[BIST_BUSY] !== 1'b0) stop("BIST_BUSY still set with BIST_DONE");
    if (status[4:0] !== 5'b0) stop("BIST left a run armed, an image or a bank");
    if (value !== 32'h0) stop("ERROR set by BIST_START while idle");
    if (fail[31:MACROS] !== '0) stop("BIST_FAIL has a bit above the last macro");
    if (status[BIST_PASS] !== (fail == 32'h0)) stop("BIST_PASS disagrees with BIST_FAIL");
    if (elapsed < BIST_CYCLES - ACCESS_CYCLES || elapsed > BIST_CYCLES + 2 * ACCESS_CYCLES)
      stop($sformatf("BIST_DONE after %0d cycles against %0d", elapsed, BIST_CYCLES));

    if (fail == 32'h0) begin
      $display("BIST GATE PASS");
    end else begin
      $display("BIST GATE FAIL macro%s", failing_macros(fail));
    end
    $finish;
  end

  initial begin
    #100us;
    stop("watchdog at 100 us");
  end

endmodule
