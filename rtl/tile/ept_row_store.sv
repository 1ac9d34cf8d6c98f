module ept_row_store (
  input  logic              clk,
  input  logic              rst_n,

  output logic [3:0][1:0]   st_phase,
  input  logic [3:0]        st_req_valid,
  input  logic [3:0][1:0]   st_req_bank,
  input  logic [3:0][7:0]   st_req_addr,
  input  logic [3:0]        st_req_release,
  output logic [3:0]        st_rsp_valid,
  output logic [3:0]        st_rsp_retry,
  output logic [3:0][127:0] st_rsp_data,

  output logic [3:0]        station_valid,
  output logic [3:0][1:0]   station_bank,
  output logic [3:0][7:0]   station_address,
  output logic [3:0]        station_release,

  input  logic [15:0][7:0]  write_address,
  input  logic [127:0]      write_data,
  input  logic [15:0]       write_select
);

  logic [3:0]        group_valid;
  logic [3:0]        group_retry;
  logic [3:0][127:0] group_data;

  // request stations at the lanes' corners of the centre
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    ept_request_station #(
      .LANE (lane)
    ) u_station (
      .clk             (clk),
      .rst_n           (rst_n),
      .st_phase        (st_phase[lane]),
      .st_req_valid    (st_req_valid[lane]),
      .st_req_bank     (st_req_bank[lane]),
      .st_req_addr     (st_req_addr[lane]),
      .st_req_release  (st_req_release[lane]),
      .station_valid   (station_valid[lane]),
      .station_bank    (station_bank[lane]),
      .station_address (station_address[lane]),
      .station_release (station_release[lane])
    );
  end

  // bank groups at the inner ends of the arms
  for (genvar group = 0; group < 4; group++) begin : g_group
    ept_bank_group #(
      .GROUP (group)
    ) u_group (
      .clk             (clk),
      .rst_n           (rst_n),
      .station_valid   (station_valid),
      .station_bank    (station_bank),
      .station_address (station_address),
      .write_address   (write_address[4*group +: 4]),
      .write_data      (write_data),
      .write_select    (write_select[4*group +: 4]),
      .return_valid    (group_valid[group]),
      .return_retry    (group_retry[group]),
      .return_data     (group_data[group])
    );
  end

  // return stations at the lanes' corners of the centre
  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    ept_return_station #(
      .LANE (lane)
    ) u_station (
      .clk          (clk),
      .rst_n        (rst_n),
      .group_valid  (group_valid),
      .group_retry  (group_retry),
      .group_data   (group_data),
      .st_rsp_valid (st_rsp_valid[lane]),
      .st_rsp_retry (st_rsp_retry[lane]),
      .st_rsp_data  (st_rsp_data[lane])
    );
  end

  // seven cycles from the lane's request register to its data register
  for (genvar lane = 0; lane < 4; lane++) begin : g_latency
    for (genvar group = 0; group < 4; group++) begin : g_group
      for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        assert property (@(posedge clk) disable iff (!rst_n)
          $past(st_req_valid[lane] && st_phase[lane] == 2'(group) && st_req_bank[lane][1] == 1'(pair), 6)
          |-> st_rsp_valid[lane]);

        cover property (@(posedge clk) disable iff (!rst_n)
          $past(st_req_valid[lane] && st_phase[lane] == 2'(group) && st_req_bank[lane][1] == 1'(pair), 6)
          && st_rsp_valid[lane] && !st_rsp_retry[lane]);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      st_rsp_valid[lane] |-> $past(st_req_valid[lane], 6));
  end

endmodule
