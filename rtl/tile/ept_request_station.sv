module ept_request_station #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       rst_n,

  output logic [1:0] st_phase,
  input  logic       st_req_valid,
  input  logic [1:0] st_req_bank,
  input  logic [7:0] st_req_addr,
  input  logic       st_req_release,

  output logic       station_valid,
  output logic [1:0] station_bank,
  output logic [7:0] station_address,
  output logic       station_release
);

  // group that the lane meets in each cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_phase <= 2'(LANE);
    end else begin
      st_phase <= st_phase + 2'd1;
    end
  end

  // request station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= st_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    station_bank <= st_req_bank;
    station_address <= st_req_addr;
    station_release <= st_req_release;
  end

endmodule
