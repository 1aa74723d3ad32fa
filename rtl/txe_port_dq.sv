// Descriptor queue of one port: announce split, decision bits and port-reset flush.
module txe_port_dq #(
  parameter int LINES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_reset_n,      // port reset seen in core_clk

  // RECORDS
  input  logic        record_valid,
  input  logic [1:0]  record_kind,
  input  logic [39:0] record_line,
  input  logic [11:0] record_bytes_m1,
  output logic        dcr_pulse,

  // SPLIT
  input  logic        table_full,
  input  logic        table_empty,
  input  logic        slot_valid,
  input  logic [7:0]  slot,
  output logic        slot_take,
  output logic [1:0]  slot_bank,         // payload bank wanted for the next line
  output logic        alloc_valid,
  output logic [7:0]  alloc_slot,
  output logic [39:0] alloc_line,
  output logic        alloc_first,
  output logic        alloc_last,
  output logic [5:0]  alloc_last_bytes_m1,

  // ISSUE
  output logic        ir_valid,
  input  logic        ir_ready,
  output logic [7:0]  ir_slot,
  output logic [39:0] ir_line,

  // DECISIONS
  output logic        decision_valid,
  output logic        decision_commit,
  input  logic        decision_pop,

  // FLUSH
  output logic        flush,
  output logic        abort_event
);

  localparam int QUEUE_DEPTH    = 16;
  localparam int DECISION_DEPTH = LINES + QUEUE_DEPTH;
  localparam int DECISION_WIDTH = $clog2(DECISION_DEPTH + 1);
  localparam logic [9:0] WITHHOLD_LEVEL = 10'd768;

  logic announce;
  logic decision;

  assign announce = record_valid && record_kind == 2'b01;
  assign decision = record_valid && record_kind[1];

  // FLUSH STATE
  // The flush runs from the first cycle the port reset is seen until the reset is released and
  // the port holds no line and no announce.
  logic flush_hold;
  logic flush_start;
  logic queue_empty;

  assign flush       = !port_reset_n || flush_hold;
  assign flush_start = !port_reset_n && !flush_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_hold <= 1'b0;
    end else begin
      flush_hold <= flush && !(port_reset_n && table_empty && queue_empty && !announce);
    end
  end

  // ANNOUNCE QUEUE
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [39:0] queue_line [QUEUE_DEPTH];
  logic [11:0] queue_bytes_m1 [QUEUE_DEPTH];

  assign queue_empty = queue_count == 5'd0;
  assign queue_push  = announce && queue_count != 5'(QUEUE_DEPTH);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [39:0] entry_line;
    logic [11:0] entry_bytes_m1;

    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line     <= record_line;
      entry_bytes_m1 <= record_bytes_m1;
    end

    assign queue_line[e]     = entry_line;
    assign queue_bytes_m1[e] = entry_bytes_m1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 4'(queue_push);
      queue_read  <= queue_read + 4'(queue_pop);
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // SPLIT
  // The head announce is first loaded into the split registers, so a split uses registers only.
  // A split takes a slot and loads the issue register, and the line reaches the table one cycle
  // later through the allocation register.
  logic [QUEUE_DEPTH-1:0] head_select;
  logic [39:0]            head_line;
  logic [11:0]            head_bytes_m1;
  logic                   split_loaded;
  logic [5:0]             split_index;
  logic [5:0]             split_lines_m1;
  logic [5:0]             split_last_bytes_m1;
  logic [39:0]            split_line;
  logic                   split_last;
  logic                   drop;

  assign head_select = QUEUE_DEPTH'(1) << queue_read;

  always_comb begin
    head_line     = '0;
    head_bytes_m1 = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_line     = head_line | (queue_line[e] & {40{head_select[e]}});
      head_bytes_m1 = head_bytes_m1 | (queue_bytes_m1[e] & {12{head_select[e]}});
    end
  end

  assign split_last = split_index == split_lines_m1;
  assign slot_take  = split_loaded && !flush && !table_full && slot_valid && !ir_valid;

  // A flushed announce leaves only after its lines have left the table.
  assign drop        = flush && !queue_empty && table_empty;
  assign queue_pop   = (slot_take && split_last) || drop;
  assign abort_event = drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_loaded <= 1'b0;
      split_index  <= '0;
    end else if (drop || (slot_take && split_last)) begin
      split_loaded <= 1'b0;
      split_index  <= '0;
    end else if (slot_take) begin
      split_index  <= split_index + 6'd1;
    end else if (!split_loaded && !queue_empty && !flush) begin
      split_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!split_loaded) begin
      split_line          <= head_line;
      split_lines_m1      <= head_bytes_m1[11:6];
      split_last_bytes_m1 <= head_bytes_m1[5:0];
    end else if (slot_take) begin
      split_line <= split_line + 40'd1;
    end
  end

  // SLOT BANK
  // The wanted payload bank follows the low two bits of the version-table set fold of split_line,
  // so lines of one buffer step through the banks and buffers of different ports start at
  // unrelated banks. The first line of an announce is offered its slot in the cycle that loads it,
  // so it takes the bank of the line after the previous announce.
  function automatic logic [1:0] bank_fold(input logic [39:0] line);
    return line[1:0] ^ line[11:10] ^ line[21:20] ^ line[31:30];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_bank <= '0;
    end else if (slot_take) begin
      slot_bank <= bank_fold(split_line + 40'd1);
    end else if (!split_loaded && !queue_empty) begin
      slot_bank <= bank_fold(head_line);
    end
  end

  // ISSUE AND ALLOCATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid    <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      ir_valid    <= slot_take || (ir_valid && !ir_ready);
      alloc_valid <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      ir_slot             <= slot;
      ir_line             <= split_line;
      alloc_slot          <= slot;
      alloc_line          <= split_line;
      alloc_first         <= split_index == 6'd0;
      alloc_last          <= split_last;
      alloc_last_bytes_m1 <= split_last_bytes_m1;
    end
  end

  // DECISION COUNTS
  logic [7:0]  undecided;
  logic [9:0]  discard;
  logic        decision_apply;
  logic        decision_discard;
  logic [9:0]  discard_start;

  assign decision_apply   = decision && !flush_start && discard == 10'd0 && undecided != 8'd0;
  assign decision_discard = decision && !flush_start && discard != 10'd0;

  // At flush start every held undecided descriptor is dropped, so its decision is discarded later.
  assign discard_start = discard + 10'(undecided) + 10'(announce)
                       - 10'(decision && (discard != 10'd0 || undecided != 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undecided <= '0;
      discard   <= '0;
    end else if (flush_start) begin
      undecided <= '0;
      discard   <= discard_start;
    end else begin
      undecided <= undecided + 8'(announce && !flush) - 8'(decision_apply);
      discard   <= discard + 10'(announce && flush) - 10'(decision_discard);
    end
  end

  // DECISION BITS
  // A shift register keeps the oldest decision in bit 0.
  logic [DECISION_DEPTH-1:0] decision_bits;
  logic [DECISION_WIDTH-1:0] decision_count;
  logic [DECISION_WIDTH-1:0] decision_count_next;
  logic [DECISION_WIDTH-1:0] decision_slot;
  logic [DECISION_DEPTH-1:0] decision_write;

  // One-hot write position, which moves down by one when the oldest bit leaves in the same cycle.
  assign decision_slot  = decision_count - DECISION_WIDTH'(decision_pop);
  assign decision_write = decision_apply ? DECISION_DEPTH'(1) << decision_slot : '0;

  assign decision_count_next = decision_count + DECISION_WIDTH'(decision_apply) - DECISION_WIDTH'(decision_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || flush_start) begin
      decision_count <= '0;
      decision_valid <= 1'b0;
    end else begin
      decision_count <= decision_count_next;
      decision_valid <= decision_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < DECISION_DEPTH; b++) begin
      if (decision_write[b]) begin
        decision_bits[b] <= record_kind == 2'b10;
      end else if (decision_pop) begin
        decision_bits[b] <= b == DECISION_DEPTH - 1 ? 1'b0 : decision_bits[b+1];
      end
    end
  end

  assign decision_commit = decision_bits[0];

  // CREDITS
  logic       credit_split;
  logic       credit_drop;
  logic       credit_withhold;
  logic       credit_return;
  logic [4:0] withheld;

  assign credit_split    = slot_take && split_last;
  assign credit_drop     = drop && discard < WITHHOLD_LEVEL;
  assign credit_withhold = drop && discard >= WITHHOLD_LEVEL;
  assign credit_return   = !credit_split && !drop && withheld != 5'd0 && discard < WITHHOLD_LEVEL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withheld  <= '0;
      dcr_pulse <= 1'b0;
    end else begin
      withheld  <= withheld + 5'(credit_withhold) - 5'(credit_return);
      dcr_pulse <= credit_split || credit_drop || credit_return;
    end
  end

endmodule
