module ept_lane_pool (
  input  logic             clk,
  input  logic             reset,

  input  logic             pool_valid,
  input  logic             pool_token,
  input  logic             pool_bank,
  input  logic [1:0]       pool_slice,
  input  logic [3:0]       pool_shift,
  input  logic [127:0]     hot_data,
  input  logic [16*21-1:0] token_data,

  input  logic             scan_enable,

  input  logic             read_valid,
  input  logic             read_bank,
  input  logic [2:0]       read_word,
  output logic [8*42-1:0]  read_data
);

  logic signed [21:0] value [16];
  logic signed [36:0] addend [16];
  logic [7:0]         target;
  logic [7:0]         filled_next;
  logic [7:0]         emptied;
  logic [3:0][7:0]    add_write;
  logic [15:0][7:0]   add_read;

  logic [41:0]        acc [2][4][16];
  logic [1:0][3:0]    filled;
  logic [41:0]        base [16];
  logic [41:0]        sum [16];
  logic [1:0]         read_slice;

  // scale shift: hot elements by e+15, projected sums by e+8
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (pool_token) begin
        value[j] = 22'(signed'(token_data[21*j +: 21]));
      end else begin
        value[j] = {{7{hot_data[8*j+7]}}, hot_data[8*j +: 8], 7'b0000000};
      end
    end
  end

  // addend and read selects load only with a beat, one gate a quarter of the elements
  logic [3:0] beat_clock;

  for (genvar q = 0; q < 4; q++) begin : g_beat_gate
    ept_register_gate u_gate (
      .clk         (clk),
      .enable      (pool_valid),
      .test_enable (scan_enable),
      .gated_clock (beat_clock[q])
    );

    logic signed [36:0] quarter_addend [4];
    logic [7:0]         quarter_read [4];

    always_ff @(posedge beat_clock[q]) begin
      for (int k = 0; k < 4; k++) begin
        quarter_addend[k] <= 37'(value[4*q + k]) <<< pool_shift;
        quarter_read[k] <= target & filled_next;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_element
      assign addend[4*q + k] = quarter_addend[k];
      assign add_read[4*q + k] = quarter_read[k];
    end
  end

  // bank and slice of the add, decoded a stage early; a slice not yet written in this bag reads as
  // zero, so the read select already holds the flag that the slice will have at the add
  assign target = 8'b0000_0001 << {pool_bank, pool_slice};
  assign emptied = (read_valid && read_word[0]) ? 8'b0000_0001 << {read_bank, read_slice} : 8'h00;
  assign filled_next = (filled | add_write[0]) & ~emptied;

  // copies of the selects, one a quarter beat for the writes and one an element for the reads
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (reset) begin
        add_write[q] <= 8'h00;
      end else begin
        add_write[q] <= pool_valid ? target : 8'h00;
      end
    end
  end

  // accumulate
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      base[j] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 4; s++) begin
          if (add_read[j][4*b+s]) begin
            base[j] = base[j] | acc[b][s][j];
          end
        end
      end
      sum[j] = base[j] + 42'(addend[j]);
    end
  end

  // one gate for each bank, slice and quarter, opened by its copy of the write select
  logic [1:0][3:0][3:0] add_clock;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_slice
      for (genvar q = 0; q < 4; q++) begin : g_quarter
        ept_register_gate u_gate (
          .clk         (clk),
          .enable      (add_write[q][4*b+s]),
          .test_enable (scan_enable),
          .gated_clock (add_clock[b][s][q])
        );

        logic [41:0] quarter_acc [4];

        always_ff @(posedge add_clock[b][s][q]) begin
          for (int k = 0; k < 4; k++) begin
            quarter_acc[k] <= sum[4*q + k];
          end
        end

        for (genvar k = 0; k < 4; k++) begin : g_element
          assign acc[b][s][4*q + k] = quarter_acc[k];
        end
      end
    end
  end

  // a slice is emptied when the formatter reads its second word
  assign read_slice = read_word[2:1];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (reset) begin
          filled[b][s] <= 1'b0;
        end else begin
          filled[b][s] <= filled_next[4*b+s];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      read_data[42*j +: 42] = filled[read_bank][read_slice] ? acc[read_bank][read_slice][8*read_word[0] + j] : 42'd0;
    end
  end

  // a bank is drained before the next bag of its parity adds to it
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_valid && (add_write[0][4*read_bank +: 4] != 4'h0)));

endmodule
