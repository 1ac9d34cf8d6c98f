module ept_return_station #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        group_valid,
  input  logic [3:0]        group_retry,
  input  logic [3:0][127:0] group_data,

  output logic              st_rsp_valid,
  output logic              st_rsp_retry,
  output logic [127:0]      st_rsp_data
);

  logic [3:0]   phase;
  logic [3:0]   group_select;
  logic [127:0] selected_data;

  // rotation: group g returns to this lane when phase bit (g + 1 - LANE) mod 4 is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group_select
    assign group_select[group] = phase[(group + 5 - LANE) % 4];
  end

  always_comb begin
    selected_data = '0;
    for (int group = 0; group < 4; group++) begin
      selected_data = selected_data | ({128{group_select[group]}} & group_data[group]);
    end
  end

  // return station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_rsp_valid <= 1'b0;
      st_rsp_retry <= 1'b0;
    end else begin
      st_rsp_valid <= |(group_select & (group_valid | group_retry));
      st_rsp_retry <= |(group_select & group_retry);
    end
  end

  always_ff @(posedge clk) begin
    st_rsp_data <= selected_data;
  end

endmodule
