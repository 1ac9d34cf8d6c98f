module ept_front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  input  logic         slot_release,
  input  logic [3:0]   bag_done,
  output logic [3:0]   lkp_valid,
  output logic [1:0]   lkp_kind,
  output logic [9:0]   lkp_slot,
  output logic [7:0]   lkp_matrix,
  output logic [3:0]   lkp_scale,
  output logic [6:0]   lkp_bag,
  output logic         lkp_last,
  input  logic [3:0]   lkp_credit,
  output logic         narrow_valid,
  input  logic         narrow_ready,
  output logic [1:0]   narrow_lane,
  output logic [5:0]   narrow_entry,
  output logic [31:0]  narrow_addr,
  output logic         narrow_two_beats,
  output logic         load_start,
  output logic [31:0]  load_addr,
  output logic [9:0]   load_slot,
  output logic [10:0]  load_count,
  input  logic         load_done,
  output logic [9:0]   hot_slots,
  input  logic         store_idle,
  output logic         wgt_valid,
  output logic [7:0]   wgt_row,
  output logic [3:0]   wgt_word,
  output logic [31:0]  wgt_data
);

  logic        quiesce;
  logic        stopped;
  logic        lookups_empty;
  logic        lanes_idle;
  logic        lookup_taken;
  logic        map_read;
  logic [3:0]  map_table;
  logic [1:0]  map_tier;
  logic        map_write;
  logic        map_attr;
  logic [31:0] map_data;
  logic        lookup_valid;
  logic [3:0]  lookup_table;
  logic [1:0]  lookup_tier;
  logic [23:0] lookup_index;
  logic        lookup_last;
  logic        lookup_first;
  logic [6:0]  lookup_bag;
  logic        lookup_overlong;
  logic [31:0] entry_base;
  logic        entry_valid;
  logic [2:0]  entry_matrix;
  logic [3:0]  entry_scale;
  logic        decoded_valid;
  logic [1:0]  decoded_kind;
  logic [31:0] decoded_target;
  logic [7:0]  decoded_matrix;
  logic [3:0]  decoded_scale;
  logic        decoded_last;
  logic        decoded_first;
  logic [6:0]  decoded_bag;
  logic [3:0]  status_set;

  ept_front_parse u_parse (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .slot_release    (slot_release),
    .lookup_taken    (lookup_taken),
    .quiesce         (quiesce),
    .stopped         (stopped),
    .lookups_empty   (lookups_empty),
    .map_read        (map_read),
    .map_table       (map_table),
    .map_tier        (map_tier),
    .lookup_valid    (lookup_valid),
    .lookup_table    (lookup_table),
    .lookup_tier     (lookup_tier),
    .lookup_index    (lookup_index),
    .lookup_last     (lookup_last),
    .lookup_first    (lookup_first),
    .lookup_bag      (lookup_bag),
    .lookup_overlong (lookup_overlong)
  );

  ept_front_tier_map u_tier_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_table   (lookup_table),
    .read_tier    (lookup_tier),
    .entry_base   (entry_base),
    .entry_valid  (entry_valid),
    .entry_matrix (entry_matrix),
    .entry_scale  (entry_scale),
    .write_valid  (map_write),
    .write_table  (map_table),
    .write_tier   (map_tier),
    .write_attr   (map_attr),
    .write_data   (map_data)
  );

  ept_front_decode u_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_tier     (lookup_tier),
    .lookup_index    (lookup_index),
    .lookup_last     (lookup_last),
    .lookup_first    (lookup_first),
    .lookup_bag      (lookup_bag),
    .lookup_overlong (lookup_overlong),
    .entry_base      (entry_base),
    .entry_valid     (entry_valid),
    .entry_matrix    (entry_matrix),
    .entry_scale     (entry_scale),
    .hot_slots       (hot_slots),
    .decoded_valid   (decoded_valid),
    .decoded_kind    (decoded_kind),
    .decoded_target  (decoded_target),
    .decoded_matrix  (decoded_matrix),
    .decoded_scale   (decoded_scale),
    .decoded_last    (decoded_last),
    .decoded_first   (decoded_first),
    .decoded_bag     (decoded_bag),
    .status_set      (status_set)
  );

  ept_front_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .decoded_valid    (decoded_valid),
    .decoded_kind     (decoded_kind),
    .decoded_target   (decoded_target),
    .decoded_matrix   (decoded_matrix),
    .decoded_scale    (decoded_scale),
    .decoded_last     (decoded_last),
    .decoded_first    (decoded_first),
    .decoded_bag      (decoded_bag),
    .lookup_taken     (lookup_taken),
    .lkp_valid        (lkp_valid),
    .lkp_kind         (lkp_kind),
    .lkp_slot         (lkp_slot),
    .lkp_matrix       (lkp_matrix),
    .lkp_scale        (lkp_scale),
    .lkp_bag          (lkp_bag),
    .lkp_last         (lkp_last),
    .lkp_credit       (lkp_credit),
    .bag_done         (bag_done),
    .narrow_valid     (narrow_valid),
    .narrow_ready     (narrow_ready),
    .narrow_lane      (narrow_lane),
    .narrow_entry     (narrow_entry),
    .narrow_addr      (narrow_addr),
    .narrow_two_beats (narrow_two_beats),
    .idle             (lanes_idle)
  );

  ept_front_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .status_set    (status_set),
    .hot_slots     (hot_slots),
    .map_read      (map_read),
    .map_table     (map_table),
    .map_tier      (map_tier),
    .entry_base    (entry_base),
    .entry_valid   (entry_valid),
    .entry_matrix  (entry_matrix),
    .entry_scale   (entry_scale),
    .map_write     (map_write),
    .map_attr      (map_attr),
    .map_data      (map_data),
    .quiesce       (quiesce),
    .stopped       (stopped),
    .lookups_empty (lookups_empty),
    .lanes_idle    (lanes_idle),
    .store_idle    (store_idle),
    .load_start    (load_start),
    .load_addr     (load_addr),
    .load_slot     (load_slot),
    .load_count    (load_count),
    .load_done     (load_done),
    .wgt_valid     (wgt_valid),
    .wgt_row       (wgt_row),
    .wgt_word      (wgt_word),
    .wgt_data      (wgt_data)
  );

endmodule
