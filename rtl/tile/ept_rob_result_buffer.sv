module ept_rob_result_buffer #(
  parameter int QUADS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  input  logic [127:0] res_data,
  input  logic [6:0]   res_bag,
  input  logic [2:0]   res_word,
  output logic         res_credit,
  output logic         bag_done,
  output logic         quad_ready,
  output logic         quad_more,
  output logic [511:0] quad_data,
  output logic [6:0]   quad_bag,
  output logic         quad_half,
  input  logic         quad_taken,
  input  logic         quad_pop
);

  localparam int ROW_BITS = $clog2(QUADS);

  localparam int WORDS = 4 * QUADS;

  logic [WORDS-1:0]    write_slot;
  logic [3:0]          slot_column;
  logic [ROW_BITS-1:0] read_pointer;
  logic [4:0]   count;
  logic [4:0]   credit_owed;
  logic         credit_pulse;

  logic [QUADS-1:0][3:0][127:0] row_data;
  logic [QUADS-1:0][6:0]        row_bag;
  logic [QUADS-1:0]             row_half;

  // rows of one aligned quad each, written straight from the lane's output
  // registers; a lane sends a bag's words in order
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (res_valid && write_slot[w]) begin
        row_data[w / 4][w % 4] <= res_data;
      end
    end
    for (int q = 0; q < QUADS; q++) begin
      if (res_valid && write_slot[4 * q]) begin
        row_bag[q] <= res_bag;
        row_half[q] <= res_word[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= WORDS'(1);
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (res_valid) begin
        write_slot <= {write_slot[WORDS-2:0], write_slot[WORDS-1]};
      end
      if (quad_pop) begin
        read_pointer <= read_pointer + 1'd1;
      end
      count <= count + {4'd0, res_valid} - (quad_pop ? 5'd4 : 5'd0);
    end
  end

  assign quad_ready = (count >= 5'd4);
  assign quad_more = (count >= 5'd8);
  assign quad_data = row_data[read_pointer];
  assign quad_bag = row_bag[read_pointer];
  assign quad_half = row_half[read_pointer];

  // credit return, one word a cycle, from the cycle the quad's write is decided;
  // the row is free before a word sent on that credit can arrive
  assign credit_pulse = (credit_owed != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      res_credit <= 1'b0;
      bag_done <= 1'b0;
    end else begin
      credit_owed <= credit_owed + (quad_taken ? 5'd4 : 5'd0) - {4'd0, credit_pulse};
      res_credit <= credit_pulse;
      bag_done <= res_valid && (res_word == 3'd7);
    end
  end

  // checks
  always_comb begin
    slot_column = '0;
    for (int q = 0; q < QUADS; q++) begin
      slot_column = slot_column | write_slot[4 * q +: 4];
    end
  end

  result_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    res_valid |-> slot_column[res_word[1:0]]);
  result_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    res_valid |-> count < 5'(4 * QUADS) || quad_pop);
  result_pop_whole: assert property (@(posedge clk) disable iff (!rst_n)
    quad_pop |-> quad_ready);

endmodule
