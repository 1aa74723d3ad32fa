// Circular queue with a registered room flag and a write that waits for neither push nor pop.
module txe_vtab_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,  // a power of two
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

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER:0]            count;
  logic [POINTER:0]            count_next;
  logic                        full;

  // ENTRIES
  // The free entry at the write pointer takes push_data every cycle, and push only moves the pointer.
  // This keeps push and pop, which arrive late from the arbiters, off the wide data enables. A full
  // queue never sees a push because room is low.
  always_ff @(posedge core_clk) begin
    if (!full) entry[write_pointer] <= push_data;
  end

  assign head = entry[read_pointer];

  // POINTERS AND FLAGS
  assign count_next = count + (POINTER+1)'(push) - (POINTER+1)'(pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      full          <= 1'b0;
      head_valid    <= 1'b0;
      room          <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
      count      <= count_next;
      full       <= count_next == (POINTER+1)'(DEPTH);
      head_valid <= count_next != '0;
      room       <= count_next < (POINTER+1)'(DEPTH - SPARE);
    end
  end

endmodule
