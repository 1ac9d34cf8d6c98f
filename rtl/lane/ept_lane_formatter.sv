module ept_lane_formatter (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_enable,

  input  logic [1:0]      complete,
  input  logic [1:0][6:0] owner_bag,
  output logic            drain_start,
  output logic            drain_bank,

  output logic            read_valid,
  output logic            read_bank,
  output logic [2:0]      read_word,
  input  logic [8*42-1:0] read_data,

  input  logic            credit,
  output logic            res_valid,
  output logic [127:0]    res_data,
  output logic [6:0]      res_bag,
  output logic [2:0]      res_word
);

  logic       active;
  logic [2:0] word;
  logic       bank;
  logic [6:0] bag;
  logic [4:0] credits;

  // bags drain in order, eight words each, once eight result credits are free
  assign drain_start = complete[drain_bank] && credits >= 5'd8 && (!active || word == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_bank <= 1'b0;
      active <= 1'b0;
      word <= '0;
      credits <= 5'd16;
    end else begin
      if (drain_start) begin
        drain_bank <= !drain_bank;
        active <= 1'b1;
        word <= '0;
      end else if (active) begin
        word <= word + 3'd1;
        if (word == 3'd7) begin
          active <= 1'b0;
        end
      end
      credits <= credits - (drain_start ? 5'd8 : 5'd0) + (credit ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      bank <= drain_bank;
      bag <= owner_bag[drain_bank];
    end
  end

  assign read_valid = active;
  assign read_bank = bank;
  assign read_word = word;

  // bf16 stages: read, magnitude, leading one, normalize, round
  logic              read_q;
  logic [2:0]        read_word_q;
  logic [6:0]        read_bag_q;
  logic [41:0]       value [8];

  logic              magnitude_q;
  logic [2:0]        magnitude_word;
  logic [6:0]        magnitude_bag;
  logic [41:0]       magnitude [8];
  logic [7:0]        negative;

  logic              lead_q;
  logic [2:0]        lead_word;
  logic [6:0]        lead_bag;
  logic [41:0]       lead_magnitude [8];
  logic [7:0]        lead_negative;
  logic [7:0]        lead_zero;
  logic [5:0]        lead [8];
  logic [5:0]        lead_next [8];
  logic [5:0]        trailing [8];
  logic [5:0]        trailing_next [8];

  logic              normal_q;
  logic [2:0]        normal_word;
  logic [6:0]        normal_bag;
  logic [7:0]        normal_negative;
  logic [7:0]        normal_zero;
  logic [7:0]        exponent [8];
  logic [6:0]        fraction [8];
  logic [7:0]        round_bit;
  logic [7:0]        sticky;
  logic [8:0]        shifted [8];

  logic [14:0]       rounded [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      magnitude_q <= 1'b0;
      lead_q <= 1'b0;
      normal_q <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      read_q <= active;
      magnitude_q <= read_q;
      lead_q <= magnitude_q;
      normal_q <= lead_q;
      res_valid <= normal_q;
    end
  end

  // the sticky bit comes from the trailing zeros, so that it does not wait for the shift
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lead_next[j] = 6'd0;
      trailing_next[j] = 6'd0;
      for (int k = 1; k < 42; k++) begin
        if (magnitude[j][k]) begin
          lead_next[j] = 6'(k);
        end
      end
      for (int k = 41; k >= 0; k--) begin
        if (magnitude[j][k]) begin
          trailing_next[j] = 6'(k);
        end
      end
      shifted[j] = 9'((lead_magnitude[j] << (6'd41 - lead[j])) >> 33);
      rounded[j] = {exponent[j], fraction[j]} + 15'(round_bit[j] && (sticky[j] || fraction[j][0]));
    end
  end

  // each stage is clocked only when it takes a word
  logic [3:0] stage_clock;
  logic [3:0] stage_load;

  assign stage_load = {lead_q, magnitude_q, read_q, active};

  for (genvar k = 0; k < 4; k++) begin : g_stage_gate
    ept_register_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_enable),
      .gated_clock (stage_clock[k])
    );
  end

  always_ff @(posedge stage_clock[0]) begin
    read_word_q <= word;
    read_bag_q <= bag;
    for (int j = 0; j < 8; j++) begin
      value[j] <= read_data[42*j +: 42];
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    magnitude_word <= read_word_q;
    magnitude_bag <= read_bag_q;
    for (int j = 0; j < 8; j++) begin
      magnitude[j] <= value[j][41] ? 42'd0 - value[j] : value[j];
      negative[j] <= value[j][41];
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    lead_word <= magnitude_word;
    lead_bag <= magnitude_bag;
    for (int j = 0; j < 8; j++) begin
      lead_magnitude[j] <= magnitude[j];
      lead[j] <= lead_next[j];
      trailing[j] <= trailing_next[j];
      lead_negative[j] <= negative[j];
      lead_zero[j] <= magnitude[j] == 42'd0;
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    normal_word <= lead_word;
    normal_bag <= lead_bag;
    for (int j = 0; j < 8; j++) begin
      exponent[j] <= 8'd112 + {2'b00, lead[j]};
      fraction[j] <= shifted[j][7:1];
      round_bit[j] <= shifted[j][0];
      sticky[j] <= 7'(trailing[j]) + 7'd9 <= 7'(lead[j]);
      normal_negative[j] <= lead_negative[j];
      normal_zero[j] <= lead_zero[j];
    end
  end

  // port registers, on the free clock
  always_ff @(posedge clk) begin
    res_word <= normal_word;
    res_bag <= normal_bag;
    for (int j = 0; j < 8; j++) begin
      res_data[16*j +: 16] <= normal_zero[j] ? 16'h0000 : {normal_negative[j], rounded[j]};
    end
  end

  // result credits stay within the sixteen words of the top's buffer
  assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= 5'd16);

  // the eight words of a bag leave in order on consecutive cycles
  assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid && res_word != 3'd0 |-> $past(res_valid) && res_word == $past(res_word) + 3'd1);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid && res_word == 3'd0 |-> !$past(res_valid) || $past(res_word) == 3'd7);

endmodule
