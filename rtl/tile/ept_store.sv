module ept_store (
  input  logic              clk,
  input  logic              rst_n,

  output logic              mem_link_ready,
  input  logic              mem_req_credit,
  output logic              mem_req_valid,
  output logic [31:0]       mem_req_addr,
  output logic [1:0]        mem_req_beats,
  output logic [7:0]        mem_req_tag,
  input  logic              mem_rsp_valid,
  input  logic [127:0]      mem_rsp_data,
  input  logic [7:0]        mem_rsp_tag,

  input  logic              narrow_valid,
  output logic              narrow_ready,
  input  logic [1:0]        narrow_lane,
  input  logic [5:0]        narrow_entry,
  input  logic [31:0]       narrow_addr,
  input  logic              narrow_two_beats,

  input  logic              load_start,
  input  logic [31:0]       load_addr,
  input  logic [9:0]        load_slot,
  input  logic [10:0]       load_count,
  output logic              load_done,
  input  logic [9:0]        hot_slots,
  output logic              store_idle,

  output logic [3:0][1:0]   st_phase,
  input  logic [3:0]        st_req_valid,
  input  logic [3:0][1:0]   st_req_bank,
  input  logic [3:0][7:0]   st_req_addr,
  input  logic [3:0]        st_req_release,
  output logic [3:0]        st_rsp_valid,
  output logic [3:0]        st_rsp_retry,
  output logic [3:0][127:0] st_rsp_data,

  output logic [3:0]        stg_valid,
  output logic [3:0][5:0]   stg_entry,
  output logic [3:0]        stg_beat,
  output logic [3:0][3:0]   stg_bank,
  output logic [3:0][7:0]   stg_addr
);

  logic              beat_valid;
  logic              beat_load;
  logic [127:0]      beat_data;
  logic [3:0]        beat_bank;
  logic [7:0]        beat_address;
  logic [1:0]        beat_lane;
  logic [5:0]        beat_entry;
  logic              beat_index;
  logic [1:0]        reserve_beats;
  logic              staging_one;
  logic              staging_two;
  logic              stager_busy;

  logic [3:0]        station_valid;
  logic [3:0][1:0]   station_bank;
  logic [3:0][7:0]   station_address;
  logic [3:0]        station_release;

  logic [15:0][7:0]  write_address;
  logic [127:0]      write_data;
  logic [15:0]       write_select;

  ept_mem_if u_mem_if (
    .clk              (clk),
    .rst_n            (rst_n),
    .mem_link_ready   (mem_link_ready),
    .mem_req_credit   (mem_req_credit),
    .mem_req_valid    (mem_req_valid),
    .mem_req_addr     (mem_req_addr),
    .mem_req_beats    (mem_req_beats),
    .mem_req_tag      (mem_req_tag),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_tag      (mem_rsp_tag),
    .narrow_valid     (narrow_valid),
    .narrow_ready     (narrow_ready),
    .narrow_lane      (narrow_lane),
    .narrow_entry     (narrow_entry),
    .narrow_addr      (narrow_addr),
    .narrow_two_beats (narrow_two_beats),
    .load_start       (load_start),
    .load_addr        (load_addr),
    .load_slot        (load_slot),
    .load_count       (load_count),
    .load_done        (load_done),
    .hot_slots        (hot_slots),
    .store_idle       (store_idle),
    .beat_valid       (beat_valid),
    .beat_load        (beat_load),
    .beat_data        (beat_data),
    .beat_bank        (beat_bank),
    .beat_address     (beat_address),
    .beat_lane        (beat_lane),
    .beat_entry       (beat_entry),
    .beat_index       (beat_index),
    .reserve_beats    (reserve_beats),
    .staging_one      (staging_one),
    .staging_two      (staging_two),
    .stager_busy      (stager_busy)
  );

  ept_stager u_stager (
    .clk             (clk),
    .rst_n           (rst_n),
    .staging_start   (hot_slots[7:2]),
    .beat_valid      (beat_valid),
    .beat_load       (beat_load),
    .beat_data       (beat_data),
    .beat_bank       (beat_bank),
    .beat_address    (beat_address),
    .beat_lane       (beat_lane),
    .beat_entry      (beat_entry),
    .beat_index      (beat_index),
    .reserve_beats   (reserve_beats),
    .staging_one     (staging_one),
    .staging_two     (staging_two),
    .stager_busy     (stager_busy),
    .station_valid   (station_valid),
    .station_bank    (station_bank),
    .station_address (station_address),
    .station_release (station_release),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_select    (write_select),
    .stg_valid       (stg_valid),
    .stg_entry       (stg_entry),
    .stg_beat        (stg_beat),
    .stg_bank        (stg_bank),
    .stg_addr        (stg_addr)
  );

  ept_row_store u_row_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .st_phase        (st_phase),
    .st_req_valid    (st_req_valid),
    .st_req_bank     (st_req_bank),
    .st_req_addr     (st_req_addr),
    .st_req_release  (st_req_release),
    .st_rsp_valid    (st_rsp_valid),
    .st_rsp_retry    (st_rsp_retry),
    .st_rsp_data     (st_rsp_data),
    .station_valid   (station_valid),
    .station_bank    (station_bank),
    .station_address (station_address),
    .station_release (station_release),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_select    (write_select)
  );

endmodule
