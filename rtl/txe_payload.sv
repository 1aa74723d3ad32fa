// Payload buffer of four banks with the link fill write path.
module txe_payload (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lnk_fill_valid,
  input  logic [9:0]        lnk_fill_tag,
  input  logic [511:0]      lnk_fill_data,
  output logic              lnk_fill_credit,
  output logic [3:0]        fn_valid,
  output logic [7:0]        fn_slot,
  output logic [3:0]        fill_bank_busy,
  input  logic [3:0]        read_enable,
  input  logic [3:0][7:0]   read_row,
  output logic [3:0][255:0] read_low,
  output logic [3:0][255:0] read_high
);

  // FILL PIN REGISTER
  logic         fill_valid;
  logic [9:0]   fill_tag;
  logic [511:0] fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= lnk_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_tag  <= lnk_fill_tag;
    fill_data <= lnk_fill_data;
  end

  // FILL NOTICE AND CREDIT
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      fn_valid[port] = fill_valid && (fill_tag[9:8] == 2'(port));
    end
  end

  assign fn_slot = fill_tag[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_fill_credit <= 1'b0;
    end else begin
      lnk_fill_credit <= fill_valid;
    end
  end

  // BANKS
  logic [7:0] fill_row;

  assign fill_row = {fill_tag[9:8], fill_tag[7:2]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_enable;
    logic [7:0] bank_address;

    // The fill owns its bank in the pin register cycle, so the send arbiter never grants it.
    assign fill_bank_busy[bank] = fill_valid && (fill_tag[1:0] == 2'(bank));
    assign bank_enable          = fill_bank_busy[bank] || read_enable[bank];
    assign bank_address         = fill_bank_busy[bank] ? fill_row : read_row[bank];

    txe_sram_payload u_low (
      .clk          (clk),
      .chip_enable  (bank_enable),
      .write_enable (fill_bank_busy[bank]),
      .address      (bank_address),
      .write_data   (fill_data[255:0]),
      .read_data    (read_low[bank])
    );

    txe_sram_payload u_high (
      .clk          (clk),
      .chip_enable  (bank_enable),
      .write_enable (fill_bank_busy[bank]),
      .address      (bank_address),
      .write_data   (fill_data[511:256]),
      .read_data    (read_high[bank])
    );
  end

endmodule
