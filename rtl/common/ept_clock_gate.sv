module ept_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // the kit's cell itself, so that simulation and layout see the same latch. The x8 drive keeps
  // one SRAM clock pin (25 fF) and its short wire inside the 60 ps clock slew at SS, which x5 and
  // smaller miss
  ICGx8DC_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
