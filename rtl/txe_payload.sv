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
  output logic [3:0][7:0]   fn_slot,
  output logic [7:0]        held_valid,
  output logic [7:0][9:0]   held_tag,
  output logic [7:0]        held_written,
  input  logic [3:0]        read_request,
  input  logic [3:0]        read_fresh,
  input  logic [3:0]        read_owed,
  input  logic [3:0]        claim_next,
  output logic [3:0]        fill_bank_busy,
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
  // A fill leaves the pin register in its first cycle, written or held, so the register loads every
  // cycle. A credit returns only after its fill is written, so at most 8 fills are on the pins or in
  // the engine, and a free entry is always there for the fill in the pin register.
  localparam int HELD = 8;

  logic [HELD-1:0]            held_valid_next;
  logic [HELD-1:0][HELD-1:0]  older;          // older[e][f]: f came before e
  logic [HELD-1:0][HELD-1:0]  older_next;
  logic [HELD-1:0]            free_entry;     // one-hot, loads the pin register's fill
  logic [HELD-1:0]            free_next;
  logic [HELD-1:0][3:0]       held_bank;      // one-hot
  logic [HELD-1:0][511:0]     held_data;
  logic [HELD-1:0][3:0]       bank_next;
  logic                       push;
  logic [HELD-1:0]            written;

  // Each entry loads its two halves through clock gates of their own, with enables from flops of
  // their own. The low halves are written to the north payload row and the high halves to the south
  // row, and one gate would spread its clock and enable over both. The enables equal the free entry
  // and the pin register's valid of the next cycle.
  logic [HELD-1:0] load_low;
  logic [HELD-1:0] load_high;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_low <= '0;
    end else begin
      load_low <= free_next & {HELD{lnk_fill_valid}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_high <= '0;
    end else begin
      load_high <= free_next & {HELD{lnk_fill_valid}};
    end
  end

  for (genvar entry = 0; entry < HELD; entry++) begin : g_held
    logic         low_clk;
    logic         high_clk;
    logic [9:0]   entry_tag;
    logic [3:0]   entry_bank;
    logic [255:0] entry_low;
    logic [255:0] entry_high;

    txe_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (load_low[entry]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    txe_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (load_high[entry]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      entry_tag  <= pin_tag;
      entry_bank <= pin_bank;
      entry_low  <= pin_data[255:0];
    end

    always_ff @(posedge high_clk) begin
      entry_high <= pin_data[511:256];
    end

    assign held_tag[entry]  = entry_tag;
    assign held_bank[entry] = entry_bank;
    assign held_data[entry] = {entry_high, entry_low};
  end

  // FILL SELECT
  // Every fill is noticed from the pin register, so the order of writes matters only within a bank.
  // The held fill to offer is the oldest whose bank no owed send claims in that cycle, or the oldest
  // of all when every one of them waits for a send. The pin register's fill is written beside it when no
  // held fill shares its bank and its bank is free, so a fill never passes an older fill of its own
  // bank, held fills drain while the link fills in every cycle, and a fill yielding its bank to a send
  // does not cost a write cycle. The pick and both offers are decided a cycle ahead and kept in
  // flops, so that the bank enables, addresses and wide write data follow from flops.
  logic [HELD-1:0] pick;                // one-hot
  logic [9:0]      pick_tag;
  logic [3:0]      pick_bank;           // one-hot
  logic            offer_pick;
  logic            offer_pin;
  logic [3:0]      pick_wants;
  logic [3:0]      pin_wants;
  logic [3:0]      fill_wants;
  logic [3:0]      fill_takes;
  logic            pick_write;
  logic            pin_write;

  assign pick_wants = {4{offer_pick}} & pick_bank;
  assign pin_wants  = {4{offer_pin}} & pin_bank;
  assign fill_wants = pick_wants | pin_wants;

  // BANK TURNS
  // A fill takes its bank unless a fresh send request wants it, because that line has no spare cycle
  // to its FIFO, or a send that has lost the bank to a fill is owed it. A fill that yields is held
  // and written beside a later fill. The send arbiter sees only the claims from flops and lets fresh
  // and owed requests past them, which keeps the grant off this logic.
  logic [3:0] send_first;

  assign send_first     = read_fresh | read_owed;
  assign fill_bank_busy = fill_wants;
  assign fill_takes     = fill_wants & ~send_first;
  assign pick_write     = |(fill_takes & pick_wants);
  assign pin_write      = |(fill_takes & pin_wants);

  // NEXT HELD STATE
  assign written = pick_write ? pick : '0;
  assign push    = pin_valid && !pin_write;

  always_comb begin
    held_valid_next = (held_valid & ~written) | ({HELD{push}} & free_entry);
    for (int entry = 0; entry < HELD; entry++) begin
      bank_next[entry] = (push && free_entry[entry]) ? pin_bank : held_bank[entry];
      for (int other = 0; other < HELD; other++) begin
        if (push && free_entry[entry]) begin
          older_next[entry][other] = held_valid[other] && !written[other];
        end else begin
          older_next[entry][other] = older[entry][other] && !(push && free_entry[other]);
        end
      end
    end
  end

  always_comb begin
    free_next = '0;
    for (int entry = HELD - 1; entry >= 0; entry--) begin
      if (!held_valid_next[entry]) begin
        free_next = HELD'(1) << entry;
      end
    end
  end

  // NEXT PICK
  logic [HELD-1:0] ready_next;
  logic [HELD-1:0] candidate;
  logic [HELD-1:0] pick_next;
  logic [9:0]      pick_tag_next;
  logic [3:0]      pick_bank_next;

  always_comb begin
    for (int entry = 0; entry < HELD; entry++) begin
      ready_next[entry] = held_valid_next[entry] && !(|(bank_next[entry] & claim_next));
    end
    candidate = (|ready_next) ? ready_next : held_valid_next;
    pick_tag_next  = '0;
    pick_bank_next = '0;
    for (int entry = 0; entry < HELD; entry++) begin
      pick_next[entry] = candidate[entry] && !(|(candidate & older_next[entry]));
      if (pick_next[entry]) begin
        pick_tag_next  = (push && free_entry[entry]) ? pin_tag : held_tag[entry];
        pick_bank_next = bank_next[entry];
      end
    end
  end

  // NEXT OFFERS
  // The fill now on the pins is in the pin register in the next cycle. It is offered when no held
  // fill is left on its bank, which also keeps it off the pick's bank.
  logic [3:0] pin_bank_next;            // one-hot
  logic       pin_free_next;
  logic [3:0] held_banks_next;
  logic       pin_clear_next;
  logic       held_any_next;
  logic       pick_free_next;
  logic       offer_pin_next;

  always_comb begin
    held_banks_next = '0;
    for (int entry = 0; entry < HELD; entry++) begin
      held_banks_next = held_banks_next | ({4{held_valid_next[entry]}} & bank_next[entry]);
    end
  end

  assign pin_bank_next  = 4'b0001 << lnk_fill_tag[1:0];
  assign pin_free_next  = lnk_fill_valid && !(|(pin_bank_next & claim_next));
  assign pin_clear_next = !(|(pin_bank_next & held_banks_next));
  assign held_any_next  = |held_valid_next;
  assign pick_free_next = |ready_next;
  assign offer_pin_next = lnk_fill_valid && pin_clear_next && (!held_any_next || pin_free_next);

  // Kept, so that synthesis does not take the pick for one of the write data selects below, which
  // would pull that select away from its payload row.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      older      <= '0;
      free_entry <= HELD'(1);
      pick       <= '0;
      offer_pick <= 1'b0;
      offer_pin  <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      older      <= older_next;
      free_entry <= free_next;
      pick       <= pick_next;
      offer_pick <= held_any_next && (pick_free_next || !pin_free_next);
      offer_pin  <= offer_pin_next;
    end
  end

  always_ff @(posedge clk) begin
    pick_tag  <= pick_tag_next;
    pick_bank <= pick_bank_next;
  end

  // FILL NOTICES
  // A fill is noticed in its cycle in the pin register, whether it is written then or held. The send
  // unit holds back a read of a slot whose fill is still held, so a notice may run ahead of its write.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      fn_valid[port] = pin_valid && (pin_tag[9:8] == 2'(port));
      fn_slot[port]  = pin_tag[7:0];
    end
  end

  assign held_written = written;

  // FILL CREDITS
  // The credit wire returns one credit per cycle. The second credit of a cycle with two writes is
  // owed and goes out in a later cycle, so the credits in the link, the fills in flight, the held
  // fills and the owed credits always add up to 8.
  logic [3:0] credit_owed;
  logic [3:0] credit_due;

  assign credit_due = credit_owed + 4'(pick_write) + 4'(pin_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_fill_credit <= 1'b0;
      credit_owed     <= '0;
    end else begin
      lnk_fill_credit <= (credit_due != 4'd0);
      credit_owed     <= (credit_due != 4'd0) ? credit_due - 4'd1 : 4'd0;
    end
  end

  // WRITE DATA SELECTS
  // Each macro's write data multiplexer has its own copy of the pin select, and each row its own copy
  // of the pick, so that every select flop drives 256 loads beside its macros, and the two rows are
  // far apart. The copies are kept through synthesis, which would otherwise merge equal flops.
  logic [3:0]      pin_select_low;       // per bank
  logic [3:0]      pin_select_high;
  logic [HELD-1:0] pick_select_low;      // one-hot
  logic [HELD-1:0] pick_select_high;
  logic [255:0]    pick_low;
  logic [255:0]    pick_high;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_select_low  <= '0;
      pick_select_low <= '0;
    end else begin
      pin_select_low  <= {4{offer_pin_next}} & pin_bank_next;
      pick_select_low <= pick_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_select_high  <= '0;
      pick_select_high <= '0;
    end else begin
      pin_select_high  <= {4{offer_pin_next}} & pin_bank_next;
      pick_select_high <= pick_next;
    end
  end

  always_comb begin
    pick_low  = '0;
    pick_high = '0;
    for (int entry = 0; entry < HELD; entry++) begin
      pick_low  = pick_low | ({256{pick_select_low[entry]}} & held_data[entry][255:0]);
      pick_high = pick_high | ({256{pick_select_high[entry]}} & held_data[entry][511:256]);
    end
  end

  // BANKS
  // A bank is written with the pin register's fill when it claims the bank, and otherwise with the
  // held fill on offer. A fill or a send request on the bank always makes an access, so the chip
  // enable is taken from them ahead of the grant.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         bank_enable;
    logic [7:0]   bank_address;
    logic [7:0]   fill_row;
    logic [255:0] fill_low;
    logic [255:0] fill_high;

    assign fill_row     = pin_wants[bank] ? {pin_tag[9:8], pin_tag[7:2]} : {pick_tag[9:8], pick_tag[7:2]};
    assign fill_low     = pin_select_low[bank] ? pin_data[255:0] : pick_low;
    assign fill_high    = pin_select_high[bank] ? pin_data[511:256] : pick_high;
    assign bank_enable  = fill_wants[bank] || read_request[bank];
    assign bank_address = fill_takes[bank] ? fill_row : read_row[bank];

    txe_sram_payload u_low (
      .clk          (clk),
      .chip_enable  (bank_enable),
      .write_enable (fill_takes[bank]),
      .address      (bank_address),
      .write_data   (fill_low),
      .read_data    (read_low[bank])
    );

    txe_sram_payload u_high (
      .clk          (clk),
      .chip_enable  (bank_enable),
      .write_enable (fill_takes[bank]),
      .address      (bank_address),
      .write_data   (fill_high),
      .read_data    (read_high[bank])
    );
  end

endmodule
