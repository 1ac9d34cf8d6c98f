module ept_reg_block (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        main_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_busy;
  logic [31:0] cross_rdata;
  logic        req_sync;
  logic        ack_sync;
  logic        busy_sync;

  ept_reg_port u_port (
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .main_ready  (main_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (ack_sync),
    .cross_busy  (busy_sync),
    .cross_rdata (cross_rdata)
  );

  // handshake crossings
  ept_sync u_sync_req (
    .clk      (clk),
    .data_in  (cross_req),
    .data_out (req_sync)
  );

  ept_sync u_sync_ack (
    .clk      (clk_reg),
    .data_in  (cross_ack),
    .data_out (ack_sync)
  );

  ept_sync u_sync_busy (
    .clk      (clk_reg),
    .data_in  (cross_busy),
    .data_out (busy_sync)
  );

  ept_reg_bridge u_bridge (
    .clk         (clk),
    .rst_n       (rst_n),
    .cross_req   (req_sync),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_busy  (cross_busy),
    .cross_rdata (cross_rdata),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata)
  );

endmodule
