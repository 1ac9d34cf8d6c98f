`timescale 1ns/1ps

module ept_lane_tb;

  localparam int LANE = 2;
  localparam int HOT_SLOTS = 896;
  localparam int STAGING_FIRST = HOT_SLOTS / 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         lkp_valid = 1'b0;
  logic [1:0]   lkp_kind;
  logic [9:0]   lkp_slot;
  logic [7:0]   lkp_matrix;
  logic [3:0]   lkp_scale;
  logic [6:0]   lkp_bag;
  logic         lkp_last;
  logic         lkp_credit;
  logic         stg_valid = 1'b0;
  logic [5:0]   stg_entry;
  logic         stg_beat;
  logic [3:0]   stg_bank;
  logic [7:0]   stg_addr;
  logic [1:0]   st_phase;
  logic         st_req_valid;
  logic [1:0]   st_req_bank;
  logic [7:0]   st_req_addr;
  logic         st_req_release;
  logic         st_rsp_valid = 1'b0;
  logic         st_rsp_retry = 1'b0;
  logic [127:0] st_rsp_data;
  logic         res_valid;
  logic [127:0] res_data;
  logic [6:0]   res_bag;
  logic [2:0]   res_word;
  logic         res_credit = 1'b0;
  logic         wgt_valid = 1'b0;
  logic [7:0]   wgt_row;
  logic [3:0]   wgt_word;
  logic [31:0]  wgt_data;
  logic [7:0]   scan_out;

  realtime half_period = 0.3335ns;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns * 0.5ns;
    end
  end

  always #(half_period) clk = !clk;

  ept_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lkp_valid      (lkp_valid),
    .lkp_kind       (lkp_kind),
    .lkp_slot       (lkp_slot),
    .lkp_matrix     (lkp_matrix),
    .lkp_scale      (lkp_scale),
    .lkp_bag        (lkp_bag),
    .lkp_last       (lkp_last),
    .lkp_credit     (lkp_credit),
    .stg_valid      (stg_valid),
    .stg_entry      (stg_entry),
    .stg_beat       (stg_beat),
    .stg_bank       (stg_bank),
    .stg_addr       (stg_addr),
    .st_phase       (st_phase),
    .st_req_valid   (st_req_valid),
    .st_req_bank    (st_req_bank),
    .st_req_addr    (st_req_addr),
    .st_req_release (st_req_release),
    .st_rsp_valid   (st_rsp_valid),
    .st_rsp_retry   (st_rsp_retry),
    .st_rsp_data    (st_rsp_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_bag        (res_bag),
    .res_word       (res_word),
    .res_credit     (res_credit),
    .wgt_valid      (wgt_valid),
    .wgt_row        (wgt_row),
    .wgt_word       (wgt_word),
    .wgt_data       (wgt_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // top side state
  logic [127:0] store [16][256];
  bit           staged [16][256];
  logic [7:0]   weight [240][64];
  int           cycle = 0;
  int           errors = 0;
  int           retry_percent = 0;
  int           gap_percent = 0;
  int           credit_delay = 1;
  int           retries = 0;

  typedef struct {
    logic [1:0]   kind;
    logic [9:0]   slot;
    logic [7:0]   matrix;
    logic [3:0]   scale;
    logic [6:0]   bag;
    logic         last;
    logic [255:0] row;
  } lookup_t;

  typedef struct {
    int           entry;
    int           beat;
    logic [127:0] data;
    int           due;
  } beat_t;

  typedef struct {
    logic [6:0]   bag;
    logic [127:0] words [8];
  } result_t;

  lookup_t lookups [$];
  beat_t   beats [$];
  beat_t   held [$];
  bit      hold_notices = 1'b0;
  result_t expected [$];
  int      credit_due [$];
  int      done_cycle [$];
  int      free_entries = 64;
  int      write_pointer = 0;
  int      bags_made = 0;
  int      word_count = 0;
  int      last_progress = 0;

  // bf16 of acc * 2^-15, round to nearest even
  function automatic logic [15:0] to_bf16(longint acc);
    longint magnitude;
    longint kept;
    longint rest;
    longint half;
    int     top;
    int     shift;
    int     biased;
    if (acc == 0) begin
      return 16'h0000;
    end
    magnitude = acc < 0 ? -acc : acc;
    top = 0;
    while ((magnitude >> (top + 1)) != 0) begin
      top++;
    end
    biased = top - 15 + 127;
    if (top <= 7) begin
      kept = magnitude << (7 - top);
    end else begin
      shift = top - 7;
      kept = magnitude >> shift;
      rest = magnitude & ((64'sd1 << shift) - 1);
      half = 64'sd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept++;
      end
      if (kept == 256) begin
        kept = 128;
        biased++;
      end
    end
    return {acc < 0 ? 1'b1 : 1'b0, 8'(biased), kept[6:0]};
  endfunction

  function automatic int flat_bank(int group, int bank);
    return 4 * group + bank;
  endfunction

  function automatic logic [7:0] hot_element(int slot, int k);
    int w;
    w = k / 16;
    return store[flat_bank((slot + w) % 4, slot % 4)][slot / 4][8 * (k % 16) +: 8];
  endfunction

  // one bag's lookups and its expected words
  task automatic make_bag(input int kinds [$]);
    longint  acc [64];
    result_t result;
    lookup_t lookup;
    int      e;
    for (int c = 0; c < 64; c++) begin
      acc[c] = 0;
    end
    foreach (kinds[i]) begin
      lookup.kind = 2'(kinds[i]);
      lookup.slot = 10'($urandom_range(HOT_SLOTS - 1));
      lookup.scale = 4'($urandom);
      lookup.bag = 7'(bags_made);
      lookup.last = i == kinds.size() - 1;
      lookup.row = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (kinds[i] == 2) begin
        lookup.matrix = 8'(48 * $urandom_range(4));
      end else begin
        lookup.matrix = 8'(48 * $urandom_range(4) + 32);
      end
      e = int'(signed'(lookup.scale));
      if (kinds[i] == 1) begin
        for (int k = 0; k < 64; k++) begin
          acc[k] += longint'(signed'(hot_element(lookup.slot, k))) <<< (e + 15);
        end
      end else if (kinds[i] >= 2) begin
        for (int c = 0; c < 64; c++) begin
          longint p;
          p = 0;
          for (int r = 0; r < (kinds[i] == 2 ? 32 : 16); r++) begin
            p += longint'(signed'(lookup.row[8 * r +: 8])) * longint'(signed'(weight[lookup.matrix + r][c]));
          end
          acc[c] += p <<< (e + 8);
        end
      end
      lookups.push_back(lookup);
    end
    result.bag = 7'(bags_made);
    for (int w = 0; w < 8; w++) begin
      for (int j = 0; j < 8; j++) begin
        result.words[w][16 * j +: 16] = to_bf16(acc[8 * w + j]);
      end
    end
    expected.push_back(result);
    bags_made++;
  endtask

  task automatic random_bags(int count, int hot, int narrow16, int narrow32, int none, int longest);
    int kinds [$];
    int pick;
    int total;
    int length;
    total = hot + narrow16 + narrow32 + none;
    for (int b = 0; b < count; b++) begin
      kinds.delete();
      length = $urandom_range(longest, 1);
      for (int i = 0; i < length; i++) begin
        pick = $urandom_range(total - 1);
        if (pick < hot) begin
          kinds.push_back(1);
        end else if (pick < hot + narrow16) begin
          kinds.push_back(3);
        end else if (pick < hot + narrow16 + narrow32) begin
          kinds.push_back(2);
        end else begin
          kinds.push_back(0);
        end
      end
      make_bag(kinds);
    end
  endtask

  function automatic void post_beat(beat_t beat);
    if (hold_notices) begin
      held.push_back(beat);
    end else begin
      beats.push_back(beat);
    end
  endfunction

  // held notices, sent in a random order: the entry's own, or those of the other entries of its
  // group that the scanner reaches later, all beats of a lookup of the next round but only beat 1
  // of one of this round, which then still waits at the scanner for beat 0
  function automatic void send_held(int entry, bit own);
    beat_t kept [$];
    beat_t sent [$];
    int    ahead;
    foreach (held[i]) begin
      ahead = (held[i].entry - entry + 64) % 64;
      if (own ? ahead == 0 : held[i].entry / 4 == entry / 4 && ahead != 0 && (ahead > 3 || held[i].beat == 1)) begin
        held[i].due = cycle;
        sent.push_back(held[i]);
      end else begin
        kept.push_back(held[i]);
      end
    end
    sent.shuffle();
    beats = {beats, sent};
    held = kept;
  endfunction

  task automatic workload_bags(int count);
    int kinds [$];
    for (int b = 0; b < count; b++) begin
      kinds.delete();
      if ($urandom_range(3) != 0) begin
        kinds = '{1, 1};
      end else if ($urandom_range(1) != 0) begin
        kinds = '{1, 3};
      end else begin
        kinds = '{3, 1};
      end
      make_bag(kinds);
    end
  endtask

  // st_phase rotation, seven-cycle store, staging notices, result credits
  logic [1:0]  phase_count = 2'd0;
  logic [13:0] request_pipe [5];

  assign st_phase = phase_count + 2'(LANE);

  always @(posedge clk) begin
    logic [13:0] request;
    int          group;
    int          bank;
    int          address;
    beat_t       beat;
    bit          placed;

    cycle <= cycle + 1;
    phase_count <= phase_count + 2'd1;

    request_pipe[0] <= {st_req_valid, st_phase, st_req_bank, st_req_addr, st_req_release};
    for (int k = 1; k < 5; k++) begin
      request_pipe[k] <= request_pipe[k-1];
    end

    request = request_pipe[4];
    st_rsp_valid <= 1'b0;
    st_rsp_retry <= 1'b0;
    st_rsp_data <= {4{$urandom}};
    if (rst_n && request[13]) begin
      group = int'(request[12:11]);
      bank = int'(request[10:9]);
      address = int'(request[8:1]);
      st_rsp_valid <= 1'b1;
      if ($urandom_range(99) < retry_percent) begin
        st_rsp_retry <= 1'b1;
        retries++;
      end else begin
        st_rsp_data <= store[flat_bank(group, bank)][address];
        if (request[0]) begin
          if (!staged[flat_bank(group, bank)][address]) begin
            $error("read of a staging word that holds no beat: bank %0d address %0d", flat_bank(group, bank), address);
            errors++;
          end
          staged[flat_bank(group, bank)][address] = 1'b0;
        end else if (address >= STAGING_FIRST) begin
          $error("hot read in the staging pool: address %0d", address);
          errors++;
        end
      end
    end

    stg_valid <= 1'b0;
    foreach (beats[i]) begin
      if (!rst_n) begin
        break;
      end
      if (beats[i].due <= cycle) begin
        beat = beats[i];
        placed = 1'b0;
        bank = $urandom_range(15);
        for (int n = 0; n < 16 && !placed; n++) begin
          for (int a = STAGING_FIRST; a < 256 && !placed; a++) begin
            if (!staged[(bank + n) % 16][a]) begin
              staged[(bank + n) % 16][a] = 1'b1;
              store[(bank + n) % 16][a] = beat.data;
              stg_valid <= 1'b1;
              stg_entry <= 6'(beat.entry);
              stg_beat <= beat.beat[0];
              stg_bank <= 4'((bank + n) % 16);
              stg_addr <= 8'(a);
              placed = 1'b1;
            end
          end
        end
        beats.delete(i);
        break;
      end
    end

    res_credit <= 1'b0;
    if (rst_n && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      res_credit <= 1'b1;
    end
    if (rst_n && res_valid) begin
      credit_due.push_back(cycle + credit_delay);
    end

    if (rst_n && lkp_credit) begin
      free_entries++;
    end
  end

  // lookup dispatch
  always @(posedge clk) begin
    lookup_t lookup;
    lkp_valid <= 1'b0;
    if (rst_n && lookups.size() != 0 && free_entries - (lkp_valid ? 1 : 0) > 0 && $urandom_range(99) >= gap_percent) begin
      lookup = lookups.pop_front();
      lkp_valid <= 1'b1;
      lkp_kind <= lookup.kind;
      lkp_slot <= lookup.slot;
      lkp_matrix <= lookup.matrix;
      lkp_scale <= lookup.scale;
      lkp_bag <= lookup.bag;
      lkp_last <= lookup.last;
      if (lookup.kind >= 2) begin
        post_beat('{write_pointer % 64, 0, lookup.row[127:0], cycle + 8 + $urandom_range(56)});
        if (lookup.kind == 2) begin
          post_beat('{write_pointer % 64, 1, lookup.row[255:128], cycle + 8 + $urandom_range(56)});
        end
      end
      write_pointer++;
    end
    if (lkp_valid) begin
      free_entries--;
    end
  end

  // result checker
  always @(posedge clk) begin
    if (rst_n && $isunknown({lkp_credit, st_req_valid, res_valid})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (rst_n && res_valid) begin
      last_progress <= cycle;
      if (expected.size() == 0) begin
        $error("result word with no bag expected");
        errors++;
      end else begin
        if (res_bag != expected[0].bag || res_word != 3'(word_count) || res_data != expected[0].words[word_count]) begin
          $error("bag %0d word %0d: got bag %0d word %0d data %h, expected %h", expected[0].bag, word_count, res_bag, res_word, res_data, expected[0].words[word_count]);
          errors++;
        end
        word_count++;
        if (word_count == 8) begin
          word_count = 0;
          void'(expected.pop_front());
          done_cycle.push_back(cycle);
        end
      end
    end
  end

  task automatic write_weight(int row, int word, logic [31:0] data);
    @(negedge clk);
    wgt_valid = 1'b1;
    wgt_row = 8'(row);
    wgt_word = 4'(word);
    wgt_data = data;
    for (int b = 0; b < 4; b++) begin
      weight[row][4 * word + b] = data[8 * b +: 8];
    end
    @(negedge clk);
    wgt_valid = 1'b0;
    repeat (7) @(negedge clk);
  endtask

  task automatic wait_idle();
    last_progress = cycle;
    while (lookups.size() != 0 || expected.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        $error("no result for 20000 cycles, %0d bags outstanding", expected.size());
        errors++;
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // Two rounds of 32-element lookups with the queue full and their notices held. At each lookup's
  // turn at the scanner the notices of the later entries of its group go first, then after a pause
  // its own. A notice that another entry of the group also takes would mark the waiting lookup
  // staged at the bank and address of its last use, or overwrite those of a noticed lookup not yet
  // read, and the read would fail the store's check or the result.
  task automatic notice_turns();
    int padding [$];
    int first;
    int entry;
    int start;
    // the first held lookup opens a group
    while ((write_pointer + padding.size()) % 4 != 0) begin
      padding.push_back(0);
    end
    if (padding.size() != 0) begin
      make_bag(padding);
    end
    first = write_pointer + padding.size();
    hold_notices = 1'b1;
    repeat (32) begin
      make_bag('{2, 2, 2, 2});
    end
    for (int i = 0; i < 128; i++) begin
      entry = (first + i) % 64;
      // the queue is full: the lookup before has retired and its entry holds the next round's
      start = cycle;
      while (write_pointer < first + i + 64 && lookups.size() != 0) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          $error("lookup %0d of the held notices: the lookup before it did not retire", i);
          errors++;
          $display("BENCH FAIL");
          $finish;
        end
      end
      if (held.sum() with (int'(item.entry == entry)) == 0) begin
        continue;
      end
      send_held(entry, 1'b0);
      while (beats.size() != 0) begin
        @(posedge clk);
      end
      repeat (24) @(posedge clk);
      send_held(entry, 1'b1);
    end
    hold_notices = 1'b0;
    wait_idle();
  endtask

  // main reset in mid-traffic: the top side starts afresh, the weights stay
  task automatic reset_midway(int after);
    repeat (after) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    lookups.delete();
    beats.delete();
    held.delete();
    expected.delete();
    credit_due.delete();
    word_count = 0;
    free_entries = 64;
    write_pointer = 0;
    for (int b = 0; b < 16; b++) begin
      for (int a = 0; a < 256; a++) begin
        staged[b][a] = 1'b0;
      end
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int first;
    int last;

    for (int b = 0; b < 16; b++) begin
      for (int a = 0; a < 256; a++) begin
        store[b][a] = {$urandom, $urandom, $urandom, $urandom};
        staged[b][a] = 1'b0;
      end
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // every matrix word
    for (int r = 0; r < 240; r++) begin
      for (int j = 0; j < 16; j++) begin
        write_weight(r, j, $urandom);
      end
    end

    // mixed bags with retries, idle gaps and slow credits
    retry_percent = 6;
    gap_percent = 30;
    credit_delay = 12;
    random_bags(150, 50, 15, 15, 10, 6);
    make_bag('{0});
    make_bag('{0, 0, 0});
    random_bags(4, 60, 10, 10, 20, 40);
    wait_idle();

    // single words rewritten while idle, then narrow-heavy traffic
    for (int n = 0; n < 40; n++) begin
      write_weight($urandom_range(239), $urandom_range(15), $urandom);
    end
    retry_percent = 10;
    gap_percent = 0;
    credit_delay = 3;
    random_bags(100, 30, 30, 30, 5, 4);
    wait_idle();

    // reset with bags, staged beats and matrix reads in flight, then traffic from the first cycle
    random_bags(40, 40, 30, 30, 0, 4);
    reset_midway(200);
    random_bags(60, 40, 20, 20, 10, 5);
    wait_idle();

    // workload: lane cycles per bag at full rate
    retry_percent = 0;
    credit_delay = 2;
    workload_bags(600);
    done_cycle.delete();
    wait_idle();
    first = done_cycle[63];
    last = done_cycle[done_cycle.size() - 65];
    $display("FIGURE lane_cycles_per_bag %0.2f", real'(last - first) / real'(done_cycle.size() - 129));

    // staging notices out of order within each group of four entries, after a round that gives
    // every entry a known bank and address for both beats
    repeat (16) begin
      make_bag('{2, 2, 2, 2});
    end
    wait_idle();
    notice_turns();
    $display("retries %0d, cycles %0d", retries, cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
