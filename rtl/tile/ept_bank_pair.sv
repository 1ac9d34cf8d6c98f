module ept_bank_pair (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      read_hit,
  input  logic [7:0]      read_address,
  input  logic [1:0][7:0] write_address,
  input  logic [127:0]    write_data,
  input  logic [1:0]      write_select,

  output logic [127:0]    read_data
);

  logic [1:0]        port_read;
  logic [7:0]        port_read_address;
  logic [1:0][7:0]   port_write_address;
  logic [127:0]      port_write_data;
  logic [1:0]        bank_enable;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_data;
  logic              upper_read;

  // bank port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read <= 2'b00;
    end else begin
      port_read <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    port_read_address <= read_address;
    port_write_address <= write_address;
    port_write_data <= write_data;
  end

  // staging write select
  // the stager's choice arrives from its own register in this cycle and takes the bank from a read,
  // which the group answers with a retry
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_enable[bank] = port_read[bank] | write_select[bank];
    assign bank_address[bank] = write_select[bank] ? port_write_address[bank] : port_read_address;

    ept_sram_gated u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (write_select[bank]),
      .address    (bank_address[bank]),
      .write_data (port_write_data),
      .read_data  (bank_data[bank])
    );
  end

  // pair select and bank output register
  always_ff @(posedge clk) begin
    upper_read <= port_read[1] & ~write_select[1];
  end

  always_ff @(posedge clk) begin
    read_data <= upper_read ? bank_data[1] : bank_data[0];
  end

  // checks
  // An idle bank gets no clock edge and keeps its last word, so the bank output register must
  // take a read's word at the edge right after the bank's read edge, as the bank's enable shows.
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    bank_output_after_read: assert property (@(posedge clk) disable iff (!rst_n)
      $past(port_read[bank] && !write_select[bank], 2)
      |-> $past(bank_enable[bank] && !write_select[bank], 2) && read_data === $past(bank_data[bank]));
  end

endmodule
