module ept_lane_scanner (
  input  logic            clk,
  input  logic            reset,
  input  logic [6:0]      tail,
  input  logic [1:0]      group,

  output logic [5:0]      scan_index,
  input  logic [1:0]      entry_kind,
  input  logic [7:0]      entry_matrix,
  input  logic [1:0]      entry_staged,
  input  logic [1:0][3:0] entry_bank,
  input  logic [1:0][7:0] entry_address,
  output logic [6:0]      scan_pointer,

  input  logic            row_free,
  output logic            row_reserve,
  output logic [7:0]      row_matrix,
  output logic            row_two_beats,

  output logic            request_want,
  output logic [1:0]      request_bank,
  output logic [7:0]      request_address,
  output logic            request_beat,
  input  logic            request_grant
);

  localparam logic [1:0] KIND_NARROW_32 = 2'd2;

  logic            loaded;
  logic [1:0]      kind;
  logic [7:0]      matrix;
  logic [1:0]      staged;
  logic [1:0][3:0] bank;
  logic [1:0][7:0] address;
  logic            reserved;
  logic [1:0]      launched;

  logic            narrow;
  logic            two_beats;
  logic [1:0]      needed;
  logic [1:0]      ready;
  logic            finished;
  logic            advance;
  logic [6:0]      next_pointer;

  // the entry under the pointer, in queue order
  assign narrow = loaded && kind[1];
  assign two_beats = kind == KIND_NARROW_32;
  assign needed = {two_beats, 1'b1};
  assign finished = narrow && ((launched & needed) == needed);
  assign advance = (loaded && !kind[1]) || finished;
  assign next_pointer = advance ? scan_pointer + 7'd1 : scan_pointer;
  assign scan_index = next_pointer[5:0];

  // staged beats read at the turn of their group
  assign row_reserve = narrow && !reserved && row_free;
  assign row_matrix = matrix;
  assign row_two_beats = two_beats;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ready[b] = narrow && (reserved || row_free) && needed[b] && staged[b] && !launched[b] && bank[b][3:2] == group;
    end
  end

  assign request_want = |ready;
  assign request_beat = !ready[0];
  assign request_bank = bank[request_beat][1:0];
  assign request_address = address[request_beat];

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_pointer <= '0;
      loaded <= 1'b0;
      reserved <= 1'b0;
      launched <= 2'b00;
    end else begin
      scan_pointer <= next_pointer;
      loaded <= next_pointer != tail;
      if (advance) begin
        reserved <= 1'b0;
        launched <= 2'b00;
      end else begin
        reserved <= reserved || row_reserve;
        if (request_grant) begin
          launched[request_beat] <= 1'b1;
        end
      end
    end
  end

  // refreshed every cycle, so notices that arrive while waiting are seen
  always_ff @(posedge clk) begin
    kind <= entry_kind;
    matrix <= entry_matrix;
    staged <= entry_staged;
    bank <= entry_bank;
    address <= entry_address;
  end

endmodule
