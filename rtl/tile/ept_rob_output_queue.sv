module ept_rob_output_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              read_start,
  input  logic              read_last,
  output logic              room,
  input  logic [3:0][127:0] sram_rdata,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [255:0]      out_data,
  output logic              out_last
);

  logic [1:0][511:0] row_data;
  logic [1:0]        row_last;
  logic              write_row;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [2:0]        reserved;
  logic [1:0]        flight_valid;
  logic [1:0]        flight_last;
  logic              capture;
  logic              pop;

  // reads in flight: sram inputs, then the read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], read_start};
    end
  end

  always_ff @(posedge clk) begin
    flight_last <= {flight_last[0], read_last};
  end

  assign capture = flight_valid[1];
  assign pop = out_valid && out_ready;

  // a quad is reserved when its read starts, so the queue has room when it lands
  assign room = (reserved <= 3'd2) || ((reserved == 3'd3) && pop);

  always_ff @(posedge clk) begin
    if (capture) begin
      row_data[write_row] <= sram_rdata;
      row_last[write_row] <= flight_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 1'b0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (capture) begin
        write_row <= !write_row;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + (capture ? 3'd2 : 3'd0) - {2'd0, pop};
      reserved <= reserved + (read_start ? 3'd2 : 3'd0) - {2'd0, pop};
    end
  end

  assign out_valid = (count != 3'd0);
  assign out_data = row_data[read_pointer[1]][256 * read_pointer[0] +: 256];
  assign out_last = row_last[read_pointer[1]] && read_pointer[0];

  // checks
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> count <= 3'd2);
  queue_reserve_bound: assert property (@(posedge clk) disable iff (!rst_n)
    read_start |-> room);
  queue_capture_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> $past(read_start, 2));

endmodule
