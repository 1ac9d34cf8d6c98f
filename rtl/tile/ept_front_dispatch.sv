module ept_front_dispatch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            decoded_valid,
  input  logic [1:0]      decoded_kind,
  input  logic [31:0]     decoded_target,
  input  logic [7:0]      decoded_matrix,
  input  logic [3:0]      decoded_scale,
  input  logic            decoded_last,
  input  logic            decoded_first,
  input  logic [6:0]      decoded_bag,
  output logic            lookup_taken,
  output logic [3:0]      lkp_valid,
  output logic [1:0]      lkp_kind,
  output logic [9:0]      lkp_slot,
  output logic [7:0]      lkp_matrix,
  output logic [3:0]      lkp_scale,
  output logic [6:0]      lkp_bag,
  output logic            lkp_last,
  input  logic [3:0]      lkp_credit,
  input  logic [3:0]      bag_done,
  output logic            narrow_valid,
  input  logic            narrow_ready,
  output logic [1:0]      narrow_lane,
  output logic [5:0]      narrow_entry,
  output logic [31:0]     narrow_addr,
  output logic            narrow_two_beats,
  output logic            idle
);

  localparam int QUEUE = 4;
  localparam int WIDTH = 55;

  logic [QUEUE-1:0][WIDTH-1:0] queue;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  count;
  logic [WIDTH-1:0]            head;
  logic                        head_valid;
  logic [1:0]                  head_kind;
  logic [31:0]                 head_target;
  logic [7:0]                  head_matrix;
  logic [3:0]                  head_scale;
  logic                        head_last;
  logic                        head_first;
  logic [6:0]                  head_bag;
  logic [3:0][6:0]             credit;
  logic [3:0][5:0]             entry;
  logic [3:0][7:0]             bags;
  logic [3:0]                  credit_return;
  logic [3:0]                  has_credit;
  logic [1:0]                  bag_lane;
  logic [1:0]                  best;
  logic [1:0]                  target;
  logic                        credit_ok;
  logic                        narrow;
  logic                        narrow_ok;
  logic                        fire;
  logic [3:0]                  fire_lane;

  // lookups decoded and waiting for a lane
  always_ff @(posedge clk) begin
    if (decoded_valid) begin
      queue[write_pointer] <= {decoded_kind, decoded_target, decoded_matrix, decoded_scale,
                               decoded_last, decoded_first, decoded_bag};
    end
  end

  assign head = queue[read_pointer];
  assign head_valid = (count != 3'd0);
  assign {head_kind, head_target, head_matrix, head_scale, head_last, head_first, head_bag} = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (decoded_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fire) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, decoded_valid} - {2'd0, fire};
    end
  end

  // least-loaded lane at a bag's first lookup: most free queue entries, ties to the lowest
  always_comb begin
    best = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      logic wins;
      wins = 1'b1;
      for (int m = 0; m < 4; m++) begin
        if (m < l && credit[m] >= credit[l]) begin
          wins = 1'b0;
        end
        if (m > l && credit[m] > credit[l]) begin
          wins = 1'b0;
        end
      end
      if (wins) begin
        best = 2'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      has_credit[l] = (credit[l] != 7'd0);
    end
  end

  assign target = head_first ? best : bag_lane;
  assign credit_ok = head_first ? (has_credit != 4'b0000) : has_credit[bag_lane];
  assign narrow = head_kind[1];
  assign narrow_ok = !narrow || !narrow_valid || narrow_ready;
  assign fire = head_valid && credit_ok && narrow_ok;
  assign fire_lane = fire ? (4'b0001 << target) : 4'b0000;
  assign lookup_taken = fire;

  // per-lane queue credits, entry pointers and bags awaiting results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= lkp_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        credit[l] <= 7'd64;
      end
      entry <= '0;
      bags <= '0;
      bag_lane <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        credit[l] <= credit[l] + {6'd0, credit_return[l]} - {6'd0, fire_lane[l]};
        entry[l] <= entry[l] + {5'd0, fire_lane[l]};
        bags[l] <= bags[l] + {7'd0, fire_lane[l] && head_first} - {7'd0, bag_done[l]};
      end
      if (fire && head_first) begin
        bag_lane <= best;
      end
    end
  end

  // lane ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid <= '0;
    end else begin
      lkp_valid <= fire_lane;
    end
  end

  always_ff @(posedge clk) begin
    lkp_kind <= head_kind;
    lkp_slot <= head_target[9:0];
    lkp_matrix <= head_matrix;
    lkp_scale <= head_scale;
    lkp_bag <= head_bag;
    lkp_last <= head_last;
  end

  // narrow rows are asked of the store as they are dispatched
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      narrow_valid <= 1'b0;
    end else if (fire && narrow) begin
      narrow_valid <= 1'b1;
    end else if (narrow_ready) begin
      narrow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && narrow) begin
      narrow_lane <= target;
      narrow_entry <= entry[target];
      narrow_addr <= head_target;
      narrow_two_beats <= !head_kind[0];
    end
  end

  // every lane has returned its queue entries and results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (credit == {4{7'd64}}) && (bags == '0) && !head_valid && !narrow_valid
              && (credit_return == 4'b0000) && (bag_done == 4'b0000);
    end
  end

  // checks
  dispatch_queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    count <= 3'(QUEUE));
  lane_credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (credit[0] <= 7'd64) && (credit[1] <= 7'd64) && (credit[2] <= 7'd64) && (credit[3] <= 7'd64));

endmodule
