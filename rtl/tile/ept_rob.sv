module ept_rob #(
  parameter int RESULT_WORDS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        res_valid,
  input  logic [3:0][127:0] res_data,
  input  logic [3:0][6:0]   res_bag,
  input  logic [3:0][2:0]   res_word,
  output logic [3:0]        res_credit,
  output logic [3:0]        bag_done,
  output logic              slot_release,
  output logic              bag_valid,
  input  logic              bag_ready,
  output logic [255:0]      bag_data,
  output logic              bag_last
);

  logic [3:0]            quad_ready;
  logic [3:0]            quad_more;
  logic [3:0][511:0]     quad_data;
  logic [3:0][6:0]       quad_bag;
  logic [3:0]            quad_half;
  logic [3:0]            quad_taken;
  logic [3:0]            quad_pop;
  logic                  room;
  logic                  read_start;
  logic                  read_last;
  logic                  sram_enable;
  logic                  sram_write;
  logic [7:0]            sram_address;
  logic [3:0][127:0]     sram_wdata;
  logic [3:0][127:0]     sram_rdata;
  logic                  queue_valid;
  logic [256:0]          queue_beat;
  logic                  queue_ready;
  logic                  centre_valid;
  logic                  centre_ready;
  logic [256:0]          centre_beat;
  logic                  west_valid;
  logic                  west_ready;
  logic [256:0]          west_beat;
  logic                  port_valid;
  logic [256:0]          port_beat;

  // result buffers, one a lane
  for (genvar l = 0; l < 4; l++) begin : g_lane
    ept_rob_result_buffer #(.QUADS(RESULT_WORDS / 4)) u_result (
      .clk        (clk),
      .rst_n      (rst_n),
      .res_valid  (res_valid[l]),
      .res_data   (res_data[l]),
      .res_bag    (res_bag[l]),
      .res_word   (res_word[l]),
      .res_credit (res_credit[l]),
      .bag_done   (bag_done[l]),
      .quad_ready (quad_ready[l]),
      .quad_more  (quad_more[l]),
      .quad_data  (quad_data[l]),
      .quad_bag   (quad_bag[l]),
      .quad_half  (quad_half[l]),
      .quad_taken (quad_taken[l]),
      .quad_pop   (quad_pop[l])
    );
  end

  ept_rob_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (rst_n),
    .quad_ready   (quad_ready),
    .quad_more    (quad_more),
    .quad_data    (quad_data),
    .quad_bag     (quad_bag),
    .quad_half    (quad_half),
    .quad_taken   (quad_taken),
    .quad_pop     (quad_pop),
    .room         (room),
    .read_start   (read_start),
    .read_last    (read_last),
    .slot_release (slot_release),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .sram_wdata   (sram_wdata)
  );

  // word w of slot s lies in sram w mod 4 at address 2s + w / 4
  for (genvar k = 0; k < 4; k++) begin : g_sram
    ept_sram_gated u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_wdata[k]),
      .read_data  (sram_rdata[k])
    );
  end

  ept_rob_output_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_start (read_start),
    .read_last  (read_last),
    .room       (room),
    .sram_rdata (sram_rdata),
    .out_valid  (queue_valid),
    .out_ready  (queue_ready),
    .out_data   (queue_beat[255:0]),
    .out_last   (queue_beat[256])
  );

  // two stations on the way west, then the port buffer; each stage is a two-entry station
  // whose registered ready goes back one stage only, so the stages can stand apart
  ept_rob_station #(.WIDTH(257)) u_station_centre (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_data   (queue_beat),
    .out_valid (centre_valid),
    .out_ready (centre_ready),
    .out_data  (centre_beat)
  );

  ept_rob_station #(.WIDTH(257)) u_station_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (centre_valid),
    .in_ready  (centre_ready),
    .in_data   (centre_beat),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_beat)
  );

  // the port buffer takes bag_ready unregistered and drives the port from flops
  ept_rob_station #(.WIDTH(257)) u_output_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (west_valid),
    .in_ready  (west_ready),
    .in_data   (west_beat),
    .out_valid (port_valid),
    .out_ready (bag_ready),
    .out_data  (port_beat)
  );

  assign bag_valid = port_valid && rst_n;
  assign bag_data = port_beat[255:0];
  assign bag_last = port_beat[256] && port_valid;

  // checks
  // An idle sram gets no clock edge and keeps its last word, so the queue must take a quad at the
  // edge right after the srams' read edge, two edges after the read starts.
  rob_read_edge: assert property (@(posedge clk) disable iff (!rst_n)
    $past(read_start, 2) |-> $past(sram_enable && !sram_write));

endmodule
