// Payload buffer of four banks with the link fill write path and its held fills.
module txe_payload (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              lnk_fill_valid,
  input  logic [9:0]        lnk_fill_tag,
  input  logic [511:0]      lnk_fill_data,
  output logic              lnk_fill_credit,
  output logic [3:0]        fn_valid,
  output logic [7:0]        fn_slot,
  input  logic [3:0]        read_request,
  output logic [3:0]        fill_bank_busy,
  input  logic [3:0]        read_enable,
  input  logic [3:0][7:0]   read_row,
  output logic [3:0][255:0] read_low,
  output logic [3:0][255:0] read_high
);

  // FILL PIN REGISTER
  logic         pin_valid;
  logic [9:0]   pin_tag;
  logic [3:0]   pin_bank;     // one-hot
  logic [511:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= lnk_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_tag  <= lnk_fill_tag;
    pin_bank <= 4'b0001 << lnk_fill_tag[1:0];
    pin_data <= lnk_fill_data;
  end

  // HELD FILLS
  // A fill leaves the pin register in its first cycle, written or queued, so the register loads
  // every cycle. A credit returns only after its fill is written, so at most 8 fills are on the
  // pins or in the engine, and the queue is never full while the pin register holds one.
  localparam int HELD = 8;

  logic [HELD-1:0]         head;              // one-hot
  logic [HELD-1:0]         tail;              // one-hot
  logic [3:0]              held_count;
  logic [3:0]              held_count_next;
  logic                    held_any;
  logic                    held_full;
  logic                    push;
  logic                    pop;
  logic [HELD-1:0][9:0]    held_tag;
  logic [HELD-1:0][511:0]  held_data;
  logic [HELD-1:0]         second;            // one-hot, the entry behind the head
  logic [9:0]              head_tag;
  logic [3:0]              head_bank;         // one-hot
  logic [9:0]              second_tag;
  logic [HELD:0]           data_source;       // one-hot, bit HELD is the pin register

  // The free entry at the tail copies every fill in the pin register, and push only moves the tail.
  for (genvar entry = 0; entry < HELD; entry++) begin : g_held
    logic         entry_clk;
    logic [9:0]   entry_tag;
    logic [511:0] entry_data;

    txe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tail[entry] && pin_valid && !held_full),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag  <= pin_tag;
      entry_data <= pin_data;
    end

    assign held_tag[entry]  = entry_tag;
    assign held_data[entry] = entry_data;
  end

  assign second = {head[HELD-2:0], head[HELD-1]};

  always_comb begin
    second_tag = '0;
    for (int entry = 0; entry < HELD; entry++) begin
      second_tag = second_tag | ({10{second[entry]}} & held_tag[entry]);
    end
  end

  // The head's tag and bank are kept in registers of their own, because the bank choice and the
  // notice start from them.
  always_ff @(posedge clk) begin
    if (held_count == 4'(pop)) begin
      head_tag  <= pin_tag;
      head_bank <= pin_bank;
    end else if (pop) begin
      head_tag  <= second_tag;
      head_bank <= 4'b0001 << second_tag[1:0];
    end
  end

  assign held_count_next = held_count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= HELD'(1);
      tail       <= HELD'(1);
      held_count  <= '0;
      held_any    <= 1'b0;
      held_full   <= 1'b0;
      data_source <= (HELD + 1)'(1) << HELD;
    end else begin
      if (push) tail <= {tail[HELD-2:0], tail[HELD-1]};
      if (pop)  head <= second;
      held_count <= held_count_next;
      held_any    <= held_count_next != '0;
      held_full   <= held_count_next == 4'(HELD);
      data_source <= (held_count_next != '0) ? {1'b0, pop ? second : head} : (HELD + 1)'(1) << HELD;
    end
  end

  // FILL SELECT
  // Fills are written in arrival order, so a held fill always goes before the pin register.
  logic         fill_valid;
  logic [9:0]   fill_tag;
  logic [511:0] fill_data;
  logic [7:0]   fill_row;
  logic [3:0]   fill_wants;
  logic         fill_write;

  assign fill_valid = held_any || pin_valid;
  assign fill_tag   = held_any ? head_tag : pin_tag;
  assign fill_row   = {fill_tag[9:8], fill_tag[7:2]};
  assign fill_wants = held_any ? head_bank : {4{pin_valid}} & pin_bank;

  // The wide data select has a one-hot source of its own, so that its load stays off held_any,
  // which starts the bank choice and the payload addresses.
  always_comb begin
    fill_data = {512{data_source[HELD]}} & pin_data;
    for (int entry = 0; entry < HELD; entry++) begin
      fill_data = fill_data | ({512{data_source[entry]}} & held_data[entry]);
    end
  end

  // BANK TURNS
  // The fill takes its bank unless a send lost that bank in the last cycle, so neither side waits
  // more than one cycle. The fill wins by default because a held fill delays every later fill and
  // its credit. The send arbiter sees only the fill's claim, which comes from flops.
  logic [3:0] send_lost;
  logic [3:0] fill_takes;

  assign fill_bank_busy = fill_wants & ~send_lost;
  assign fill_takes     = fill_wants & (~send_lost | ~read_request);
  assign fill_write     = |fill_takes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_lost <= '0;
    end else begin
      send_lost <= fill_takes & read_request;
    end
  end

  assign pop  = held_any && fill_write;
  assign push = pin_valid && (held_any || !fill_write);

  // FILL NOTICE AND CREDIT
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      fn_valid[port] = fill_write && (fill_tag[9:8] == 2'(port));
    end
  end

  assign fn_slot = fill_tag[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_fill_credit <= 1'b0;
    end else begin
      lnk_fill_credit <= fill_write;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_enable  = fill_takes[bank] || read_enable[bank];
    assign bank_address = fill_takes[bank] ? fill_row : read_row[bank];

    txe_sram_payload u_low (
      .clk          (clk),
      .chip_enable  (bank_enable),
      .write_enable (fill_takes[bank]),
      .address      (bank_address),
      .write_data   (fill_data[255:0]),
      .read_data    (read_low[bank])
    );

    txe_sram_payload u_high (
      .clk          (clk),
      .chip_enable  (bank_enable),
      .write_enable (fill_takes[bank]),
      .address      (bank_address),
      .write_data   (fill_data[511:256]),
      .read_data    (read_high[bank])
    );
  end

endmodule
