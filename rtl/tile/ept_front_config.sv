module ept_front_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  input  logic [3:0]  status_set,
  output logic [9:0]  hot_slots,
  output logic        map_read,
  output logic [3:0]  map_table,
  output logic [1:0]  map_tier,
  input  logic [31:0] entry_base,
  input  logic        entry_valid,
  input  logic [2:0]  entry_matrix,
  input  logic [3:0]  entry_scale,
  output logic        map_write,
  output logic        map_attr,
  output logic [31:0] map_data,
  output logic        quiesce,
  input  logic        stopped,
  input  logic        lookups_empty,
  input  logic        lanes_idle,
  input  logic        store_idle,
  output logic        load_start,
  output logic [31:0] load_addr,
  output logic [9:0]  load_slot,
  output logic [10:0] load_count,
  input  logic        load_done,
  output logic        wgt_valid,
  output logic [7:0]  wgt_row,
  output logic [3:0]  wgt_word,
  output logic [31:0] wgt_data
);

  typedef enum logic [2:0] {
    CONFIG_IDLE,
    CONFIG_MAP,
    CONFIG_QUIESCE,
    CONFIG_APPLY,
    CONFIG_SETTLE,
    CONFIG_LOAD,
    CONFIG_DONE
  } config_state_t;

  config_state_t state;
  logic [3:0]    status;
  logic [1:0]    map_wait;
  logic [2:0]    settle;
  logic          drained;
  logic          is_status;
  logic          is_hot_slots;
  logic          is_load_addr;
  logic          is_load_slot;
  logic          is_load_count;
  logic          is_map;
  logic          is_matrix;
  logic          needs_quiesce;
  logic [31:0]   register_read;
  logic [9:0]    clamped;

  // address decode
  assign is_status = (cfg_addr == 16'h0001);
  assign is_hot_slots = (cfg_addr == 16'h0002);
  assign is_load_addr = (cfg_addr == 16'h0003);
  assign is_load_slot = (cfg_addr == 16'h0004);
  assign is_load_count = (cfg_addr == 16'h0005);
  assign is_map = (cfg_addr[15:7] == 9'h002) && (cfg_addr[2:1] != 2'd3);
  assign is_matrix = (cfg_addr[15:12] == 4'h1) && (cfg_addr[11:4] < 8'd240);
  assign needs_quiesce = cfg_write
                         && (is_hot_slots || is_map || is_matrix
                             || (is_load_count && (cfg_wdata[10:0] != 11'd0)));

  always_comb begin
    register_read = '0;
    if (is_status) begin
      register_read = {28'd0, status};
    end else if (is_hot_slots) begin
      register_read = {22'd0, hot_slots};
    end else if (is_load_addr) begin
      register_read = load_addr;
    end else if (is_load_slot) begin
      register_read = {22'd0, load_slot};
    end
  end

  // hot slots, clamped
  always_comb begin
    if (cfg_wdata < 32'd768) begin
      clamped = 10'd768;
    end else if (cfg_wdata > 32'd992) begin
      clamped = 10'd992;
    end else begin
      clamped = {cfg_wdata[9:2], 2'b00};
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONFIG_IDLE;
      map_wait <= '0;
      settle <= '0;
    end else begin
      case (state)
        CONFIG_IDLE: begin
          if (cfg_valid && !cfg_write && is_map) begin
            state <= CONFIG_MAP;
            map_wait <= '0;
          end else if (cfg_valid && needs_quiesce) begin
            state <= CONFIG_QUIESCE;
          end else if (cfg_valid) begin
            state <= CONFIG_DONE;
          end
        end
        CONFIG_MAP: begin
          map_wait <= map_wait + 2'd1;
          if (map_wait == 2'd2) begin
            state <= CONFIG_DONE;
          end
        end
        CONFIG_QUIESCE: begin
          if (drained) begin
            state <= CONFIG_APPLY;
          end
        end
        CONFIG_APPLY: begin
          settle <= '0;
          state <= is_load_count ? CONFIG_LOAD : CONFIG_SETTLE;
        end
        CONFIG_SETTLE: begin
          settle <= settle + 3'd1;
          if (settle == 3'd7) begin
            state <= CONFIG_DONE;
          end
        end
        CONFIG_LOAD: begin
          if (load_done) begin
            state <= CONFIG_DONE;
          end
        end
        default: begin
          state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  // the lanes and the store drain behind a stopped front end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (state == CONFIG_QUIESCE) && stopped && lookups_empty && lanes_idle && store_idle;
    end
  end

  assign quiesce = (state == CONFIG_QUIESCE) || (state == CONFIG_APPLY)
                   || (state == CONFIG_SETTLE) || (state == CONFIG_LOAD);
  assign cfg_done = (state == CONFIG_DONE);

  // tier map read through the lookup pipeline
  assign map_read = (state == CONFIG_MAP) && (map_wait == 2'd0);
  assign map_table = cfg_addr[6:3];
  assign map_tier = cfg_addr[2:1];

  always_ff @(posedge clk) begin
    if (state == CONFIG_IDLE) begin
      cfg_rdata <= register_read;
    end else if (state == CONFIG_MAP) begin
      cfg_rdata <= cfg_addr[0] ? {entry_valid, 20'd0, entry_matrix, 4'd0, entry_scale} : entry_base;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      hot_slots <= 10'd896;
      load_addr <= '0;
      load_slot <= '0;
      load_count <= '0;
    end else begin
      if (state == CONFIG_IDLE && cfg_valid && cfg_write && is_status) begin
        status <= (status & ~cfg_wdata[3:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (state == CONFIG_IDLE && cfg_valid && cfg_write && is_load_addr) begin
        load_addr <= cfg_wdata;
      end
      if (state == CONFIG_IDLE && cfg_valid && cfg_write && is_load_slot) begin
        load_slot <= cfg_wdata[9:0];
      end
      if (state == CONFIG_APPLY && is_hot_slots) begin
        hot_slots <= clamped;
      end
      if (state == CONFIG_APPLY && is_load_count) begin
        load_count <= cfg_wdata[10:0];
      end
    end
  end

  assign map_write = (state == CONFIG_APPLY) && is_map;
  assign map_attr = cfg_addr[0];
  assign map_data = cfg_wdata;

  // start pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      wgt_valid <= 1'b0;
    end else begin
      load_start <= (state == CONFIG_APPLY) && is_load_count;
      wgt_valid <= (state == CONFIG_APPLY) && is_matrix;
    end
  end

  always_ff @(posedge clk) begin
    wgt_row <= cfg_addr[11:4];
    wgt_word <= cfg_addr[3:0];
    wgt_data <= cfg_wdata;
  end

endmodule
