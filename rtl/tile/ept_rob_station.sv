module ept_rob_station #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A two-entry stage of the bag output: the output is always the main register, and the spare
  // catches the beat that arrives in the cycle in which the registered ready is still high. The
  // ready goes back from a flop, so no handshake signal spans more than one stage.
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic open;
  logic push;

  assign in_ready = !spare_valid;
  assign open = !out_valid || out_ready;
  assign push = in_valid && !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (open) begin
      out_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // checks: a beat is never dropped, and the spare fills only behind a full, held output
  station_keeps_beat: assert property (@(posedge clk) disable iff (!rst_n)
    push && !open |=> spare_valid);
  station_spare_held: assert property (@(posedge clk) disable iff (!rst_n)
    spare_valid |-> out_valid);

endmodule
