module ept_lane #(
  parameter int COLUMNS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lkp_valid,
  input  logic [1:0]   lkp_kind,
  input  logic [9:0]   lkp_slot,
  input  logic [7:0]   lkp_matrix,
  input  logic [3:0]   lkp_scale,
  input  logic [6:0]   lkp_bag,
  input  logic         lkp_last,
  output logic         lkp_credit,

  input  logic         stg_valid,
  input  logic [5:0]   stg_entry,
  input  logic         stg_beat,
  input  logic [3:0]   stg_bank,
  input  logic [7:0]   stg_addr,

  input  logic [1:0]   st_phase,
  output logic         st_req_valid,
  output logic [1:0]   st_req_bank,
  output logic [7:0]   st_req_addr,
  output logic         st_req_release,
  input  logic         st_rsp_valid,
  input  logic         st_rsp_retry,
  input  logic [127:0] st_rsp_data,

  output logic         res_valid,
  output logic [127:0] res_data,
  output logic [6:0]   res_bag,
  output logic [2:0]   res_word,
  input  logic         res_credit,

  input  logic         wgt_valid,
  input  logic [7:0]   wgt_row,
  input  logic [3:0]   wgt_word,
  input  logic [31:0]  wgt_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset_n_q;
  logic         reset;

  logic         lookup_valid_q;
  logic [1:0]   lookup_kind_q;
  logic [9:0]   lookup_slot_q;
  logic [7:0]   lookup_matrix_q;
  logic [3:0]   lookup_scale_q;
  logic [6:0]   lookup_bag_q;
  logic         lookup_last_q;

  logic         notice_valid_q;
  logic [5:0]   notice_entry_q;
  logic         notice_beat_q;
  logic [3:0]   notice_bank_q;
  logic [7:0]   notice_address_q;

  logic [1:0]   phase_q;
  logic         response_valid_q;
  logic         response_retry_q;
  logic [127:0] response_data_q;
  logic         result_credit_q;

  logic         weight_valid_q;
  logic [7:0]   weight_row_q;
  logic [3:0]   weight_word_q;
  logic [31:0]  weight_data_q;

  // port registers
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
      notice_valid_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_retry_q <= 1'b0;
      result_credit_q <= 1'b0;
      weight_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lkp_valid;
      notice_valid_q <= stg_valid;
      response_valid_q <= st_rsp_valid;
      response_retry_q <= st_rsp_retry;
      result_credit_q <= res_credit;
      weight_valid_q <= wgt_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_kind_q <= lkp_kind;
    lookup_slot_q <= lkp_slot;
    lookup_matrix_q <= lkp_matrix;
    lookup_scale_q <= lkp_scale;
    lookup_bag_q <= lkp_bag;
    lookup_last_q <= lkp_last;
    notice_entry_q <= stg_entry;
    notice_beat_q <= stg_beat;
    notice_bank_q <= stg_bank;
    notice_address_q <= stg_addr;
    phase_q <= st_phase;
    response_data_q <= st_rsp_data;
  end

  // matrix words are held until the read-modify-write has used them
  always_ff @(posedge clk) begin
    if (wgt_valid) begin
      weight_row_q <= wgt_row;
      weight_word_q <= wgt_word;
      weight_data_q <= wgt_data;
    end
  end

  logic [6:0]      tail;
  logic [5:0]      fetch_index;
  logic [1:0]      fetch_kind;
  logic [9:0]      fetch_slot;
  logic [3:0]      fetch_scale;
  logic [6:0]      fetch_bag;
  logic            fetch_last;
  logic [1:0]      fetch_sequence;
  logic [5:0]      scan_index;
  logic [1:0]      scan_kind;
  logic [7:0]      scan_matrix;
  logic [1:0]      scan_staged;
  logic [1:0][3:0] scan_bank;
  logic [1:0][7:0] scan_address;

  ept_lane_queue u_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_en),
    .write_valid    (lookup_valid_q),
    .write_kind     (lookup_kind_q),
    .write_slot     (lookup_slot_q),
    .write_matrix   (lookup_matrix_q),
    .write_scale    (lookup_scale_q),
    .write_bag      (lookup_bag_q),
    .write_last     (lookup_last_q),
    .tail           (tail),
    .notice_valid   (notice_valid_q),
    .notice_entry   (notice_entry_q),
    .notice_beat    (notice_beat_q),
    .notice_bank    (notice_bank_q),
    .notice_address (notice_address_q),
    .fetch_index    (fetch_index),
    .fetch_kind     (fetch_kind),
    .fetch_slot     (fetch_slot),
    .fetch_scale    (fetch_scale),
    .fetch_bag      (fetch_bag),
    .fetch_last     (fetch_last),
    .fetch_sequence (fetch_sequence),
    .scan_index     (scan_index),
    .scan_kind      (scan_kind),
    .scan_matrix    (scan_matrix),
    .scan_staged    (scan_staged),
    .scan_bank      (scan_bank),
    .scan_address   (scan_address)
  );

  logic [1:0] group;
  logic [6:0] scan_pointer;
  logic       scan_want;
  logic [1:0] scan_request_bank;
  logic [7:0] scan_request_address;
  logic       scan_beat;
  logic       scan_grant;
  logic       row_free;
  logic       row_reserve;
  logic [7:0] row_matrix;
  logic       row_two_beats;

  ept_lane_scanner u_scanner (
    .clk             (clk),
    .reset           (reset),
    .tail            (tail),
    .group           (group),
    .scan_index      (scan_index),
    .entry_kind      (scan_kind),
    .entry_matrix    (scan_matrix),
    .entry_staged    (scan_staged),
    .entry_bank      (scan_bank),
    .entry_address   (scan_address),
    .scan_pointer    (scan_pointer),
    .row_free        (row_free),
    .row_reserve     (row_reserve),
    .row_matrix      (row_matrix),
    .row_two_beats   (row_two_beats),
    .request_want    (scan_want),
    .request_bank    (scan_request_bank),
    .request_address (scan_request_address),
    .request_beat    (scan_beat),
    .request_grant   (scan_grant)
  );

  logic            engine_waiting;
  logic            commit;
  logic            commit_bank;
  logic [3:0]      commit_shift;
  logic            token_request;
  logic            token_bank;
  logic [1:0]      token_slice;
  logic [3:0]      token_shift;
  logic            token_grant;
  logic [1:0]      owned;
  logic [1:0]      releasing;
  logic [1:0]      owner_epoch;
  logic [1:0]      act_valid;
  logic [1:0]      act_bank;
  logic [1:0]      act_epoch;
  logic [1:0][6:0] act_bag;
  logic            launch_hot;
  logic            launch_bank;
  logic            close;
  logic            close_bank;
  logic            pool_valid;
  logic            pool_token;
  logic            pool_bank;
  logic [1:0]      pool_slice;
  logic [3:0]      pool_shift;
  logic            beat_valid;
  logic            beat_index;

  ept_lane_reader u_reader (
    .clk            (clk),
    .reset          (reset),
    .phase          (phase_q),
    .group          (group),
    .tail           (tail),
    .fetch_index    (fetch_index),
    .fetch_kind     (fetch_kind),
    .fetch_slot     (fetch_slot),
    .fetch_scale    (fetch_scale),
    .fetch_bag      (fetch_bag),
    .fetch_last     (fetch_last),
    .fetch_sequence (fetch_sequence),
    .lkp_credit     (lkp_credit),
    .scan_pointer   (scan_pointer),
    .scan_want      (scan_want),
    .scan_bank      (scan_request_bank),
    .scan_address   (scan_request_address),
    .scan_beat      (scan_beat),
    .scan_grant     (scan_grant),
    .engine_waiting (engine_waiting),
    .commit         (commit),
    .commit_bank    (commit_bank),
    .commit_shift   (commit_shift),
    .token_request  (token_request),
    .token_bank     (token_bank),
    .token_slice    (token_slice),
    .token_shift    (token_shift),
    .token_grant    (token_grant),
    .owned          (owned),
    .releasing      (releasing),
    .owner_epoch    (owner_epoch),
    .act_valid      (act_valid),
    .act_bank       (act_bank),
    .act_epoch      (act_epoch),
    .act_bag        (act_bag),
    .launch_hot      (launch_hot),
    .launch_bank     (launch_bank),
    .close          (close),
    .close_bank     (close_bank),
    .st_req_valid   (st_req_valid),
    .st_req_bank    (st_req_bank),
    .st_req_addr    (st_req_addr),
    .st_req_release (st_req_release),
    .rsp_valid      (response_valid_q),
    .rsp_retry      (response_retry_q),
    .pool_valid     (pool_valid),
    .pool_token     (pool_token),
    .pool_bank      (pool_bank),
    .pool_slice     (pool_slice),
    .pool_shift     (pool_shift),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index)
  );

  logic            drain_start;
  logic            drain_bank;
  logic [1:0]      complete;
  logic [1:0][6:0] owner_bag;

  ept_lane_tracker u_tracker (
    .clk         (clk),
    .reset       (reset),
    .act_valid   (act_valid),
    .act_bank    (act_bank),
    .act_epoch   (act_epoch),
    .act_bag     (act_bag),
    .launch_hot   (launch_hot),
    .launch_bank  (launch_bank),
    .commit      (commit),
    .commit_bank (commit_bank),
    .close       (close),
    .close_bank  (close_bank),
    .pool_valid  (pool_valid),
    .pool_bank   (pool_bank),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .owned       (owned),
    .releasing   (releasing),
    .owner_epoch (owner_epoch),
    .owner_bag   (owner_bag),
    .complete    (complete)
  );

  logic [16*21-1:0] token_data;

  ept_lane_projection #(
    .COLUMNS (COLUMNS)
  ) u_projection (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_en),
    .row_reserve    (row_reserve),
    .row_matrix     (row_matrix),
    .row_two_beats  (row_two_beats),
    .row_free       (row_free),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (response_data_q),
    .engine_waiting (engine_waiting),
    .commit         (commit),
    .commit_bank    (commit_bank),
    .commit_shift   (commit_shift),
    .token_request  (token_request),
    .token_bank     (token_bank),
    .token_slice    (token_slice),
    .token_shift    (token_shift),
    .token_grant    (token_grant),
    .token_taken    (pool_valid && pool_token),
    .token_data     (token_data),
    .write_valid    (weight_valid_q),
    .write_row      (weight_row_q),
    .write_word     (weight_word_q),
    .write_data     (weight_data_q)
  );

  logic             read_valid;
  logic             read_bank;
  logic [2:0]       read_word;
  logic [8*42-1:0]  read_data;

  ept_lane_pool u_pool (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_en),
    .pool_valid  (pool_valid),
    .pool_token  (pool_token),
    .pool_bank   (pool_bank),
    .pool_slice  (pool_slice),
    .pool_shift  (pool_shift),
    .hot_data    (response_data_q),
    .token_data  (token_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_word   (read_word),
    .read_data   (read_data)
  );

  ept_lane_formatter u_formatter (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_en),
    .complete    (complete),
    .owner_bag   (owner_bag),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_word   (read_word),
    .read_data   (read_data),
    .credit      (result_credit_q),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_bag     (res_bag),
    .res_word    (res_word)
  );

  // the chains are stitched into the netlist after synthesis
  assign scan_out = 8'h00;

endmodule
