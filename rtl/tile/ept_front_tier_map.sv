module ept_front_tier_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  read_table,
  input  logic [1:0]  read_tier,
  output logic [31:0] entry_base,
  output logic        entry_valid,
  output logic [2:0]  entry_matrix,
  output logic [3:0]  entry_scale,
  input  logic        write_valid,
  input  logic [3:0]  write_table,
  input  logic [1:0]  write_tier,
  input  logic        write_attr,
  input  logic [31:0] write_data
);

  // tier 0 holds a hot slot base, tiers 1 and 2 an hbm base
  logic [15:0][9:0]       hot_base;
  logic [15:0][1:0][31:0] hbm_base;
  logic [15:0][2:0][7:0]  attr;
  logic [31:0]            base_read;
  logic [7:0]             attr_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot_base <= '0;
      hbm_base <= '0;
      attr <= '0;
    end else if (write_valid && (write_tier != 2'd3)) begin
      if (write_attr) begin
        attr[write_table][write_tier] <= {write_data[31], write_data[10:8], write_data[3:0]};
      end else if (write_tier == 2'd0) begin
        hot_base[write_table] <= write_data[9:0];
      end else begin
        hbm_base[write_table][write_tier[1]] <= write_data;
      end
    end
  end

  // read port, registered
  always_comb begin
    case (read_tier)
      2'd0: begin
        base_read = {22'd0, hot_base[read_table]};
        attr_read = attr[read_table][0];
      end
      2'd1: begin
        base_read = hbm_base[read_table][0];
        attr_read = attr[read_table][1];
      end
      2'd2: begin
        base_read = hbm_base[read_table][1];
        attr_read = attr[read_table][2];
      end
      default: begin
        base_read = '0;
        attr_read = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    entry_base <= base_read;
    entry_valid <= attr_read[7];
    entry_matrix <= attr_read[6:4];
    entry_scale <= attr_read[3:0];
  end

endmodule
