`timescale 1ns/1ps

module dabke_tcu_tb;

  localparam int VECTOR_WORDS = 16384;
  localparam int MAX_ERRORS = 20;
  localparam logic [7:0] CASE_MARK = 8'hC5;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ERROR = 8'h04;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h05;

  localparam logic [31:0] ID_VALUE = 32'hDAB4_7C01;
  localparam logic [31:0] CONFIG_RESET = 32'h00FF_001F;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] BIST_START = 32'h2;

  localparam logic [31:0] ARMED = 32'h01;
  localparam logic [31:0] BUSY = 32'h02;
  localparam logic [31:0] IMAGE_READY = 32'h04;
  localparam logic [31:0] BANK0_FULL = 32'h08;
  localparam logic [31:0] BANK1_FULL = 32'h10;
  localparam logic [31:0] BIST_BUSY = 32'h20;
  localparam logic [31:0] BIST_DONE = 32'h40;
  localparam logic [31:0] BIST_PASS = 32'h80;
  localparam logic [31:0] RUN_STATE = ARMED | BUSY | IMAGE_READY | BANK0_FULL | BANK1_FULL;

  localparam logic [31:0] IMAGE_LENGTH = 32'h01;
  localparam logic [31:0] GROUP_LENGTH = 32'h02;
  localparam logic [31:0] COMMAND_REFUSED = 32'h04;
  localparam logic [31:0] CONFIG_REFUSED = 32'h08;

  localparam int BIST_CYCLES = 5124;

  // edges from the last beat of an image to the first result beat, for a one-slot run on every tile
  // that was armed with its bank full. eight of them are the preload.
  localparam int RUN_LATENCY = 35;

  localparam int RESET_CORE = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_BOTH = 2;
  localparam int SWEEP_STEPS = 50;
  localparam string RESET_NAMES[3] = '{"rst_n", "reg_rst_n", "both resets"};
  localparam string ACCESS_NAMES[3] = '{"read of CONFIG", "START", "CONFIG write"};
  localparam string OUTCOME_NAMES[2] = '{"held and acknowledged", "performed once and twice"};
  localparam real SWEEP_STEP_NS = 0.9;

  // A run's second slot is on the column registers 24 to 31 edges after its last image beat. rst_n falls
  // half a cycle after the edge given by the offset and the top's units are reset 4 edges after it, so
  // these offsets end the broadcast on each row of that slot.
  localparam int SLOT_SWEEP_FIRST = 20;
  localparam int SLOT_SWEEP_LAST = 27;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PERIODIC = 3;
  localparam int READY_INTERVAL = 6;

  // run options
  string test_name = "";
  int seed = 1;
  real clk_period = 1.0;
  real reg_period = 5.0;
  real reg_phase = 0.37;
  int errors = 0;
  bit running = 1'b1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [255:0] s_act_axis_tdata = '0;
  logic [7:0] s_act_axis_tuser = '0;
  logic s_act_axis_tlast = 1'b0;
  logic s_act_axis_tvalid = 1'b0;
  logic s_act_axis_tready;
  logic [255:0] s_wgt_axis_tdata = '0;
  logic s_wgt_axis_tlast = 1'b0;
  logic s_wgt_axis_tvalid = 1'b0;
  logic s_wgt_axis_tready;
  logic [255:0] m_res_axis_tdata;
  logic m_res_axis_tlast;
  logic m_res_axis_tvalid;
  logic m_res_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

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
    .s_act_axis_tdata  (s_act_axis_tdata),
    .s_act_axis_tuser  (s_act_axis_tuser),
    .s_act_axis_tlast  (s_act_axis_tlast),
    .s_act_axis_tvalid (s_act_axis_tvalid),
    .s_act_axis_tready (s_act_axis_tready),
    .s_wgt_axis_tdata  (s_wgt_axis_tdata),
    .s_wgt_axis_tlast  (s_wgt_axis_tlast),
    .s_wgt_axis_tvalid (s_wgt_axis_tvalid),
    .s_wgt_axis_tready (s_wgt_axis_tready),
    .m_res_axis_tdata  (m_res_axis_tdata),
    .m_res_axis_tlast  (m_res_axis_tlast),
    .m_res_axis_tvalid (m_res_axis_tvalid),
    .m_res_axis_tready (m_res_axis_tready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // sampled views, so that bench logic sees the values before each edge
  clocking core_cb @(posedge clk);
    input rst_n;
    input s_act_axis_tvalid, s_act_axis_tready;
    input s_wgt_axis_tvalid, s_wgt_axis_tready;
    input m_res_axis_tdata, m_res_axis_tlast, m_res_axis_tvalid, m_res_axis_tready;
  endclocking

  clocking reg_cb @(posedge reg_clk);
    input rst_n, reg_rst_n, reg_req, reg_ack, reg_rdata;
  endclocking

  function automatic void fail(string message);
    errors++;
    if (running && errors <= MAX_ERRORS) begin
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  // stopping the clocks ends the simulation, so that the verdict is the last line printed
  task automatic finish_bench();
    if (!running) begin
      return;
    end
    $display("%0d result beats checked, %0d activation and %0d weight beats sent", results_checked, act_taken,
             wgt_taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    running = 1'b0;
  endtask

  // test vectors
  logic [263:0] vectors [VECTOR_WORDS];

  typedef struct {
    int k_blocks;
    int row_groups;
    int tile_enable;
    int bank_count;
    int sequence_base;
    int image_base;
    int bank_base;
    int result_base;
  } case_t;

  case_t cases[$];

  task automatic load_cases(string path);
    int index;
    index = 0;
    $readmemh(path, vectors);
    while (index < VECTOR_WORDS && vectors[index][263:256] == CASE_MARK) begin
      case_t entry;
      entry.k_blocks = int'(vectors[index][15:0]);
      entry.row_groups = int'(vectors[index][31:16]);
      entry.tile_enable = int'(vectors[index][47:32]);
      entry.bank_count = int'(vectors[index][63:48]);
      if (entry.k_blocks < 1 || entry.k_blocks > 32 || entry.row_groups < 1 || entry.row_groups > 256
          || entry.tile_enable > 255 || entry.bank_count < 1) begin
        fail($sformatf("%s: bad case header at word %0d", path, index));
        break;
      end
      entry.sequence_base = index + 1;
      entry.image_base = entry.sequence_base + entry.row_groups;
      entry.bank_base = entry.image_base + 21 * entry.k_blocks;
      entry.result_base = entry.bank_base + 8 * entry.k_blocks * entry.bank_count;
      index = entry.result_base + 32 * entry.row_groups;
      cases.push_back(entry);
    end
    if (cases.size() == 0) begin
      fail($sformatf("no cases read from %s", path));
      finish_bench();
    end
  endtask

  function automatic logic [31:0] config_of(int index);
    return {8'h00, 8'(cases[index].tile_enable), 8'(cases[index].row_groups - 1), 3'b000,
            5'(cases[index].k_blocks - 1)};
  endfunction

  // stream state, kept by the edge process below
  typedef struct packed {
    logic [255:0] data;
    logic [7:0] scale;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic last;
    logic [7:0] tile_enable;
    logic [15:0] case_index;
    logic [15:0] beat_index;
  } result_t;

  beat_t act_queue[$];
  beat_t wgt_queue[$];
  result_t result_queue[$];

  longint edge_count = 0;
  logic [3:0] rst_edges = 4'b0000;
  longint act_taken = 0;
  longint wgt_taken = 0;
  longint results_taken = 0;
  longint results_checked = 0;
  longint late_transfers = 0;
  int sweep_outcomes[3][3][2];
  longint wgt_first_edge = -1;
  longint wgt_last_edge = -1;
  longint result_first_edge = -1;
  longint result_last_edge = -1;
  bit act_handshake = 1'b0;
  bit wgt_handshake = 1'b0;
  bit act_flushed = 1'b0;
  bit wgt_flushed = 1'b0;
  bit act_pause = 1'b0;
  bit wgt_pause = 1'b0;
  int act_bubble = 0;
  int wgt_bubble = 0;
  int ready_mode = READY_HIGH;
  int ready_kind = 0;
  int ready_left = 0;
  int ready_count = 0;

  // refusal windows that the edge process checks
  bit streams_refused = 1'b0;
  longint wgt_refuse_after = -1;
  longint wgt_refuse_until = -1;
  longint act_refuse_after = -1;

  task automatic sample_weight_stream();
    wgt_handshake = core_cb.s_wgt_axis_tvalid && core_cb.s_wgt_axis_tready;
    if (wgt_handshake) begin
      if (streams_refused) begin
        fail("weight beat taken while BIST runs");
      end
      if (wgt_refuse_after >= 0 && wgt_taken >= wgt_refuse_after && results_taken < wgt_refuse_until) begin
        fail($sformatf("weight beat %0d taken while a complete image waits for its run to end", wgt_taken));
      end
      if (wgt_queue.size() > 0) begin
        void'(wgt_queue.pop_front());
      end
      if (wgt_first_edge < 0) begin
        wgt_first_edge = edge_count;
      end
      wgt_last_edge = edge_count;
      wgt_taken++;
    end
    if (wgt_handshake && !(rst_edges[0] && rst_edges[1])) begin
      late_transfers++;
    end

    // a reset seen at the last edge ends the bench's traffic after this one
    if (rst_edges[2:1] == 2'b10) begin
      wgt_queue.delete();
      wgt_flushed = 1'b1;
    end
  endtask

  task automatic sample_activation_stream();
    act_handshake = core_cb.s_act_axis_tvalid && core_cb.s_act_axis_tready;
    if (act_handshake) begin
      if (streams_refused) begin
        fail("activation beat taken while BIST runs");
      end
      if (act_refuse_after >= 0 && act_taken >= act_refuse_after) begin
        fail($sformatf("activation beat %0d taken while both banks are full", act_taken));
      end
      if (act_queue.size() > 0) begin
        void'(act_queue.pop_front());
      end
      act_taken++;
    end
    if (act_handshake && !(rst_edges[0] && rst_edges[1])) begin
      late_transfers++;
    end
    if (rst_edges[2:1] == 2'b10) begin
      act_queue.delete();
      act_flushed = 1'b1;
    end
  endtask

  task automatic sample_result_stream();
    result_t expected;
    logic [255:0] data;
    string columns;
    int beat;
    if (core_cb.m_res_axis_tvalid && core_cb.m_res_axis_tready) begin
      data = core_cb.m_res_axis_tdata;
      results_taken++;
      result_last_edge = edge_count;
      if (result_first_edge < 0) begin
        result_first_edge = edge_count;
      end
      if (!(rst_edges[0] && rst_edges[1])) begin
        late_transfers++;
      end
      if (result_queue.size() == 0) begin
        fail($sformatf("unexpected result beat %h", data));
      end else begin
        expected = result_queue.pop_front();
        results_checked++;
        beat = int'(expected.beat_index);
        if (data !== expected.data) begin
          columns = "";
          for (int i = 0; i < 8; i++) begin
            if (data[32 * i +: 32] !== expected.data[32 * i +: 32]) begin
              columns = {columns, $sformatf(" C[%0d] %h, expected %h;", 8 * (beat % 4) + i, data[32 * i +: 32],
                                            expected.data[32 * i +: 32])};
            end
          end
          fail($sformatf("case %0d group %0d row %0d beat %0d:%s", expected.case_index, beat / 32,
                         (beat % 32) / 4, beat % 4, columns));
        end
        if (core_cb.m_res_axis_tlast !== expected.last) begin
          fail($sformatf("case %0d result beat %0d: tlast %b, expected %b", expected.case_index, beat,
                         core_cb.m_res_axis_tlast, expected.last));
        end
        if (!expected.tile_enable[2 * (beat % 4)] && data[127:0] != '0) begin
          fail($sformatf("case %0d result beat %0d: disabled tile %0d returns nonzero columns",
                         expected.case_index, beat, 2 * (beat % 4)));
        end
        if (!expected.tile_enable[2 * (beat % 4) + 1] && data[255:128] != '0) begin
          fail($sformatf("case %0d result beat %0d: disabled tile %0d returns nonzero columns",
                         expected.case_index, beat, 2 * (beat % 4) + 1));
        end
      end
    end

    // beats on the two edges after rst_n is seen low are still checked
    if (rst_edges[3:2] == 2'b10) begin
      result_queue.delete();
    end
  endtask

  task automatic drive_weight_stream();
    if (s_wgt_axis_tvalid && !wgt_handshake && !wgt_flushed) begin
      return;
    end
    wgt_flushed = 1'b0;
    if (wgt_queue.size() > 0 && !wgt_pause && $urandom_range(99) >= wgt_bubble) begin
      s_wgt_axis_tvalid = 1'b1;
      s_wgt_axis_tdata = wgt_queue[0].data;
      s_wgt_axis_tlast = wgt_queue[0].last;
    end else begin
      s_wgt_axis_tvalid = 1'b0;
      s_wgt_axis_tlast = 1'b0;
    end
  endtask

  task automatic drive_activation_stream();
    if (s_act_axis_tvalid && !act_handshake && !act_flushed) begin
      return;
    end
    act_flushed = 1'b0;
    if (act_queue.size() > 0 && !act_pause && $urandom_range(99) >= act_bubble) begin
      s_act_axis_tvalid = 1'b1;
      s_act_axis_tdata = act_queue[0].data;
      s_act_axis_tuser = act_queue[0].scale;
      s_act_axis_tlast = act_queue[0].last;
    end else begin
      s_act_axis_tvalid = 1'b0;
      s_act_axis_tlast = 1'b0;
    end
  endtask

  task automatic drive_result_ready();
    if (ready_mode == READY_HIGH) begin
      m_res_axis_tready = 1'b1;
    end else if (ready_mode == READY_LOW) begin
      m_res_axis_tready = 1'b0;
    end else if (ready_mode == READY_PERIODIC) begin
      m_res_axis_tready = ready_count % READY_INTERVAL == 0;
      ready_count++;
    end else begin
      if (ready_left == 0) begin
        ready_kind = $urandom_range(3);
        case (ready_kind)
          0: ready_left = $urandom_range(40, 1);
          1: ready_left = $urandom_range(60, 10);
          2: ready_left = $urandom_range(300, 20);
          default: ready_left = $urandom_range(6, 1);
        endcase
      end
      ready_left--;
      case (ready_kind)
        0: m_res_axis_tready = 1'b1;
        1: m_res_axis_tready = 1'($urandom_range(1));
        default: m_res_axis_tready = 1'b0;
      endcase
    end
  endtask

  // edge process: handshakes at the edge, then new inputs a quarter period later
  // A netlist starts from any state, so the result stream is taken and judged only once the
  // resets at time zero have acted.
  bit powered_up = 1'b0;

  always @(core_cb) begin
    edge_count++;
    rst_edges = {rst_edges[2:0], core_cb.rst_n};
    sample_weight_stream();
    sample_activation_stream();
    if (powered_up) begin
      sample_result_stream();
    end
    if (errors > MAX_ERRORS) begin
      finish_bench();
    end
    #(clk_period * 0.25);
    drive_activation_stream();
    drive_weight_stream();
    if (powered_up) begin
      drive_result_ready();
    end
  end

  // reset history for the port rules
  logic [2:0] core_reset_seen = 3'b000;
  logic [2:0] core_reset_known = 3'b000;
  logic [2:0] reg_reset_seen = 3'b000;
  logic [2:0] reg_reset_known = 3'b000;
  logic reg_ack_before = 1'b0;
  int result_position = 0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;

  always @(core_cb) begin
    core_reset_seen <= {core_reset_seen[1:0], core_cb.rst_n};
    core_reset_known <= {core_reset_known[1:0], 1'b1};
    if (!core_reset_seen[1]) begin
      result_position <= 0;
    end else if (core_cb.m_res_axis_tvalid && core_cb.m_res_axis_tready) begin
      result_position <= (result_position + 1) % 32;
    end
  end

  always @(reg_cb) begin
    reg_reset_seen <= {reg_reset_seen[1:0], reg_cb.reg_rst_n};
    reg_reset_known <= {reg_reset_known[1:0], 1'b1};
    reg_ack_before <= reg_cb.reg_ack;

    // the front end sees the core reset at most 2 clk and 2 reg_clk cycles after rst_n falls
    if (reg_reset_known[2] && reg_cb.reg_ack && !reg_ack_before && !reg_cb.rst_n
        && $realtime - rst_fall_time >= 20.0) begin
      fail("reg_ack rose for a new access while the core reset was held");
    end
  end

  // stream outputs are masked from the second edge at which rst_n is seen low
  a_stream_mask: assert property (@(posedge clk)
      (core_reset_known[1] && !core_reset_seen[1]) |-> !(s_act_axis_tready || s_wgt_axis_tready || m_res_axis_tvalid))
    else fail("stream ready or valid high two edges after rst_n was seen low");

  // test_mode resets act between edges
  a_result_hold: assert property (@(posedge clk) disable iff (test_mode)
      (core_reset_known[1] && core_reset_seen[0] && core_reset_seen[1] && m_res_axis_tvalid && !m_res_axis_tready)
      |=> (m_res_axis_tvalid && $stable(m_res_axis_tdata) && $stable(m_res_axis_tlast)))
    else fail("m_res_axis_tvalid fell or its beat changed before tready");

  a_result_last: assert property (@(posedge clk)
      (core_reset_known[1] && m_res_axis_tvalid && m_res_axis_tready) |-> (m_res_axis_tlast == (result_position == 31)))
    else fail($sformatf("m_res_axis_tlast %b on beat %0d of a group", m_res_axis_tlast, result_position));

  a_ack_mask: assert property (@(posedge reg_clk)
      (reg_reset_known[1] && !reg_reset_seen[1]) |-> !reg_ack)
    else fail("reg_ack high two reg_clk edges after reg_rst_n was seen low");

  a_ack_request: assert property (@(posedge reg_clk)
      (reg_reset_known[2] && reg_ack && !reg_ack_before) |-> $past(reg_req))
    else fail("reg_ack rose while reg_req was low");

  a_ack_hold: assert property (@(posedge reg_clk) disable iff (test_mode)
      (reg_reset_known[1] && reg_reset_seen[0] && reg_reset_seen[1] && reg_ack && reg_req) |=> reg_ack)
    else fail("reg_ack fell while reg_req was high");

  a_read_data_hold: assert property (@(posedge reg_clk) disable iff (test_mode)
      (reg_reset_known[1] && reg_reset_seen[0] && reg_reset_seen[1] && reg_ack) |=> (!reg_ack || $stable(reg_rdata)))
    else fail("reg_rdata changed while reg_ack was high");

  // clock gate activity, counted by the gate models
  localparam int MAX_GATES = clock_gate_activity::MAX_GATES;
  localparam int STAGES = 12;
  localparam int IDLE_SETTLE = 8;
  localparam int IDLE_CYCLES = 32;

  localparam int GATE_TOP = 0;
  localparam int GATE_TILE = 1;
  localparam int GATE_REGISTER_PORT = 2;
  localparam int GATE_READ_DATA = 3;
  localparam int GATE_TILE_ROOT = 4;

  localparam string STAGE_GATES[STAGES] = '{"u_l1_gate", "u_l2_gate", "u_l3_gate", "u_l4_gate", "u_l5_gate", "u_l6_gate",
                                            "u_l7_gate", "u_add.u_a1_gate", "u_add.u_a2_gate", "u_add.u_a3_gate",
                                            "u_add.u_a4_gate", "u_add.u_a5_gate"};

  int gate_total = 0;
  string gate_name[MAX_GATES];
  int gate_kind[MAX_GATES];
  bit gate_reads_macro[MAX_GATES];
  longint gate_mark[MAX_GATES];
  longint reset_mark[MAX_GATES];
  int stage_gate[$];
  int stage_tile[$];
  string stage_label[$];
  longint stage_mark[$];
  bit gates_found = 1'b0;
  bit tile_gates_found = 1'b0;
  int tile_root_gate[8] = '{default: -1};

  // a variable bound, because Verilator unrolls a loop with a constant one at every call site
  int stage_gate_count = 8 * 4 * STAGES;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // names below the design, without the escapes that a flattened netlist may add
  function automatic string design_name(string name);
    string plain;
    plain = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        plain = {plain, string'(name[i])};
      end
    end
    for (int i = 0; i + 5 <= plain.len(); i++) begin
      if (plain.substr(i, i + 4) == ".dut.") begin
        return plain.substr(i + 5, plain.len() - 1);
      end
    end
    return plain;
  endfunction

  // The core's read data register has no reset, because an acknowledged read must survive a core
  // reset, so its gate is kept apart from the rule that every gate is open in reset.
  function automatic void find_gates();
    int by_name[string];
    string name;
    gate_total = clock_gate_activity::gate_count;
    for (int i = 0; i < gate_total; i++) begin
      name = design_name(clock_gate_activity::names[i]);
      gate_name[i] = name;
      by_name[name] = i;
      if (contains(name, "u_regs.u_front.")) begin
        gate_kind[i] = GATE_REGISTER_PORT;
      end else if (contains(name, "u_regs.u_read_gate.")) begin
        gate_kind[i] = GATE_READ_DATA;
      end else if (contains(name, ".u_tile.")) begin
        gate_kind[i] = GATE_TILE;
      end else if (name.substr(0, 6) == "g_tile[") begin
        gate_kind[i] = GATE_TILE_ROOT;
        tile_root_gate[name.substr(7, 7).atoi()] = i;
      end else begin
        gate_kind[i] = GATE_TOP;
      end
      gate_reads_macro[i] = contains(name, "u_read_gate.") && gate_kind[i] == GATE_TOP;
    end
    if (gate_total == 0) begin
      fail("clock gates not found: no gate models");
      return;
    end

    // Sign-off's flattened netlists write the top's gates as inline latches and keep only the tiles'
    // gates as models, under other names, so the checks by name run on the RTL alone.
    gates_found = 1'b0;
    for (int i = 0; i < gate_total; i++) begin
      if (gate_kind[i] != GATE_TILE) begin
        gates_found = 1'b1;
      end
    end
    if (!gates_found) begin
      $display("NOTE clock gate checks by name left out: no top gate among %0d gate models, as in a netlist",
               gate_total);
      return;
    end

    // The tile's gate-level netlist clocks its lanes through cells, not gate models, so with the
    // top in RTL around it (the tile's own gate-level runs) there is no tile gate to check by name.
    tile_gates_found = 1'b0;
    for (int i = 0; i < gate_total; i++) begin
      if (gate_kind[i] == GATE_TILE) begin
        tile_gates_found = 1'b1;
      end
    end
    if (!tile_gates_found) begin
      $display("NOTE lane stage gate checks left out: no tile gate among %0d gate models, as with tile netlists",
               gate_total);
      return;
    end

    for (int k = 0; k < stage_gate_count; k++) begin
      name = $sformatf("g_tile[%0d].u_tile.g_lane[%0d].u_lane.%s.u_icg", k / (4 * STAGES), k / STAGES % 4,
                       STAGE_GATES[k % STAGES]);
      if (by_name.exists(name)) begin
        stage_gate.push_back(by_name[name]);
        stage_tile.push_back(k / (4 * STAGES));
        stage_label.push_back(name);
        stage_mark.push_back(0);
      end else begin
        gates_found = 1'b0;
      end
    end
    if (!gates_found) begin
      fail($sformatf("clock gates not found: %0d models, lane stage gates missing", gate_total));
    end
  endfunction

  // gates that passed other than the expected number of edges since their mark
  function automatic void expect_gate_edges(int kind, longint expected, string what);
    int wrong;
    string names;
    wrong = 0;
    names = "";
    for (int i = 0; i < gate_total; i++) begin
      if (gate_kind[i] == kind && clock_gate_activity::passed[i] - reset_mark[i] != expected) begin
        if (wrong < 4) begin
          names = {names, $sformatf(" %s (%0d)", gate_name[i], clock_gate_activity::passed[i] - reset_mark[i])};
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d gates passed other than %0d edges:%s", what, wrong, expected, names));
    end
  endfunction

  // With rst_n sampled low on edges e to f, the top's units are reset on edges e+3 to f+3 and the tiles
  // on edges e+5 to f+5, and every gate must pass each edge on which its registers are reset.
  // The root gate of a tile is placed in the top but clocks only the tile, so it is held to the edges
  // of the tiles.
  longint gate_edge = 0;
  longint reset_first_edge = -1;
  longint reset_last_edge = -1;
  bit reset_low = 1'b0;
  bit reset_in_test_mode = 1'b0;
  int reset_windows = 0;

  always @(core_cb) begin
    bit sampled_low;
    sampled_low = !core_cb.rst_n;
    #(clk_period * 0.1);
    gate_edge++;
    if (sampled_low && !reset_low) begin
      reset_first_edge = gate_edge;
      reset_in_test_mode = 1'b0;
    end
    reset_low = sampled_low;
    if (sampled_low) begin
      reset_last_edge = gate_edge;
    end
    if (test_mode) begin
      reset_in_test_mode = 1'b1;
    end
    if (reset_first_edge >= 0 && gates_found) begin
      if (gate_edge == reset_first_edge + 2) begin
        for (int i = 0; i < gate_total; i++) begin
          if (gate_kind[i] == GATE_TOP) reset_mark[i] = clock_gate_activity::passed[i];
        end
      end
      if (gate_edge == reset_first_edge + 4) begin
        for (int i = 0; i < gate_total; i++) begin
          if (gate_kind[i] == GATE_TILE || gate_kind[i] == GATE_TILE_ROOT) begin
            reset_mark[i] = clock_gate_activity::passed[i];
          end
        end
      end
      if (!reset_low && gate_edge == reset_last_edge + 3 && !reset_in_test_mode) begin
        expect_gate_edges(GATE_TOP, reset_last_edge - reset_first_edge + 1,
                          $sformatf("top clock gates through the rst_n of edges %0d to %0d", reset_first_edge,
                                    reset_last_edge));
      end
      if (!reset_low && gate_edge == reset_last_edge + 5) begin
        if (!reset_in_test_mode) begin
          expect_gate_edges(GATE_TILE, reset_last_edge - reset_first_edge + 1,
                            $sformatf("tile clock gates through the rst_n of edges %0d to %0d", reset_first_edge,
                                      reset_last_edge));
          expect_gate_edges(GATE_TILE_ROOT, reset_last_edge - reset_first_edge + 1,
                            $sformatf("tile root clock gates through the rst_n of edges %0d to %0d",
                                      reset_first_edge, reset_last_edge));
          reset_windows++;
        end
        reset_first_edge = -1;
      end
    end
  end

  // Every gate must be closed once the unit is idle. Call only with no access, beat or run pending.
  task automatic expect_gates_closed(string what);
    int open;
    string names;
    wait_cycles(IDLE_SETTLE);
    for (int i = 0; i < gate_total; i++) begin
      gate_mark[i] = clock_gate_activity::passed[i];
    end
    wait_cycles(IDLE_CYCLES);
    open = 0;
    names = "";
    for (int i = 0; i < gate_total; i++) begin
      if (clock_gate_activity::passed[i] != gate_mark[i]) begin
        if (open < 4) begin
          names = {names, $sformatf(" %s (%0d)", gate_name[i], clock_gate_activity::passed[i] - gate_mark[i])};
        end
        open++;
      end
    end
    if (open > 0) begin
      fail($sformatf("%s: %0d clock gates open in %0d idle cycles:%s", what, open, IDLE_CYCLES, names));
    end
  endtask

  // read registers of the SRAMs, which load only in the cycle after a read
  function automatic void mark_read_gates();
    for (int i = 0; i < gate_total; i++) begin
      gate_mark[i] = clock_gate_activity::passed[i];
    end
  endfunction

  function automatic void expect_no_reads(string what);
    int open;
    string names;
    open = 0;
    names = "";
    for (int i = 0; i < gate_total; i++) begin
      if (gate_reads_macro[i] && clock_gate_activity::passed[i] != gate_mark[i]) begin
        if (open < 4) begin
          names = {names, $sformatf(" %s (%0d)", gate_name[i], clock_gate_activity::passed[i] - gate_mark[i])};
        end
        open++;
      end
    end
    if (open > 0) begin
      fail($sformatf("%s: %0d read register gates passed edges with no read:%s", what, open, names));
    end
  endfunction

  // each lane stage is clocked once for each row that enters it
  function automatic void mark_stages();
    for (int k = 0; k < stage_gate.size(); k++) begin
      stage_mark[k] = clock_gate_activity::passed[stage_gate[k]];
    end
  endfunction

  function automatic void expect_stage_rows(int index, string what);
    longint rows;
    longint expected;
    longint seen;
    int wrong;
    string names;
    rows = 8 * cases[index].k_blocks * cases[index].row_groups;
    wrong = 0;
    names = "";
    for (int k = 0; k < stage_gate.size(); k++) begin
      expected = cases[index].tile_enable[stage_tile[k]] ? rows : 0;
      seen = clock_gate_activity::passed[stage_gate[k]] - stage_mark[k];
      if (seen != expected) begin
        if (wrong < 4) begin
          names = {names, $sformatf(" %s (%0d)", stage_label[k], seen)};
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d lane stage gates passed other than one edge per row (%0d rows):%s", what, wrong,
                     rows, names));
    end
  endfunction

  // register host, four-phase in reg_clk
  realtime request_time = 0.0;
  realtime ack_time = 0.0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(reg_cb);
    #(1.0);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    request_time = $realtime;

    waited = 0;
    read_data = '0;
    do begin
      @(reg_cb);
      waited++;
    end while (reg_cb.reg_ack !== 1'b1 && waited < 1000);
    if (waited >= 1000) begin
      fail($sformatf("no reg_ack for the access to 0x%02h", address));
      reg_req = 1'b0;
      return;
    end
    ack_time = $realtime;
    read_data = reg_cb.reg_rdata;
    if (write && read_data !== 32'h0) begin
      fail($sformatf("write to 0x%02h returned reg_rdata %h", address, read_data));
    end

    #(1.0);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(reg_cb);
      waited++;
    end while (reg_cb.reg_ack !== 1'b0 && waited < 1000);
    if (waited >= 1000) begin
      fail($sformatf("reg_ack stuck high after the access to 0x%02h", address));
    end
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (((value ^ expected) & mask) != 0) begin
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  task automatic expect_error(logic [31:0] expected, string what);
    expect_register(ADDR_ERROR, expected, 32'hFFFF_FFFF, what);
    reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, int reads, string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      reg_read_word(ADDR_STATUS, value);
      if ((value & mask) == expected) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, value, expected, mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_cb);
  endtask

  task automatic core_reset(real length);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    #(length);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  task automatic register_reset(real length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // traffic of one case
  task automatic push_image(int index, int count);
    beat_t beat;
    int length;
    length = 21 * cases[index].k_blocks;
    for (int i = 0; i < count; i++) begin
      beat.data = vectors[cases[index].image_base + i % length][255:0];
      beat.scale = '0;
      beat.last = (i == count - 1);
      wgt_queue.push_back(beat);
    end
  endtask

  task automatic push_bank(int index, int bank, int count);
    beat_t beat;
    int length;
    int base;
    length = 8 * cases[index].k_blocks;
    base = cases[index].bank_base + bank * length;
    for (int i = 0; i < count; i++) begin
      beat.data = vectors[base + i % length][255:0];
      beat.scale = vectors[base + i % length][263:256];
      beat.last = (i == count - 1);
      act_queue.push_back(beat);
    end
  endtask

  task automatic push_group(int index, int group);
    push_bank(index, int'(vectors[cases[index].sequence_base + group][7:0]), 8 * cases[index].k_blocks);
  endtask

  task automatic push_groups(int index);
    for (int group = 0; group < cases[index].row_groups; group++) begin
      push_group(index, group);
    end
  endtask

  task automatic expect_results(int index);
    result_t entry;
    for (int beat = 0; beat < 32 * cases[index].row_groups; beat++) begin
      entry.data = vectors[cases[index].result_base + beat][255:0];
      entry.last = (beat % 32 == 31);
      entry.tile_enable = 8'(cases[index].tile_enable);
      entry.case_index = 16'(index);
      entry.beat_index = 16'(beat);
      result_queue.push_back(entry);
    end
  endtask

  task automatic wait_streams(string what, int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    while ((result_queue.size() > 0 || act_queue.size() > 0 || wgt_queue.size() > 0) && waited < limit) begin
      @(core_cb);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d result, %0d activation and %0d weight beats outstanding after %0d cycles", what,
                     result_queue.size(), act_queue.size(), wgt_queue.size(), limit));
      reg_read_word(ADDR_STATUS, status);
      $display("STATUS %h", status);
      reg_read_word(ADDR_ERROR, status);
      $display("ERROR %h", status);
      finish_bench();
    end
  endtask

  function automatic int case_cycles(int index);
    return 21 * cases[index].k_blocks + 40 * cases[index].k_blocks * cases[index].row_groups + 400;
  endfunction

  task automatic expect_idle(string what);
    expect_register(ADDR_STATUS, 32'h0, RUN_STATE | BIST_BUSY, what);
    expect_error(32'h0, what);
  endtask

  task automatic run_case(int index, bit start_first, int slack);
    string what;
    what = $sformatf("case %0d", index);
    $display("case %0d: k_blocks %0d, row_groups %0d, tile_enable 0x%02h", index, cases[index].k_blocks,
             cases[index].row_groups, cases[index].tile_enable);
    reg_write_word(ADDR_CONFIG, config_of(index));
    mark_stages();
    mark_read_gates();
    if (start_first) begin
      reg_write_word(ADDR_COMMAND, START);
    end
    expect_results(index);
    push_image(index, 21 * cases[index].k_blocks);
    push_groups(index);
    if (!start_first) begin
      while (wgt_queue.size() > 0) @(core_cb);
      expect_no_reads($sformatf("%s, loaded before START", what));
      reg_write_word(ADDR_COMMAND, START);
    end
    wait_streams(what, slack * case_cycles(index));
    expect_idle(what);
    expect_stage_rows(index, what);
    expect_gates_closed(what);
  endtask

  // tests
  task automatic test_workload();
    longint cycles;
    real rate;
    reg_write_word(ADDR_CONFIG, config_of(0));
    mark_stages();
    reg_write_word(ADDR_COMMAND, START);
    expect_register(ADDR_STATUS, ARMED, RUN_STATE, "armed before the workload");
    @(core_cb);
    wgt_first_edge = -1;
    expect_results(0);
    push_image(0, 21 * cases[0].k_blocks);
    push_groups(0);
    wait_streams("workload", 2 * case_cycles(0));
    cycles = result_last_edge - wgt_first_edge + 1;
    rate = real'(256 * 32 * 1024) / real'(cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE macs_per_cycle %0.2f", rate);
    expect_idle("after the workload");
    expect_stage_rows(0, "workload");
    expect_gates_closed("after the workload");
  endtask

  task automatic test_cases(int bubble, int mode);
    act_bubble = bubble;
    wgt_bubble = bubble;
    ready_mode = mode;
    for (int index = 0; index < cases.size(); index++) begin
      run_case(index, index % 2 == 0, mode == READY_RANDOM ? 6 : 2);
    end
  endtask

  task automatic test_latency(int index);
    longint latency;
    reg_write_word(ADDR_CONFIG, config_of(index));
    reg_write_word(ADDR_COMMAND, START);
    push_group(index, 0);
    while (act_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, ARMED | BANK0_FULL, RUN_STATE, "armed with a full bank");
    expect_results(index);
    result_first_edge = -1;
    push_image(index, 21 * cases[index].k_blocks);
    wait_streams("latency run", case_cycles(index));
    expect_idle("latency run");
    latency = result_first_edge - wgt_last_edge;
    $display("run latency %0d edges", latency);
    if (latency != RUN_LATENCY) begin
      fail($sformatf("first result beat %0d edges after the last image beat, expected %0d", latency, RUN_LATENCY));
    end
  endtask

  task automatic test_errors();
    logic [31:0] value;
    longint taken;
    longint act_cut;
    longint wgt_cut;
    int first;
    int second;
    int other;
    int long_case;
    int short_case;
    first = 0;
    second = 1;
    long_case = 2;
    short_case = 3;
    other = 4;

    // image lengths
    reg_write_word(ADDR_CONFIG, config_of(first));
    push_image(first, 41);
    while (wgt_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0, IMAGE_READY, "short image");
    expect_register(ADDR_ERROR, IMAGE_LENGTH, 32'hFFFF_FFFF, "short image");
    push_bank(first, 0, 15);
    while (act_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_ERROR, IMAGE_LENGTH | GROUP_LENGTH, 32'hFFFF_FFFF, "short group");
    expect_register(ADDR_STATUS, 32'h0, BANK0_FULL | BANK1_FULL, "short group");
    reg_write_word(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, IMAGE_LENGTH | GROUP_LENGTH, 32'hFFFF_FFFF, "ERROR written with zero");
    reg_write_word(ADDR_ERROR, IMAGE_LENGTH);
    expect_register(ADDR_ERROR, GROUP_LENGTH, 32'hFFFF_FFFF, "one ERROR bit cleared");
    reg_write_word(ADDR_ERROR, GROUP_LENGTH);
    expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "second ERROR bit cleared");

    taken = wgt_taken;
    push_image(first, 43);
    while (wgt_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0, IMAGE_READY, "long image");
    expect_error(IMAGE_LENGTH, "long image");
    push_image(first, 680);
    push_bank(first, 0, 17);
    push_bank(first, 0, 260);
    while (wgt_queue.size() > 0 || act_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    if (wgt_taken - taken != 723) begin
      fail($sformatf("%0d weight beats of the long images taken, expected 723", wgt_taken - taken));
    end
    expect_register(ADDR_STATUS, 32'h0, IMAGE_READY | BANK0_FULL | BANK1_FULL, "overlong image and groups");
    expect_error(IMAGE_LENGTH | GROUP_LENGTH, "overlong image and groups");

    // the next group after a bad one still goes to bank 0
    push_group(first, 0);
    while (act_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, BANK0_FULL, BANK0_FULL | BANK1_FULL, "group after bad groups");
    expect_results(first);
    push_image(first, 21 * cases[first].k_blocks);
    while (wgt_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, IMAGE_READY | BANK0_FULL, RUN_STATE, "image and bank ready");
    reg_write_word(ADDR_COMMAND, START);
    wait_streams("run after length errors", case_cycles(first));
    expect_idle("run after length errors");

    // commands while armed
    reg_write_word(ADDR_COMMAND, START);
    expect_register(ADDR_STATUS, ARMED, RUN_STATE, "START while idle");
    reg_write_word(ADDR_COMMAND, START);
    reg_write_word(ADDR_COMMAND, BIST_START);
    reg_write_word(ADDR_CONFIG, config_of(long_case));
    expect_register(ADDR_CONFIG, config_of(first), 32'hFFFF_FFFF, "CONFIG write while armed");
    expect_register(ADDR_STATUS, ARMED, RUN_STATE | BIST_BUSY, "commands while armed");
    expect_error(COMMAND_REFUSED | CONFIG_REFUSED, "commands while armed");
    expect_results(first);
    push_image(first, 21 * cases[first].k_blocks);
    push_group(first, 0);
    wait_streams("armed run", case_cycles(first));
    expect_idle("armed run");

    // START and BIST_START in one write
    reg_write_word(ADDR_COMMAND, START | BIST_START);
    expect_register(ADDR_STATUS, ARMED, RUN_STATE | BIST_BUSY, "START with BIST_START");
    expect_error(COMMAND_REFUSED, "START with BIST_START");
    expect_results(first);
    push_image(first, 21 * cases[first].k_blocks);
    push_group(first, 0);
    wait_streams("run of START with BIST_START", case_cycles(first));
    expect_idle("run of START with BIST_START");

    // commands while busy, with results held back
    reg_write_word(ADDR_CONFIG, config_of(long_case));
    reg_write_word(ADDR_COMMAND, START);
    ready_mode = READY_LOW;
    expect_results(long_case);
    push_image(long_case, 21 * cases[long_case].k_blocks);
    push_groups(long_case);
    wait_status(BUSY, BUSY, 40, "run start");
    reg_write_word(ADDR_COMMAND, START);
    reg_write_word(ADDR_COMMAND, BIST_START);
    reg_write_word(ADDR_CONFIG, config_of(first));
    expect_register(ADDR_CONFIG, config_of(long_case), 32'hFFFF_FFFF, "CONFIG write while busy");
    expect_register(ADDR_STATUS, BUSY, ARMED | BUSY | BIST_BUSY, "commands while busy");
    expect_error(COMMAND_REFUSED | CONFIG_REFUSED, "commands while busy");
    ready_mode = READY_HIGH;
    wait_streams("busy run", case_cycles(long_case));
    expect_idle("busy run");

    // a second image queued behind the first
    reg_write_word(ADDR_CONFIG, config_of(first));
    push_group(first, 0);
    push_group(second, 0);
    while (act_queue.size() > 0) @(core_cb);
    wgt_refuse_after = wgt_taken + 21 * cases[first].k_blocks;
    wgt_refuse_until = results_taken + 32;
    push_image(first, 21 * cases[first].k_blocks);
    push_image(second, 21 * cases[second].k_blocks);
    wait_cycles(200);
    expect_register(ADDR_STATUS, IMAGE_READY | BANK0_FULL | BANK1_FULL, RUN_STATE, "image queued behind an image");
    expect_results(first);
    reg_write_word(ADDR_COMMAND, START);
    while (result_queue.size() > 0) @(core_cb);
    while (wgt_queue.size() > 0) @(core_cb);
    wgt_refuse_after = -1;
    wait_cycles(20);
    expect_register(ADDR_STATUS, IMAGE_READY | BANK1_FULL, RUN_STATE, "second image after the first run");
    expect_results(second);
    reg_write_word(ADDR_COMMAND, START);
    wait_streams("run of the second image", case_cycles(second));
    expect_idle("run of the second image");

    // both banks full, then START during a weight load over an older image
    run_case(other, 1'b1, 2);
    reg_write_word(ADDR_CONFIG, config_of(long_case));
    act_refuse_after = act_taken + 16 * cases[long_case].k_blocks;
    push_groups(long_case);
    wait_cycles(300);
    expect_register(ADDR_STATUS, BANK0_FULL | BANK1_FULL, RUN_STATE, "both banks full");
    act_refuse_after = -1;
    wgt_bubble = 60;
    taken = wgt_taken;
    expect_results(long_case);
    push_image(long_case, 21 * cases[long_case].k_blocks);
    while (wgt_taken - taken < 30) @(core_cb);
    reg_write_word(ADDR_COMMAND, START);
    if (wgt_taken - taken >= 21 * cases[long_case].k_blocks) begin
      fail("START was not performed during the weight load");
    end
    wgt_bubble = 0;
    wait_streams("START during a weight load", case_cycles(long_case));
    expect_idle("START during a weight load");

    // BIST cuts an image and a group
    wgt_bubble = 70;
    act_bubble = 70;
    act_cut = act_taken;
    wgt_cut = wgt_taken;
    push_image(long_case, 21 * cases[long_case].k_blocks);
    push_group(long_case, 0);
    while (act_taken - act_cut < 8 || wgt_taken - wgt_cut < 8) @(core_cb);
    reg_write_word(ADDR_COMMAND, BIST_START);
    streams_refused = 1'b1;
    act_cut = act_taken - act_cut;
    wgt_cut = wgt_taken - wgt_cut;
    if (act_cut >= 8 * cases[long_case].k_blocks || wgt_cut >= 21 * cases[long_case].k_blocks) begin
      fail("BIST did not start inside the image and the group");
    end
    expect_register(ADDR_STATUS, BIST_BUSY, RUN_STATE | BIST_BUSY | BIST_DONE | BIST_PASS, "BIST running");
    reg_write_word(ADDR_COMMAND, START);
    reg_write_word(ADDR_COMMAND, BIST_START);
    reg_write_word(ADDR_CONFIG, config_of(first));
    expect_register(ADDR_CONFIG, config_of(long_case), 32'hFFFF_FFFF, "CONFIG write during BIST");
    expect_register(ADDR_STATUS, BIST_BUSY, RUN_STATE | BIST_BUSY, "commands during BIST");
    expect_error(COMMAND_REFUSED | CONFIG_REFUSED, "commands during BIST");
    wait_cycles(BIST_CYCLES - 400);
    streams_refused = 1'b0;
    wait_status(BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | BIST_PASS, 40, "BIST during traffic");
    expect_register(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST during traffic");
    while (act_queue.size() > 0 || wgt_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0, RUN_STATE, "rest of a cut image and group");
    expect_error(IMAGE_LENGTH | GROUP_LENGTH, "rest of a cut image and group");

    // BIST empties a complete image and a full bank
    wgt_bubble = 0;
    act_bubble = 0;
    push_image(long_case, 21 * cases[long_case].k_blocks);
    push_group(long_case, 0);
    while (act_queue.size() > 0 || wgt_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, IMAGE_READY | BANK0_FULL, RUN_STATE, "image and bank before BIST");
    reg_write_word(ADDR_COMMAND, BIST_START);
    wait_cycles(BIST_CYCLES - 200);
    wait_status(BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | BIST_PASS, 40, "BIST over a loaded image");
    expect_register(ADDR_STATUS, 32'h0, RUN_STATE, "image and bank after BIST");
    reg_write_word(ADDR_COMMAND, START);
    wait_cycles(300);
    expect_register(ADDR_STATUS, ARMED, RUN_STATE, "START after BIST without an image");
    expect_results(long_case);
    push_image(long_case, 21 * cases[long_case].k_blocks);
    push_groups(long_case);
    wait_streams("run after BIST", case_cycles(long_case));
    expect_idle("run after BIST");

    // CONFIG while idle empties the image and banks, and cuts a load
    reg_write_word(ADDR_CONFIG, config_of(first));
    push_image(first, 21 * cases[first].k_blocks);
    push_group(first, 0);
    push_group(second, 0);
    while (act_queue.size() > 0 || wgt_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, IMAGE_READY | BANK0_FULL | BANK1_FULL, RUN_STATE, "before CONFIG");
    reg_write_word(ADDR_CONFIG, config_of(short_case));
    expect_register(ADDR_STATUS, 32'h0, RUN_STATE, "after CONFIG");
    reg_write_word(ADDR_CONFIG, config_of(long_case));
    wgt_bubble = 70;
    act_bubble = 70;
    act_cut = act_taken;
    wgt_cut = wgt_taken;
    push_image(long_case, 21 * cases[long_case].k_blocks);
    push_group(long_case, 0);
    while (act_taken - act_cut < 8 || wgt_taken - wgt_cut < 8) @(core_cb);
    reg_write_word(ADDR_CONFIG, config_of(long_case));
    if (act_taken - act_cut >= 8 * cases[long_case].k_blocks || wgt_taken - wgt_cut >= 21 * cases[long_case].k_blocks) begin
      fail("CONFIG was not written inside the image and the group");
    end
    while (act_queue.size() > 0 || wgt_queue.size() > 0) @(core_cb);
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0, RUN_STATE, "rest of an image and group cut by CONFIG");
    expect_error(IMAGE_LENGTH | GROUP_LENGTH, "rest of an image and group cut by CONFIG");
    wgt_bubble = 0;
    act_bubble = 0;
    run_case(short_case, 1'b0, 2);
  endtask

  // A host that is reset with the port drops its request once the port has seen reg_rst_n (two reg_clk
  // edges), and reads ID in the first reg_clk cycle after the reset. The core may still hold the
  // acknowledge of the withdrawn access then.
  task automatic withdraw_register_access(int kind, int resets, real offset);
    logic [31:0] value;
    logic [31:0] config_before;
    logic [31:0] config_after;
    logic [31:0] status;
    string what;
    config_before = 32'h0033_0001;
    config_after = 32'h00C3_0102;
    what = $sformatf("%s withdrawn at %s +%0.1f ns", ACCESS_NAMES[kind], RESET_NAMES[resets], offset);
    reg_write_word(ADDR_CONFIG, config_before);
    @(reg_cb);
    #(1.0);
    reg_write = kind != 0;
    reg_addr = kind == 1 ? ADDR_COMMAND : ADDR_CONFIG;
    reg_wdata = kind == 1 ? START : kind == 2 ? config_after : 32'h0;
    reg_req = 1'b1;
    #(offset);
    fork
      begin
        #(12.0);
        reg_req = 1'b0;
      end
      if (resets == RESET_REGISTER) begin
        register_reset(20.0);
      end else begin
        fork
          core_reset(20.0);
          register_reset(20.0);
        join
      end
    join
    reg_read_word(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("%s: ID read in the first cycle after the reset returned %h", what, value));
    end
    #(40.0);

    // the withdrawn access is performed at most once, and a core reset clears it
    reg_read_word(ADDR_CONFIG, value);
    reg_read_word(ADDR_STATUS, status);
    if (resets == RESET_BOTH) begin
      if (value !== CONFIG_RESET || (status & RUN_STATE) != 0) begin
        fail($sformatf("%s: CONFIG %h and STATUS %h after both resets", what, value, status));
      end
    end else begin
      if (value !== config_before && !(kind == 2 && value === config_after)) begin
        fail($sformatf("%s: CONFIG reads %h", what, value));
      end
      if ((status & RUN_STATE) != 0 && !(kind == 1 && (status & RUN_STATE) == ARMED)) begin
        fail($sformatf("%s: STATUS reads %h", what, status));
      end
      if ((status & ARMED) != 0) begin
        core_reset(20.0);
        #(40.0);
      end
    end
    expect_error(32'h0, what);
  endtask

  // one register access with rst_n, reg_rst_n or both falling at an offset from its request
  task automatic sweep_register_reset(int kind, int resets, real offset);
    logic [31:0] value;
    logic [31:0] config_before;
    logic [31:0] config_after;
    logic [31:0] error_value;
    bit acknowledged;
    string what;
    config_before = 32'h0033_0001;
    config_after = 32'h00C3_0102;
    what = $sformatf("%s with %s at +%0.1f ns", ACCESS_NAMES[kind], RESET_NAMES[resets], offset);
    reg_write_word(ADDR_CONFIG, config_before);
    rst_rise_time = 0.0;
    fork
      begin
        if (kind == 0) begin
          reg_read_word(ADDR_CONFIG, value);
        end else if (kind == 1) begin
          reg_write_word(ADDR_COMMAND, START);
        end else begin
          reg_write_word(ADDR_CONFIG, config_after);
        end
      end
      begin
        @(posedge reg_req);
        #(offset);
        if (resets == RESET_CORE) begin
          core_reset(20.0);
        end else if (resets == RESET_REGISTER) begin
          register_reset(20.0);
        end else begin
          fork
            core_reset(20.0);
            register_reset(20.0);
          join
        end
      end
    join
    #(40.0);

    // reg_rst_n alone keeps the core's state, and a write whose acknowledge it cut may be performed twice
    if (resets == RESET_REGISTER) begin
      reg_read_word(ADDR_ERROR, error_value);
      reg_write_word(ADDR_ERROR, 32'hFFFF_FFFF);
      sweep_outcomes[resets][kind][error_value == COMMAND_REFUSED]++;
      if (kind == 0 && value !== config_before) begin
        fail($sformatf("%s returned %h", what, value));
      end
      if (kind == 1) begin
        expect_register(ADDR_STATUS, ARMED, RUN_STATE, what);
        core_reset(20.0);
        #(40.0);
      end
      if (kind == 2) begin
        expect_register(ADDR_CONFIG, config_after, 32'hFFFF_FFFF, what);
      end
      if (error_value != 32'h0 && !(kind == 1 && error_value == COMMAND_REFUSED)) begin
        fail($sformatf("%s: ERROR %h", what, error_value));
      end
      return;
    end

    // with the core reset the outcome follows whether the access was acknowledged before it ended
    acknowledged = ack_time < rst_rise_time;
    sweep_outcomes[resets][kind][acknowledged]++;
    if (kind == 0) begin
      if (value !== (acknowledged ? config_before : CONFIG_RESET)) begin
        fail($sformatf("%s returned %h (%s the reset)", what, value,
                       acknowledged ? "acknowledged before" : "held through"));
      end
    end else if (kind == 1) begin
      expect_register(ADDR_STATUS, acknowledged ? 32'h0 : ARMED, RUN_STATE, what);
      if (!acknowledged) begin
        core_reset(20.0);
        #(40.0);
      end
    end else begin
      expect_register(ADDR_CONFIG, acknowledged ? CONFIG_RESET : config_after, 32'hFFFF_FFFF, what);
    end
    expect_error(32'h0, what);
  endtask

  // test_mode hands both reset ports to the logic past the synchronizers, so the port masks act at once
  task automatic test_mode_resets();
    int waited;
    wait_cycles(10);
    if (s_wgt_axis_tready !== 1'b1 || s_act_axis_tready !== 1'b1) begin
      fail("stream ready low while idle before the test_mode resets");
    end
    test_mode = 1'b1;
    #(clk_period * 0.4);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    #(clk_period * 0.1);
    if (s_wgt_axis_tready !== 1'b0 || s_act_axis_tready !== 1'b0) begin
      fail("stream ready still high after rst_n fell in test_mode");
    end
    #(20.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    wait_cycles(10);

    // an acknowledge held for a raised request falls with reg_rst_n
    @(reg_cb);
    #(1.0);
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    waited = 0;
    while (reg_cb.reg_ack !== 1'b1 && waited < 100) begin
      @(reg_cb);
      waited++;
    end
    if (waited >= 100) begin
      fail("no reg_ack for the ID read in test_mode");
    end else if (reg_cb.reg_rdata !== ID_VALUE) begin
      fail($sformatf("ID read in test_mode returned %h", reg_cb.reg_rdata));
    end
    #(1.0);
    reg_rst_n = 1'b0;
    #(0.1);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high after reg_rst_n fell in test_mode");
    end
    reg_req = 1'b0;
    #(20.0);
    reg_rst_n = 1'b1;
    repeat (4) @(reg_cb);
    test_mode = 1'b0;

    core_reset(20.0);
    register_reset(20.0);
    #(30.0);
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the test_mode resets");
    expect_idle("after the test_mode resets");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    int choice;
    bit core_hit;
    bit register_hit;
    bit read_done;
    real length;
    real gap;
    int default_case;
    int half_case;
    int full_case;
    int mixed_case;
    default_case = 0;
    half_case = 1;
    full_case = 2;
    mixed_case = 3;

    test_mode_resets();

    // rst_n in the middle of a run on every tile, then tile subsets
    for (int pass = 0; pass < 2; pass++) begin
      int aborted;
      aborted = pass == 0 ? full_case : half_case;
      reg_write_word(ADDR_CONFIG, config_of(aborted));
      reg_write_word(ADDR_COMMAND, START);
      ready_mode = READY_RANDOM;
      expect_results(aborted);
      push_image(aborted, 21 * cases[aborted].k_blocks);
      push_groups(aborted);
      while (results_taken < 2 && result_queue.size() > 0) @(core_cb);
      wait_cycles($urandom_range(30));
      #($urandom_range(900, 100) / 1000.0 * clk_period);
      core_reset(20.0 + $urandom_range(40));
      ready_mode = READY_HIGH;
      #(30.0);
      if (result_queue.size() != 0 || act_queue.size() != 0 || wgt_queue.size() != 0) begin
        fail("bench traffic not cleared by the reset");
      end
      expect_register(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after rst_n");
      expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after rst_n");
      expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after rst_n");
      if (pass == 0) begin
        run_case(mixed_case, 1'b1, 2);
      end
      run_case(full_case, 1'b0, 2);
    end

    // an access and a stream beat in the first cycle after rst_n
    #($urandom_range(900, 100) / 1000.0);
    core_reset(20.0);
    fork
      reg_write_word(ADDR_COMMAND, START);
      begin
        expect_results(default_case);
        push_image(default_case, 21 * cases[default_case].k_blocks);
        push_group(default_case, 0);
      end
    join
    wait_streams("run started in the first cycle after rst_n", case_cycles(default_case));
    expect_idle("run started in the first cycle after rst_n");

    // reg_rst_n in the middle of a read while a run goes on
    reg_write_word(ADDR_CONFIG, config_of(full_case));
    reg_write_word(ADDR_COMMAND, START);
    ready_mode = READY_RANDOM;
    expect_results(full_case);
    push_image(full_case, 21 * cases[full_case].k_blocks);
    push_groups(full_case);
    wait_cycles(100);
    fork
      begin
        reg_read_word(ADDR_ID, value);
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read through reg_rst_n returned %h", value));
        end
      end
      begin
        @(posedge reg_req);
        #($urandom_range(15000, 2000) / 1000.0);
        register_reset(20.0 + $urandom_range(20));
      end
    join
    wait_streams("run through reg_rst_n", 6 * case_cycles(full_case));
    ready_mode = READY_HIGH;
    expect_idle("run through reg_rst_n");

    // reg_rst_n in the middle of a write, then an access and a beat in the first cycle after it
    fork
      reg_write_word(ADDR_CONFIG, config_of(mixed_case));
      begin
        @(posedge reg_req);
        #($urandom_range(15000, 2000) / 1000.0);
        register_reset(20.0);
      end
    join
    expect_register(ADDR_CONFIG, config_of(mixed_case), 32'hFFFF_FFFF, "CONFIG written through reg_rst_n");
    reg_write_word(ADDR_COMMAND, START);
    register_reset(20.0);
    fork
      expect_register(ADDR_STATUS, ARMED, ARMED | BUSY, "STATUS in the first cycle after reg_rst_n");
      begin
        expect_results(mixed_case);
        push_image(mixed_case, 21 * cases[mixed_case].k_blocks);
        push_groups(mixed_case);
      end
    join
    wait_streams("run started in the first cycle after reg_rst_n", case_cycles(mixed_case));
    expect_idle("run started in the first cycle after reg_rst_n");

    // each reset at its minimum length in each cycle of a register transfer
    // The step is shorter than a clk period, so every clk and reg_clk cycle from the request to the
    // fall of the acknowledge sees each reset begin, and no step falls on a reg_clk edge. With reg_rst_n
    // every other step withdraws the request instead of holding it.
    for (int resets = 0; resets < 3; resets++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < SWEEP_STEPS; step++) begin
          if (resets != RESET_CORE && step % 2 == 1) begin
            withdraw_register_access(kind, resets, 0.35 + SWEEP_STEP_NS * step);
          end else begin
            sweep_register_reset(kind, resets, 0.35 + SWEEP_STEP_NS * step);
          end
        end
      end
    end

    for (int resets = 0; resets < 3; resets++) begin
      $display("%s in register transfers, %s: read %0d %0d, START %0d %0d, CONFIG %0d %0d", RESET_NAMES[resets],
               resets == RESET_REGISTER ? OUTCOME_NAMES[1] : OUTCOME_NAMES[0],
               sweep_outcomes[resets][0][0], sweep_outcomes[resets][0][1], sweep_outcomes[resets][1][0],
               sweep_outcomes[resets][1][1], sweep_outcomes[resets][2][0], sweep_outcomes[resets][2][1]);
    end

    // resets of minimum length from random states
    for (int round = 0; round < 6; round++) begin
      choice = $urandom_range(3);
      if (choice == 0) begin
        reg_write_word(ADDR_CONFIG, config_of(mixed_case));
        reg_write_word(ADDR_COMMAND, START);
        expect_results(mixed_case);
        push_image(mixed_case, 21 * cases[mixed_case].k_blocks);
        push_groups(mixed_case);
        wait_cycles($urandom_range(250));
      end else if (choice == 1) begin
        reg_write_word(ADDR_COMMAND, BIST_START);
        wait_cycles($urandom_range(3000));
      end else if (choice == 2) begin
        reg_write_word(ADDR_CONFIG, config_of(full_case));
        act_bubble = 50;
        wgt_bubble = 50;
        push_image(full_case, 21 * cases[full_case].k_blocks);
        push_groups(full_case);
        wait_cycles($urandom_range(60));
      end
      if (choice == 3) begin
        read_done = 1'b0;
        fork
          begin
            reg_read_word(ADDR_ID, value);
            if (value !== ID_VALUE) begin
              fail($sformatf("ID read through a reset returned %h", value));
            end
            read_done = 1'b1;
          end
        join_none
        @(posedge reg_req);
        #($urandom_range(20000) / 1000.0);
      end
      #($urandom_range(999) / 1000.0);

      core_hit = round % 3 != 1;
      register_hit = round % 3 != 0;
      gap = $urandom_range(10000) / 1000.0;
      if (core_hit && register_hit) begin
        fork
          core_reset(20.0);
          begin
            #(gap);
            register_reset(20.0);
          end
        join
      end else if (core_hit) begin
        core_reset(20.0);
      end else begin
        register_reset(20.0);
      end
      if (choice == 3) begin
        while (!read_done) @(core_cb);
      end else begin
        expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after a reset");
      end

      if (core_hit) begin
        #(30.0);
        expect_register(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG after a minimum rst_n");
        expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a minimum rst_n");
        expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after a minimum rst_n");
      end else if (choice == 0) begin
        wait_streams("run through a minimum reg_rst_n", case_cycles(mixed_case));
      end else if (choice == 1) begin
        wait_status(BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | BIST_PASS, 300, "BIST through reg_rst_n");
      end else if (choice == 2) begin
        while (act_queue.size() > 0 || wgt_queue.size() > 0) @(core_cb);
        wait_cycles(20);
        reg_write_word(ADDR_COMMAND, START);
        expect_results(full_case);
        wait_streams("run through a minimum reg_rst_n", case_cycles(full_case));
      end
      act_bubble = 0;
      wgt_bubble = 0;
      expect_error(32'h0, "after a minimum reset");
      run_case(round % 2 == 0 ? mixed_case : full_case, 1'b1, 2);
    end
    $display("%0d stream transfers on the edge at which rst_n was seen low or the next", late_transfers);
  endtask

  // rst_n in each cycle of a slot, with a disabled tile beside an enabled one in a column
  // The run is armed on two full banks and starts with the last image beat, and the result stalls
  // restart with the image, so every run reaches its slots at the same edge after that beat.
  task automatic test_reset_slot();
    string what;
    longint target;
    for (int t = 0; t < 8; t++) begin
      if (gates_found && tile_root_gate[t] < 0) begin
        fail($sformatf("root clock gate of tile %0d not found", t));
      end
    end
    for (int index = 0; index < cases.size(); index++) begin
      for (int offset = SLOT_SWEEP_FIRST; offset <= SLOT_SWEEP_LAST; offset++) begin
        what = $sformatf("case %0d with rst_n sampled %0d edges after the last image beat", index, offset + 1);

        // two full banks and a third group waiting, then START and the image
        reg_write_word(ADDR_CONFIG, config_of(index));
        expect_results(index);
        push_groups(index);
        while (act_queue.size() > 8 * cases[index].k_blocks) @(core_cb);
        wait_cycles(10);
        reg_write_word(ADDR_COMMAND, START);
        ready_count = 0;
        ready_mode = READY_PERIODIC;
        push_image(index, 21 * cases[index].k_blocks);
        while (wgt_queue.size() > 0) @(core_cb);

        // reset at an edge counted from the last image beat
        target = wgt_last_edge + offset;
        do begin
          @(core_cb);
          #(clk_period * 0.5);
        end while (edge_count < target);
        if (edge_count != target) begin
          fail($sformatf("%s: reset placed %0d edges late", what, edge_count - target));
        end
        for (int t = 0; t < 8; t++) begin
          if (tile_root_gate[t] >= 0) begin
            gate_mark[tile_root_gate[t]] = clock_gate_activity::passed[tile_root_gate[t]];
          end
        end

        // A disabled tile must not be clocked up to the edge on which the broadcast is reset (e+3),
        // because a row for the enabled tile of its column may still be on the column registers.
        fork
          core_reset(20.0);
          begin
            wait_cycles(4);
            #(clk_period * 0.1);
            for (int t = 0; t < 8; t++) begin
              if (!cases[index].tile_enable[t] && tile_root_gate[t] >= 0
                  && clock_gate_activity::passed[tile_root_gate[t]] != gate_mark[tile_root_gate[t]]) begin
                fail($sformatf("%s: disabled tile %0d clocked before the broadcast was reset", what, t));
              end
            end
          end
        join
        ready_mode = READY_HIGH;
        #(30.0);
        if (result_queue.size() != 0 || act_queue.size() != 0 || wgt_queue.size() != 0) begin
          fail($sformatf("%s: bench traffic not cleared by the reset", what));
        end
        expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, what);

        // the same shape again, in full
        run_case(index, 1'b1, 2);
      end
    end
  endtask

  task automatic test_bist();
    logic [31:0] value;
    realtime started;

    // register map at reset
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDR_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "CONFIG at reset");
    expect_register(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS at reset");
    expect_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR at reset");
    expect_register(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL at reset");
    reg_write_word(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG, 32'h00FF_FF1F, 32'hFFFF_FFFF, "CONFIG fields");
    reg_write_word(ADDR_CONFIG, CONFIG_RESET);
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    reg_write_word(8'h06, 32'hFFFF_FFFF);
    reg_write_word(8'hFF, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    expect_register(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a write");
    expect_register(8'h06, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x06");
    expect_register(8'h80, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x80");
    expect_register(8'hFF, 32'h0, 32'hFFFF_FFFF, "unlisted address 0xFF");

    // two passes, the second clearing the first one's outcome
    for (int pass = 0; pass < 2; pass++) begin
      reg_write_word(ADDR_COMMAND, BIST_START);
      started = ack_time;
      expect_register(ADDR_STATUS, BIST_BUSY, 32'hFFFF_FFFF, "STATUS as BIST starts");
      wait_cycles(BIST_CYCLES - 200);
      expect_register(ADDR_STATUS, BIST_BUSY, 32'hFFFF_FFFF, "STATUS near the end of BIST");
      wait_status(BIST_BUSY | BIST_DONE | BIST_PASS, BIST_DONE | BIST_PASS, 20, "BIST");
      if (ack_time - started > (BIST_CYCLES + 120) * clk_period) begin
        fail($sformatf("BIST took %0.1f ns from its command", ack_time - started));
      end
      expect_register(ADDR_STATUS, BIST_DONE | BIST_PASS, 32'hFFFF_FFFF, "STATUS after BIST");
      expect_register(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after BIST");
      expect_gates_closed("after BIST");
    end
    expect_error(32'h0, "after BIST");

    run_case(0, 1'b1, 2);
    expect_register(ADDR_STATUS, BIST_DONE | BIST_PASS, 32'hFFFF_FFFF, "BIST outcome after a run");
  endtask

  initial begin
    #(0.1);
    find_gates();
  end

  // watchdog
  initial begin
    while (running && $realtime < 400_000.0) begin
      #(1000.0);
    end
    if (running) begin
      fail("watchdog: the run did not finish in 400 us");
      finish_bench();
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    reg_phase = 0.37 + 0.731 * (seed % 5);

    fork
      while (running) begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase);
        while (running) begin
          #(reg_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none

    if (test_name == "") begin
      fail("no +test= given");
      finish_bench();
    end
    load_cases({"tests/cases/", test_name, ".hex"});

    // both resets from time zero, longer than their minimum
    #(40.0);
    rst_n = 1'b1;
    #(3.3);
    reg_rst_n = 1'b1;
    #(20.0);
    powered_up = 1'b1;

    case (test_name)
      "workload": test_workload();
      "gemm": test_cases(20, READY_HIGH);
      "special": test_cases(10, READY_HIGH);
      "stall": test_cases(35, READY_RANDOM);
      "tiles": begin
        test_latency(cases.size() - 1);
        test_cases(10, READY_HIGH);
      end
      "errors": test_errors();
      "reset": test_reset();
      "reset_slot": test_reset_slot();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    expect_gates_closed("end of the test");
    $display("%0d core resets with their clock gates checked", reset_windows);
    finish_bench();
  end

endmodule
