module ept_lane_column (
  input  logic               weight_clock,
  input  logic               product_clock,
  input  logic               sum_clock,
  input  logic [7:0]         weight_in,
  input  logic [3:0][2:0]    digits,
  input  logic               first,
  output logic signed [20:0] sum
);

  logic signed [7:0]       weight;
  logic signed [3:0][15:0] partial;
  logic [15:0]             correction;
  logic signed [15:0]      product;

  // radix-4 booth rows, each digit {negative, two, one} recoded once for all columns
  always_comb begin
    correction = '0;
    for (int k = 0; k < 4; k++) begin
      logic signed [8:0] magnitude;
      logic signed [8:0] row;
      if (digits[k][0]) begin
        magnitude = 9'(weight);
      end else if (digits[k][1]) begin
        magnitude = {weight, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = digits[k][2] ? ~magnitude : magnitude;
      partial[k] = 16'(row) <<< (2 * k);
      correction[2*k] = digits[k][2];
    end
  end

  // each stage is clocked only in the cycles in which it holds an element of a row
  always_ff @(posedge weight_clock) begin
    weight <= weight_in;
  end

  always_ff @(posedge product_clock) begin
    product <= partial[0] + partial[1] + partial[2] + partial[3] + correction;
  end

  always_ff @(posedge sum_clock) begin
    sum <= first ? 21'(product) : sum + 21'(product);
  end

endmodule
