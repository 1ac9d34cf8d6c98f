module ept_bank_group #(
  parameter int GROUP = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      station_valid,
  input  logic [3:0][1:0] station_bank,
  input  logic [3:0][7:0] station_address,

  input  logic [3:0][7:0] write_address,
  input  logic [127:0]    write_data,
  input  logic [3:0]      write_select,

  output logic            return_valid,
  output logic            return_retry,
  output logic [127:0]    return_data
);

  logic [3:0]        phase;
  logic [3:0]        lane_select;
  logic              read_valid;
  logic [1:0]        read_bank;
  logic [7:0]        read_address;
  logic [3:0]        read_hit;
  logic [1:0][127:0] pair_data;

  logic              port_read;
  logic [1:0]        port_bank;
  logic              port_retry;
  logic              sram_done;
  logic              sram_retry;
  logic              sram_upper;
  logic              output_done;
  logic              output_retry;
  logic              output_upper;

  // rotation: the station of lane l feeds this group when phase bit (GROUP + 1 - l) mod 4 is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_select
    assign lane_select[lane] = phase[(GROUP + 5 - lane) % 4];
  end

  // station select
  always_comb begin
    read_valid = 1'b0;
    read_bank = 2'd0;
    read_address = 8'd0;
    for (int lane = 0; lane < 4; lane++) begin
      read_valid = read_valid | (lane_select[lane] & station_valid[lane]);
      read_bank = read_bank | ({2{lane_select[lane]}} & station_bank[lane]);
      read_address = read_address | ({8{lane_select[lane]}} & station_address[lane]);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_read_hit
    assign read_hit[bank] = read_valid & (read_bank == 2'(bank));
  end

  // pairs
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    ept_bank_pair u_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_hit      (read_hit[2*pair +: 2]),
      .read_address  (read_address),
      .write_address (write_address[2*pair +: 2]),
      .write_data    (write_data),
      .write_select  (write_select[2*pair +: 2]),
      .read_data     (pair_data[pair])
    );
  end

  // read state beside the data, edges 2 to 4
  assign port_retry = port_read & write_select[port_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read <= 1'b0;
      sram_done <= 1'b0;
      sram_retry <= 1'b0;
      output_done <= 1'b0;
      output_retry <= 1'b0;
    end else begin
      port_read <= read_valid;
      sram_done <= port_read & ~port_retry;
      sram_retry <= port_retry;
      output_done <= sram_done;
      output_retry <= sram_retry;
    end
  end

  always_ff @(posedge clk) begin
    port_bank <= read_bank;
    sram_upper <= port_bank[1];
    output_upper <= sram_upper;
  end

  // group return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_retry <= 1'b0;
    end else begin
      return_valid <= output_done;
      return_retry <= output_retry;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= output_upper ? pair_data[1] : pair_data[0];
  end

  // checks
  // a return takes a read that no write took, from its pair's output register
  group_return_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    return_valid |-> $past(port_read && !write_select[port_bank], 3));
  group_return_data: assert property (@(posedge clk) disable iff (!rst_n)
    return_valid |-> return_data === ($past(port_bank[1], 3) ? $past(pair_data[1]) : $past(pair_data[0])));

endmodule
