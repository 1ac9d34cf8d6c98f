module ept_lane_weights (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [511:0] weight_row,
  output logic [3:0]   read_edge,

  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [3:0]   write_word,
  input  logic [31:0]  write_data
);

  logic [7:0]        address;
  logic [3:0]        enable;
  logic [3:0]        write;
  logic [1:0]        step;
  logic [3:0]        select;
  logic [3:0][127:0] merged;
  logic [3:0][127:0] read_data;

  assign select = 4'b0001 << write_word[3:2];

  // a matrix word is read, merged and written back, since the macro has no write mask
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 4'b0000;
      write <= 4'b0000;
      step <= 2'b00;
    end else begin
      step <= {step[0], write_valid};
      if (read_valid) begin
        enable <= 4'b1111;
        write <= 4'b0000;
      end else if (write_valid) begin
        enable <= select;
        write <= 4'b0000;
      end else if (step[1]) begin
        enable <= select;
        write <= select;
      end else begin
        enable <= 4'b0000;
        write <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      address <= read_row;
    end else if (write_valid) begin
      address <= write_row;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 4; w++) begin
        merged[k][32*w +: 32] = write_word[1:0] == 2'(w) ? write_data : weight_row[128*k + 32*w +: 32];
      end
    end
  end

  // each sram is clocked only when enabled, and its output register only after a read
  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic         row_clock;
    logic [127:0] row_word;

    ept_sram_gated u_sram (
      .clk        (clk),
      .enable     (enable[k]),
      .write      (write[k]),
      .address    (address),
      .write_data (merged[k]),
      .read_data  (read_data[k])
    );

    ept_register_gate u_row_gate (
      .clk         (clk),
      .enable      (read_edge[k]),
      .test_enable (scan_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_word <= read_data[k];
    end

    assign weight_row[128*k +: 128] = row_word;
  end

  // read edges, the output register's enable, so that each use of a read word follows its read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_edge <= 4'b0000;
    end else begin
      read_edge <= enable & ~write;
    end
  end

  // the read half of a read-modify-write never meets a projection read
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_valid && (write_valid || step != 2'b00)));

  // a merged word is written back only into an SRAM whose word was read two edges before
  write_after_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ((enable & write) & ~$past(read_edge)) == 4'b0000);

endmodule
