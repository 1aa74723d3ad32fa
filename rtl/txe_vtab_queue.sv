// Shift-register queue with its head in a flop and a registered room flag.
module txe_vtab_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int SPARE = 0   // entries kept free for a push still in a pin register
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic             room
);

  logic [DEPTH-1:0]            filled;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            shifted_filled;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_entry;
  logic [DEPTH-1:0]            write_here;
  logic [DEPTH-1:0]            filled_next;

  // SHIFT AND WRITE
  always_comb begin
    shifted_filled = pop ? (filled >> 1) : filled;
    shifted_entry  = pop ? (entry >> WIDTH) : entry;
    write_here     = {DEPTH{push}} & ~shifted_filled & {shifted_filled[DEPTH-2:0], 1'b1};
    filled_next    = shifted_filled | write_here;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filled <= '0;
      room   <= 1'b0;
    end else begin
      filled <= filled_next;
      room   <= !filled_next[DEPTH-1-SPARE];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++)
      entry[i] <= write_here[i] ? push_data : shifted_entry[i];
  end

  assign head       = entry[0];
  assign head_valid = filled[0];

endmodule
