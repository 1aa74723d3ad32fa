// Port FIFO from core_clk to port_clk, 263-bit words with Gray pointers.
module txe_async_fifo #(
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = ADDR_WIDTH + 1
) (
  // WRITE SIDE (core_clk)
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_flush,
  input  logic                     scan_en,
  input  logic                     write_valid,
  input  logic [262:0]             write_word,
  output logic [POINTER_WIDTH-1:0] write_used,

  // READ SIDE (port_clk)
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_pop,
  output logic [POINTER_WIDTH-1:0] read_count,
  output logic [262:0]             read_word,
  output logic                     read_last_any
);

  localparam int LAST_BIT = 261;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] value;
    value[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int b = POINTER_WIDTH - 2; b >= 0; b--) begin
      value[b] = value[b+1] ^ gray[b];
    end
    return value;
  endfunction

  logic [262:0]             words [DEPTH];
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;

  // WRITE CLEAR
  // After a core reset the write pointer clears four cycles late. The read side learns of the
  // reset through its own synchronizer and must have stopped reading before the pointers meet.
  logic [3:0] reset_delay;
  logic       write_clear;
  logic       write_enable;

  always_ff @(posedge write_clk) begin
    reset_delay <= {reset_delay[2:0], write_rst_n};
  end

  assign write_clear  = !reset_delay[3] || write_flush;
  assign write_enable = write_valid && !write_clear;

  // WRITE POINTER
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  // WORDS
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic         word_clk;
    logic [262:0] word;

    txe_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_word;
    end

    assign words[w] = word;
  end

  // READ POINTER INTO WRITE SIDE
  logic [POINTER_WIDTH-1:0] read_gray_sync;

  txe_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign write_used = write_binary - from_gray(read_gray_sync);

  // WRITE POINTER INTO READ SIDE
  logic [POINTER_WIDTH-1:0] write_gray_sync;

  txe_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // READ POINTER
  // The data bits are selected by a one-hot copy of the pointer. The framer steers on the 7
  // metadata bits, so they get their own small mux from the binary pointer and stay clear of the
  // wide select tree.
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (read_pop) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // READ PORT
  logic [ADDR_WIDTH-1:0] offset [DEPTH];
  logic [6:0]            word_meta [DEPTH];
  logic [255:0]          read_data;

  assign read_count = from_gray(write_gray_sync) - read_binary;

  always_comb begin
    read_data = '0;
    for (int w = 0; w < DEPTH; w++) begin
      read_data = read_data | (words[w][255:0] & {256{read_select[w]}});
      word_meta[w] = words[w][262:256];
    end
  end

  assign read_word = {word_meta[read_binary[ADDR_WIDTH-1:0]], read_data};

  always_comb begin
    read_last_any = 1'b0;
    for (int w = 0; w < DEPTH; w++) begin
      offset[w] = ADDR_WIDTH'(w) - read_binary[ADDR_WIDTH-1:0];
      if ({1'b0, offset[w]} < read_count && words[w][LAST_BIT]) begin
        read_last_any = 1'b1;
      end
    end
  end

endmodule
