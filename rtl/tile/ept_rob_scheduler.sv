module ept_rob_scheduler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            quad_ready,
  input  logic [3:0]            quad_more,
  input  logic [3:0][511:0]     quad_data,
  input  logic [3:0][6:0]       quad_bag,
  input  logic [3:0]            quad_half,
  output logic [3:0]            quad_taken,
  output logic [3:0]            quad_pop,
  input  logic                  room,
  output logic                  read_start,
  output logic                  read_last,
  output logic                  slot_release,
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [7:0]            sram_address,
  output logic [3:0][127:0]     sram_wdata
);

  logic         read_phase;
  logic [6:0]   head;
  logic         head_quad;
  logic         head_ready;
  logic [255:0] written;
  logic         pick_valid;
  logic [1:0]   pick_lane;
  logic [1:0]   rotate;
  logic         data_pop;
  logic [1:0]   data_lane;
  logic [3:0]   data_onehot;
  logic [3:0]   avail;
  logic         read;
  logic         write;
  logic [7:0]   read_index;
  logic [7:0]   write_index;
  logic [3:0]   pick_onehot;
  logic [3:0]   avail_stay;
  logic [3:0]   avail_after;
  logic [2:0]   choice_stay;
  logic [2:0]   choice_after;
  logic [1:0]   after_start;

  // first available lane from start, in rotation: {found, lane}
  function automatic logic [2:0] round_robin(input logic [3:0] candidates, input logic [1:0] start);
    logic [7:0] doubled;
    logic [3:0] rotated;
    round_robin = 3'b000;
    doubled = {candidates, candidates};
    rotated = doubled[{1'b0, start} +: 4];
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        round_robin = {1'b1, start + 2'(i)};
      end
    end
  endfunction

  // frame: a read cycle, then a write cycle
  assign read_index = {head, head_quad};
  assign write_index = {quad_bag[pick_lane], quad_half[pick_lane]};
  assign read = read_phase && head_ready && room;
  assign write = pick_valid && !read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b1;
      head <= '0;
      head_quad <= 1'b0;
      head_ready <= 1'b0;
      written <= '0;
      slot_release <= 1'b0;
    end else begin
      read_phase <= !read_phase;
      if (read) begin
        head_quad <= !head_quad;
        head <= head + {6'd0, head_quad};
      end
      // looked up in the write cycle, while the head cannot move
      head_ready <= written[read_index] || (write && (write_index == read_index));
      for (int i = 0; i < 256; i++) begin
        if (write && (write_index == 8'(i))) begin
          written[i] <= 1'b1;
        end else if (read && (read_index == 8'(i))) begin
          written[i] <= 1'b0;
        end
      end
      slot_release <= read && head_quad;
    end
  end

  assign read_start = read;
  assign read_last = head_quad;

  // write pick for the next cycle; a lane is never written in two cycles in a
  // row, because its quad leaves the buffer only after the sram has taken it
  always_comb begin
    pick_onehot = 4'b0001 << pick_lane;
    data_onehot = data_pop ? (4'b0001 << data_lane) : 4'b0000;
    avail = (quad_ready & ~data_onehot) | (quad_more & data_onehot);
    avail_stay = avail;
    avail_after = avail & ~pick_onehot;
    after_start = pick_lane + 2'd1;
    choice_stay = round_robin(avail_stay, rotate);
    choice_after = round_robin(avail_after, after_start);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_lane <= '0;
      rotate <= '0;
    end else if (write) begin
      pick_valid <= choice_after[2];
      pick_lane <= choice_after[1:0];
      rotate <= after_start;
    end else begin
      pick_valid <= choice_stay[2];
      pick_lane <= choice_stay[1:0];
    end
  end

  assign quad_taken = write ? pick_onehot : 4'b0000;
  assign quad_pop = data_onehot;

  // sram inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      data_pop <= 1'b0;
    end else begin
      sram_enable <= read || write;
      sram_write <= write;
      data_pop <= write;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= write ? write_index : read_index;
    data_lane <= pick_lane;
  end

  // The write data are registered at the write decision, from the picked lane's head quad, which
  // holds until the sram has taken it, so the sram writes what a mux on data_lane would give it in
  // the write cycle. The hop from the result buffers then ends at these registers, which stand
  // at the srams' pins, and the sram clock needs no delay for it. In other cycles the registers
  // take whatever the picked lane holds, which the sram does not write.
  logic [3:0][127:0] write_data;

  always_ff @(posedge clk) begin
    write_data <= quad_data[pick_lane];
  end

  assign sram_wdata = write_data;

  // checks
  rob_write_free_quad: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> !written[write_index]);
  rob_read_written_quad: assert property (@(posedge clk) disable iff (!rst_n)
    read |-> written[read_index]);
  rob_lane_not_twice: assert property (@(posedge clk) disable iff (!rst_n)
    write && data_pop |-> pick_lane != data_lane);
  rob_write_data_held: assert property (@(posedge clk) disable iff (!rst_n)
    sram_write |-> sram_wdata == quad_data[data_lane]);

endmodule
