// Line read issue: port queues, offer selection, bank requests and the link read queue.
module txe_issue (
  input  logic             core_clk,
  input  logic             rst_n,

  // Line requests per port
  input  logic [3:0]       ir_valid,
  output logic [3:0]       ir_ready,
  input  logic [3:0][7:0]  ir_slot,
  input  logic [3:0][39:0] ir_line,

  // Recall requests from txe_recall
  input  logic             rc_valid,
  output logic             rc_ready,
  input  logic [1:0]       rc_port,
  input  logic [7:0]       rc_slot,
  input  logic [39:0]      rc_line,
  input  logic [9:0]       rc_set,
  input  logic             rc_way,

  // Bank request to txe_vtab
  output logic             iq_valid,
  input  logic             iq_grant,
  output logic             iq_urgent,
  output logic             iq_recall,
  output logic [1:0]       iq_port,
  output logic [7:0]       iq_slot,
  output logic [9:0]       iq_set,
  output logic [8:0]       iq_tag,
  output logic             iq_way,
  input  logic             iq_snp_valid,   // the snoop took a bank in the last cycle
  input  logic [2:0]       iq_snp_bank,
  input  logic             iq_snp_held,    // and that bank in the two cycles before

  // Link read pins
  output logic             lnk_rd_valid,
  input  logic             lnk_rd_ready,
  output logic [45:0]      lnk_rd_addr,
  output logic [9:0]       lnk_rd_tag,

  output logic             ev_fetch
);

  function automatic logic [3:0] pick_from(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] grant;
    grant = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(i) + start]) grant = 4'd1 << (2'(i) + start);
    end
    return grant;
  endfunction

  // LINE REQUEST QUEUES
  logic [3:0][7:0]  line_head_slot;
  logic [3:0][39:0] line_head_line;
  logic [3:0][9:0]  line_head_set;
  logic [3:0]       line_head_valid;
  logic [3:0]       line_take;

  for (genvar p = 0; p < 4; p++) begin : g_line
    txe_vtab_queue #(.WIDTH(48), .DEPTH(2)) u_line_queue (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .push       (ir_valid[p] & ir_ready[p]),
      .push_data  ({ir_slot[p], ir_line[p]}),
      .pop        (line_take[p]),
      .head       ({line_head_slot[p], line_head_line[p]}),
      .head_valid (line_head_valid[p]),
      .room       (ir_ready[p])
    );
    assign line_head_set[p] = line_head_line[p][9:0] ^ line_head_line[p][19:10] ^
                              line_head_line[p][29:20] ^ line_head_line[p][39:30];
  end

  // RECALL REGISTER
  // A recall is taken only into an empty register, which keeps iq_grant out of txe_recall. Recalls
  // back to back therefore issue every other cycle, and lines fill the cycles between.
  logic        recall_valid;
  logic [1:0]  recall_port;
  logic [7:0]  recall_slot;
  logic [39:0] recall_line;
  logic [9:0]  recall_set;
  logic        recall_way;
  logic        recall_take;

  assign rc_ready = !recall_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recall_valid <= 1'b0;
    end else begin
      recall_valid <= (rc_valid & rc_ready) | (recall_valid & !recall_take);
    end
    if (!recall_valid) begin
      recall_port <= rc_port;
      recall_slot <= rc_slot;
      recall_line <= rc_line;
      recall_set  <= rc_set;
      recall_way  <= rc_way;
    end
  end

  // CANDIDATES
  // Entries 0 to 3 are the port queue heads and entry 4 is the recall. A recall on the rc_ pins
  // counts in the cycle it is taken, so it can be offered in the next.
  typedef struct packed {
    logic        recall;
    logic [1:0]  port;
    logic [7:0]  slot;
    logic [39:0] line;
    logic [9:0]  set;
    logic        way;
  } request_t;

  request_t [4:0]  candidate;
  logic [4:0]      candidate_valid;
  logic [4:0]      candidate_held;      // in the queue heads or the recall register
  logic [4:0][2:0] candidate_bank;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate[p].recall = 1'b0;
      candidate[p].port   = 2'(p);
      candidate[p].slot   = line_head_slot[p];
      candidate[p].line   = line_head_line[p];
      candidate[p].set    = line_head_set[p];
      candidate[p].way    = 1'b0;
    end
    candidate[4].recall = 1'b1;
    candidate[4].port   = recall_valid ? recall_port : rc_port;
    candidate[4].slot   = recall_valid ? recall_slot : rc_slot;
    candidate[4].line   = recall_valid ? recall_line : rc_line;
    candidate[4].set    = recall_valid ? recall_set : rc_set;
    candidate[4].way    = recall_valid ? recall_way : rc_way;

    candidate_valid = {recall_valid | rc_valid, line_head_valid};
    candidate_held  = {recall_valid, line_head_valid};
    for (int c = 0; c < 5; c++) candidate_bank[c] = candidate[c].set[2:0];
  end

  // SNOOP LOSSES
  // A waiting candidate loses a cycle whenever the snoop takes its bank, whether it is offered or
  // not. The version table reports the snoop's bank a cycle late, so the loss is counted in the
  // next cycle against a candidate that was already waiting then. Four losses make it urgent.
  logic [4:0]      offer;               // one-hot, the candidate offered now
  logic [4:0]      granted;
  logic [4:0]      waited;              // waiting in the last cycle and not granted
  logic [4:0]      snooped;
  logic [4:0]      skipped;             // on a bank that the snoop holds
  logic [4:0]      urgent_next;
  logic [4:0][2:0] snoop_losses;

  assign granted     = iq_grant ? offer : 5'd0;
  assign line_take   = granted[3:0];
  assign recall_take = granted[4];

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      snooped[c]     = waited[c] & iq_snp_valid & (candidate_bank[c] == iq_snp_bank);
      skipped[c]     = iq_snp_held & (candidate_bank[c] == iq_snp_bank);
      urgent_next[c] = snoop_losses[c][2] | (snoop_losses[c] == 3'd3 & snooped[c]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waited       <= 5'd0;
      snoop_losses <= '0;
    end else begin
      waited <= candidate_held & ~granted;
      for (int c = 0; c < 5; c++) begin
        if (granted[c] | !candidate_held[c])        snoop_losses[c] <= 3'd0;
        else if (snooped[c] & !snoop_losses[c][2]) snoop_losses[c] <= snoop_losses[c] + 3'd1;
      end
    end
  end

  // OFFER SELECTION
  // The next offer is chosen a cycle ahead, once for a grant of the current offer and once without,
  // and iq_grant only picks between the two, so the iq_ outputs come straight from flops. A granted
  // candidate sits out one cycle, because the entry behind its queue head is not visible here.
  // Order: urgent, then off a bank that the snoop has taken in each of the last three cycles, then
  // the rest, with the recall first and the ports round robin within each. Avoiding the bank of the
  // last snoop alone kept candidates waiting under spread snoops until they turned urgent.
  function automatic logic [4:0] choose(input logic [4:0] eligible, input logic [4:0] urgent,
                                        input logic [4:0] skip, input logic [1:0] start);
    logic [4:0] field;
    if (|(eligible & urgent))      field = eligible & urgent;
    else if (|(eligible & ~skip))  field = eligible & ~skip;
    else                           field = eligible;
    if (field[4]) return 5'b10000;
    return {1'b0, pick_from(field[3:0], start)};
  endfunction

  logic [1:0] line_pointer;
  logic [1:0] moved_pointer;
  logic [4:0] choice_kept;
  logic [4:0] choice_moved;
  request_t   request_kept;
  request_t   request_moved;
  request_t   offer_request;
  logic       offer_valid;
  logic       offer_urgent;

  always_comb begin
    moved_pointer = line_pointer;
    for (int p = 0; p < 4; p++) begin
      if (offer[p]) moved_pointer = 2'(p) + 2'd1;
    end
    choice_kept  = choose(candidate_valid, urgent_next, skipped, line_pointer);
    choice_moved = choose(candidate_valid & ~offer, urgent_next, skipped, moved_pointer);

    request_kept  = '0;
    request_moved = '0;
    for (int c = 0; c < 5; c++) begin
      if (choice_kept[c])  request_kept  = request_kept | candidate[c];
      if (choice_moved[c]) request_moved = request_moved | candidate[c];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offer        <= 5'd0;
      offer_valid  <= 1'b0;
      offer_urgent <= 1'b0;
      line_pointer <= 2'd0;
    end else if (iq_grant) begin
      offer        <= choice_moved;
      offer_valid  <= |choice_moved;
      offer_urgent <= |(choice_moved & urgent_next);
      if (!offer[4]) line_pointer <= moved_pointer;
    end else begin
      offer        <= choice_kept;
      offer_valid  <= |choice_kept;
      offer_urgent <= |(choice_kept & urgent_next);
    end
    offer_request <= iq_grant ? request_moved : request_kept;
  end

  // BANK REQUEST
  // A read is counted from its grant until it leaves the pins, so the link queue never overflows.
  logic       read_room;
  logic [2:0] read_count;
  logic [2:0] read_count_next;
  logic       read_leaves;

  assign iq_valid  = offer_valid & read_room;
  assign iq_urgent = offer_urgent;
  assign iq_recall = offer_request.recall;
  assign iq_port   = offer_request.port;
  assign iq_slot   = offer_request.slot;
  assign iq_set    = offer_request.set;
  assign iq_tag    = offer_request.line[18:10];
  assign iq_way    = offer_request.way;

  assign read_leaves     = lnk_rd_valid & lnk_rd_ready;
  assign read_count_next = read_count + {2'd0, iq_grant} - {2'd0, read_leaves};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_count <= 3'd0;
      read_room  <= 1'b0;
    end else begin
      read_count <= read_count_next;
      read_room  <= read_count_next != 3'd4;
    end
  end

  // BANK OPERATION DELAY
  // The read waits until its bank write, so a snoop accepted after the read leaves is always applied after it.
  logic        bank_read_valid;
  logic        bank_read_recall;
  logic [9:0]  bank_read_tag;
  logic [39:0] bank_read_line;
  logic        bank_write_valid;
  logic        bank_write_recall;
  logic [9:0]  bank_write_tag;
  logic [39:0] bank_write_line;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_read_valid  <= 1'b0;
      bank_write_valid <= 1'b0;
    end else begin
      bank_read_valid  <= iq_grant;
      bank_write_valid <= bank_read_valid;
    end
    if (iq_grant) begin
      bank_read_recall <= offer_request.recall;
      bank_read_tag    <= {offer_request.port, offer_request.slot};
      bank_read_line   <= offer_request.line;
    end
    if (bank_read_valid) begin
      bank_write_recall <= bank_read_recall;
      bank_write_tag    <= bank_read_tag;
      bank_write_line   <= bank_read_line;
    end
  end

  // LINK READ QUEUE
  // lnk_rd_ready advances the queue in its own cycle. Registering it first would either repeat a
  // read or halve the read rate, so it is the one top input used ahead of a flop.
  logic [3:0]       link_filled;
  logic [3:0][49:0] link_entry;   // {tag, line}
  logic [3:0]       link_shifted_filled;
  logic [3:0][49:0] link_shifted_entry;
  logic [3:0]       link_write_here;

  always_comb begin
    link_shifted_filled = read_leaves ? (link_filled >> 1) : link_filled;
    link_shifted_entry  = read_leaves ? (link_entry >> 50) : link_entry;
    link_write_here     = {4{bank_write_valid}} & ~link_shifted_filled & {link_shifted_filled[2:0], 1'b1};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_filled <= 4'd0;
      link_entry  <= '0;
      ev_fetch    <= 1'b0;
    end else begin
      link_filled <= link_shifted_filled | link_write_here;
      for (int i = 0; i < 4; i++)
        link_entry[i] <= link_write_here[i] ? {bank_write_tag, bank_write_line} : link_shifted_entry[i];
      ev_fetch <= bank_write_valid & !bank_write_recall;
    end
  end

  assign lnk_rd_valid = link_filled[0];
  assign lnk_rd_addr  = {link_entry[0][39:0], 6'd0};
  assign lnk_rd_tag   = link_entry[0][49:40];

endmodule
