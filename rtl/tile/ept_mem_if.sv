module ept_mem_if (
  input  logic         clk,
  input  logic         rst_n,

  output logic         mem_link_ready,
  input  logic         mem_req_credit,
  output logic         mem_req_valid,
  output logic [31:0]  mem_req_addr,
  output logic [1:0]   mem_req_beats,
  output logic [7:0]   mem_req_tag,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_data,
  input  logic [7:0]   mem_rsp_tag,

  input  logic         narrow_valid,
  output logic         narrow_ready,
  input  logic [1:0]   narrow_lane,
  input  logic [5:0]   narrow_entry,
  input  logic [31:0]  narrow_addr,
  input  logic         narrow_two_beats,

  input  logic         load_start,
  input  logic [31:0]  load_addr,
  input  logic [9:0]   load_slot,
  input  logic [10:0]  load_count,
  output logic         load_done,
  input  logic [9:0]   hot_slots,
  output logic         store_idle,

  output logic         beat_valid,
  output logic         beat_load,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_bank,
  output logic [7:0]   beat_address,
  output logic [1:0]   beat_lane,
  output logic [5:0]   beat_entry,
  output logic         beat_index,

  output logic [1:0]   reserve_beats,
  input  logic         staging_one,
  input  logic         staging_two,
  input  logic         stager_busy
);

  localparam int DEPTH = 8;

  logic                    credit_pulse;
  logic [5:0]              credits;
  logic                    response_valid;
  logic [127:0]            response_data;
  logic [7:0]              response_tag;

  logic [DEPTH-1:0][1:0]   queue_lane;
  logic [DEPTH-1:0][5:0]   queue_entry;
  logic [DEPTH-1:0][31:0]  queue_addr;
  logic [DEPTH-1:0]        queue_two_beats;
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              queue_count;
  logic [3:0]              queue_count_next;
  logic                    push;
  logic                    head_two_beats;

  logic                    loading;
  logic [10:0]             load_row;
  logic [10:0]             load_row_slot;
  logic [31:0]             load_row_addr;
  logic [1:0]              load_epoch;
  logic [1:0]              load_beat;
  logic                    load_rows_left;
  logic                    epoch_ready;
  logic                    load_finished;
  logic [9:0]              beat_slot;

  logic                    load_launch;
  logic                    narrow_launch;
  logic                    send;
  logic [8:0]              requests_outstanding;
  logic                    last_beat;

  logic [255:0]            two_beat_tags;
  logic                    second_expected;
  logic [7:0]              previous_tag;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_link_ready <= 1'b0;
      credit_pulse <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      mem_link_ready <= 1'b1;
      credit_pulse <= mem_req_credit & mem_link_ready;
      response_valid <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= mem_rsp_data;
    response_tag <= mem_rsp_tag;
  end

  // credits, held at 63 when the controller grants more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd0;
    end else if (credits != 6'd63 || send || !credit_pulse) begin
      credits <= credits + 6'(credit_pulse) - 6'(send);
    end
  end

  // narrow request queue
  assign push = narrow_valid & narrow_ready;
  assign queue_count_next = queue_count + 4'(push) - 4'(narrow_launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
      narrow_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(narrow_launch);
      queue_count <= queue_count_next;
      narrow_ready <= queue_count_next != 4'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_lane[write_pointer] <= narrow_lane;
      queue_entry[write_pointer] <= narrow_entry;
      queue_addr[write_pointer] <= narrow_addr;
      queue_two_beats[write_pointer] <= narrow_two_beats;
    end
  end

  assign head_two_beats = queue_two_beats[read_pointer];

  // hot-row load
  // rows go out in blocks of 256 and a block starts only when the last one is written, so that
  // the eight-bit tag names the row
  assign load_rows_left = load_row < load_count && load_row_slot < {1'b0, hot_slots};
  assign epoch_ready = load_row[7:0] != 8'd0 || requests_outstanding == 9'd0;
  assign load_finished = loading && !load_rows_left && requests_outstanding == 9'd0 && !stager_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_done <= 1'b0;
    end else begin
      loading <= (loading & ~load_finished) | load_start;
      load_done <= load_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_row <= 11'd0;
      load_row_slot <= {1'b0, load_slot};
      load_row_addr <= load_addr;
      load_epoch <= 2'd0;
    end else if (load_launch) begin
      load_row <= load_row + 11'd1;
      load_row_slot <= load_row_slot + 11'd1;
      load_row_addr <= load_row_addr + 32'd4;
      load_epoch <= load_row[9:8];
    end
  end

  // request launch
  assign load_launch = loading && load_rows_left && epoch_ready && credits != 6'd0;
  assign narrow_launch = !loading && queue_count != 4'd0 && credits != 6'd0
                     && (head_two_beats ? staging_two : staging_one);
  assign send = load_launch | narrow_launch;
  assign reserve_beats = narrow_launch ? {head_two_beats, ~head_two_beats} : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else begin
      mem_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (load_launch) begin
      mem_req_addr <= load_row_addr;
      mem_req_beats <= 2'd2;
      mem_req_tag <= load_row[7:0];
    end else begin
      mem_req_addr <= queue_addr[read_pointer];
      mem_req_beats <= {1'b0, head_two_beats};
      mem_req_tag <= {queue_lane[read_pointer], queue_entry[read_pointer]};
    end
  end

  // beats of each narrow request, noted from the request register
  always_ff @(posedge clk) begin
    if (mem_req_valid && !mem_req_beats[1]) begin
      two_beat_tags[mem_req_tag] <= mem_req_beats[0];
    end
  end

  // returned beats
  assign beat_slot = load_slot + {load_epoch, response_tag};
  assign last_beat = response_valid
                  && (loading ? load_beat == 2'd3 : second_expected || !two_beat_tags[response_tag]);

  assign beat_valid = response_valid;
  assign beat_load = loading;
  assign beat_data = response_data;
  assign beat_bank = {beat_slot[1:0] + load_beat, beat_slot[1:0]};
  assign beat_address = beat_slot[9:2];
  assign beat_lane = response_tag[7:6];
  assign beat_entry = response_tag[5:0];
  assign beat_index = second_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_expected <= 1'b0;
      load_beat <= 2'd0;
    end else if (response_valid) begin
      second_expected <= !loading && !second_expected && two_beat_tags[response_tag];
      load_beat <= loading ? load_beat + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      previous_tag <= response_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_outstanding <= 9'd0;
    end else begin
      requests_outstanding <= requests_outstanding + 9'(send) - 9'(last_beat);
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_idle <= 1'b0;
    end else begin
      store_idle <= !push && queue_count == 4'd0 && requests_outstanding == 9'd0 && !stager_busy
                 && !loading && !load_start;
    end
  end

  // link checks
  assert property (@(posedge clk) disable iff (!rst_n) send |-> credits != 6'd0);
  assert property (@(posedge clk) disable iff (!rst_n) $past(credits == 6'd63 && credit_pulse && !send) |-> credits == 6'd63);
  assert property (@(posedge clk) disable iff (!rst_n) response_valid |-> requests_outstanding != 9'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    response_valid && (second_expected || load_beat != 2'd0) |-> response_tag == previous_tag);
  assert property (@(posedge clk) disable iff (!rst_n)
    load_start |-> !loading && queue_count == 4'd0 && requests_outstanding == 9'd0);

endmodule
