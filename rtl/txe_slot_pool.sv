// Payload slot pool of one port, a busy bitmap with a prefetched free slot.
module txe_slot_pool (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] prefer_bank,     // payload bank wanted for the next line
  input  logic       alloc,           // takes the offered slot
  output logic       offer_valid,
  output logic [7:0] offer_slot,

  input  logic       release_valid,   // line released or dropped with its data
  input  logic [7:0] release_slot,
  input  logic       drain_valid,     // fill for a slot whose line has left
  input  logic [7:0] drain_slot
);

  logic [255:0] busy;

  // SEARCH
  // Each payload bank (slot bits 1:0) has its own search, and the offer comes from the wanted
  // bank when it has a free slot. A port's lines then spread over the banks, so its reads and
  // fills do not queue behind each other or behind other ports on one bank.
  logic [3:0]      bank_found;
  logic [3:0][5:0] bank_row;
  logic            search_found;
  logic [7:0]      search_slot;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [63:0] free;

    for (genvar r = 0; r < 64; r++) begin : g_row
      assign free[r] = !busy[4*r + b];
    end

    txe_line_find #(
      .WIDTH    (64),
      .CIRCULAR (1'b0)
    ) u_find (
      .hit     (free),
      .tag     ('0),
      .base    ('0),
      .found   (bank_found[b]),
      .index   (bank_row[b]),
      .tag_out ()
    );
  end

  // Other banks are tried in order after the wanted one.
  assign search_found = |bank_found;

  always_comb begin
    logic [1:0] bank;
    search_slot = '0;
    for (int step = 3; step >= 0; step--) begin
      bank = prefer_bank + 2'(step);
      if (bank_found[bank]) begin
        search_slot = {bank_row[bank], bank};
      end
    end
  end

  // OFFER
  // The offer is withdrawn for the cycle after a take, until the bitmap shows that slot busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_slot  <= '0;
    end else begin
      offer_valid <= search_found && !alloc;
      offer_slot  <= search_slot;
    end
  end

  // BITMAP
  logic [255:0] take_mask;
  logic [255:0] release_mask;
  logic [255:0] drain_mask;

  assign take_mask    = alloc ? 256'(1) << offer_slot : '0;
  assign release_mask = release_valid ? 256'(1) << release_slot : '0;
  assign drain_mask   = drain_valid ? 256'(1) << drain_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~release_mask & ~drain_mask) | take_mask;
    end
  end

endmodule
