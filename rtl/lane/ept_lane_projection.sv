module ept_lane_projection #(
  parameter int COLUMNS = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,

  input  logic             row_reserve,
  input  logic [7:0]       row_matrix,
  input  logic             row_two_beats,
  output logic             row_free,
  input  logic             beat_valid,
  input  logic             beat_index,
  input  logic [127:0]     beat_data,

  output logic             engine_waiting,
  input  logic             commit,
  input  logic             commit_bank,
  input  logic [3:0]       commit_shift,

  output logic             token_request,
  output logic             token_bank,
  output logic [1:0]       token_slice,
  output logic [3:0]       token_shift,
  input  logic             token_grant,
  input  logic             token_taken,
  output logic [16*21-1:0] token_data,

  input  logic             write_valid,
  input  logic [7:0]       write_row,
  input  logic [3:0]       write_word,
  input  logic [31:0]      write_data
);

  localparam int PASSES = 64 / COLUMNS;
  localparam int GROUPS = COLUMNS / 16;

  logic              row_busy;
  logic              row_two;
  logic [7:0]        row_base;
  logic [1:0]        row_landed;
  logic [1:0][127:0] row_data;
  logic              row_complete;
  logic              start;

  // row buffer
  assign row_free = !row_busy;
  assign row_complete = row_busy && row_landed[0] && (row_landed[1] || !row_two);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_busy <= 1'b0;
      row_landed <= 2'b00;
    end else if (row_reserve) begin
      row_busy <= 1'b1;
      row_landed <= 2'b00;
    end else begin
      if (start) begin
        row_busy <= 1'b0;
      end
      if (beat_valid) begin
        row_landed[beat_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_reserve) begin
      row_two <= row_two_beats;
      row_base <= row_matrix;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_beat
    logic beat_clock;

    ept_register_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && beat_index == 1'(i)),
      .test_enable (scan_enable),
      .gated_clock (beat_clock)
    );

    logic [127:0] beat_word;

    always_ff @(posedge beat_clock) begin
      beat_word <= beat_data;
    end

    assign row_data[i] = beat_word;
  end

  logic             active;
  logic             engine_two;
  logic [7:0]       engine_base;
  logic [1:0]       pass;
  logic [4:0]       element;
  logic             last_element;
  logic             last_pass;
  logic             launch;
  logic             result_full;
  logic             result_leaving;
  logic             committed;
  logic [31:0][7:0] ring;

  // launch d weight rows a pass, passes and rows back to back
  assign last_element = element == (engine_two ? 5'd31 : 5'd15);
  assign last_pass = pass == 2'(PASSES - 1);

  // the last element of a pass waits while the result register holds an earlier row, because its
  // sums are copied there unconditionally seven cycles later; it may go once the last pooling beat
  // of that row was granted two cycles ago, since that beat is read before the copy
  assign launch = active && !(last_element && result_full && !result_leaving);
  assign start = row_complete && (!active || (launch && last_element && last_pass));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      pass <= '0;
      element <= '0;
    end else if (start) begin
      active <= 1'b1;
      pass <= '0;
      element <= '0;
    end else if (launch) begin
      element <= last_element ? 5'd0 : element + 5'd1;
      if (last_element) begin
        pass <= last_pass ? 2'd0 : pass + 2'd1;
        active <= !last_pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      engine_two <= row_two;
      engine_base <= row_base;
    end
  end

  // the ring turns one element a cycle and is back at x[0] after each pass
  logic ring_clock;

  ept_register_gate u_ring_gate (
    .clk         (clk),
    .enable      (start || launch),
    .test_enable (scan_enable),
    .gated_clock (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    if (start) begin
      ring <= row_data;
    end else begin
      for (int k = 0; k < 31; k++) begin
        ring[k] <= ring[k+1];
      end
      ring[31] <= ring[0];
      ring[15] <= engine_two ? ring[16] : ring[0];
    end
  end

  // weight store
  logic [511:0] weight_row;
  logic [3:0]   weight_read;

  ept_lane_weights u_weights (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .read_valid  (launch),
    .read_row    (engine_base + {3'b000, element}),
    .weight_row  (weight_row),
    .read_edge   (weight_read),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_word  (write_word),
    .write_data  (write_data)
  );

  // operand pipeline alongside the weight read
  logic [7:0]            x_read;
  logic [7:0]            x_sram;
  logic [7:0]            x_weight;
  logic [3:0][2:0]       digits;
  logic [7:0][3:0][2:0]  x_digits;
  logic [7:0]            column_first;
  logic [4:0]            stage_valid;
  logic [3:0]            stage_first;
  logic [5:0]            stage_copy;
  logic [5:0]            stage_final;
  logic [5:0][1:0]       stage_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_copy <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], launch};
      stage_first <= {stage_first[2:0], launch && element == 5'd0};
      stage_copy <= {stage_copy[4:0], launch && last_element};
    end
  end

  always_ff @(posedge clk) begin
    stage_final <= {stage_final[4:0], last_pass};
    stage_pass <= {stage_pass[4:0], pass};
    x_read <= ring[0];
    x_sram <= x_read;
    x_weight <= x_sram;
  end

  // booth digits of x, zero in a bubble
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] bits;
      bits = {x_weight[2*k+1], x_weight[2*k], k == 0 ? 1'b0 : x_weight[2*k-1]};
      digits[k][0] = stage_valid[2] && (bits[1] ^ bits[0]);
      digits[k][1] = stage_valid[2] && (bits == 3'b100 || bits == 3'b011);
      digits[k][2] = stage_valid[2] && bits[2] && !(bits[1] && bits[0]);
    end
  end

  // one copy of the digits and of the first flag for every eighth of the columns, for the fanout
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      x_digits[g] <= digits;
      column_first[g] <= stage_first[3];
    end
  end

  // weights of the pass's columns
  logic [COLUMNS*8-1:0] weight_pass;

  always_comb begin
    weight_pass = weight_row[COLUMNS*8-1:0];
    for (int p = 1; p < PASSES; p++) begin
      if (stage_pass[2] == 2'(p)) begin
        weight_pass = weight_row[p*COLUMNS*8 +: COLUMNS*8];
      end
    end
  end

  // mac columns, with a gate for each stage of each eighth of the columns: the weight is taken,
  // the product formed and the sum added only for an element of a row, three, four and five
  // edges after its launch
  logic [COLUMNS*21-1:0] sums;
  logic [7:0]            weight_clock;
  logic [7:0]            product_clock;
  logic [7:0]            sum_clock;

  for (genvar g = 0; g < 8; g++) begin : g_stage_gate
    ept_register_gate u_weight_gate (
      .clk         (clk),
      .enable      (stage_valid[2]),
      .test_enable (scan_enable),
      .gated_clock (weight_clock[g])
    );

    ept_register_gate u_product_gate (
      .clk         (clk),
      .enable      (stage_valid[3]),
      .test_enable (scan_enable),
      .gated_clock (product_clock[g])
    );

    ept_register_gate u_sum_gate (
      .clk         (clk),
      .enable      (stage_valid[4]),
      .test_enable (scan_enable),
      .gated_clock (sum_clock[g])
    );
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    ept_lane_column u_column (
      .weight_clock  (weight_clock[c * 8 / COLUMNS]),
      .product_clock (product_clock[c * 8 / COLUMNS]),
      .sum_clock     (sum_clock[c * 8 / COLUMNS]),
      .weight_in     (weight_pass[8*c +: 8]),
      .digits        (x_digits[c * 8 / COLUMNS]),
      .first         (column_first[c * 8 / COLUMNS]),
      .sum           (sums[21*c +: 21])
    );
  end

  // result register: a finished row waits here for its bag while the columns go on
  logic [3:0][16*21-1:0] result;
  logic                  result_bank;
  logic [3:0]            result_shift;
  logic [2:0]            grants;
  logic [1:0]            taken;
  logic                  copy;
  logic                  emptied;
  logic                  granted;

  assign copy = stage_copy[5];
  assign emptied = token_taken && taken == 2'd3;
  assign result_leaving = granted && grants == 3'd4;

  for (genvar s = 0; s < 4; s++) begin : g_result
    logic result_clock;

    ept_register_gate u_gate (
      .clk         (clk),
      .enable      (copy && stage_pass[5] == 2'(s / GROUPS)),
      .test_enable (scan_enable),
      .gated_clock (result_clock)
    );

    logic [16*21-1:0] result_sums;

    always_ff @(posedge result_clock) begin
      result_sums <= sums[(s % GROUPS)*16*21 +: 16*21];
    end

    assign result[s] = result_sums;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      result_bank <= commit_bank;
      result_shift <= commit_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_full <= 1'b0;
      committed <= 1'b0;
      grants <= '0;
      taken <= '0;
      granted <= 1'b0;
    end else begin
      granted <= grants == 3'd4;
      if (copy && stage_final[5]) begin
        result_full <= 1'b1;
      end else if (emptied) begin
        result_full <= 1'b0;
      end
      if (commit) begin
        committed <= 1'b1;
      end else if (emptied) begin
        committed <= 1'b0;
      end
      if (token_grant) begin
        grants <= grants + 3'd1;
      end else if (emptied) begin
        grants <= '0;
      end
      if (token_taken) begin
        taken <= taken + 2'd1;
      end
    end
  end

  // four pooling beats of the row, once it is committed to its bag
  assign engine_waiting = result_full && !committed;
  assign token_request = result_full && committed && grants != 3'd4;
  assign token_bank = result_bank;
  assign token_shift = result_shift;
  assign token_slice = grants[1:0];
  assign token_data = result[taken];

  // matrix words arrive only while the lane is idle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_valid && (active || row_busy || result_full)));

  // the columns take a weight row only from a read of all four SRAMs two edges before
  weight_after_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    stage_valid[2] |-> $past(weight_read) == 4'b1111);

  // a copy never overwrites a row that still waits for its bag
  assert property (@(posedge clk) disable iff (reset !== 1'b0) copy && result_full |-> emptied);

endmodule
