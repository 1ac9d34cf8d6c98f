module ept_lane_loads #(
  parameter int COLUMNS = 64
) (
  input logic clk,
  input logic reset
);

  logic count;

  assign count = reset === 1'b0;

  // register gates: open in a cycle whose edge passes the clock, by enable or test enable
  logic [15:0]          queue_gate;
  logic [1:0]           beat_gate;
  logic                 ring_gate;
  logic [7:0]           weight_gate;
  logic [7:0]           product_gate;
  logic [7:0]           sum_gate;
  logic [3:0]           result_gate;
  logic [3:0]           row_gate;
  logic [3:0]           sram_gate;
  logic [3:0]           addend_gate;
  logic [1:0][3:0][3:0] accumulator_gate;
  logic [3:0]           stage_gate;

  for (genvar g = 0; g < 16; g++) begin : g_queue_gate
    assign queue_gate[g] = u_queue.g_group[g].u_gate.u_cell.ENA || u_queue.g_group[g].u_gate.u_cell.SE;
  end

  for (genvar i = 0; i < 2; i++) begin : g_beat_gate
    assign beat_gate[i] = u_projection.g_beat[i].u_gate.u_cell.ENA || u_projection.g_beat[i].u_gate.u_cell.SE;
  end

  assign ring_gate = u_projection.u_ring_gate.u_cell.ENA || u_projection.u_ring_gate.u_cell.SE;

  for (genvar g = 0; g < 8; g++) begin : g_stage
    assign weight_gate[g] = u_projection.g_stage_gate[g].u_weight_gate.u_cell.ENA ||
                            u_projection.g_stage_gate[g].u_weight_gate.u_cell.SE;
    assign product_gate[g] = u_projection.g_stage_gate[g].u_product_gate.u_cell.ENA ||
                             u_projection.g_stage_gate[g].u_product_gate.u_cell.SE;
    assign sum_gate[g] = u_projection.g_stage_gate[g].u_sum_gate.u_cell.ENA ||
                         u_projection.g_stage_gate[g].u_sum_gate.u_cell.SE;
  end

  for (genvar s = 0; s < 4; s++) begin : g_result_gate
    assign result_gate[s] = u_projection.g_result[s].u_gate.u_cell.ENA || u_projection.g_result[s].u_gate.u_cell.SE;
  end

  for (genvar k = 0; k < 4; k++) begin : g_sram_gate
    assign row_gate[k] = u_projection.u_weights.g_sram[k].u_row_gate.u_cell.ENA ||
                         u_projection.u_weights.g_sram[k].u_row_gate.u_cell.SE;
    assign sram_gate[k] = u_projection.u_weights.g_sram[k].u_sram.u_gate.u_cell.ENA ||
                          u_projection.u_weights.g_sram[k].u_sram.u_gate.u_cell.SE;
  end

  for (genvar q = 0; q < 4; q++) begin : g_addend_gate
    assign addend_gate[q] = u_pool.g_beat_gate[q].u_gate.u_cell.ENA || u_pool.g_beat_gate[q].u_gate.u_cell.SE;
  end

  for (genvar b = 0; b < 2; b++) begin : g_accumulator_bank
    for (genvar s = 0; s < 4; s++) begin : g_accumulator_slice
      for (genvar q = 0; q < 4; q++) begin : g_accumulator_gate
        assign accumulator_gate[b][s][q] = u_pool.g_bank[b].g_slice[s].g_quarter[q].u_gate.u_cell.ENA ||
                                           u_pool.g_bank[b].g_slice[s].g_quarter[q].u_gate.u_cell.SE;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_formatter_gate
    assign stage_gate[k] = u_formatter.g_stage_gate[k].u_gate.u_cell.ENA || u_formatter.g_stage_gate[k].u_gate.u_cell.SE;
  end

  ept_lane_load_group #(
    .NAME    ("u_queue.g_group.u_gate.u_cell"),
    .RULE    ("a lookup or a notice into one of its four entries"),
    .MEMBERS (16),
    .BITS    (16)
  ) u_queue_gate (
    .clk   (clk),
    .count (count),
    .loads (queue_gate),
    .value (queue_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_beat.u_gate.u_cell"),
    .RULE    ("beat_valid at its beat_index"),
    .MEMBERS (2),
    .BITS    (2)
  ) u_beat_gate (
    .clk   (clk),
    .count (count),
    .loads (beat_gate),
    .value (beat_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.u_ring_gate.u_cell"),
    .RULE    ("start or launch"),
    .MEMBERS (1),
    .BITS    (1)
  ) u_ring_gate (
    .clk   (clk),
    .count (count),
    .loads (ring_gate),
    .value (ring_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_stage_gate.u_weight_gate.u_cell"),
    .RULE    ("stage_valid[2], for each eighth of the columns"),
    .MEMBERS (8),
    .BITS    (8)
  ) u_weight_gate (
    .clk   (clk),
    .count (count),
    .loads (weight_gate),
    .value (weight_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_stage_gate.u_product_gate.u_cell"),
    .RULE    ("stage_valid[3], for each eighth of the columns"),
    .MEMBERS (8),
    .BITS    (8)
  ) u_product_gate (
    .clk   (clk),
    .count (count),
    .loads (product_gate),
    .value (product_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_stage_gate.u_sum_gate.u_cell"),
    .RULE    ("stage_valid[4], for each eighth of the columns"),
    .MEMBERS (8),
    .BITS    (8)
  ) u_sum_gate (
    .clk   (clk),
    .count (count),
    .loads (sum_gate),
    .value (sum_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_result.u_gate.u_cell"),
    .RULE    ("copy into its quarter"),
    .MEMBERS (4),
    .BITS    (4)
  ) u_result_gate (
    .clk   (clk),
    .count (count),
    .loads (result_gate),
    .value (result_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.u_weights.g_sram.u_row_gate.u_cell"),
    .RULE    ("read_edge of its SRAM"),
    .MEMBERS (4),
    .BITS    (4)
  ) u_row_gate (
    .clk   (clk),
    .count (count),
    .loads (row_gate),
    .value (row_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.u_weights.g_sram.u_sram.u_gate.u_cell"),
    .RULE    ("enable of its SRAM"),
    .MEMBERS (4),
    .BITS    (4)
  ) u_sram_gate (
    .clk   (clk),
    .count (count),
    .loads (sram_gate),
    .value (sram_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_pool.g_beat_gate.u_gate.u_cell"),
    .RULE    ("pool_valid, for each quarter of the elements"),
    .MEMBERS (4),
    .BITS    (4)
  ) u_addend_gate (
    .clk   (clk),
    .count (count),
    .loads (addend_gate),
    .value (addend_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_pool.g_bank.g_slice.g_quarter.u_gate.u_cell"),
    .RULE    ("add_write[q] of its bank and slice"),
    .MEMBERS (32),
    .BITS    (32)
  ) u_accumulator_gate (
    .clk   (clk),
    .count (count),
    .loads (accumulator_gate),
    .value (accumulator_gate)
  );

  ept_lane_load_group #(
    .NAME    ("u_formatter.g_stage_gate.u_gate.u_cell"),
    .RULE    ("active, read_q, magnitude_q and lead_q, one a stage"),
    .MEMBERS (4),
    .BITS    (4)
  ) u_stage_gate (
    .clk   (clk),
    .count (count),
    .loads (stage_gate),
    .value (stage_gate)
  );

  // port registers
  ept_lane_load_group #(
    .NAME ("reset_n_q"),
    .BITS (1)
  ) u_reset (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value (ept_lane.reset_n_q)
  );

  ept_lane_load_group #(
    .NAME ("lookup_valid_q, notice_valid_q, response_valid_q, response_retry_q, result_credit_q, weight_valid_q"),
    .BITS ($bits(ept_lane.lookup_valid_q) + $bits(ept_lane.notice_valid_q) + $bits(ept_lane.response_valid_q) +
           $bits(ept_lane.response_retry_q) + $bits(ept_lane.result_credit_q) + $bits(ept_lane.weight_valid_q))
  ) u_port_valid (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({ept_lane.lookup_valid_q, ept_lane.notice_valid_q, ept_lane.response_valid_q, ept_lane.response_retry_q,
             ept_lane.result_credit_q, ept_lane.weight_valid_q})
  );

  ept_lane_load_group #(
    .NAME ("lookup_kind_q, lookup_slot_q, lookup_matrix_q, lookup_scale_q, lookup_bag_q, lookup_last_q"),
    .BITS ($bits(ept_lane.lookup_kind_q) + $bits(ept_lane.lookup_slot_q) +
           $bits(ept_lane.lookup_matrix_q) + $bits(ept_lane.lookup_scale_q) +
           $bits(ept_lane.lookup_bag_q) + $bits(ept_lane.lookup_last_q))
  ) u_port_lookup (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({ept_lane.lookup_kind_q, ept_lane.lookup_slot_q, ept_lane.lookup_matrix_q, ept_lane.lookup_scale_q,
             ept_lane.lookup_bag_q, ept_lane.lookup_last_q})
  );

  ept_lane_load_group #(
    .NAME ("notice_entry_q, notice_beat_q, notice_bank_q, notice_address_q"),
    .BITS ($bits(ept_lane.notice_entry_q) + $bits(ept_lane.notice_beat_q) +
           $bits(ept_lane.notice_bank_q) + $bits(ept_lane.notice_address_q))
  ) u_port_notice (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({ept_lane.notice_entry_q, ept_lane.notice_beat_q, ept_lane.notice_bank_q, ept_lane.notice_address_q})
  );

  ept_lane_load_group #(
    .NAME ("phase_q"),
    .BITS ($bits(ept_lane.phase_q))
  ) u_port_phase (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value (ept_lane.phase_q)
  );

  ept_lane_load_group #(
    .NAME ("response_data_q"),
    .BITS ($bits(ept_lane.response_data_q))
  ) u_port_response (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value (ept_lane.response_data_q)
  );

  ept_lane_load_group #(
    .NAME ("weight_row_q, weight_word_q, weight_data_q"),
    .RULE ("wgt_valid"),
    .BITS ($bits(ept_lane.weight_row_q) + $bits(ept_lane.weight_word_q) +
           $bits(ept_lane.weight_data_q))
  ) u_port_weight (
    .clk   (clk),
    .count (count),
    .loads (ept_lane.wgt_valid),
    .value ({ept_lane.weight_row_q, ept_lane.weight_word_q, ept_lane.weight_data_q})
  );

  // queue
  ept_lane_load_group #(
    .NAME    ("u_queue.g_group.g_entry.kind, row, scale, bag, last, sequence_number"),
    .RULE    ("its gate: a lookup or a notice into one of four entries"),
    .CLOCK   ("u_queue.g_group.u_gate"),
    .MEMBERS (16),
    .BITS    ($bits(u_queue.entry_kind) + $bits(u_queue.entry_row) + $bits(u_queue.entry_scale) +
              $bits(u_queue.entry_bag) + $bits(u_queue.entry_last) + $bits(u_queue.entry_sequence))
  ) u_queue_lookup (
    .clk   (clk),
    .count (count),
    .loads (queue_gate),
    .value ({{>>{u_queue.entry_kind}}, {>>{u_queue.entry_row}}, {>>{u_queue.entry_scale}}, {>>{u_queue.entry_bag}},
             {>>{u_queue.entry_last}}, {>>{u_queue.entry_sequence}}})
  );

  ept_lane_load_group #(
    .NAME    ("u_queue.g_group.g_entry.staged"),
    .RULE    ("its gate: a lookup or a notice into one of four entries"),
    .CLOCK   ("u_queue.g_group.u_gate"),
    .MEMBERS (16),
    .BITS    ($bits(u_queue.entry_staged))
  ) u_queue_staged (
    .clk   (clk),
    .count (count),
    .loads (queue_gate),
    .value ({>>{u_queue.entry_staged}})
  );

  ept_lane_load_group #(
    .NAME    ("u_queue.g_group.g_entry.bank, address"),
    .RULE    ("its gate: a lookup or a notice into one of four entries"),
    .CLOCK   ("u_queue.g_group.u_gate"),
    .MEMBERS (16),
    .BITS    ($bits(u_queue.entry_bank) + $bits(u_queue.entry_address))
  ) u_queue_notice (
    .clk   (clk),
    .count (count),
    .loads (queue_gate),
    .value ({{>>{u_queue.entry_bank}}, {>>{u_queue.entry_address}}})
  );

  ept_lane_load_group #(
    .NAME ("u_queue.tail, bag_sequence"),
    .RULE ("write_valid"),
    .BITS ($bits(u_queue.tail) + $bits(u_queue.bag_sequence))
  ) u_queue_pointer (
    .clk   (clk),
    .count (count),
    .loads (u_queue.write_valid),
    .value ({u_queue.tail, u_queue.bag_sequence})
  );

  // scanner
  ept_lane_load_group #(
    .NAME ("u_scanner.kind, matrix, staged, bank, address"),
    .BITS ($bits(u_scanner.kind) + $bits(u_scanner.matrix) + $bits(u_scanner.staged) +
           $bits(u_scanner.bank) + $bits(u_scanner.address))
  ) u_scanner_entry (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_scanner.kind, u_scanner.matrix, u_scanner.staged, u_scanner.bank, u_scanner.address})
  );

  ept_lane_load_group #(
    .NAME ("u_scanner.scan_pointer, loaded, reserved, launched"),
    .BITS ($bits(u_scanner.scan_pointer) + $bits(u_scanner.loaded) + $bits(u_scanner.reserved) +
           $bits(u_scanner.launched))
  ) u_scanner_control (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_scanner.scan_pointer, u_scanner.loaded, u_scanner.reserved, u_scanner.launched})
  );

  // reader
  logic [1:0] slot_load;

  assign slot_load[0] = (u_reader.retire && u_reader.slot_valid[1]) || !u_reader.keep_valid;
  assign slot_load[1] = u_reader.keep_valid && !u_reader.next_valid;

  ept_lane_load_group #(
    .NAME    ("u_reader.slot_kind, slot_row, slot_scale, slot_bag, slot_last, slot_sequence"),
    .RULE    ("slot 0: retire and slot 1 valid, or slot 0 not kept; slot 1: slot 0 kept and slot 1 free"),
    .MEMBERS (2),
    .BITS    ($bits(u_reader.slot_kind) + $bits(u_reader.slot_row) + $bits(u_reader.slot_scale) +
              $bits(u_reader.slot_bag) + $bits(u_reader.slot_last) + $bits(u_reader.slot_sequence))
  ) u_reader_slot (
    .clk   (clk),
    .count (count),
    .loads (slot_load),
    .value ({{>>{u_reader.slot_kind}}, {>>{u_reader.slot_row}}, {>>{u_reader.slot_scale}}, {>>{u_reader.slot_bag}},
             {>>{u_reader.slot_last}}, {>>{u_reader.slot_sequence}}})
  );

  ept_lane_load_group #(
    .NAME ("u_reader.slot_mask"),
    .BITS ($bits(u_reader.slot_mask))
  ) u_reader_mask (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({>>{u_reader.slot_mask}})
  );

  ept_lane_load_group #(
    .NAME ("u_reader.tag_read, tag_token"),
    .BITS ($bits(u_reader.tag_read) + $bits(u_reader.tag_token))
  ) u_reader_tag_valid (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({{>>{u_reader.tag_read}}, {>>{u_reader.tag_token}}})
  );

  ept_lane_load_group #(
    .NAME ("u_reader.tag_hot, tag_st_bank, tag_st_address, tag_release, tag_beat, tag_bank, tag_slice, tag_shift"),
    .BITS ($bits(u_reader.tag_hot) + $bits(u_reader.tag_st_bank) + $bits(u_reader.tag_st_address) +
           $bits(u_reader.tag_release) + $bits(u_reader.tag_beat) + $bits(u_reader.tag_bank) +
           $bits(u_reader.tag_slice) + $bits(u_reader.tag_shift))
  ) u_reader_tag (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({{>>{u_reader.tag_hot}}, {>>{u_reader.tag_st_bank}}, {>>{u_reader.tag_st_address}}, {>>{u_reader.tag_release}},
             {>>{u_reader.tag_beat}}, {>>{u_reader.tag_bank}}, {>>{u_reader.tag_slice}}, {>>{u_reader.tag_shift}}})
  );

  // head feeds assertions only, and synthesis removes it
  ept_lane_load_group #(
    .NAME ("u_reader.fetch_pointer, lkp_credit, slot_valid"),
    .BITS ($bits(u_reader.fetch_pointer) + $bits(u_reader.lkp_credit) + $bits(u_reader.slot_valid))
  ) u_reader_control (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_reader.fetch_pointer, u_reader.lkp_credit, {>>{u_reader.slot_valid}}})
  );

  ept_lane_load_group #(
    .NAME ("u_reader.group"),
    .BITS ($bits(u_reader.group))
  ) u_reader_group (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value (u_reader.group)
  );

  // tracker
  ept_lane_load_group #(
    .NAME    ("u_tracker.owner_epoch, owner_bag"),
    .RULE    ("claim, per bank"),
    .MEMBERS (2),
    .BITS    ($bits(u_tracker.owner_epoch) + $bits(u_tracker.owner_bag))
  ) u_tracker_owner (
    .clk   (clk),
    .count (count),
    .loads (u_tracker.claim),
    .value ({u_tracker.owner_epoch, u_tracker.owner_bag})
  );

  ept_lane_load_group #(
    .NAME ("u_tracker.owned, closed, pending"),
    .BITS ($bits(u_tracker.owned) + $bits(u_tracker.closed) + $bits(u_tracker.pending))
  ) u_tracker_control (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_tracker.owned, u_tracker.closed, u_tracker.pending})
  );

  // projection
  ept_lane_load_group #(
    .NAME    ("u_projection.g_beat.beat_word"),
    .RULE    ("its gate: beat_valid at its beat_index"),
    .CLOCK   ("u_projection.g_beat.u_gate"),
    .MEMBERS (2),
    .BITS    ($bits(u_projection.row_data))
  ) u_projection_row_data (
    .clk   (clk),
    .count (count),
    .loads (beat_gate),
    .value (u_projection.row_data)
  );

  ept_lane_load_group #(
    .NAME ("u_projection.row_two, row_base"),
    .RULE ("row_reserve"),
    .BITS ($bits(u_projection.row_two) + $bits(u_projection.row_base))
  ) u_projection_row (
    .clk   (clk),
    .count (count),
    .loads (u_projection.row_reserve),
    .value ({u_projection.row_two, u_projection.row_base})
  );

  ept_lane_load_group #(
    .NAME  ("u_projection.ring"),
    .RULE  ("its gate: start or launch"),
    .CLOCK ("u_projection.u_ring_gate"),
    .BITS  ($bits(u_projection.ring))
  ) u_projection_ring (
    .clk   (clk),
    .count (count),
    .loads (ring_gate),
    .value (u_projection.ring)
  );

  ept_lane_load_group #(
    .NAME ("u_projection.engine_two, engine_base"),
    .RULE ("start"),
    .BITS ($bits(u_projection.engine_two) + $bits(u_projection.engine_base))
  ) u_projection_engine (
    .clk   (clk),
    .count (count),
    .loads (u_projection.start),
    .value ({u_projection.engine_two, u_projection.engine_base})
  );

  ept_lane_load_group #(
    .NAME ("u_projection.x_read, x_sram, x_weight, x_digits, column_first"),
    .BITS ($bits(u_projection.x_read) + $bits(u_projection.x_sram) + $bits(u_projection.x_weight) +
           $bits(u_projection.x_digits) + $bits(u_projection.column_first))
  ) u_projection_operand (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_projection.x_read, u_projection.x_sram, u_projection.x_weight, u_projection.x_digits,
             u_projection.column_first})
  );

  logic [COLUMNS-1:0][7:0]  column_weight;
  logic [COLUMNS-1:0][15:0] column_product;
  logic [COLUMNS-1:0][20:0] column_sum;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign column_weight[c] = u_projection.g_column[c].u_column.weight;
    assign column_product[c] = u_projection.g_column[c].u_column.product;
    assign column_sum[c] = u_projection.g_column[c].u_column.sum;
  end

  ept_lane_load_group #(
    .NAME    ("u_projection.g_column.u_column.weight"),
    .RULE    ("its gate: stage_valid[2]"),
    .CLOCK   ("u_projection.g_stage_gate.u_weight_gate"),
    .MEMBERS (8),
    .BITS    ($bits(column_weight))
  ) u_column_weight (
    .clk   (clk),
    .count (count),
    .loads (weight_gate),
    .value (column_weight)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_column.u_column.product"),
    .RULE    ("its gate: stage_valid[3]"),
    .CLOCK   ("u_projection.g_stage_gate.u_product_gate"),
    .MEMBERS (8),
    .BITS    ($bits(column_product))
  ) u_column_product (
    .clk   (clk),
    .count (count),
    .loads (product_gate),
    .value (column_product)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_column.u_column.sum"),
    .RULE    ("its gate: stage_valid[4]"),
    .CLOCK   ("u_projection.g_stage_gate.u_sum_gate"),
    .MEMBERS (8),
    .BITS    ($bits(column_sum))
  ) u_column_sum (
    .clk   (clk),
    .count (count),
    .loads (sum_gate),
    .value (column_sum)
  );

  ept_lane_load_group #(
    .NAME    ("u_projection.g_result.result_sums"),
    .RULE    ("its gate: copy into its quarter"),
    .CLOCK   ("u_projection.g_result.u_gate"),
    .MEMBERS (4),
    .BITS    ($bits(u_projection.result))
  ) u_projection_result (
    .clk   (clk),
    .count (count),
    .loads (result_gate),
    .value (u_projection.result)
  );

  ept_lane_load_group #(
    .NAME ("u_projection.result_bank, result_shift"),
    .RULE ("commit"),
    .BITS ($bits(u_projection.result_bank) + $bits(u_projection.result_shift))
  ) u_projection_commit (
    .clk   (clk),
    .count (count),
    .loads (u_projection.commit),
    .value ({u_projection.result_bank, u_projection.result_shift})
  );

  ept_lane_load_group #(
    .NAME ("u_projection.row_busy, row_landed, active, pass, element, stage_*, result_full, committed, grants, taken, granted"),
    .BITS ($bits(u_projection.row_busy) + $bits(u_projection.row_landed) +
           $bits(u_projection.active) + $bits(u_projection.pass) + $bits(u_projection.element) +
           $bits(u_projection.stage_valid) + $bits(u_projection.stage_first) +
           $bits(u_projection.stage_copy) + $bits(u_projection.stage_final) +
           $bits(u_projection.stage_pass) + $bits(u_projection.result_full) +
           $bits(u_projection.committed) + $bits(u_projection.grants) + $bits(u_projection.taken) +
           $bits(u_projection.granted))
  ) u_projection_control (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_projection.row_busy, u_projection.row_landed, u_projection.active, u_projection.pass,
             u_projection.element, u_projection.stage_valid, u_projection.stage_first, u_projection.stage_copy,
             u_projection.stage_final, u_projection.stage_pass, u_projection.result_full, u_projection.committed,
             u_projection.grants, u_projection.taken, u_projection.granted})
  );

  // weights
  ept_lane_load_group #(
    .NAME    ("u_projection.u_weights.g_sram.row_word"),
    .RULE    ("its gate: read_edge of its SRAM"),
    .CLOCK   ("u_projection.u_weights.g_sram.u_row_gate"),
    .MEMBERS (4),
    .BITS    ($bits(u_projection.u_weights.weight_row))
  ) u_weights_row (
    .clk   (clk),
    .count (count),
    .loads (row_gate),
    .value (u_projection.u_weights.weight_row)
  );

  ept_lane_load_group #(
    .NAME ("u_projection.u_weights.address"),
    .RULE ("read_valid or write_valid"),
    .BITS ($bits(u_projection.u_weights.address))
  ) u_weights_address (
    .clk   (clk),
    .count (count),
    .loads (u_projection.u_weights.read_valid || u_projection.u_weights.write_valid),
    .value (u_projection.u_weights.address)
  );

  ept_lane_load_group #(
    .NAME ("u_projection.u_weights.enable, write, step, read_edge"),
    .BITS ($bits(u_projection.u_weights.enable) + $bits(u_projection.u_weights.write) +
           $bits(u_projection.u_weights.step) + $bits(u_projection.u_weights.read_edge))
  ) u_weights_control (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_projection.u_weights.enable, u_projection.u_weights.write, u_projection.u_weights.step,
             u_projection.u_weights.read_edge})
  );

  // the SRAMs' own enable, for the share of cycles in which they are read or written
  ept_lane_load_group #(
    .NAME    ("u_projection.u_weights.g_sram.u_sram.u_sram.u_macro"),
    .RULE    ("ce_in, per SRAM"),
    .MEMBERS (4),
    .BITS    ($bits(u_projection.u_weights.enable))
  ) u_weights_sram (
    .clk   (clk),
    .count (count),
    .loads (u_projection.u_weights.enable),
    .value (u_projection.u_weights.enable)
  );

  // pool
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_slice
      ept_lane_load_group #(
        .NAME    ($sformatf("u_pool.g_bank[%0d].g_slice[%0d].g_quarter.quarter_acc", b, s)),
        .RULE    ($sformatf("its gates: add_write[%0d], one copy a quarter", 4 * b + s)),
        .CLOCK   ($sformatf("u_pool.g_bank[%0d].g_slice[%0d].g_quarter.u_gate", b, s)),
        .MEMBERS (4),
        .BITS    ($bits(u_pool.acc[b][s]))
      ) u_accumulator (
        .clk   (clk),
        .count (count),
        .loads (accumulator_gate[b][s]),
        .value ({>>{u_pool.acc[b][s]}})
      );
    end
  end

  ept_lane_load_group #(
    .NAME    ("u_pool.g_beat_gate.quarter_addend"),
    .RULE    ("its gate: pool_valid"),
    .CLOCK   ("u_pool.g_beat_gate.u_gate"),
    .MEMBERS (4),
    .BITS    ($bits(u_pool.addend))
  ) u_pool_addend (
    .clk   (clk),
    .count (count),
    .loads (addend_gate),
    .value ({>>{u_pool.addend}})
  );

  ept_lane_load_group #(
    .NAME    ("u_pool.g_beat_gate.quarter_read"),
    .RULE    ("its gate: pool_valid"),
    .CLOCK   ("u_pool.g_beat_gate.u_gate"),
    .MEMBERS (4),
    .BITS    ($bits(u_pool.add_read))
  ) u_pool_add_read (
    .clk   (clk),
    .count (count),
    .loads (addend_gate),
    .value (u_pool.add_read)
  );

  ept_lane_load_group #(
    .NAME ("u_pool.add_write, filled"),
    .BITS ($bits(u_pool.add_write) + $bits(u_pool.filled))
  ) u_pool_control (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_pool.add_write, u_pool.filled})
  );

  // formatter
  ept_lane_load_group #(
    .NAME  ("u_formatter.value, read_word_q, read_bag_q"),
    .RULE  ("its gate: active"),
    .CLOCK ("u_formatter.g_stage_gate[0].u_gate"),
    .BITS  ($bits(u_formatter.value) + $bits(u_formatter.read_word_q) +
            $bits(u_formatter.read_bag_q))
  ) u_formatter_value (
    .clk   (clk),
    .count (count),
    .loads (stage_gate[0]),
    .value ({{>>{u_formatter.value}}, u_formatter.read_word_q, u_formatter.read_bag_q})
  );

  ept_lane_load_group #(
    .NAME  ("u_formatter.magnitude, negative, magnitude_word, magnitude_bag"),
    .RULE  ("its gate: read_q"),
    .CLOCK ("u_formatter.g_stage_gate[1].u_gate"),
    .BITS  ($bits(u_formatter.magnitude) + $bits(u_formatter.negative) +
            $bits(u_formatter.magnitude_word) + $bits(u_formatter.magnitude_bag))
  ) u_formatter_magnitude (
    .clk   (clk),
    .count (count),
    .loads (stage_gate[1]),
    .value ({{>>{u_formatter.magnitude}}, u_formatter.negative, u_formatter.magnitude_word, u_formatter.magnitude_bag})
  );

  ept_lane_load_group #(
    .NAME  ("u_formatter.lead_magnitude, lead, trailing, lead_negative, lead_zero, lead_word, lead_bag"),
    .RULE  ("its gate: magnitude_q"),
    .CLOCK ("u_formatter.g_stage_gate[2].u_gate"),
    .BITS  ($bits(u_formatter.lead_magnitude) + $bits(u_formatter.lead) +
            $bits(u_formatter.trailing) + $bits(u_formatter.lead_negative) +
            $bits(u_formatter.lead_zero) + $bits(u_formatter.lead_word) +
            $bits(u_formatter.lead_bag))
  ) u_formatter_lead (
    .clk   (clk),
    .count (count),
    .loads (stage_gate[2]),
    .value ({{>>{u_formatter.lead_magnitude}}, {>>{u_formatter.lead}}, {>>{u_formatter.trailing}},
             u_formatter.lead_negative, u_formatter.lead_zero, u_formatter.lead_word, u_formatter.lead_bag})
  );

  ept_lane_load_group #(
    .NAME  ("u_formatter.exponent, fraction, round_bit, sticky, normal_negative, normal_zero, normal_word, normal_bag"),
    .RULE  ("its gate: lead_q"),
    .CLOCK ("u_formatter.g_stage_gate[3].u_gate"),
    .BITS  ($bits(u_formatter.exponent) + $bits(u_formatter.fraction) + $bits(u_formatter.round_bit) +
            $bits(u_formatter.sticky) + $bits(u_formatter.normal_negative) +
            $bits(u_formatter.normal_zero) + $bits(u_formatter.normal_word) +
            $bits(u_formatter.normal_bag))
  ) u_formatter_normal (
    .clk   (clk),
    .count (count),
    .loads (stage_gate[3]),
    .value ({{>>{u_formatter.exponent}}, {>>{u_formatter.fraction}}, u_formatter.round_bit, u_formatter.sticky,
             u_formatter.normal_negative, u_formatter.normal_zero, u_formatter.normal_word, u_formatter.normal_bag})
  );

  ept_lane_load_group #(
    .NAME ("u_formatter.res_data, res_bag, res_word"),
    .BITS ($bits(u_formatter.res_data) + $bits(u_formatter.res_bag) + $bits(u_formatter.res_word))
  ) u_formatter_result (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_formatter.res_data, u_formatter.res_bag, u_formatter.res_word})
  );

  ept_lane_load_group #(
    .NAME ("u_formatter.bank, bag"),
    .RULE ("drain_start"),
    .BITS ($bits(u_formatter.bank) + $bits(u_formatter.bag))
  ) u_formatter_drain (
    .clk   (clk),
    .count (count),
    .loads (u_formatter.drain_start),
    .value ({u_formatter.bank, u_formatter.bag})
  );

  ept_lane_load_group #(
    .NAME ("u_formatter.active, word, credits, drain_bank, read_q, magnitude_q, lead_q, normal_q, res_valid"),
    .BITS ($bits(u_formatter.active) + $bits(u_formatter.word) + $bits(u_formatter.credits) +
           $bits(u_formatter.drain_bank) + $bits(u_formatter.read_q) +
           $bits(u_formatter.magnitude_q) + $bits(u_formatter.lead_q) + $bits(u_formatter.normal_q) +
           $bits(u_formatter.res_valid))
  ) u_formatter_control (
    .clk   (clk),
    .count (count),
    .loads (1'b0),
    .value ({u_formatter.active, u_formatter.word, u_formatter.credits, u_formatter.drain_bank, u_formatter.read_q,
             u_formatter.magnitude_q, u_formatter.lead_q, u_formatter.normal_q, u_formatter.res_valid})
  );

endmodule

bind ept_lane ept_lane_loads #(.COLUMNS(COLUMNS)) u_loads (.clk(clk), .reset(reset));
