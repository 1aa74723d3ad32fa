// Payload slot pool of one port, a busy bitmap with a prefetched free slot.
module txe_slot_pool (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       alloc,           // takes the offered slot
  output logic       offer_valid,
  output logic [7:0] offer_slot,

  input  logic       release_valid,   // line released or dropped with its data
  input  logic [7:0] release_slot,
  input  logic       drain_valid,     // fill for a slot whose line has left
  input  logic [7:0] drain_slot
);

  logic [255:0] busy;
  logic [255:0] search;
  logic         search_found;
  logic [7:0]   search_slot;

  // SEARCH
  // The offer is withdrawn for the cycle after a take, until the bitmap shows that slot busy.
  assign search = ~busy;

  txe_line_find #(
    .WIDTH    (256),
    .CIRCULAR (1'b0)
  ) u_find (
    .hit     (search),
    .tag     ('0),
    .base    ('0),
    .found   (search_found),
    .index   (search_slot),
    .tag_out ()
  );

  // OFFER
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
