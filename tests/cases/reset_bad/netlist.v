module reset_bad (clk, rst_n, start, busy, done);
  input clk;
  input rst_n;
  input start;
  output busy;
  output done;

  wire busy_next, busy_n, done_n;

  // busy has a synchronous reset
  AND2x2_ASAP7_75t_R busy_gate (.A(start), .B(rst_n), .Y(busy_next));
  DFFHQNx1_ASAP7_75t_R busy_flop (.CLK(clk), .D(busy_next), .QN(busy_n));
  INVx1_ASAP7_75t_R busy_out (.A(busy_n), .Y(busy));

  // done holds its value and has no reset, so it never leaves its unknown start
  DFFHQNx1_ASAP7_75t_R done_flop (.CLK(clk), .D(done), .QN(done_n));
  INVx1_ASAP7_75t_R done_out (.A(done_n), .Y(done));
endmodule
