module ept_lane_reader (
  input  logic            clk,
  input  logic            reset,
  input  logic [1:0]      phase,
  output logic [1:0]      group,

  input  logic [6:0]      tail,
  output logic [5:0]      fetch_index,
  input  logic [1:0]      fetch_kind,
  input  logic [9:0]      fetch_slot,
  input  logic [3:0]      fetch_scale,
  input  logic [6:0]      fetch_bag,
  input  logic            fetch_last,
  input  logic [1:0]      fetch_sequence,
  output logic            lkp_credit,

  input  logic [6:0]      scan_pointer,
  input  logic            scan_want,
  input  logic [1:0]      scan_bank,
  input  logic [7:0]      scan_address,
  input  logic            scan_beat,
  output logic            scan_grant,

  input  logic            engine_waiting,
  output logic            commit,
  output logic            commit_bank,
  output logic [3:0]      commit_shift,
  input  logic            token_request,
  input  logic            token_bank,
  input  logic [1:0]      token_slice,
  input  logic [3:0]      token_shift,
  output logic            token_grant,

  input  logic [1:0]      owned,
  input  logic [1:0]      releasing,
  input  logic [1:0]      owner_epoch,
  output logic [1:0]      act_valid,
  output logic [1:0]      act_bank,
  output logic [1:0]      act_epoch,
  output logic [1:0][6:0] act_bag,
  output logic            launch_hot,
  output logic            launch_bank,
  output logic            close,
  output logic            close_bank,

  output logic            st_req_valid,
  output logic [1:0]      st_req_bank,
  output logic [7:0]      st_req_addr,
  output logic            st_req_release,
  input  logic            rsp_valid,
  input  logic            rsp_retry,

  output logic            pool_valid,
  output logic            pool_token,
  output logic            pool_bank,
  output logic [1:0]      pool_slice,
  output logic [3:0]      pool_shift,
  output logic            beat_valid,
  output logic            beat_index
);

  localparam int         STAGES = 8;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_HOT = 2'd1;

  // window of the two oldest lookups, slot 0 the older
  logic       slot_valid    [2];
  logic [1:0] slot_kind     [2];
  logic [9:0] slot_row      [2];
  logic [3:0] slot_scale    [2];
  logic [6:0] slot_bag      [2];
  logic       slot_last     [2];
  logic [1:0] slot_sequence [2];
  logic [3:0] slot_mask     [2];

  logic [1:0] slot_word     [2];
  logic       slot_bank     [2];
  logic       slot_held     [2];
  logic       slot_free     [2];
  logic       want          [2];
  logic       grant         [2];
  logic [3:0] mask_next     [2];

  // one entry per cycle between the request register and the data register
  logic       tag_read       [STAGES];
  logic       tag_hot        [STAGES];
  logic       tag_token      [STAGES];
  logic [1:0] tag_st_bank    [STAGES];
  logic [7:0] tag_st_address [STAGES];
  logic       tag_release    [STAGES];
  logic       tag_beat       [STAGES];
  logic       tag_bank       [STAGES];
  logic [1:0] tag_slice      [STAGES];
  logic [3:0] tag_shift      [STAGES];

  logic [6:0] head;
  logic [6:0] fetch_pointer;
  logic       retry;
  logic       retry_hot;
  logic       launch_open;
  logic       pick;
  logic       finished;
  logic       retire;
  logic       fetch;
  logic       keep_valid;
  logic       next_valid;

  // group met by the request loaded at the coming edge
  always_ff @(posedge clk) begin
    group <= phase + 2'd3;
  end

  // hot words and bank ownership
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_word[s] = group - slot_row[s][1:0];
      slot_bank[s] = slot_sequence[s][0];
      slot_held[s] = !owned[slot_bank[s]] || owner_epoch[slot_bank[s]] == slot_sequence[s][1];
      slot_free[s] = slot_held[s] || releasing[slot_bank[s]];
      want[s] = slot_valid[s] && slot_kind[s] == KIND_HOT && !slot_mask[s][slot_word[s]] && slot_free[s];
    end
  end

  // a retry takes the turn 8 cycles after its read, which is on the same group
  assign retry = tag_read[STAGES-1] && rsp_retry;
  assign retry_hot = retry && tag_hot[STAGES-1];
  assign scan_grant = scan_want && !retry;
  assign token_grant = token_request && !retry_hot;
  assign launch_open = !retry && !scan_grant && !token_grant;
  assign grant[0] = want[0] && launch_open;
  assign grant[1] = want[1] && !want[0] && launch_open;
  assign pick = !want[0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      mask_next[s] = slot_mask[s];
      if (grant[s]) begin
        mask_next[s][slot_word[s]] = 1'b1;
      end
    end
  end

  // retirement of the oldest lookup, from registered state only, so a hot row retires the cycle
  // after its last word while the next slot goes on launching
  always_comb begin
    case (slot_kind[0])
      KIND_NONE: finished = slot_held[0];
      KIND_HOT:  finished = &slot_mask[0];
      default:   finished = slot_held[0] && engine_waiting;
    endcase
  end

  assign retire = slot_valid[0] && finished;
  assign commit = retire && slot_kind[0][1];
  assign commit_bank = slot_bank[0];
  assign commit_shift = slot_scale[0] ^ 4'b1000;

  // bank bookkeeping events
  assign act_valid[0] = grant[0] || retire;
  assign act_valid[1] = grant[1];
  assign act_bank[0] = slot_bank[0];
  assign act_bank[1] = slot_bank[1];
  assign act_epoch[0] = slot_sequence[0][1];
  assign act_epoch[1] = slot_sequence[1][1];
  assign act_bag[0] = slot_bag[0];
  assign act_bag[1] = slot_bag[1];
  assign launch_hot = grant[0] || grant[1];
  assign launch_bank = slot_bank[pick];
  assign close = retire && slot_last[0];
  assign close_bank = slot_bank[0];

  // window refill
  assign keep_valid = retire ? slot_valid[1] : slot_valid[0];
  assign next_valid = retire ? 1'b0 : slot_valid[1];
  assign fetch = fetch_pointer != tail && !(keep_valid && next_valid);
  assign fetch_index = fetch_pointer[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      fetch_pointer <= '0;
      lkp_credit <= 1'b0;
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
    end else begin
      if (retire) begin
        head <= head + 7'd1;
      end
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 7'd1;
      end
      lkp_credit <= retire;
      slot_valid[0] <= keep_valid || fetch;
      slot_valid[1] <= next_valid || (keep_valid && fetch);
    end
  end

  always_ff @(posedge clk) begin
    if (retire && slot_valid[1]) begin
      slot_kind[0] <= slot_kind[1];
      slot_row[0] <= slot_row[1];
      slot_scale[0] <= slot_scale[1];
      slot_bag[0] <= slot_bag[1];
      slot_last[0] <= slot_last[1];
      slot_sequence[0] <= slot_sequence[1];
      slot_mask[0] <= mask_next[1];
    end else if (!keep_valid) begin
      slot_kind[0] <= fetch_kind;
      slot_row[0] <= fetch_slot;
      slot_scale[0] <= fetch_scale;
      slot_bag[0] <= fetch_bag;
      slot_last[0] <= fetch_last;
      slot_sequence[0] <= fetch_sequence;
      slot_mask[0] <= 4'b0000;
    end else begin
      slot_mask[0] <= mask_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (keep_valid && !next_valid) begin
      slot_kind[1] <= fetch_kind;
      slot_row[1] <= fetch_slot;
      slot_scale[1] <= fetch_scale;
      slot_bag[1] <= fetch_bag;
      slot_last[1] <= fetch_last;
      slot_sequence[1] <= fetch_sequence;
      slot_mask[1] <= 4'b0000;
    end else begin
      slot_mask[1] <= mask_next[1];
    end
  end

  // request register and tag pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < STAGES; k++) begin
        tag_read[k] <= 1'b0;
        tag_token[k] <= 1'b0;
      end
    end else begin
      tag_read[0] <= retry || scan_grant || launch_hot;
      tag_token[0] <= token_grant;
      for (int k = 1; k < STAGES; k++) begin
        tag_read[k] <= tag_read[k-1];
        tag_token[k] <= tag_token[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retry) begin
      tag_hot[0] <= tag_hot[STAGES-1];
      tag_st_bank[0] <= tag_st_bank[STAGES-1];
      tag_st_address[0] <= tag_st_address[STAGES-1];
      tag_release[0] <= tag_release[STAGES-1];
      tag_beat[0] <= tag_beat[STAGES-1];
    end else if (scan_grant) begin
      tag_hot[0] <= 1'b0;
      tag_st_bank[0] <= scan_bank;
      tag_st_address[0] <= scan_address;
      tag_release[0] <= 1'b1;
      tag_beat[0] <= scan_beat;
    end else begin
      tag_hot[0] <= 1'b1;
      tag_st_bank[0] <= slot_row[pick][1:0];
      tag_st_address[0] <= slot_row[pick][9:2];
      tag_release[0] <= 1'b0;
      tag_beat[0] <= 1'b0;
    end

    if (retry_hot) begin
      tag_bank[0] <= tag_bank[STAGES-1];
      tag_slice[0] <= tag_slice[STAGES-1];
      tag_shift[0] <= tag_shift[STAGES-1];
    end else if (token_grant) begin
      tag_bank[0] <= token_bank;
      tag_slice[0] <= token_slice;
      tag_shift[0] <= token_shift;
    end else begin
      tag_bank[0] <= slot_bank[pick];
      tag_slice[0] <= slot_word[pick];
      tag_shift[0] <= slot_scale[pick] ^ 4'b1000;
    end

    for (int k = 1; k < STAGES; k++) begin
      tag_hot[k] <= tag_hot[k-1];
      tag_st_bank[k] <= tag_st_bank[k-1];
      tag_st_address[k] <= tag_st_address[k-1];
      tag_release[k] <= tag_release[k-1];
      tag_beat[k] <= tag_beat[k-1];
      tag_bank[k] <= tag_bank[k-1];
      tag_slice[k] <= tag_slice[k-1];
      tag_shift[k] <= tag_shift[k-1];
    end
  end

  assign st_req_valid = tag_read[0];
  assign st_req_bank = tag_st_bank[0];
  assign st_req_addr = tag_st_address[0];
  assign st_req_release = tag_release[0];

  // answers at the data register
  assign pool_valid = (tag_read[STAGES-1] && tag_hot[STAGES-1] && !rsp_retry) || tag_token[STAGES-1];
  assign pool_token = tag_token[STAGES-1];
  assign pool_bank = tag_bank[STAGES-1];
  assign pool_slice = tag_slice[STAGES-1];
  assign pool_shift = tag_shift[STAGES-1];
  assign beat_valid = tag_read[STAGES-1] && !tag_hot[STAGES-1] && !rsp_retry;
  assign beat_index = tag_beat[STAGES-1];

  // the store answers every read exactly seven cycles after its request register
  assert property (@(posedge clk) disable iff (reset !== 1'b0) rsp_valid == tag_read[STAGES-1]);

  // the top never sends more lookups than the queue holds
  assert property (@(posedge clk) disable iff (reset !== 1'b0) 7'(tail - head) <= 7'd64);

  // the scanner never falls behind the oldest lookup
  assert property (@(posedge clk) disable iff (reset !== 1'b0) 7'(scan_pointer - head) <= 7'(tail - head));

  // st_phase advances by one group a cycle; the top holds it during reset, so skip the first two cycles after
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(reset) && !$past(reset, 2) |-> group == $past(group) + 2'd1);

endmodule
