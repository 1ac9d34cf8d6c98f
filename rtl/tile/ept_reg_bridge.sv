module ept_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [15:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic        cross_busy,
  output logic [31:0] cross_rdata,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  // busy and ack are the state bits themselves, so each crossing starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_busy <= 1'b0;
      cross_ack <= 1'b0;
    end else if (!cross_busy) begin
      cross_busy <= cross_req;
    end else if (!cross_ack) begin
      cross_ack <= cfg_done;
    end else if (!cross_req) begin
      cross_busy <= 1'b0;
      cross_ack <= 1'b0;
    end
  end

  assign cfg_valid = cross_busy && !cross_ack;

  // own copy, so the access completes even if the register side is reset
  always_ff @(posedge clk) begin
    if (!cross_busy && cross_req) begin
      cfg_write <= cross_write;
      cfg_addr <= cross_addr;
      cfg_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && cfg_done) begin
      cross_rdata <= cfg_rdata;
    end
  end

endmodule
