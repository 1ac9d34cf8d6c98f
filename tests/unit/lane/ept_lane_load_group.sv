module ept_lane_load_group #(
  parameter string NAME = "",
  parameter string RULE = "changes",
  parameter string CLOCK = "clk",
  parameter int    MEMBERS = 1,
  parameter int    BITS = 1
) (
  input logic               clk,
  input logic               count,
  input logic [MEMBERS-1:0] loads,
  input logic [BITS-1:0]    value
);

  longint          cycles = 0;
  longint          loaded = 0;
  longint          member_loads = 0;
  longint          changes = 0;
  longint          member_count [MEMBERS];
  logic            sampled = 1'b0;
  logic [BITS-1:0] last;

  initial begin
    for (int m = 0; m < MEMBERS; m++) begin
      member_count[m] = 0;
    end
  end

  // sampled ahead of the edge's updates, so a change counts one cycle after its load
  always @(posedge clk) begin
    if (count === 1'b1) begin
      cycles++;
      if (|loads === 1'b1) begin
        loaded++;
      end
      member_loads += $countones(loads);
      for (int m = 0; m < MEMBERS; m++) begin
        if (loads[m] === 1'b1) begin
          member_count[m]++;
        end
      end
      if (sampled && value !== last) begin
        changes++;
      end
      last = value;
      sampled = 1'b1;
    end else begin
      sampled = 1'b0;
    end
  end

  // the group's clock (clk or its gates) and each member's count, on a line of their own
  final begin
    string counts;
    counts = "";
    for (int m = 0; m < MEMBERS; m++) begin
      counts = {counts, $sformatf(" %0d", member_count[m])};
    end
    $display("LOADS\t%m\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", NAME, RULE, BITS, MEMBERS, cycles, loaded,
             member_loads, changes);
    $display("MEMBERS\t%m\t%s\t%s", CLOCK, counts.substr(1, counts.len() - 1));
  end

endmodule
