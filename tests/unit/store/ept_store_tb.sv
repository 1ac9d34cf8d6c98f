module ept_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRAFFIC_CYCLES = 12000;
  localparam int WATCHDOG_CYCLES = 200000;

  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] address;
    logic [7:0] tag;
    logic       beat;
    int         ready;
  } staged_word_t;

  typedef struct packed {
    logic         valid;
    logic [3:0]   bank;
    logic [7:0]   address;
    logic         release_word;
    logic [127:0] expected;
    logic [7:0]   tag;
    logic         beat;
  } request_t;

  typedef struct packed {
    logic [31:0] address;
    logic [1:0]  beats;
    logic [7:0]  tag;
    int          due;
  } memory_request_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic              mem_link_ready;
  logic              mem_req_credit;
  logic              mem_req_valid;
  logic [31:0]       mem_req_addr;
  logic [1:0]        mem_req_beats;
  logic [7:0]        mem_req_tag;
  logic              mem_rsp_valid;
  logic [127:0]      mem_rsp_data;
  logic [7:0]        mem_rsp_tag;
  logic              narrow_valid;
  logic              narrow_ready;
  logic [1:0]        narrow_lane;
  logic [5:0]        narrow_entry;
  logic [31:0]       narrow_addr;
  logic              narrow_two_beats;
  logic              load_start;
  logic [31:0]       load_addr;
  logic [9:0]        load_slot;
  logic [10:0]       load_count;
  logic              load_done;
  logic [9:0]        hot_slots;
  logic              store_idle;
  logic [3:0][1:0]   st_phase;
  logic [3:0]        st_req_valid;
  logic [3:0][1:0]   st_req_bank;
  logic [3:0][7:0]   st_req_addr;
  logic [3:0]        st_req_release;
  logic [3:0]        st_rsp_valid;
  logic [3:0]        st_rsp_retry;
  logic [3:0][127:0] st_rsp_data;
  logic [3:0]        stg_valid;
  logic [3:0][5:0]   stg_entry;
  logic [3:0]        stg_beat;
  logic [3:0][3:0]   stg_bank;
  logic [3:0][7:0]   stg_addr;

  ept_store dut (.*);

  always #0.333 clk = ~clk;

  // bench state
  int           cycle = 0;
  int           failures = 0;
  logic [127:0] contents [16][256];
  bit           known [16][256];
  bit           owned [16][256];
  logic [63:0]  visible [16][16];
  request_t     history [4][16];
  int           written_bank [16];
  staged_word_t pending [4][$];
  bit           tag_busy [256];
  logic [31:0]  tag_address [256];
  bit           tag_two [256];
  int           tag_beats_left [256];

  memory_request_t memory_queue [$];
  int           credits_held = 0;
  int           credits_owed = 0;
  int           credit_start = -1;
  int           initial_credits = 0;
  int           extra_credits = 0;
  bit           credits_frozen = 1'b0;
  int           return_index = -1;
  int           return_beat = 0;
  memory_request_t return_request;

  bit           reset_released = 1'b0;
  int           reset_cycles = 0;
  int           last_beat_cycle = -100;
  int           hot_slots_request = 896;
  bit           load_requested = 1'b0;
  bit           load_finished = 1'b0;
  logic [31:0]  load_request_addr;
  int           load_request_slot;
  int           load_request_count;
  bit           lanes_read = 1'b1;
  bit           sweep_on = 1'b0;
  int           sweep_position [4][4];
  int           hot_percent = 50;
  int           bank_bias = 0;
  int           hold_max = 4;
  bit           front_end_on = 1'b0;
  int           front_end_percent = 30;
  bit           one_beat_only = 1'b0;
  int           front_end_budget = -1;

  int           requests_sent = 0;
  int           load_requests = 0;
  int           reads_done = 0;
  int           retries = 0;
  int           staged = 0;
  int           pair_reads [4][8];

  function automatic logic [127:0] memory_word(input logic [31:0] address);
    return {address ^ 32'h5a5a_1234, address * 32'h9e37_79b9, ~address, address + 32'h0101_0101};
  endfunction

  function automatic logic [5:0] staging_first();
    return hot_slots[7:2];
  endfunction

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (failures > 20) begin
      $finish;
    end
  endtask

  task automatic reset_visible();
    for (int slot = 0; slot < 16; slot++) begin
      for (int bank = 0; bank < 16; bank++) begin
        for (int word = 0; word < 64; word++) begin
          visible[slot][bank][word] = 6'(word) >= staging_first();
        end
      end
    end
  endtask

  // visible free words change for decision cycles from `first` to now
  task automatic mark_visible(input int first, input int bank, input int word, input bit free);
    for (int c = first; c <= cycle; c++) begin
      visible[c % 16][bank][word] = free;
    end
  endtask

  // memory model
  task automatic memory_step();
    if (mem_link_ready && credit_start < 0) begin
      credit_start = cycle + $urandom_range(0, 40);
    end
    if (!mem_link_ready) begin
      credit_start = -1;
      initial_credits = 0;
      credits_held = 0;
      credits_owed = 0;
      memory_queue.delete();
      return_index = -1;
    end

    if (mem_req_valid) begin
      memory_request_t request;
      if (credits_held == 0) begin
        fail("request without a credit");
      end
      credits_held--;
      credits_owed++;
      if (mem_req_beats == 2'd3) begin
        fail("beat code 3");
      end
      foreach (memory_queue[i]) begin
        if (memory_queue[i].tag == mem_req_tag) begin
          fail($sformatf("tag %h reused while outstanding", mem_req_tag));
        end
      end
      if (return_index >= 0 && return_request.tag == mem_req_tag) begin
        fail($sformatf("tag %h reused while returning", mem_req_tag));
      end
      request.address = mem_req_addr;
      request.beats = mem_req_beats;
      request.tag = mem_req_tag;
      request.due = cycle + $urandom_range(8, 64);
      memory_queue.push_back(request);
      requests_sent++;
      if (mem_req_beats == 2'd2) begin
        load_requests++;
      end
    end

    mem_req_credit <= 1'b0;
    if (credit_start >= 0 && cycle >= credit_start) begin
      if (initial_credits < 16) begin
        initial_credits++;
        credits_held++;
        mem_req_credit <= 1'b1;
      end else if (extra_credits > 0) begin
        extra_credits--;
        credits_held++;
        mem_req_credit <= 1'b1;
      end else if (credits_owed > 0 && !credits_frozen && $urandom_range(0, 3) != 0) begin
        credits_owed--;
        credits_held++;
        mem_req_credit <= 1'b1;
      end
    end

    mem_rsp_valid <= 1'b0;
    mem_rsp_data <= 'x;
    mem_rsp_tag <= 'x;
    if (return_index < 0 && memory_queue.size() > 0 && $urandom_range(0, 3) != 0) begin
      int ready [$];
      foreach (memory_queue[i]) begin
        if (memory_queue[i].due <= cycle) begin
          ready.push_back(i);
        end
      end
      if (ready.size() > 0) begin
        return_index = ready[$urandom_range(0, ready.size() - 1)];
        return_request = memory_queue[return_index];
        memory_queue.delete(return_index);
        return_beat = 0;
      end
    end
    if (return_index >= 0) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_data <= memory_word(return_request.address + 32'(return_beat));
      mem_rsp_tag <= return_request.tag;
      return_beat++;
      if (return_beat == (1 << return_request.beats)) begin
        return_index = -1;
      end
    end
  endtask

  // front end
  task automatic front_end_step();
    if (narrow_valid && narrow_ready) begin
      logic [7:0] tag;
      tag = {narrow_lane, narrow_entry};
      tag_busy[tag] = 1'b1;
      tag_address[tag] = narrow_addr;
      tag_two[tag] = narrow_two_beats;
      tag_beats_left[tag] = narrow_two_beats ? 2 : 1;
      if (front_end_budget > 0) begin
        front_end_budget--;
      end
      narrow_valid <= 1'b0;
    end else if (narrow_valid) begin
      return;
    end
    if (front_end_on && front_end_budget != 0 && $urandom_range(0, 99) < front_end_percent) begin
      int lane;
      int entry;
      lane = $urandom_range(0, 3);
      entry = $urandom_range(0, 63);
      for (int probe = 0; probe < 64; probe++) begin
        if (!tag_busy[{2'(lane), 6'((entry + probe) % 64)}]) begin
          narrow_valid <= 1'b1;
          narrow_lane <= 2'(lane);
          narrow_entry <= 6'((entry + probe) % 64);
          narrow_addr <= 32'h0010_0000 + 32'($urandom_range(0, 65535) * 2);
          narrow_two_beats <= one_beat_only ? 1'b0 : 1'($urandom_range(0, 1));
          break;
        end
      end
    end
  endtask

  // notices
  task automatic notice_step();
    for (int lane = 0; lane < 4; lane++) begin
      if (stg_valid[lane]) begin
        logic [7:0] tag;
        int bank;
        int address;
        int decision;
        staged_word_t word;
        tag = {2'(lane), stg_entry[lane]};
        bank = stg_bank[lane];
        address = stg_addr[lane];
        decision = cycle - 3;
        staged++;
        if (!tag_busy[tag]) begin
          fail($sformatf("notice for idle tag %h", tag));
        end
        if (address < 192 || address[5:0] < staging_first()) begin
          fail($sformatf("staged into hot address %0d", address));
        end
        if (owned[bank][address]) begin
          fail($sformatf("staged over an owned word, bank %0d address %0d", bank, address));
        end
        if (!visible[decision % 16][bank][address[5:0]]) begin
          fail($sformatf("staged into a word that was not free, bank %0d address %0d", bank, address));
        end
        written_bank[decision % 16] = bank;
        mark_visible(decision + 1, bank, address[5:0], 1'b0);
        owned[bank][address] = 1'b1;
        contents[bank][address] = memory_word(tag_address[tag] + 32'(stg_beat[lane]));
        known[bank][address] = 1'b1;
        word.bank = 4'(bank);
        word.address = 8'(address);
        word.tag = tag;
        word.beat = stg_beat[lane];
        word.ready = cycle + $urandom_range(0, hold_max);
        pending[lane].push_back(word);
      end
    end
  endtask

  // answers, checked against the request seven edges earlier
  task automatic response_step();
    for (int lane = 0; lane < 4; lane++) begin
      request_t request;
      int decision;
      request = history[lane][(cycle - 7) % 16];
      decision = cycle - 6;
      if (st_rsp_valid[lane] != request.valid) begin
        fail($sformatf("lane %0d answer valid %0d for request valid %0d", lane, st_rsp_valid[lane], request.valid));
        continue;
      end
      if (!request.valid) begin
        continue;
      end
      if (st_rsp_retry[lane] != (written_bank[decision % 16] == int'(request.bank))) begin
        fail($sformatf("lane %0d retry %0d, staging write in bank %0d, read bank %0d",
                       lane, st_rsp_retry[lane], written_bank[decision % 16], request.bank));
      end
      if (st_rsp_retry[lane]) begin
        retries++;
        check_retry_needed(decision);
        if (request.release_word) begin
          staged_word_t word;
          word.bank = request.bank;
          word.address = request.address;
          word.tag = request.tag;
          word.beat = request.beat;
          word.ready = cycle;
          pending[lane].push_back(word);
        end
        continue;
      end
      reads_done++;
      pair_reads[lane][request.bank[3:1]]++;
      if (st_rsp_data[lane] !== request.expected) begin
        fail($sformatf("lane %0d data from bank %0d address %0d: %h, expected %h",
                       lane, request.bank, request.address, st_rsp_data[lane], request.expected));
      end
      if (request.release_word) begin
        owned[request.bank][request.address] = 1'b0;
        mark_visible(decision + 3, int'(request.bank), int'(request.address[5:0]), 1'b1);
        tag_beats_left[request.tag]--;
        if (tag_beats_left[request.tag] == 0) begin
          tag_busy[request.tag] = 1'b0;
        end
      end
    end
  endtask

  // a retry is allowed only when every bank with a free word was being read
  task automatic check_retry_needed(input int decision);
    bit [15:0] busy;
    busy = '0;
    for (int lane = 0; lane < 4; lane++) begin
      request_t request;
      request = history[lane][(decision - 1) % 16];
      if (request.valid) begin
        busy[request.bank] = 1'b1;
      end
    end
    for (int bank = 0; bank < 16; bank++) begin
      if (visible[decision % 16][bank] != 64'd0 && !busy[bank]) begin
        fail($sformatf("retry although bank %0d had a free word and no read", bank));
      end
    end
  endtask

  // lanes
  task automatic lane_step();
    for (int lane = 0; lane < 4; lane++) begin
      request_t request;
      logic [1:0] group;
      int chosen;
      group = st_phase[lane] + 2'd1;
      request = '0;
      chosen = -1;
      if (lanes_read) begin
        foreach (pending[lane][i]) begin
          if (pending[lane][i].bank[3:2] == group && pending[lane][i].ready <= cycle) begin
            chosen = i;
            break;
          end
        end
      end
      if (sweep_on) begin
        int position;
        position = sweep_position[lane][group];
        if (position < 4 * int'(hot_slots[9:2])) begin
          sweep_position[lane][group] = position + 1;
          if (known[{group, 2'(position % 4)}][position / 4]) begin
            request.valid = 1'b1;
            request.bank = {group, 2'(position % 4)};
            request.address = 8'(position / 4);
            request.expected = contents[request.bank][request.address];
          end
        end
      end else if (chosen >= 0) begin
        staged_word_t word;
        word = pending[lane][chosen];
        pending[lane].delete(chosen);
        request.valid = 1'b1;
        request.bank = word.bank;
        request.address = word.address;
        request.release_word = 1'b1;
        request.expected = contents[word.bank][word.address];
        request.tag = word.tag;
        request.beat = word.beat;
      end else if (lanes_read && $urandom_range(0, 99) < hot_percent) begin
        logic [1:0] bank;
        logic [7:0] address;
        bank = $urandom_range(0, 99) < bank_bias ? 2'd0 : 2'($urandom_range(0, 3));
        address = 8'($urandom_range(0, int'(hot_slots[9:2]) - 1));
        if (known[{group, bank}][address]) begin
          request.valid = 1'b1;
          request.bank = {group, bank};
          request.address = address;
          request.expected = contents[{group, bank}][address];
        end
      end
      history[lane][cycle % 16] = request;
      st_req_valid[lane] <= request.valid;
      st_req_bank[lane] <= request.bank[1:0];
      st_req_addr[lane] <= request.address;
      st_req_release[lane] <= request.release_word;
    end
  endtask

  // every input of the design is driven here, after the edge, so that none races the design's registers
  always @(posedge clk) begin
    cycle++;
    rst_n <= reset_released;
    if (rst_n) begin
      reset_cycles = 0;
    end
    hot_slots <= 10'(hot_slots_request);
    load_start <= 1'b0;
    if (load_done) begin
      load_finished = 1'b1;
    end
    if (load_requested) begin
      load_requested = 1'b0;
      load_addr <= load_request_addr;
      load_slot <= 10'(load_request_slot);
      load_count <= 11'(load_request_count);
      load_start <= 1'b1;
    end
    for (int bank = 0; bank < 16; bank++) begin
      visible[cycle % 16][bank] = visible[(cycle - 1) % 16][bank];
    end
    written_bank[cycle % 16] = -1;
    if (rst_n) begin
      idle_check();
      memory_step();
      response_step();
      notice_step();
      front_end_step();
      lane_step();
    end else begin
      memory_step();
      reset_step();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      $finish;
    end
  end

  // the store is idle only with nothing at the memory or in its pipeline
  task automatic idle_check();
    if (store_idle && (memory_queue.size() > 0 || return_index >= 0 || cycle - 1 - last_beat_cycle <= 5)) begin
      fail("store_idle while a request or beat is in flight");
    end
    if (mem_rsp_valid) begin
      last_beat_cycle = cycle - 1;
    end
  endtask

  // main reset: nothing is offered, and the bench forgets every staged word
  task automatic reset_step();
    reset_cycles++;
    if (reset_cycles > 2 && (mem_link_ready || narrow_ready || store_idle || st_rsp_valid != '0 || stg_valid != '0
                             || mem_req_valid || load_done)) begin
      fail("an output is active in reset");
    end
    narrow_valid <= 1'b0;
    st_req_valid <= '0;
    for (int lane = 0; lane < 4; lane++) begin
      history[lane][cycle % 16] = '0;
      pending[lane].delete();
    end
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    for (int bank = 0; bank < 16; bank++) begin
      for (int address = 0; address < 256; address++) begin
        owned[bank][address] = 1'b0;
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      written_bank[slot] = -1;
    end
    reset_visible();
  endtask

  // hot-row load, expected contents
  task automatic hot_load(input logic [31:0] address, input int first_slot, input int count);
    int rows;
    int sent_before;
    rows = 0;
    sent_before = load_requests;
    lanes_read = 1'b0;
    load_request_addr = address;
    load_request_slot = first_slot;
    load_request_count = count;
    load_requested = 1'b1;
    load_finished = 1'b0;
    while (!load_finished) begin
      @(posedge clk);
    end
    for (int row = 0; row < count; row++) begin
      int slot;
      slot = first_slot + row;
      if (slot >= int'(hot_slots)) begin
        break;
      end
      rows++;
      for (int word = 0; word < 4; word++) begin
        int bank;
        bank = 4 * ((slot + word) % 4) + slot % 4;
        contents[bank][slot / 4] = memory_word(address + 32'(4 * row + word));
        known[bank][slot / 4] = 1'b1;
      end
    end
    if (load_requests - sent_before != rows) begin
      fail($sformatf("load sent %0d rows, expected %0d", load_requests - sent_before, rows));
    end
    lanes_read = 1'b1;
    $display("load of %0d rows at slot %0d done in cycle %0d", rows, first_slot, cycle);
  endtask

  task automatic wait_idle();
    int stable;
    stable = 0;
    while (stable < 20) begin
      @(posedge clk);
      stable = store_idle && !narrow_valid && pending[0].size() == 0 && pending[1].size() == 0
            && pending[2].size() == 0 && pending[3].size() == 0 ? stable + 1 : 0;
    end
  endtask

  // every lane reads every known hot word once
  task automatic sweep();
    int sent_before;
    sent_before = reads_done;
    for (int lane = 0; lane < 4; lane++) begin
      for (int group = 0; group < 4; group++) begin
        sweep_position[lane][group] = 0;
      end
    end
    sweep_on = 1'b1;
    repeat (4 * int'(hot_slots) + 16) @(posedge clk);
    sweep_on = 1'b0;
    $display("sweep read %0d words", reads_done - sent_before);
  endtask

  initial begin
    narrow_valid = 1'b0;
    narrow_lane = '0;
    narrow_entry = '0;
    narrow_addr = '0;
    narrow_two_beats = 1'b0;
    load_start = 1'b0;
    load_addr = '0;
    load_slot = '0;
    load_count = '0;
    hot_slots = 10'd896;
    st_req_valid = '0;
    st_req_bank = '0;
    st_req_addr = '0;
    st_req_release = '0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = '0;
    mem_rsp_tag = '0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int address = 0; address < 256; address++) begin
        known[bank][address] = 1'b0;
        owned[bank][address] = 1'b0;
      end
    end
    reset_visible();

    repeat (20) @(posedge clk);
    reset_released = 1'b1;
    repeat (2) @(posedge clk);

    // full load, rows past the hot slots skipped, several tag blocks
    hot_load(32'h0000_1000, 0, 1024);
    sweep();

    // random traffic with the default split
    front_end_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    front_end_on = 1'b0;
    wait_idle();
    $display("default split: %0d reads, %0d staged, %0d retries", reads_done, staged, retries);

    // smallest staging pool, hot reads on the banks filled last
    hot_slots_request = 992;
    repeat (4) @(posedge clk);
    reset_visible();
    hot_load(32'h0004_0000, 880, 200);
    sweep();
    bank_bias = 90;
    hot_percent = 95;
    hold_max = 600;
    front_end_percent = 60;
    front_end_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    front_end_on = 1'b0;
    wait_idle();
    $display("small split: %0d reads, %0d staged, %0d retries", reads_done, staged, retries);
    if (retries == 0) begin
      fail("no retry seen with the small split");
    end

    // accounting: with no reads, exactly the staging pool is requested
    lanes_read = 1'b0;
    one_beat_only = 1'b1;
    front_end_percent = 100;
    front_end_budget = 200;
    begin
      int sent_before;
      sent_before = requests_sent;
      front_end_on = 1'b1;
      repeat (600) @(posedge clk);
      if (requests_sent - sent_before != 128) begin
        fail($sformatf("%0d one-beat requests sent into a pool of 128 words", requests_sent - sent_before));
      end
      lanes_read = 1'b1;
      while (front_end_budget != 0) begin
        @(posedge clk);
      end
      front_end_on = 1'b0;
      wait_idle();
      if (requests_sent - sent_before != 200) begin
        fail($sformatf("%0d of 200 requests sent", requests_sent - sent_before));
      end
    end

    // main reset in mid-traffic, then traffic again
    lanes_read = 1'b1;
    one_beat_only = 1'b0;
    front_end_budget = -1;
    front_end_percent = 60;
    hold_max = 20;
    front_end_on = 1'b1;
    repeat (1500) @(posedge clk);
    reset_released = 1'b0;
    repeat (100) @(posedge clk);
    reset_released = 1'b1;
    repeat (3000) @(posedge clk);
    front_end_on = 1'b0;
    wait_idle();
    $display("after a reset: %0d reads, %0d staged, %0d retries", reads_done, staged, retries);

    // a controller that grants more than 63 credits: the count holds at 63
    while (credits_owed > 0) begin
      @(posedge clk);
    end
    credits_frozen = 1'b1;
    extra_credits = 60;
    repeat (100) @(posedge clk);
    one_beat_only = 1'b1;
    front_end_percent = 100;
    front_end_budget = 70;
    begin
      int sent_before;
      sent_before = requests_sent;
      front_end_on = 1'b1;
      repeat (1000) @(posedge clk);
      if (requests_sent - sent_before != 63) begin
        fail($sformatf("%0d requests sent against a count of 63 credits", requests_sent - sent_before));
      end
      // the store dropped the 13 credits above 63
      credits_held = 0;
      credits_frozen = 1'b0;
      while (front_end_budget != 0) begin
        @(posedge clk);
      end
      front_end_on = 1'b0;
      wait_idle();
      if (requests_sent - sent_before != 70) begin
        fail($sformatf("%0d of 70 requests sent after the credits came back", requests_sent - sent_before));
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int pair = 0; pair < 8; pair++) begin
        if (pair_reads[lane][pair] == 0) begin
          fail($sformatf("no read from lane %0d to pair %0d", lane, pair));
        end
      end
    end
    $display("totals: %0d requests, %0d reads, %0d staged, %0d retries", requests_sent, reads_done, staged, retries);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
