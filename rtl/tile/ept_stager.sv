module ept_stager (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [5:0]       staging_start,

  input  logic             beat_valid,
  input  logic             beat_load,
  input  logic [127:0]     beat_data,
  input  logic [3:0]       beat_bank,
  input  logic [7:0]       beat_address,
  input  logic [1:0]       beat_lane,
  input  logic [5:0]       beat_entry,
  input  logic             beat_index,

  input  logic [1:0]       reserve_beats,
  output logic             staging_one,
  output logic             staging_two,
  output logic             stager_busy,

  input  logic [3:0]       station_valid,
  input  logic [3:0][1:0]  station_bank,
  input  logic [3:0][7:0]  station_address,
  input  logic [3:0]       station_release,

  output logic [15:0][7:0] write_address,
  output logic [127:0]     write_data,
  output logic [15:0]      write_select,

  output logic [3:0]       stg_valid,
  output logic [3:0][5:0]  stg_entry,
  output logic [3:0]       stg_beat,
  output logic [3:0][3:0]  stg_bank,
  output logic [3:0][7:0]  stg_addr
);

  logic [5:0]       first_word;
  logic [63:0]      staging_words;
  logic             initialize;
  logic [10:0]      unreserved;
  logic [2:0]       release_count;

  logic             centre_valid;
  logic             centre_load;
  logic [3:0]       centre_bank;
  logic [7:0]       centre_address;
  logic [1:0]       centre_lane;
  logic [5:0]       centre_entry;
  logic             centre_index;

  logic [3:0]       phase;
  logic [3:0]       read_valid;
  logic [3:0][1:0]  read_bank;
  logic [3:0][7:0]  read_address;
  logic [3:0]       read_release;
  logic [3:0][3:0]  station_hit;
  logic [15:0]      busy;
  logic [3:0]       read_retry;

  logic [15:0]      usable;
  logic [15:0][5:0] candidate;
  logic [15:0]      eligible;
  logic [15:0]      first_eligible;
  logic [15:0]      first_usable;
  logic [15:0]      staging_pick;
  logic [15:0]      load_pick;
  logic [15:0]      write_bank;
  logic [3:0]       pick_bank;
  logic [5:0]       pick_word;

  logic [3:0]       release_valid;
  logic [3:0][1:0]  release_bank;
  logic [3:0][5:0]  release_word;

  logic             write_valid;
  logic             notice_valid;
  logic [1:0]       notice_lane;
  logic [5:0]       notice_entry;
  logic             notice_index;
  logic [3:0]       notice_bank;
  logic [5:0]       notice_word;

  function automatic int bank_in_order(input int order);
    return order < 12 ? 4 * (order / 3) + 1 + order % 3 : 4 * (order - 12);
  endfunction

  // staging split
  // staging words are addresses H/4 to 255 of every bank, word w of a bank being address 192 + w.
  // a new split reaches the free lists a cycle late, from registers, since it spreads over every map bit
  always_ff @(posedge clk) begin
    first_word <= staging_start;
    initialize <= !rst_n || staging_start != first_word;
  end

  assign staging_words = {64{1'b1}} << first_word;

  // reservation count
  always_comb begin
    release_count = 3'd0;
    for (int group = 0; group < 4; group++) begin
      release_count = release_count + 3'(release_valid[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (initialize) begin
      unreserved <= {7'd64 - 7'(first_word), 4'd0};
    end else begin
      unreserved <= unreserved + 11'(release_count) - 11'(reserve_beats);
    end
  end

  assign staging_one = unreserved != 11'd0;
  assign staging_two = |unreserved[10:1];

  // centre register of the returned beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_load <= beat_load;
    write_data <= beat_data;
    centre_bank <= beat_bank;
    centre_address <= beat_address;
    centre_lane <= beat_lane;
    centre_entry <= beat_entry;
    centre_index <= beat_index;
  end

  // reads at the bank ports next edge, from the request stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end

  always_comb begin
    read_valid = '0;
    read_bank = '0;
    read_address = '0;
    read_release = '0;
    for (int group = 0; group < 4; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_valid[group] = read_valid[group] | (phase[(group + 5 - lane) % 4] & station_valid[lane]);
        read_bank[group] = read_bank[group] | ({2{phase[(group + 5 - lane) % 4]}} & station_bank[lane]);
        read_address[group] = read_address[group] | ({8{phase[(group + 5 - lane) % 4]}} & station_address[lane]);
        read_release[group] = read_release[group] | (phase[(group + 5 - lane) % 4] & station_release[lane]);
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_station_hit
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign station_hit[lane][bank] = station_valid[lane] & (station_bank[lane] == 2'(bank));
    end
  end

  always_comb begin
    busy = '0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        busy[bank] = busy[bank] | (phase[(bank / 4 + 5 - lane) % 4] & station_hit[lane][bank % 4]);
      end
    end
  end

  // free lists
  for (genvar bank = 0; bank < 16; bank++) begin : g_free
    logic bank_release;

    assign bank_release = release_valid[bank / 4] & (release_bank[bank / 4] == 2'(bank % 4));

    ept_free_list u_free_list (
      .clk           (clk),
      .rst_n         (rst_n),
      .initialize    (initialize),
      .staging_words (staging_words),
      .pick          (staging_pick[bank]),
      .release_valid (bank_release),
      .release_word  (release_word[bank / 4]),
      .usable        (usable[bank]),
      .candidate     (candidate[bank])
    );
  end

  // bank choice
  // a bank that no read uses if there is one, otherwise a read bank, whose read is then retried.
  // banks 1 to 3 of every group fill before the bank 0s, so that hot rows at slots 4m meet
  // the last free words in the banks they read
  assign eligible = usable & ~busy;

  always_comb begin
    first_eligible = '0;
    for (int order = 15; order >= 0; order--) begin
      if (eligible[bank_in_order(order)]) begin
        first_eligible = 16'd1 << bank_in_order(order);
      end
    end
  end

  always_comb begin
    first_usable = '0;
    for (int order = 15; order >= 0; order--) begin
      if (usable[bank_in_order(order)]) begin
        first_usable = 16'd1 << bank_in_order(order);
      end
    end
  end

  assign staging_pick = {16{centre_valid & ~centre_load}} & (|eligible ? first_eligible : first_usable);
  assign load_pick = {16{centre_valid & centre_load}} & (16'd1 << centre_bank);
  assign write_bank = staging_pick | load_pick;

  // the choice goes out from a register and selects the write at the banks' inputs a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= write_bank;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_write_address
    assign write_address[bank] = centre_load ? centre_address : {2'b11, candidate[bank]};
  end

  for (genvar group = 0; group < 4; group++) begin : g_retry
    assign read_retry[group] = |(busy[4*group +: 4] & write_bank[4*group +: 4]);
  end

  // releases, applied after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= read_valid & read_release & ~read_retry;
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= read_bank;
    for (int group = 0; group < 4; group++) begin
      release_word[group] <= read_address[group][5:0];
    end
  end

  // notice of the staged word
  always_comb begin
    pick_bank = '0;
    pick_word = '0;
    for (int bank = 0; bank < 16; bank++) begin
      pick_bank = pick_bank | ({4{staging_pick[bank]}} & 4'(bank));
      pick_word = pick_word | ({6{staging_pick[bank]}} & candidate[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      notice_valid <= 1'b0;
    end else begin
      write_valid <= centre_valid;
      notice_valid <= centre_valid & ~centre_load;
    end
  end

  always_ff @(posedge clk) begin
    notice_lane <= centre_lane;
    notice_entry <= centre_entry;
    notice_index <= centre_index;
    notice_bank <= pick_bank;
    notice_word <= pick_word;
  end

  // notices at the lanes' corners, sent once the word is in its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        stg_valid[lane] <= notice_valid & (notice_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      stg_entry[lane] <= notice_entry;
      stg_beat[lane] <= notice_index;
      stg_bank[lane] <= notice_bank;
      stg_addr[lane] <= {2'b11, notice_word};
    end
  end

  assign stager_busy = centre_valid | write_valid | notice_valid | (|stg_valid) | (|release_valid);

  // a staged beat always finds a free word, since its word was reserved before the request left
  assert property (@(posedge clk) disable iff (initialize) centre_valid && !centre_load |-> |usable);

  // a lane releases only staging words
  for (genvar group = 0; group < 4; group++) begin : g_release_check
    assert property (@(posedge clk) disable iff (initialize)
      read_valid[group] && read_release[group] |-> read_address[group] >= {2'b11, first_word});
  end

endmodule
