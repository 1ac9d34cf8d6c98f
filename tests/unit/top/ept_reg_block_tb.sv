`timescale 1ns / 1ps

module ept_reg_block_tb;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        main_reset_n;
  logic        reg_reset_n;
  logic        main_ready;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done = 1'b0;
  logic [31:0] cfg_rdata = '0;

  always #0.3335 clk = !clk;
  always #2.0 clk_reg = !clk_reg;

  // reset synchronizers as the tile has them
  ept_reset_sync u_reset_main (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (main_reset_n)
  );

  ept_reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_reset_n)
  );

  ept_reset_sync u_reset_main_reg (
    .clk       (clk_reg),
    .rst_in_n  (main_reset_n),
    .rst_out_n (main_ready)
  );

  ept_reg_block dut (
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_reset_n),
    .main_ready (main_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst_n      (main_reset_n),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata)
  );

  int seed = 1;
  int errors = 0;
  int accesses = 0;
  int effects = 0;
  int acks = 0;
  int ack_in_request = 0;
  int abandon = 0;
  int max_delay = 40;
  int abandoned_acks = 0;
  logic [31:0] registers [16];
  logic [31:0] model [16];
  logic        model_known [16];

  // main side: a register file behind a random delay, cleared by the main reset
  initial begin
    forever begin
      @(negedge clk);
      if (!main_reset_n) begin
        for (int i = 0; i < 16; i++) begin
          registers[i] = '0;
        end
        cfg_done = 1'b0;
      end else if (cfg_valid && !cfg_done) begin
        repeat ($urandom_range(max_delay)) begin
          @(negedge clk);
          if (!main_reset_n) begin
            break;
          end
        end
        if (main_reset_n && cfg_valid) begin
          if (cfg_write) begin
            registers[cfg_addr[3:0]] = cfg_wdata;
          end
          cfg_rdata = registers[cfg_addr[3:0]];
          effects = effects + 1;
          cfg_done = 1'b1;
          @(negedge clk);
          cfg_done = 1'b0;
        end
      end
    end
  end

  // handshake monitor: one ack for each request
  always @(posedge reg_req) begin
    ack_in_request = 0;
  end

  always @(posedge reg_ack) begin
    if (!reg_req) begin
      $display("BENCH FAIL reg_ack rose with no request");
      errors = errors + 1;
    end else if (ack_in_request != 0) begin
      $display("BENCH FAIL reg_ack rose twice in one request");
      errors = errors + 1;
    end else begin
      ack_in_request = 1;
      if (abandon != 0) begin
        abandoned_acks = abandoned_acks + 1;
      end else begin
        acks = acks + 1;
      end
    end
  end

  // no acknowledge while the register side is in reset, and no unknown one
  always @(negedge clk_reg) begin
    if (reg_reset_n && $isunknown(reg_ack)) begin
      $display("BENCH FAIL reg_ack unknown");
      errors = errors + 1;
    end
    if (!rst_reg_n && reg_ack) begin
      $display("BENCH FAIL reg_ack high during the register reset");
      errors = errors + 1;
    end
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    accesses = accesses + 1;
    do @(negedge clk_reg); while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      $display("BENCH FAIL read %h gave %h, expected %h", address, value, expected);
      errors = errors + 1;
    end
  endtask

  task automatic random_accesses(input int count);
    logic [31:0] value;
    logic [15:0] address;
    for (int n = 0; n < count; n++) begin
      address = 16'($urandom_range(1, 15));
      if ($urandom_range(2) == 0) begin
        value = $urandom();
        access(1'b1, address, value, value);
        model[address[3:0]] = value;
        model_known[address[3:0]] = 1'b1;
      end else if ($urandom_range(7) == 0) begin
        check_read(16'h0000, 32'h4550_5401);
      end else if (model_known[address[3:0]]) begin
        check_read(address, model[address[3:0]]);
      end
    end
  endtask

  task automatic clear_model();
    for (int i = 0; i < 16; i++) begin
      model[i] = '0;
      model_known[i] = 1'b1;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] update;
    logic [15:0] address;
    int delay;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_model();
    repeat (20) @(posedge clk_reg);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);

    random_accesses(200);

    // main reset alone: the port answers, main registers read zero
    rst_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    check_read(16'h0003, 32'h0);
    access(1'b1, 16'h0004, 32'h1234_5678, value);
    check_read(16'h0004, 32'h0);
    check_read(16'h0000, 32'h4550_5401);
    repeat (16) @(posedge clk_reg);
    rst_n = 1'b1;
    clear_model();
    repeat (2) @(posedge clk);
    random_accesses(20);

    // main reset in each cycle of an access
    for (int round = 0; round < 60; round++) begin
      address = 16'($urandom_range(1, 15));
      delay = $urandom_range(0, 80);
      fork
        access(1'b1, address, $urandom(), value);
        begin
          repeat (delay) @(posedge clk);
          rst_n = 1'b0;
          repeat (16) @(posedge clk_reg);
          repeat (96) @(posedge clk);
          rst_n = 1'b1;
        end
      join
      clear_model();
      repeat ($urandom_range(0, 3)) @(posedge clk);
      random_accesses(4);
    end

    // register reset in each cycle of an access: all or nothing, no stale ack,
    // with main-side accesses that outlast the reset
    max_delay = 300;
    for (int round = 0; round < 60; round++) begin
      address = 16'($urandom_range(2, 15));
      previous = model[address[3:0]];
      update = $urandom();
      delay = $urandom_range(0, 20);
      abandon = 1;
      fork
        begin
          @(negedge clk_reg);
          reg_write = 1'b1;
          reg_addr = address;
          reg_wdata = update;
          reg_req = 1'b1;
        end
        begin
          repeat (delay) @(posedge clk_reg);
          rst_reg_n = 1'b0;
        end
      join
      wait (!rst_reg_n);
      reg_req = 1'b0;
      repeat (16) @(posedge clk_reg);
      rst_reg_n = 1'b1;
      abandon = 0;
      check_read(address ^ 16'h0001, model[address[3:0] ^ 4'h1]);
      access(1'b0, address, '0, value);
      if (value !== previous && value !== update) begin
        $display("BENCH FAIL register reset left %h at %h", value, address);
        errors = errors + 1;
      end
      model[address[3:0]] = value;
      random_accesses(4);
    end

    repeat (20) @(posedge clk_reg);
    if (acks != accesses) begin
      $display("BENCH FAIL %0d acks for %0d completed accesses", acks, accesses);
      errors = errors + 1;
    end
    $display("accesses %0d, abandoned and acknowledged %0d, main-side effects %0d",
             accesses, abandoned_acks, effects);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL timeout");
    $finish;
  end

endmodule
