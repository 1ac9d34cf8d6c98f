module ept_sram_gated (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic sram_clock;

  // The macro draws clock energy on every edge, enabled or not, so its clock runs only in the
  // cycles in which it is enabled. The test enable is tied low: in the shift mode the enable comes
  // from scan flops as in every other cycle, so the macro makes the random accesses that it made
  // before, and its clock stays timed in that mode.
  ept_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clock (sram_clock)
  );

  ept_sram u_sram (
    .clk        (sram_clock),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
