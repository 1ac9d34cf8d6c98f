module scan_bad (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire first0, second0, first1, second1;

  // chain 0 is whole
  SDFHx1_ASAP7_75t_R head0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first0));
  SDFHx1_ASAP7_75t_R middle0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first0), .QN(second0));
  SDFHx1_ASAP7_75t_L tail0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second0), .QN(scan_out[0]));

  // chain 1 skips its middle flop, as a stitch onto the wrong output would
  SDFHx1_ASAP7_75t_R head1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first1));
  SDFHx1_ASAP7_75t_R middle1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first1), .QN(second1));
  SDFHx1_ASAP7_75t_SL tail1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first1), .QN(scan_out[1]));
endmodule
