module ept_hbm_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_rst_n,
  input  logic         reorder,
  input  logic         stray_credits,
  input  logic         mem_link_ready,
  output logic         mem_req_credit,
  input  logic         mem_req_valid,
  input  logic [31:0]  mem_req_addr,
  input  logic [1:0]   mem_req_beats,
  input  logic [7:0]   mem_req_tag,
  output logic         mem_rsp_valid,
  output logic [127:0] mem_rsp_data,
  output logic [7:0]   mem_rsp_tag,
  output int           failures,
  output int           requests
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 1 << 16;
  localparam int INITIAL_CREDITS = 16;
  localparam int QUEUE_DEPTH = 32;
  localparam int LATENCY_MIN = 8;
  localparam int LATENCY_MAX = 64;
  localparam int RUN_ON_LIMIT = 96;

  logic [127:0] image [WORDS];

  logic         live [QUEUE_DEPTH];
  logic [31:0]  address [QUEUE_DEPTH];
  int           beats [QUEUE_DEPTH];
  logic [7:0]   tag [QUEUE_DEPTH];
  longint       due [QUEUE_DEPTH];
  longint       arrival [QUEUE_DEPTH];

  longint       cycle = 0;
  longint       last_due = 0;
  longint       arrivals = 0;
  int           held = 0;
  int           to_grant = 0;
  int           owed = 0;
  bit           link_seen = 1'b0;
  int           current = -1;
  int           beat = 0;
  int           latency_max = LATENCY_MAX;
  int           tile_low = 0;

  initial begin
    failures = 0;
    requests = 0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = '0;
    mem_rsp_tag = '0;
    foreach (live[i]) begin
      live[i] = 1'b0;
    end
    void'($value$plusargs("latency=%d", latency_max));
    if (latency_max < LATENCY_MIN || latency_max > LATENCY_MAX) begin
      fail($sformatf("+latency=%0d is outside %0d to %0d", latency_max, LATENCY_MIN, LATENCY_MAX));
      latency_max = LATENCY_MAX;
    end
    load_image();
  end

  task automatic fail(input string text);
    failures++;
    $error("BENCH FAIL: memory: %s", text);
  endtask

  // memory image
  task automatic load_image();
    string test;
    string path;
    int handle;
    foreach (image[i]) begin
      image[i] = '0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      return;
    end
    path = {"tests/cases/", test, "/mem.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, image);
  endtask

  function automatic logic [127:0] word_at(input logic [31:0] word_address);
    if (word_address < WORDS) begin
      return image[word_address[15:0]];
    end
    return '0;
  endfunction

  // request intake
  task automatic accept();
    int slot;
    slot = -1;
    if (held == 0) begin
      fail($sformatf("request without a credit (tag %h, address %h)", mem_req_tag, mem_req_addr));
    end else begin
      held--;
    end
    if (mem_req_beats == 2'd3) begin
      fail($sformatf("reserved beats code 3 (tag %h)", mem_req_tag));
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (live[i] && tag[i] == mem_req_tag) begin
        fail($sformatf("tag %h requested again while its read is outstanding", mem_req_tag));
      end
      if (!live[i] && slot < 0) begin
        slot = i;
      end
    end
    if (slot < 0) begin
      fail("more requests outstanding than credits allow");
      return;
    end
    live[slot] = 1'b1;
    address[slot] = mem_req_addr;
    beats[slot] = (mem_req_beats == 2'd0) ? 1 : (mem_req_beats == 2'd1) ? 2 : 4;
    tag[slot] = mem_req_tag;
    arrival[slot] = arrivals;
    arrivals++;
    due[slot] = cycle + longint'($urandom_range(latency_max, LATENCY_MIN)) - 1;
    if (!reorder && due[slot] < last_due) begin
      due[slot] = last_due;
    end
    last_due = due[slot];
    requests++;
  endtask

  // next request to return
  function automatic int pick();
    int oldest;
    int ready_count;
    int chosen;
    oldest = -1;
    ready_count = 0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (live[i] && due[i] <= cycle) begin
        ready_count++;
      end
      if (live[i] && (oldest < 0 || arrival[i] < arrival[oldest])) begin
        oldest = i;
      end
    end
    if (!reorder) begin
      return (oldest >= 0 && due[oldest] <= cycle) ? oldest : -1;
    end
    if (ready_count == 0) begin
      return -1;
    end
    chosen = $urandom_range(ready_count - 1, 0);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (live[i] && due[i] <= cycle) begin
        if (chosen == 0) begin
          return i;
        end
        chosen--;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // after the tile's reset falls the controller must fall silent within the shortest main reset,
    // or an owed credit could reach the tile after it has left reset
    if (tile_rst_n) begin
      tile_low = 0;
    end else begin
      tile_low++;
      if (tile_low > RUN_ON_LIMIT && (mem_req_credit || mem_rsp_valid)) begin
        fail($sformatf("credit or beat %0d cycles into a main reset", tile_low - 1));
      end
    end
    mem_req_credit <= 1'b0;
    mem_rsp_valid <= 1'b0;
    mem_rsp_data <= {$urandom, $urandom, $urandom, $urandom};
    mem_rsp_tag <= 8'($urandom);

    if (!rst_n) begin
      // the tile holds no credit while the controller is in reset
      if (mem_req_valid === 1'b1 && tile_rst_n) begin
        fail($sformatf("request while the controller is in reset (tag %h)", mem_req_tag));
      end
      foreach (live[i]) begin
        live[i] = 1'b0;
      end
      held = 0;
      to_grant = 0;
      owed = 0;
      link_seen = 1'b0;
      current = -1;
      beat = 0;
      last_due = 0;
    end else begin

      // requests and credits
      if (!tile_rst_n) begin
        held = 0;
      end else if (mem_req_valid === 1'b1) begin
        accept();
      end
      if (mem_req_credit && tile_rst_n && mem_link_ready === 1'b1) begin
        held++;
      end

      // link start
      if (link_seen && tile_rst_n && mem_link_ready === 1'b0) begin
        fail("mem_link_ready fell outside main reset");
      end
      if (!link_seen && tile_rst_n && mem_link_ready === 1'b1) begin
        link_seen = 1'b1;
        to_grant = INITIAL_CREDITS;
      end
      if (to_grant > 0) begin
        mem_req_credit <= 1'b1;
        to_grant--;
      end else if (owed > 0) begin
        mem_req_credit <= 1'b1;
        owed--;
      end else if (stray_credits && !link_seen && tile_rst_n && mem_link_ready === 1'b0) begin
        // pulses before the link is up count for nothing
        mem_req_credit <= 1'b1;
      end

      // returns, one beat a cycle
      if (current < 0) begin
        current = pick();
        beat = 0;
      end
      if (current >= 0) begin
        if (beat == 0) begin
          owed++;
        end
        mem_rsp_valid <= 1'b1;
        mem_rsp_data <= word_at(address[current] + 32'(beat));
        mem_rsp_tag <= tag[current];
        beat++;
        if (beat == beats[current]) begin
          live[current] = 1'b0;
          current = -1;
        end
      end
    end
  end

endmodule
