module ept_free_list (
  input  logic       clk,
  input  logic       rst_n,

  input  logic        initialize,
  input  logic [63:0] staging_words,

  input  logic       pick,
  input  logic       release_valid,
  input  logic [5:0] release_word,

  output logic       usable,
  output logic [5:0] candidate
);

  logic [63:0] free_words;
  logic [63:0] candidate_word;
  logic [63:0] other_words;
  logic [5:0]  lowest_other;
  logic        written;
  logic        usable_after_write;
  logic        usable_after_idle;
  logic [5:0]  candidate_after_write;
  logic [5:0]  candidate_after_idle;

  // candidate for this cycle
  // the next candidates are built a cycle ahead from the map without this cycle's candidate, and the
  // bank's write decides late in the cycle which of the two holds
  assign usable = written ? usable_after_write : usable_after_idle;
  assign candidate = written ? candidate_after_write : candidate_after_idle;

  for (genvar word = 0; word < 64; word++) begin : g_word
    assign candidate_word[word] = usable & (candidate == 6'(word));
  end

  // lowest free word other than the candidate
  assign other_words = free_words & ~candidate_word;

  always_comb begin
    lowest_other = 6'd0;
    for (int word = 63; word >= 0; word--) begin
      if (other_words[word]) begin
        lowest_other = 6'(word);
      end
    end
  end

  // next candidates
  always_ff @(posedge clk) begin
    if (!rst_n || initialize) begin
      written <= 1'b0;
      usable_after_write <= 1'b0;
      usable_after_idle <= 1'b0;
    end else begin
      written <= pick;
      usable_after_write <= |other_words;
      usable_after_idle <= usable | (|other_words);
    end
  end

  always_ff @(posedge clk) begin
    candidate_after_write <= lowest_other;
    candidate_after_idle <= usable ? candidate : lowest_other;
  end

  // free word map
  always_ff @(posedge clk) begin
    if (!rst_n || initialize) begin
      free_words <= staging_words;
    end else begin
      for (int word = 0; word < 64; word++) begin
        free_words[word] <= (free_words[word] & ~(pick & candidate_word[word]))
                          | (release_valid && release_word == 6'(word));
      end
    end
  end

  // ownership
  assert property (@(posedge clk) disable iff (!rst_n || initialize) pick |-> usable);
  assert property (@(posedge clk) disable iff (!rst_n || initialize) usable |-> free_words[candidate]);
  assert property (@(posedge clk) disable iff (!rst_n || initialize) release_valid |-> !free_words[release_word]);

endmodule
