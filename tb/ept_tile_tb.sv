module ept_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OP_DEPTH = 1 << 17;
  localparam int BEAT_DEPTH = 1 << 15;
  localparam int BAG_DEPTH = BEAT_DEPTH / 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CYCLE_LIMIT = 4000000;
  localparam int MAIN_GRACE = 8;
  localparam int READY_EDGES = 4;
  localparam int LINK_EDGES = 4;
  localparam int PAUSE_CYCLES = 11;
  localparam int REG_GRACE = 3;
  localparam int REG_WAIT = 40;
  localparam int TAIL_CYCLES = 64;
  localparam int LATE_BLOCKED = 256;
  localparam int ROB_SLOTS = 128;
  localparam int HBM_DRAIN = 40;
  localparam int FIGURE_SKIP = 64;
  localparam int LANES = 4;
  // mac columns of a lane, the default of the lane's parameter, which the bench cannot read
  localparam int COLUMNS = 64;
  localparam int SECTION_SKIP = 16;
  localparam int SECTION_WINDOW = 16;
  localparam int BEAT_ELEMENTS = 16;
  localparam int HOT_WIDTH = 64;
  localparam int SECTIONS = 8;
  localparam int MAX_FAILURES = 10;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_OFFSET_NS = 1.237;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_REGW = 8'h02;
  localparam logic [7:0] OP_REGR = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_REGW_RESET = 8'h07;
  localparam logic [7:0] OP_REGR_EITHER = 8'h08;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_WAIT, READY_LATE, READY_HOLD} ready_mode_t;
  typedef enum int {MEM_INORDER, MEM_REORDER, MEM_LATE, MEM_EARLY} mem_mode_t;
  typedef enum int {REG_IDLE, REG_WAIT_ACK, REG_WAIT_RELEASE} reg_state_t;

  // ports
  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_reg_n = 1'b1;

  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;

  logic         bag_valid;
  logic         bag_ready;
  logic [255:0] bag_data;
  logic         bag_last;

  logic         mem_link_ready;
  logic         mem_req_credit;
  logic         mem_req_valid;
  logic [31:0]  mem_req_addr;
  logic [1:0]   mem_req_beats;
  logic [7:0]   mem_req_tag;
  logic         mem_rsp_valid;
  logic [127:0] mem_rsp_data;
  logic [7:0]   mem_rsp_tag;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  ept_tile dut (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .rst_n          (rst_n),
    .rst_reg_n      (rst_reg_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .bag_valid      (bag_valid),
    .bag_ready      (bag_ready),
    .bag_data       (bag_data),
    .bag_last       (bag_last),
    .mem_link_ready (mem_link_ready),
    .mem_req_credit (mem_req_credit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_addr   (mem_req_addr),
    .mem_req_beats  (mem_req_beats),
    .mem_req_tag    (mem_req_tag),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_tag    (mem_rsp_tag),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string        test = "";
  ready_mode_t  ready_mode = READY_ALWAYS;
  mem_mode_t    mem_mode = MEM_INORDER;
  bit           req_random = 1'b0;
  real          period_ns = 0.667;

  // vectors
  logic [191:0] ops [OP_DEPTH];
  logic [263:0] expected [BEAT_DEPTH];
  int           beat_total = 0;

  // driver and monitor bookkeeping
  int           failures = 0;
  int           model_failures;
  int           model_requests;
  longint       cycle = 0;
  int           main_low = 0;
  int           release_edges = 0;
  bit           starting = 1'b0;
  bit           ready_risen = 1'b0;
  bit           link_risen = 1'b0;
  bit           pause_open = 1'b0;
  int           pause_access = 0;
  int           low_run = 0;
  int           longest_low = 0;
  int           reg_low = 0;
  bit           main_started = 1'b0;
  bit           reg_started = 1'b0;
  int           segment = -1;
  int           main_resets = 0;
  int           main_resets_seen = 0;
  realtime      main_release_time = -1.0;
  int           expect_index = 0;
  int           segment_beats = 0;
  int           segment_bags = 0;
  bit           bag_open = 1'b0;
  int           in_flight = 0;
  int           max_in_flight = 0;
  int           bags_taken = 0;
  longint       bag_done_cycle [BAG_DEPTH + 1];
  int           bags_requested = 0;
  int           bag_rows = 0;
  int           bag_width = 0;
  int           request_rows [BAG_DEPTH + 1];
  int           request_width [BAG_DEPTH + 1];
  int           section_end [SECTIONS];
  int           request_beats = 0;
  bit           hold_pending = 1'b0;
  logic [255:0] hold_data = '0;
  logic         hold_last = 1'b0;
  int           activity = 0;
  int           activity_seen = 0;
  int           quiet = 0;
  logic         reg_req_seen = 1'b0;
  logic         reg_ack_seen = 1'b0;
  bit           draining = 1'b0;
  int           drains = 0;
  int           drains_seen = 0;
  bit           late_hold = 1'b1;
  int           blocked = 0;
  int           fills = 0;
  int           window = 0;
  int           windows = 0;
  int           pattern = 0;
  int           stall_period = 2;
  int           stall_phase = 0;
  int           stall_length = 0;
  int           pc = 0;
  logic [191:0] op = '0;

  // main reset as the memory controller sees it
  logic         hbm_rst_n = 1'b0;
  int           hbm_delay = 0;
  int           hbm_low = 0;
  int           early_release = 56;

  // driven inputs
  logic         offer_valid = 1'b0;
  logic [127:0] offer_data = '0;
  logic [127:0] idle_data = '0;
  logic         consumer_ready = 1'b0;

  assign req_valid = offer_valid;
  assign req_data = offer_valid ? offer_data : idle_data;
  assign bag_ready = consumer_ready & rst_n;

  // register initiator state
  reg_state_t   reg_state = REG_IDLE;
  int           reg_posted = 0;
  int           reg_taken = 0;
  int           reg_raised = 0;
  int           reg_done = 0;
  logic         command_write = 1'b0;
  logic [15:0]  command_addr = '0;
  logic [31:0]  command_data = '0;
  bit           command_check = 1'b0;
  logic [31:0]  command_expect = '0;
  logic [31:0]  command_other = '0;
  logic [15:0]  reset_address = '0;

  ept_hbm_model u_hbm (
    .clk            (clk),
    .rst_n          (hbm_rst_n),
    .tile_rst_n     (rst_n),
    .reorder        (mem_mode != MEM_INORDER),
    .stray_credits  (mem_mode == MEM_EARLY),
    .mem_link_ready (mem_link_ready),
    .mem_req_credit (mem_req_credit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_addr   (mem_req_addr),
    .mem_req_beats  (mem_req_beats),
    .mem_req_tag    (mem_req_tag),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_tag    (mem_rsp_tag),
    .failures       (model_failures),
    .requests       (model_requests)
  );

  task automatic stop();
    $finish;
    forever begin
      @(negedge clk);
    end
  endtask

  task automatic fail(input string text);
    failures++;
    $error("BENCH FAIL: %s", text);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // clocks
  initial begin : main_clock
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    // a run may slow the main clock against clk_reg to move the crossings' timing
    void'($value$plusargs("clk_ns=%f", period_ns));
    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // power-up: both resets fall just after time 0, ahead of the first clock edge, so that the
  // asynchronous clears act on the random start state as a low level does in silicon
  initial begin : power_up
    #(0.001);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  // The design's assertions start once the power-up reset has reached every register: before
  // that, the lanes' registered resets and every other register hold their random start state.
  initial begin : assertions_after_reset
    $assertoff(0, dut);
    repeat (4) @(posedge clk);
    $asserton(0, dut);
  end

  // a 4.0 ns period against 0.667 ns walks through every phase of clk
  initial begin : register_clock
    #(REG_OFFSET_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // options
  initial begin : options
    string text;
    if ($value$plusargs("ready=%s", text)) begin
      case (text)
        "always": ready_mode = READY_ALWAYS;
        "random": ready_mode = READY_RANDOM;
        "wait": ready_mode = READY_WAIT;
        "late": ready_mode = READY_LATE;
        "hold": ready_mode = READY_HOLD;
        default: fail($sformatf("unknown +ready=%s", text));
      endcase
    end
    if ($value$plusargs("mem=%s", text)) begin
      case (text)
        "inorder": mem_mode = MEM_INORDER;
        "reorder": mem_mode = MEM_REORDER;
        "late": mem_mode = MEM_LATE;
        "early": mem_mode = MEM_EARLY;
        default: fail($sformatf("unknown +mem=%s", text));
      endcase
    end
    if ($value$plusargs("req=%s", text)) begin
      case (text)
        "steady": req_random = 1'b0;
        "random": req_random = 1'b1;
        default: fail($sformatf("unknown +req=%s", text));
      endcase
    end
  end

  // vector files
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_vectors();
    string folder;
    folder = {"tests/cases/", test, "/"};
    foreach (ops[i]) begin
      ops[i] = '1;
    end
    foreach (expected[i]) begin
      expected[i] = '1;
    end
    if (!readable({folder, "ops.hex"}) || !readable({folder, "bags.hex"})) begin
      fail($sformatf("cannot read the vectors in %s", folder));
      stop();
    end
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "bags.hex"}, expected);
    while (beat_total < BEAT_DEPTH && expected[beat_total] !== '1) begin
      beat_total++;
    end
  endtask

  function automatic bit register_idle();
    return reg_state == REG_IDLE && reg_taken == reg_posted;
  endfunction

  function automatic bit segment_drained();
    return segment_beats == 4 * segment_bags;
  endfunction

  // resets
  task automatic apply_reset(input bit main, input bit register, input int length);
    if (!main && !register) begin
      return;
    end
    // keep rst_n high for a cycle between two main resets rather than glitch it
    if (main && $realtime == main_release_time) begin
      next_cycle();
    end
    if (main) begin
      main_resets++;
      early_release = 6 * length - $urandom_range(40, 1);
      if (early_release < HBM_DRAIN + 8) begin
        early_release = HBM_DRAIN + 8;
      end
      rst_n = 1'b0;
    end
    if (register) begin
      rst_reg_n = 1'b0;
    end
    fork
      begin
        if (register) begin
          repeat (length) @(posedge clk_reg);
          @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      end
      begin
        // the main reset also lasts at least 6 clk cycles for each clk_reg cycle
        if (main) begin
          fork
            repeat (length) @(posedge clk_reg);
            repeat (6 * length) @(posedge clk);
          join
          @(negedge clk);
          rst_n = 1'b1;
          main_release_time = $realtime;
        end
      end
    join
    if (!main) begin
      @(negedge clk);
    end
    activity++;
  endtask

  // register accesses
  task automatic post_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input bit check, input logic [31:0] other);
    command_write = write;
    command_addr = address;
    command_data = write ? data : '0;
    command_check = check;
    command_expect = data;
    command_other = other;
    reg_posted++;
  endtask

  task automatic wait_register_idle();
    while (!register_idle()) begin
      next_cycle();
    end
  endtask

  task automatic start_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input bit check, input logic [31:0] other);
    int id;
    wait_register_idle();
    post_register(write, address, data, check, other);
    id = reg_posted;
    while (reg_raised < id && !(reg_taken >= id && reg_state == REG_IDLE)) begin
      next_cycle();
    end
  endtask

  // the driver changes inputs on falling edges only, so that every process samples them alike
  task automatic next_cycle();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      next_cycle();
      activity++;
    end
  endtask

  // request beats
  task automatic offer_beat(input logic [127:0] data);
    bit taken;
    offer_data = data;
    offer_valid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(posedge clk);
      taken = req_valid && req_ready === 1'b1;
      @(negedge clk);
      // the sequencer may withdraw a beat that is not taken
      if (!taken && req_random && $urandom_range(3, 0) == 0) begin
        offer_valid = 1'b0;
        next_cycle();
        offer_valid = 1'b1;
      end
    end
    offer_valid = 1'b0;
  endtask

  // the first section of the workload run is the mixed workload, and each later section ends at a drain
  task automatic measure_workload();
    longint span;
    int first;
    int last;
    bit measured_16;
    bit measured_32;
    bit measured_hot;
    if (main_resets != 1) begin
      fail("a main reset in the workload run would lose bags that the figures count");
      return;
    end
    last = drains > 0 ? section_end[0] : bags_taken;
    if (last <= 2 * FIGURE_SKIP || last > BAG_DEPTH) begin
      fail($sformatf("%0d bags are too few to measure throughput", last));
    end else begin
      span = bag_done_cycle[last - FIGURE_SKIP] - bag_done_cycle[FIGURE_SKIP];
      $display("FIGURE cycles_per_bag %.3f", real'(span) / real'(last - 2 * FIGURE_SKIP));
    end
    measured_16 = 1'b0;
    measured_32 = 1'b0;
    measured_hot = 1'b0;
    for (int k = 1; k <= drains && k < SECTIONS; k++) begin
      first = section_end[k - 1] + 1;
      last = k < drains ? section_end[k] : bags_taken;
      if (first <= last && last <= BAG_DEPTH && request_width[first] != 0) begin
        measure_rows(first, last, request_width[first]);
        measured_16 |= request_width[first] == 16;
        measured_32 |= request_width[first] == 32;
        measured_hot |= request_width[first] == HOT_WIDTH;
      end
    end
    if (!measured_16 || !measured_32 || !measured_hot) begin
      fail("the workload run lacks a section of 16-element rows, of 32-element rows or of hot rows");
    end
  endtask

  // every lane works throughout the window, so the tile finishes LANES rows in the time that one
  // lane takes for a row. The window spans whole rounds of two bags a lane, because the hot section
  // alternates two bag sizes, and a lane's bag switches count towards its time
  task automatic measure_rows(input int first, input int last, input int width);
    int from;
    int to;
    int rows;
    real figure;
    real limit;
    string name;
    from = first - 1 + SECTION_SKIP;
    to = last - SECTION_SKIP;
    to = from + (to - from) / (2 * LANES) * (2 * LANES);
    if (to - from < SECTION_WINDOW) begin
      fail($sformatf("%0d bags of %0d-element rows are too few to measure their rate", last - first + 1, width));
      return;
    end
    rows = 0;
    for (int b = from + 1; b <= to; b++) begin
      if (request_width[b] != width) begin
        fail($sformatf("bag %0d lies among bags of %0d-element rows but holds other lookups", b, width));
        return;
      end
      rows += request_rows[b];
    end
    figure = real'(LANES) * real'(bag_done_cycle[to] - bag_done_cycle[from]) / real'(rows);

    // hot rows pooled one beat a cycle
    if (width == HOT_WIDTH) begin
      name = "hot_row_cycles";
      limit = real'(width) / real'(BEAT_ELEMENTS);
    end else begin
      name = $sformatf("narrow_row_cycles_%0d", width);
      limit = 64.0 * real'(width) / real'(COLUMNS);
    end
    $display("FIGURE %s %.3f", name, figure);
    if (figure > limit) begin
      fail($sformatf("a lane takes %.3f cycles for a %0d-element row, more than %.0f", figure, width, limit));
    end
  endtask

  task automatic finish_run();
    draining = 1'b1;
    while (!(expect_index >= beat_total && register_idle())) begin
      next_cycle();
    end
    repeat (TAIL_CYCLES) begin
      @(posedge clk);
      if (bag_valid !== 1'b0) begin
        fail("bag_valid after the last expected beat");
        break;
      end
    end
    if (!segment_drained()) begin
      fail($sformatf("segment %0d: %0d beats expected, %0d bags sent", segment, segment_beats, segment_bags));
    end
    if (ready_mode == READY_LATE && max_in_flight < ROB_SLOTS - 8) begin
      fail($sformatf("the reorder buffer never filled (at most %0d bags in flight)", max_in_flight));
    end
    $display("summary: %0d bags, %0d request beats, %0d register accesses, %0d memory requests, %0d cycles",
             bags_taken, request_beats, reg_done, model_requests, cycle);
    if (test == "workload") begin
      measure_workload();
    end
    if (failures + model_failures > 0) begin
      $display("BENCH FAIL: %0d failures", failures + model_failures);
    end else begin
      $display("BENCH PASS");
    end
    stop();
  endtask

  // operation driver
  initial begin : driver
    logic [7:0]   opcode;
    logic [23:0]  arg2;
    logic [31:0]  arg;
    logic [127:0] data;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
      stop();
    end
    read_vectors();
    $display("test %s: %0d expected beats", test, beat_total);
    @(negedge clk);
    apply_reset(1'b1, 1'b1, 16);
    forever begin
      op = ops[pc];
      opcode = op[191:184];
      arg2 = op[183:160];
      arg = op[159:128];
      data = op[127:0];
      activity++;
      case (opcode)
        OP_END: begin
          finish_run();
        end
        OP_BEAT: begin
          if (req_random && $urandom_range(7, 0) == 0) begin
            wait_cycles($urandom_range(4, 1));
          end
          offer_beat(data);
        end
        OP_REGW, OP_REGR, OP_REGR_EITHER: begin
          start_register(opcode == OP_REGW, arg[15:0], data[31:0], opcode != OP_REGW,
                         opcode == OP_REGR_EITHER ? data[63:32] : data[31:0]);
          wait_cycles(REG_WAIT);
        end
        OP_IDLE: begin
          wait_cycles(int'(arg));
        end
        OP_DRAIN: begin
          draining = 1'b1;
          while (!(segment_drained() && register_idle())) begin
            next_cycle();
          end
          draining = 1'b0;
          if (drains < SECTIONS) begin
            section_end[drains] = bags_taken;
          end
          drains++;
        end
        OP_RESET: begin
          wait_register_idle();
          wait_cycles(int'(arg2));
          apply_reset(data[0], data[1], int'(arg));
        end
        OP_REGW_RESET: begin
          reset_address = arg[31:16];
          start_register(1'b1, arg[15:0], data[31:0], 1'b0, '0);
          wait_cycles(int'(arg2));
          apply_reset(data[32], data[33], int'(data[63:48]));
          reset_address = '0;
        end
        default: begin
          fail($sformatf("operation %0d has the unknown code %h", pc, opcode));
          stop();
        end
      endcase
      pc++;
    end
  end

  // memory controller reset: with the tile, after it (late) or before it (early)
  always @(posedge clk) begin
    if (!rst_n) begin
      hbm_low++;
      // in the memory runs the controller goes on returning beats for a while, which the tile drops
      if (mem_mode == MEM_INORDER || mem_mode == MEM_REORDER || hbm_low > HBM_DRAIN) begin
        hbm_rst_n <= (mem_mode == MEM_EARLY) && hbm_low >= early_release;
      end
      hbm_delay <= (mem_mode == MEM_LATE) ? $urandom_range(40, 0) : 0;
    end else begin
      hbm_low = 0;
      if (hbm_delay == 0) begin
        hbm_rst_n <= 1'b1;
      end else begin
        hbm_delay <= hbm_delay - 1;
      end
    end
  end

  // idle inputs carry random values
  always @(posedge clk) begin
    idle_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // a bag's width is that of its rows, or 0 unless they all have one
  task automatic note_width(input logic [1:0] tier);
    int width;
    width = tier == 2'd0 ? HOT_WIDTH : tier == 2'd1 ? 32 : tier == 2'd2 ? 16 : 0;
    if (bag_rows == 0) begin
      bag_width = width;
    end else if (bag_width != width) begin
      bag_width = 0;
    end
    bag_rows++;
  endtask

  task automatic note_request_beat(input logic [127:0] data);
    request_beats++;
    for (int s = 0; s < 4; s++) begin
      if (!data[32 * s + 31]) begin
        break;
      end
      if (!bag_open) begin
        bag_open = 1'b1;
        in_flight++;
        if (in_flight > max_in_flight) begin
          max_in_flight = in_flight;
        end
        bag_rows = 0;
      end
      note_width(data[32 * s + 24 +: 2]);
      if (data[32 * s + 30]) begin
        bag_open = 1'b0;
        segment_bags++;
        bags_requested++;
        if (bags_requested <= BAG_DEPTH) begin
          request_rows[bags_requested] = bag_rows;
          request_width[bags_requested] = bag_width;
        end
      end
    end
    if (in_flight > ROB_SLOTS + 4) begin
      fail($sformatf("%0d bags in flight, more than the reorder buffer holds", in_flight));
    end
  endtask

  task automatic take_bag_beat();
    logic [263:0] entry;
    int differ;
    int first;
    bit last;
    last = segment_beats % 4 == 3;
    if (expect_index >= beat_total || int'(expected[expect_index][263:256]) != segment % 256) begin
      fail($sformatf("segment %0d: beat %0d is not expected", segment, segment_beats));
    end else begin
      entry = expected[expect_index];
      if (bag_data !== entry[255:0]) begin
        differ = 0;
        first = -1;
        for (int j = 0; j < 16; j++) begin
          if (bag_data[16 * j +: 16] !== entry[16 * j +: 16]) begin
            differ++;
            if (first < 0) begin
              first = j;
            end
          end
        end
        fail($sformatf("segment %0d bag %0d beat %0d: element %0d is %h, expected %h (%0d of 16 differ)",
                       segment, segment_beats / 4, segment_beats % 4, 16 * (segment_beats % 4) + first,
                       bag_data[16 * first +: 16], entry[16 * first +: 16], differ));
      end
      if (bag_last !== last) begin
        fail($sformatf("segment %0d bag %0d beat %0d: bag_last is %b", segment, segment_beats / 4,
                       segment_beats % 4, bag_last));
      end
      expect_index++;
    end
    segment_beats++;
    if (last) begin
      in_flight--;
      bags_taken++;
      if (bags_taken <= BAG_DEPTH) begin
        bag_done_cycle[bags_taken] = cycle;
      end
    end
  endtask

  task automatic enter_main_reset();
    segment++;
    while (expect_index < beat_total && int'(expected[expect_index][263:256]) < segment % 256) begin
      expect_index++;
    end
    segment_beats = 0;
    segment_bags = 0;
    bag_open = 1'b0;
    in_flight = 0;
    hold_pending = 1'b0;
  endtask

  // consumer
  function automatic logic next_ready();
    logic took;
    took = bag_valid === 1'b1 && bag_ready;
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LATE: return !late_hold || draining;
      READY_HOLD: return register_idle();
      READY_WAIT: return waiting_ready(took);
      default: begin
        case (pattern)
          0: return $urandom_range(2, 0) != 0;
          1: return (window + stall_phase) % stall_period != 0;
          2: return waiting_ready(took);
          default: return window >= stall_length;
        endcase
      end
    endcase
  endfunction

  // raise ready only after valid is seen
  function automatic logic waiting_ready(input logic took);
    if (!consumer_ready) begin
      return bag_valid === 1'b1;
    end
    if (took) begin
      return $urandom_range(1, 0) == 1;
    end
    return 1'b0;
  endfunction

  // every other window stalls single cycles, stepping through each period from 2 to 9 at each phase
  task automatic next_pattern();
    window++;
    if (window == 128) begin
      window = 0;
      windows++;
      pattern = windows % 2 == 1 ? 1 : (windows / 2) % 4;
      if (pattern == 1) begin
        stall_phase++;
        if (stall_phase >= stall_period) begin
          stall_phase = 0;
          stall_period = stall_period == 9 ? 2 : stall_period + 1;
        end
      end
      stall_length = $urandom_range(100, 16);
    end
  endtask

  // late release: the tile has refused a beat for a long time and no register access is open
  task automatic update_late();
    if (req_valid && !req_ready) begin
      blocked++;
    end else begin
      blocked = 0;
    end
    if (drains != drains_seen) begin
      drains_seen = drains;
      late_hold = 1'b1;
    end
    if (late_hold && blocked >= LATE_BLOCKED && register_idle()) begin
      late_hold = 1'b0;
      fills++;
      $display("fill %0d: %0d bags held in the tile", fills, in_flight);
    end
  endtask

  // port checks in the clk domain
  task automatic check_main_ports();
    if (!rst_n) begin
      main_low++;
      if (main_low >= MAIN_GRACE) begin
        main_started = 1'b1;
        if (req_ready !== 1'b0) begin
          fail("req_ready high in main reset");
        end
        if (bag_valid !== 1'b0) begin
          fail("bag_valid high in main reset");
        end
        if (mem_link_ready !== 1'b0) begin
          fail("mem_link_ready high in main reset");
        end
        if (mem_req_valid !== 1'b0) begin
          fail("mem_req_valid high in main reset");
        end
      end
    end else begin
      main_low = 0;
    end
    if (main_started) begin
      check_start();
      if ($isunknown({req_ready, bag_valid, mem_link_ready, mem_req_valid})) begin
        fail($sformatf("unknown control output: req_ready %b bag_valid %b mem_link_ready %b mem_req_valid %b",
                       req_ready, bag_valid, mem_link_ready, mem_req_valid));
      end
      if (bag_valid === 1'b1 && $isunknown(bag_last)) begin
        fail("bag_last unknown while bag_valid");
      end
      if (mem_req_valid === 1'b1 && $isunknown({mem_req_addr, mem_req_beats, mem_req_tag})) begin
        fail("mem_req_addr, mem_req_beats or mem_req_tag unknown while mem_req_valid");
      end
    end
  endtask

  // req_ready and mem_link_ready rise a fixed number of clk edges after rst_n rises; the driver
  // releases rst_n on a falling edge, so the synchronizer sees it at the next rising edge
  task automatic check_start();
    if (!rst_n) begin
      starting = 1'b1;
      release_edges = 0;
      ready_risen = 1'b0;
      link_risen = 1'b0;
      return;
    end
    if (!starting) begin
      return;
    end
    release_edges++;

    // a value sampled at this edge was set at the one before
    if (!ready_risen && req_ready === 1'b1) begin
      ready_risen = 1'b1;
      if (release_edges - 1 != READY_EDGES) begin
        fail($sformatf("req_ready rose at clk edge %0d after rst_n rose, not at edge %0d",
                       release_edges - 1, READY_EDGES));
      end
    end
    if (!link_risen && mem_link_ready === 1'b1) begin
      link_risen = 1'b1;
      if (release_edges - 1 != LINK_EDGES) begin
        fail($sformatf("mem_link_ready rose at clk edge %0d after rst_n rose, not at edge %0d",
                       release_edges - 1, LINK_EDGES));
      end
    end
    if (ready_risen && link_risen) begin
      starting = 1'b0;
    end else if (release_edges > 64) begin
      fail($sformatf("req_ready %b or mem_link_ready %b still low 64 clk edges after rst_n rose",
                     req_ready, mem_link_ready));
      starting = 1'b0;
    end
  endtask

  // a write that quiesces, decoded from the register map
  function automatic bit quiescing(input logic write, input logic [15:0] address, input logic [31:0] data);
    if (!write) begin
      return 1'b0;
    end
    if (address == 16'h0002) begin
      return 1'b1;
    end
    if (address == 16'h0005) begin
      return data[10:0] != 11'd0;
    end
    if (address >= 16'h0100 && address < 16'h0180) begin
      return address[2:1] != 2'd3;
    end
    return address >= 16'h1000 && address < 16'h1F00;
  endfunction

  // the front end pauses the request stream for a write that quiesces; accesses cut by a reset
  // are not judged, since a write may then be dropped
  task automatic check_pause();
    if (rst_n && req_ready === 1'b0) begin
      low_run++;
    end else begin
      if (low_run > longest_low) begin
        longest_low = low_run;
      end
      low_run = 0;
    end
    if (!pause_open && reg_req === 1'b1 && pause_access != reg_raised
        && quiescing(command_write, command_addr, command_data)) begin
      pause_open = 1'b1;
      pause_access = reg_raised;
      longest_low = 0;
    end
    if (!pause_open) begin
      return;
    end
    if (!rst_n || !rst_reg_n || reg_req !== 1'b1) begin
      pause_open = 1'b0;
    end else if (reg_ack === 1'b1) begin
      pause_open = 1'b0;
      if (low_run > longest_low) begin
        longest_low = low_run;
      end
      if (longest_low < PAUSE_CYCLES) begin
        fail($sformatf("req_ready was low for at most %0d cycles in a row during the write of %h to %h",
                       longest_low, command_data, command_addr));
      end
    end
  endtask

  task automatic check_stable();
    if (hold_pending) begin
      if (bag_valid !== 1'b1) begin
        fail($sformatf("segment %0d beat %0d: bag_valid fell before the beat was taken", segment, segment_beats));
      end else if (bag_data !== hold_data || bag_last !== hold_last) begin
        fail($sformatf("segment %0d beat %0d: bag_data or bag_last changed before the beat was taken",
                       segment, segment_beats));
      end
    end
    hold_pending = bag_valid === 1'b1 && !bag_ready;
    hold_data = bag_data;
    hold_last = bag_last;
  endtask

  task automatic watchdog(input bit progress);
    if (progress || activity != activity_seen || reg_req !== reg_req_seen || reg_ack !== reg_ack_seen
        || !rst_n || !rst_reg_n) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    activity_seen = activity;
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
    if (quiet >= WATCHDOG_CYCLES || cycle >= longint'(CYCLE_LIMIT)) begin
      fail($sformatf("no progress for %0d cycles at operation %0d (segment %0d, %0d of %0d beats taken, %0d request beats, register port %s)",
                     quiet, pc, segment, expect_index, beat_total, request_beats, register_idle() ? "idle" : "busy"));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    bit req_taken;
    bit bag_taken;
    cycle++;
    req_taken = req_valid && req_ready === 1'b1;
    bag_taken = bag_valid === 1'b1 && bag_ready;
    check_main_ports();
    if (main_resets != main_resets_seen) begin
      main_resets_seen = main_resets;
      enter_main_reset();
    end
    if (rst_n) begin
      check_stable();
      if (req_taken) begin
        note_request_beat(req_data);
      end
      if (bag_taken) begin
        take_bag_beat();
      end
    end
    check_pause();
    update_late();
    next_pattern();
    consumer_ready <= next_ready();
    watchdog(req_taken || bag_taken || mem_req_valid === 1'b1 || mem_rsp_valid);
  end

  task automatic scramble_register_inputs();
    reg_write <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
  endtask

  // register initiator, four-phase on clk_reg
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      // the inputs are free once reg_req falls; a run may name the address they then carry
      reg_req <= 1'b0;
      scramble_register_inputs();
      if (reset_address != 16'h0000) begin
        reg_addr <= reset_address;
      end
      reg_state = REG_IDLE;
      reg_taken = reg_posted;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (reg_ack === 1'b1) begin
            fail("reg_ack high with no access open");
          end
          if (reg_taken != reg_posted) begin
            reg_write <= command_write;
            reg_addr <= command_addr;
            reg_wdata <= command_data;
            reg_req <= 1'b1;
            reg_taken++;
            reg_raised++;
            reg_state = REG_WAIT_ACK;
          end else begin
            scramble_register_inputs();
          end
        end
        REG_WAIT_ACK: begin
          if (reg_ack === 1'b1) begin
            if (command_check && reg_rdata !== command_expect && reg_rdata !== command_other) begin
              if (command_expect == command_other) begin
                fail($sformatf("read of %h gave %h, expected %h", command_addr, reg_rdata, command_expect));
              end else begin
                fail($sformatf("read of %h gave %h, expected %h or %h", command_addr, reg_rdata,
                               command_expect, command_other));
              end
            end
            reg_req <= 1'b0;
            scramble_register_inputs();
            reg_state = REG_WAIT_RELEASE;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            reg_done++;
            reg_state = REG_IDLE;
          end
        end
      endcase
    end
  end

  // port checks in the clk_reg domain
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low++;
      if (reg_low >= REG_GRACE) begin
        reg_started = 1'b1;
        if (reg_ack !== 1'b0) begin
          fail("reg_ack high in register reset");
        end
      end
    end else begin
      reg_low = 0;
    end
    if (reg_started && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
  end

  // scan inputs toggle in the functional mode, where they must change nothing
  always @(negedge clk) begin
    scan_in[31:0] = $urandom();
  end

endmodule
