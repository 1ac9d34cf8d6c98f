module ept_front_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_tier,
  input  logic [23:0] lookup_index,
  input  logic        lookup_last,
  input  logic        lookup_first,
  input  logic [6:0]  lookup_bag,
  input  logic        lookup_overlong,
  input  logic [31:0] entry_base,
  input  logic        entry_valid,
  input  logic [2:0]  entry_matrix,
  input  logic [3:0]  entry_scale,
  input  logic [9:0]  hot_slots,
  output logic        decoded_valid,
  output logic [1:0]  decoded_kind,
  output logic [31:0] decoded_target,
  output logic [7:0]  decoded_matrix,
  output logic [3:0]  decoded_scale,
  output logic        decoded_last,
  output logic        decoded_first,
  output logic [6:0]  decoded_bag,
  output logic [3:0]  status_set
);

  logic        valid;
  logic [1:0]  tier;
  logic [23:0] index;
  logic        last;
  logic        first;
  logic [6:0]  bag;
  logic        overlong;
  logic [10:0] hot_slot;
  logic [24:0] hbm_offset;
  logic [31:0] hbm_address;
  logic        bad_tier;
  logic        bad_hot;
  logic        bad_matrix;
  logic [7:0]  first_row;

  // lookup fields, aligned with the tier map's registered entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    tier <= lookup_tier;
    index <= lookup_index;
    last <= lookup_last;
    first <= lookup_first;
    bag <= lookup_bag;
    overlong <= lookup_overlong;
  end

  // addresses
  assign hot_slot = {1'b0, entry_base[9:0]} + {1'b0, index[9:0]};
  assign hbm_offset = (tier == 2'd1) ? {index, 1'b0} : {1'b0, index};
  assign hbm_address = entry_base + {7'd0, hbm_offset};

  always_comb begin
    case (entry_matrix)
      3'd0: first_row = 8'd0;
      3'd1: first_row = 8'd48;
      3'd2: first_row = 8'd96;
      3'd3: first_row = 8'd144;
      default: first_row = 8'd192;
    endcase
    if (tier == 2'd2) begin
      first_row = first_row + 8'd32;
    end
  end

  // malformed lookups contribute zero and set a status bit
  assign bad_tier = (tier == 2'd3) || !entry_valid;
  assign bad_hot = (index[23:10] != 14'd0) || (hot_slot >= {1'b0, hot_slots});
  assign bad_matrix = (entry_matrix > 3'd4);

  always_comb begin
    decoded_valid = valid;
    decoded_target = hbm_address;
    decoded_matrix = first_row;
    decoded_scale = entry_scale;
    decoded_last = last;
    decoded_first = first;
    decoded_bag = bag;
    status_set = 4'b0000;
    if (overlong) begin
      decoded_kind = 2'd0;
      status_set[3] = valid;
    end else if (bad_tier) begin
      decoded_kind = 2'd0;
      status_set[0] = valid;
    end else if (tier == 2'd0) begin
      decoded_kind = bad_hot ? 2'd0 : 2'd1;
      decoded_target = {22'd0, hot_slot[9:0]};
      status_set[2] = valid && bad_hot;
    end else begin
      decoded_kind = bad_matrix ? 2'd0 : {1'b1, tier[1]};
      status_set[1] = valid && bad_matrix;
    end
  end

endmodule
