module ept_lane_queue (
  input  logic            clk,
  input  logic            reset,

  input  logic            write_valid,
  input  logic [1:0]      write_kind,
  input  logic [9:0]      write_slot,
  input  logic [7:0]      write_matrix,
  input  logic [3:0]      write_scale,
  input  logic [6:0]      write_bag,
  input  logic            write_last,
  output logic [6:0]      tail,

  input  logic            notice_valid,
  input  logic [5:0]      notice_entry,
  input  logic            notice_beat,
  input  logic [3:0]      notice_bank,
  input  logic [7:0]      notice_address,

  input  logic [5:0]      fetch_index,
  output logic [1:0]      fetch_kind,
  output logic [9:0]      fetch_slot,
  output logic [3:0]      fetch_scale,
  output logic [6:0]      fetch_bag,
  output logic            fetch_last,
  output logic [1:0]      fetch_sequence,

  input  logic [5:0]      scan_index,
  output logic [1:0]      scan_kind,
  output logic [7:0]      scan_matrix,
  output logic [1:0]      scan_staged,
  output logic [1:0][3:0] scan_bank,
  output logic [1:0][7:0] scan_address
);

  localparam logic [1:0] KIND_HOT = 2'd1;

  logic [1:0] entry_kind     [64];
  logic [9:0] entry_row      [64];
  logic [3:0] entry_scale    [64];
  logic [6:0] entry_bag      [64];
  logic       entry_last     [64];
  logic [1:0] entry_sequence [64];
  logic [1:0] entry_staged   [64];
  logic [3:0] entry_bank     [64][2];
  logic [5:0] entry_address  [64][2];

  logic [1:0] bag_sequence;
  logic [5:0] write_index;

  assign write_index = tail[5:0];

  // write pointer and bag number
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      bag_sequence <= '0;
    end else if (write_valid) begin
      tail <= tail + 7'd1;
      if (write_last) begin
        bag_sequence <= bag_sequence + 2'd1;
      end
    end
  end

  // lookup entries
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_kind[write_index] <= write_kind;
      entry_row[write_index] <= (write_kind == KIND_HOT) ? write_slot : {2'b00, write_matrix};
      entry_scale[write_index] <= write_scale;
      entry_bag[write_index] <= write_bag;
      entry_last[write_index] <= write_last;
      entry_sequence[write_index] <= bag_sequence;
    end
  end

  // staging notices
  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (write_valid && write_index == 6'(e)) begin
        entry_staged[e] <= 2'b00;
      end else if (notice_valid && notice_entry == 6'(e)) begin
        entry_staged[e][notice_beat] <= 1'b1;
      end
    end
  end

  // staging words lie at address 192 and above, as H is at least 768, so the top two bits are not kept
  always_ff @(posedge clk) begin
    if (notice_valid) begin
      entry_bank[notice_entry][notice_beat] <= notice_bank;
      entry_address[notice_entry][notice_beat] <= notice_address[5:0];
    end
  end

  // reader port
  assign fetch_kind = entry_kind[fetch_index];
  assign fetch_slot = entry_row[fetch_index];
  assign fetch_scale = entry_scale[fetch_index];
  assign fetch_bag = entry_bag[fetch_index];
  assign fetch_last = entry_last[fetch_index];
  assign fetch_sequence = entry_sequence[fetch_index];

  // scanner port
  assign scan_kind = entry_kind[scan_index];
  assign scan_matrix = entry_row[scan_index][7:0];
  assign scan_staged = entry_staged[scan_index];
  assign scan_bank[0] = entry_bank[scan_index][0];
  assign scan_bank[1] = entry_bank[scan_index][1];
  assign scan_address[0] = {2'b11, entry_address[scan_index][0]};
  assign scan_address[1] = {2'b11, entry_address[scan_index][1]};

  assert property (@(posedge clk) disable iff (reset !== 1'b0) notice_valid |-> notice_address[7:6] == 2'b11);

endmodule
