`timescale 1ns / 1ps

module ept_rob_tb;

  localparam int WORDS = 8;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [3:0]        res_valid;
  logic [3:0][127:0] res_data;
  logic [3:0][6:0]   res_bag;
  logic [3:0][2:0]   res_word;
  logic [3:0]        res_credit;
  logic [3:0]        bag_done;
  logic              slot_release;
  logic              bag_valid;
  logic              bag_ready;
  logic [255:0]      bag_data;
  logic              bag_last;

  ept_rob dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_bag      (res_bag),
    .res_word     (res_word),
    .res_credit   (res_credit),
    .bag_done     (bag_done),
    .slot_release (slot_release),
    .bag_valid    (bag_valid),
    .bag_ready    (bag_ready),
    .bag_data     (bag_data),
    .bag_last     (bag_last)
  );

  always #0.3335 clk = !clk;

  // run settings
  int bags = 2000;
  int ready_mode = 0;     // 0 always, 1 random with single-cycle stalls, 2 low until full
  int lane_rate = 100;    // percent of cycles a lane may send
  int seed = 1;
  int gap = 0;            // least cycles from one bag's first word to the next bag's in a lane
  int lane_start [4];

  // bags by lane, in allocation order
  int lane_queue [4][$];
  int lane_word [4];
  int credit [4];
  int allocated = 0;
  int released = 0;
  int done_count [4];
  int sent_bags [4];
  int out_bag = 0;
  int out_beat = 0;
  int cycle = 0;
  int first_cycle = 0;
  int last_cycle = 0;
  int errors = 0;
  int full_seen = 0;
  logic         held_valid = 1'b0;
  logic [256:0] held_beat;

  function automatic logic [127:0] word_value(int bag, int word);
    logic [127:0] value;
    for (int j = 0; j < 8; j++) begin
      value[16 * j +: 16] = 16'((bag * 64 + word * 8 + j) ^ (bag >> 4));
    end
    return value;
  endfunction

  initial begin
    void'($value$plusargs("bags=%d", bags));
    void'($value$plusargs("ready=%d", ready_mode));
    void'($value$plusargs("rate=%d", lane_rate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($urandom(seed));
    for (int l = 0; l < 4; l++) begin
      credit[l] = WORDS;
      lane_word[l] = 0;
      lane_start[l] = 0;
      done_count[l] = 0;
      sent_bags[l] = 0;
    end
    res_valid = '0;
    res_data = '0;
    res_bag = '0;
    res_word = '0;
    bag_ready = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
  end

  // allocation, lanes and consumer
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      if (slot_release) begin
        released = released + 1;
      end
      for (int l = 0; l < 4; l++) begin
        if (res_credit[l]) begin
          credit[l] = credit[l] + 1;
        end
        if (bag_done[l]) begin
          done_count[l] = done_count[l] + 1;
        end
      end

      // one bag a cycle at most, while a slot is free
      if (allocated < bags && allocated - released < 128 && $urandom_range(3) != 0) begin
        lane_queue[$urandom_range(3)].push_back(allocated);
        allocated = allocated + 1;
      end
      if (allocated - released == 128) begin
        full_seen = 1;
      end

      for (int l = 0; l < 4; l++) begin
        res_valid[l] <= 1'b0;
        if (lane_queue[l].size() > 0 && credit[l] > 0 && $urandom_range(99) < lane_rate
            && (lane_word[l] != 0 || cycle >= lane_start[l] + gap)) begin
          if (lane_word[l] == 0) begin
            lane_start[l] = cycle;
          end
          res_valid[l] <= 1'b1;
          res_data[l] <= word_value(lane_queue[l][0], lane_word[l]);
          res_bag[l] <= 7'(lane_queue[l][0] % 128);
          res_word[l] <= 3'(lane_word[l]);
          credit[l] = credit[l] - 1;
          if (lane_word[l] == 7) begin
            lane_word[l] = 0;
            void'(lane_queue[l].pop_front());
            sent_bags[l] = sent_bags[l] + 1;
          end else begin
            lane_word[l] = lane_word[l] + 1;
          end
        end
      end

      // output check
      if ($isunknown({bag_valid, bag_last, res_credit, bag_done, slot_release})) begin
        $display("BENCH FAIL unknown control output");
        errors = errors + 1;
      end
      if (held_valid && !bag_valid) begin
        $display("BENCH FAIL bag_valid dropped before the beat was taken");
        errors = errors + 1;
      end
      if (held_valid && bag_valid && {bag_last, bag_data} !== held_beat) begin
        $display("BENCH FAIL bag_data changed before the beat was taken");
        errors = errors + 1;
      end
      if (bag_valid && bag_ready) begin
        if (bag_data !== {word_value(out_bag, 2 * out_beat + 1), word_value(out_bag, 2 * out_beat)}
            || bag_last !== (out_beat == 3)) begin
          $display("BENCH FAIL bag %0d beat %0d wrong", out_bag, out_beat);
          errors = errors + 1;
        end
        if (out_bag == 64 && out_beat == 0) begin
          first_cycle = cycle;
        end
        if (out_beat == 3) begin
          out_beat = 0;
          out_bag = out_bag + 1;
          if (out_bag == bags - 64) begin
            last_cycle = cycle;
          end
        end else begin
          out_beat = out_beat + 1;
        end
      end
      held_valid <= bag_valid && !bag_ready;
      held_beat <= {bag_last, bag_data};

      case (ready_mode)
        1: bag_ready <= bag_valid ? ($urandom_range(3) != 0) : 1'b0;
        2: bag_ready <= (full_seen != 0) && ($urandom_range(7) != 0);
        default: bag_ready <= 1'b1;
      endcase
    end
  end

  initial begin
    wait (rst_n);
    fork
      wait (out_bag == bags);
      begin
        repeat (bags * 40 + 2000) @(posedge clk);
        $display("BENCH FAIL timeout with %0d of %0d bags out", out_bag, bags);
        errors = errors + 1;
      end
    join_any
    repeat (20) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      if (credit[l] != WORDS || done_count[l] != sent_bags[l]) begin
        $display("BENCH FAIL lane %0d credits %0d, done %0d of %0d", l, credit[l], done_count[l], sent_bags[l]);
        errors = errors + 1;
      end
    end
    if (released != bags) begin
      $display("BENCH FAIL %0d slots released for %0d bags", released, bags);
      errors = errors + 1;
    end
    if (bags > 200) begin
      $display("FIGURE rob_cycles_per_bag %0.3f", real'(last_cycle - first_cycle) / real'(bags - 128));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
