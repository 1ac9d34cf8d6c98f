module ept_reg_port #(
  parameter logic [31:0] ID = 32'h4550_5401
) (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        main_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_busy,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_HOLD,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic [2:0]  hold_count;
  logic        request;
  logic        ack;
  logic        start;
  logic        local_id;

  // port register
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // a new access waits until the main side has finished the last one, which
  // it completes even when this side was reset under it
  assign start = (state == PORT_IDLE) && request && !cross_busy && !cross_ack;
  assign local_id = (reg_addr == 16'h0000);

  // while the main side is in reset the access waits a few cycles, so that one
  // that starts just after the release still finds the main side running
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      state <= PORT_IDLE;
      hold_count <= '0;
      ack <= 1'b0;
      cross_req <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (start && local_id) begin
            state <= PORT_ACK;
            ack <= 1'b1;
            reg_rdata <= ID;
          end else if (start && !main_ready) begin
            state <= PORT_HOLD;
            hold_count <= '0;
          end else if (start) begin
            state <= PORT_WAIT;
            cross_req <= 1'b1;
          end
        end
        PORT_HOLD: begin
          hold_count <= hold_count + 3'd1;
          if (main_ready) begin
            state <= PORT_WAIT;
            cross_req <= 1'b1;
          end else if (hold_count == 3'd7) begin
            state <= PORT_ACK;
            ack <= 1'b1;
            reg_rdata <= '0;
          end
        end
        PORT_WAIT: begin
          if (cross_ack) begin
            state <= PORT_ACK;
            ack <= 1'b1;
            cross_req <= 1'b0;
            reg_rdata <= cross_rdata;
          end else if (!main_ready) begin
            state <= PORT_ACK;
            ack <= 1'b1;
            cross_req <= 1'b0;
            reg_rdata <= '0;
          end
        end
        default: begin
          if (!request) begin
            state <= PORT_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // capture for the main side, held until it has finished the access
  always_ff @(posedge clk_reg) begin
    if (start) begin
      cross_write <= reg_write;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  assign reg_ack = ack && rst_reg_n;

endmodule
