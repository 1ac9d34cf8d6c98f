module ept_register_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // the kit's cell, as in ept_clock_gate, but a gate before registers drives the root of a clock
  // tree, not a macro pin. Its clock pin takes 2.2 fF against the x8 cell's 5.9 fF, so that the
  // tree's branches can feed many gates without slow edges.
  ICGx4_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
