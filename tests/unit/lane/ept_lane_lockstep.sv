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

  logic         reference_lkp_credit;
  logic         reference_st_req_valid;
  logic [1:0]   reference_st_req_bank;
  logic [7:0]   reference_st_req_addr;
  logic         reference_st_req_release;
  logic         reference_res_valid;
  logic [127:0] reference_res_data;
  logic [6:0]   reference_res_bag;
  logic [2:0]   reference_res_word;
  logic [7:0]   reference_scan_out;

  // The lane with gated register clocks drives the outputs. Release 1.1's lane takes the same
  // inputs, and the first edge at which an output of the two differs stops the run.
  ept_lane_gated #(
    .COLUMNS (COLUMNS)
  ) u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .lkp_valid      (lkp_valid),
    .lkp_kind       (lkp_kind),
    .lkp_slot       (lkp_slot),
    .lkp_matrix     (lkp_matrix),
    .lkp_scale      (lkp_scale),
    .lkp_bag        (lkp_bag),
    .lkp_last       (lkp_last),
    .lkp_credit     (lkp_credit),
    .stg_valid      (stg_valid),
    .stg_entry      (stg_entry),
    .stg_beat       (stg_beat),
    .stg_bank       (stg_bank),
    .stg_addr       (stg_addr),
    .st_phase       (st_phase),
    .st_req_valid   (st_req_valid),
    .st_req_bank    (st_req_bank),
    .st_req_addr    (st_req_addr),
    .st_req_release (st_req_release),
    .st_rsp_valid   (st_rsp_valid),
    .st_rsp_retry   (st_rsp_retry),
    .st_rsp_data    (st_rsp_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_bag        (res_bag),
    .res_word       (res_word),
    .res_credit     (res_credit),
    .wgt_valid      (wgt_valid),
    .wgt_row        (wgt_row),
    .wgt_word       (wgt_word),
    .wgt_data       (wgt_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ept_lane_v11 #(
    .COLUMNS (COLUMNS)
  ) u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .lkp_valid      (lkp_valid),
    .lkp_kind       (lkp_kind),
    .lkp_slot       (lkp_slot),
    .lkp_matrix     (lkp_matrix),
    .lkp_scale      (lkp_scale),
    .lkp_bag        (lkp_bag),
    .lkp_last       (lkp_last),
    .lkp_credit     (reference_lkp_credit),
    .stg_valid      (stg_valid),
    .stg_entry      (stg_entry),
    .stg_beat       (stg_beat),
    .stg_bank       (stg_bank),
    .stg_addr       (stg_addr),
    .st_phase       (st_phase),
    .st_req_valid   (reference_st_req_valid),
    .st_req_bank    (reference_st_req_bank),
    .st_req_addr    (reference_st_req_addr),
    .st_req_release (reference_st_req_release),
    .st_rsp_valid   (st_rsp_valid),
    .st_rsp_retry   (st_rsp_retry),
    .st_rsp_data    (st_rsp_data),
    .res_valid      (reference_res_valid),
    .res_data       (reference_res_data),
    .res_bag        (reference_res_bag),
    .res_word       (reference_res_word),
    .res_credit     (res_credit),
    .wgt_valid      (wgt_valid),
    .wgt_row        (wgt_row),
    .wgt_word       (wgt_word),
    .wgt_data       (wgt_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // Values are compared as sampled at the edge, four-state, from the first edge on. The request
  // and result fields are compared only while their valid is high: the gated lane may hold stale
  // values on them while they are not valid, which the interface allows.
  assert property (@(posedge clk) lkp_credit === reference_lkp_credit)
    else begin
      $error("lanes differ at %m: lkp_credit %b, release 1.1 %b", $sampled(lkp_credit),
             $sampled(reference_lkp_credit));
      $finish;
    end

  assert property (@(posedge clk) st_req_valid === reference_st_req_valid)
    else begin
      $error("lanes differ at %m: st_req_valid %b, release 1.1 %b", $sampled(st_req_valid),
             $sampled(reference_st_req_valid));
      $finish;
    end

  assert property (@(posedge clk) st_req_valid === 1'b1
                   |-> {st_req_bank, st_req_addr, st_req_release}
                       === {reference_st_req_bank, reference_st_req_addr, reference_st_req_release})
    else begin
      $error("lanes differ at %m: request bank %0d address %0d release %b, release 1.1 bank %0d address %0d release %b",
             $sampled(st_req_bank), $sampled(st_req_addr), $sampled(st_req_release),
             $sampled(reference_st_req_bank), $sampled(reference_st_req_addr), $sampled(reference_st_req_release));
      $finish;
    end

  assert property (@(posedge clk) res_valid === reference_res_valid)
    else begin
      $error("lanes differ at %m: res_valid %b, release 1.1 %b", $sampled(res_valid), $sampled(reference_res_valid));
      $finish;
    end

  assert property (@(posedge clk) res_valid === 1'b1
                   |-> {res_data, res_bag, res_word} === {reference_res_data, reference_res_bag, reference_res_word})
    else begin
      $error("lanes differ at %m: result bag %0d word %0d data %h, release 1.1 bag %0d word %0d data %h",
             $sampled(res_bag), $sampled(res_word), $sampled(res_data),
             $sampled(reference_res_bag), $sampled(reference_res_word), $sampled(reference_res_data));
      $finish;
    end

  // compared edges and words, so that a run shows that the comparison ran
  longint edges = 0;
  longint requests = 0;
  longint results = 0;

  always @(posedge clk) begin
    edges++;
    if ($sampled(st_req_valid) === 1'b1) begin
      requests++;
    end
    if ($sampled(res_valid) === 1'b1) begin
      results++;
    end
  end

  final begin
    $display("lanes compared at %m: %0d edges, %0d requests, %0d result words", edges, requests, results);
  end

endmodule
