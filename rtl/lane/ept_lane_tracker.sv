module ept_lane_tracker (
  input  logic            clk,
  input  logic            reset,

  input  logic [1:0]      act_valid,
  input  logic [1:0]      act_bank,
  input  logic [1:0]      act_epoch,
  input  logic [1:0][6:0] act_bag,
  input  logic            launch_hot,
  input  logic            launch_bank,
  input  logic            commit,
  input  logic            commit_bank,
  input  logic            close,
  input  logic            close_bank,
  input  logic            pool_valid,
  input  logic            pool_bank,
  input  logic            drain_start,
  input  logic            drain_bank,

  output logic [1:0]      owned,
  output logic [1:0]      releasing,
  output logic [1:0]      owner_epoch,
  output logic [1:0][6:0] owner_bag,
  output logic [1:0]      complete
);

  logic [1:0]      closed;
  logic [1:0][4:0] pending;
  logic [1:0][4:0] pending_next;
  logic [1:0]      claim;
  logic [1:0]      claim_first;

  // a bag claims its bank with its first action and keeps it until the drain starts, and the next
  // bag may claim it in that very cycle, since its first add lands ten cycles later, after the
  // drain has read all eight words
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      releasing[b] = drain_start && drain_bank == 1'(b);
      claim_first[b] = act_valid[0] && act_bank[0] == 1'(b);
      claim[b] = (!owned[b] || releasing[b]) && (claim_first[b] || (act_valid[1] && act_bank[1] == 1'(b)));
      pending_next[b] = pending[b];
      if (launch_hot && launch_bank == 1'(b)) begin
        pending_next[b] = pending_next[b] + 5'd1;
      end
      if (commit && commit_bank == 1'(b)) begin
        pending_next[b] = pending_next[b] + 5'd4;
      end
      if (pool_valid && pool_bank == 1'(b)) begin
        pending_next[b] = pending_next[b] - 5'd1;
      end
      complete[b] = owned[b] && closed[b] && pending[b] == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        owned[b] <= 1'b0;
        closed[b] <= 1'b0;
        pending[b] <= '0;
      end else begin
        if (releasing[b]) begin
          owned[b] <= claim[b];
          closed[b] <= claim[b] && close && close_bank == 1'(b);
        end else begin
          if (claim[b]) begin
            owned[b] <= 1'b1;
          end
          if (close && close_bank == 1'(b)) begin
            closed[b] <= 1'b1;
          end
        end
        pending[b] <= pending_next[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (claim[b]) begin
        owner_epoch[b] <= claim_first[b] ? act_epoch[0] : act_epoch[1];
        owner_bag[b] <= claim_first[b] ? act_bag[0] : act_bag[1];
      end
    end
  end

  // every beat counted at launch or commit is pooled once, so a count never goes below zero
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pending[0] == 5'd0 && pool_valid && !pool_bank));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pending[1] == 5'd0 && pool_valid && pool_bank));

  // at most eight hot reads in the tag pipeline and one committed row of four beats
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pending[0] <= 5'd12 && pending[1] <= 5'd12);

  // only the owning bag adds to a bank
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pool_valid && !owned[pool_bank]));

endmodule
