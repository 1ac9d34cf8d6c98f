module ept_lane_queue (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_enable,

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

  // one gate for each four entries, open for a lookup or a notice into one of them
  logic [15:0] entry_clock;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic written;
    logic noticed;

    assign written = write_valid && write_index[5:2] == 4'(g);
    assign noticed = notice_valid && notice_entry[5:2] == 4'(g);

    ept_register_gate u_gate (
      .clk         (clk),
      .enable      (written || noticed),
      .test_enable (scan_enable),
      .gated_clock (entry_clock[g])
    );

    for (genvar k = 0; k < 4; k++) begin : g_entry
      localparam int E = 4 * g + k;

      logic [1:0] kind;
      logic [9:0] row;
      logic [3:0] scale;
      logic [6:0] bag;
      logic       last;
      logic [1:0] sequence_number;
      logic [1:0] staged;
      logic [3:0] bank [2];
      logic [5:0] address [2];

      // lookup
      always_ff @(posedge entry_clock[g]) begin
        if (written && write_index[1:0] == 2'(k)) begin
          kind <= write_kind;
          row <= (write_kind == KIND_HOT) ? write_slot : {2'b00, write_matrix};
          scale <= write_scale;
          bag <= write_bag;
          last <= write_last;
          sequence_number <= bag_sequence;
        end
      end

      // staging notices
      always_ff @(posedge entry_clock[g]) begin
        if (written && write_index[1:0] == 2'(k)) begin
          staged <= 2'b00;
        end else if (noticed && notice_entry[1:0] == 2'(k)) begin
          staged[notice_beat] <= 1'b1;
        end
      end

      // staging words lie at address 192 and above, as H is at least 768, so the top two bits are not kept
      always_ff @(posedge entry_clock[g]) begin
        if (noticed && notice_entry[1:0] == 2'(k)) begin
          bank[notice_beat] <= notice_bank;
          address[notice_beat] <= notice_address[5:0];
        end
      end

      assign entry_kind[E] = kind;
      assign entry_row[E] = row;
      assign entry_scale[E] = scale;
      assign entry_bag[E] = bag;
      assign entry_last[E] = last;
      assign entry_sequence[E] = sequence_number;
      assign entry_staged[E] = staged;
      assign entry_bank[E][0] = bank[0];
      assign entry_bank[E][1] = bank[1];
      assign entry_address[E][0] = address[0];
      assign entry_address[E][1] = address[1];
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
