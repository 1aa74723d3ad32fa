// Line read issue: request queues, bank requests and the link read queue.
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
  output logic             iq_recall,
  output logic [1:0]       iq_port,
  output logic [7:0]       iq_slot,
  output logic [9:0]       iq_set,
  output logic [8:0]       iq_tag,
  output logic             iq_way,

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
  end

  // REQUEST SELECTION
  // Recalls go ahead of new lines, new lines are taken round robin.
  typedef struct packed {
    logic        recall;
    logic [1:0]  port;
    logic [7:0]  slot;
    logic [39:0] line;
    logic [9:0]  set;
    logic        way;
  } request_t;

  logic       request_room;
  logic       request_valid;
  request_t   request_new;
  logic       request_push;
  logic [3:0] line_pick;
  logic [1:0] line_pointer;
  logic [1:0] line_port;
  logic [7:0] line_slot;
  logic [39:0] line_address;

  assign rc_ready  = request_room;
  assign line_pick = pick_from(line_head_valid, line_pointer);
  assign line_take = (request_room & !rc_valid) ? line_pick : 4'd0;

  always_comb begin
    line_port    = 2'd0;
    line_slot    = 8'd0;
    line_address = 40'd0;
    for (int p = 0; p < 4; p++) begin
      if (line_pick[p]) begin
        line_port    = 2'(p);
        line_slot    = line_head_slot[p];
        line_address = line_head_line[p];
      end
    end

    if (rc_valid) begin
      request_new.recall = 1'b1;
      request_new.port   = rc_port;
      request_new.slot   = rc_slot;
      request_new.line   = rc_line;
      request_new.set    = rc_set;
      request_new.way    = rc_way;
    end else begin
      request_new.recall = 1'b0;
      request_new.port   = line_port;
      request_new.slot   = line_slot;
      request_new.line   = line_address;
      request_new.set    = line_address[9:0] ^ line_address[19:10] ^ line_address[29:20] ^ line_address[39:30];
      request_new.way    = 1'b0;
    end
    request_push = request_room & (rc_valid | (|line_pick));
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_pointer <= 2'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (line_take[p]) line_pointer <= 2'(p) + 2'd1;
      end
    end
  end

  // REQUEST QUEUE
  // Two entries in arrival order. In the cycle after the head lost its bank, the entry behind it
  // is offered instead if it is another port's and targets another bank, so a snoop stream on one
  // bank does not hold every request. That entry is always the newest, so taking it only moves
  // the write pointer back. The choice is made a cycle ahead into offer_pointer, because iq_set
  // feeds the version table's arbitration in its own cycle.
  request_t [1:0] request_entry;
  request_t       request_offer;
  logic           read_pointer;
  logic           write_pointer;
  logic           offer_pointer;
  logic [1:0]     request_count;
  logic [1:0]     request_count_next;
  logic           request_full;
  logic           passing;             // the entry behind the head is offered
  logic           passing_next;
  logic           head_lost_next;
  logic [1:0]     head_port;
  logic [2:0]     head_bank;
  logic           behind_valid;        // an entry behind the head in the next cycle
  logic [1:0]     behind_port;
  logic [2:0]     behind_bank;
  logic           take_head;
  logic           take_second;

  always_ff @(posedge core_clk) begin
    if (!request_full) request_entry[write_pointer] <= request_new;
  end

  assign request_offer = request_entry[offer_pointer];

  // A head that is passed has just lost, so it stays, and the entry behind it is the second entry
  // or the one pushed now.
  assign head_port    = request_entry[read_pointer].port;
  assign head_bank    = request_entry[read_pointer].set[2:0];
  assign behind_valid = request_full | request_push;
  assign behind_port  = request_full ? request_entry[!read_pointer].port : request_new.port;
  assign behind_bank  = request_full ? request_entry[!read_pointer].set[2:0] : request_new.set[2:0];

  assign take_head          = iq_grant & !passing;
  assign take_second        = iq_grant & passing;
  assign head_lost_next     = iq_valid & !iq_grant & !passing;
  assign passing_next       = head_lost_next & behind_valid & (behind_port != head_port) &
                              (behind_bank != head_bank);
  assign request_count_next = request_count + 2'(request_push) - 2'(iq_grant);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      offer_pointer <= 1'b0;
      request_count <= 2'd0;
      request_full  <= 1'b0;
      request_valid <= 1'b0;
      request_room  <= 1'b0;
      passing       <= 1'b0;
    end else begin
      read_pointer  <= read_pointer ^ take_head;
      write_pointer <= write_pointer ^ (request_push | take_second);
      offer_pointer <= read_pointer ^ take_head ^ passing_next;
      request_count <= request_count_next;
      request_full  <= request_count_next == 2'd2;
      request_valid <= request_count_next != 2'd0;
      request_room  <= request_count_next != 2'd2;
      passing       <= passing_next;
    end
  end

  // BANK REQUEST
  // A read is counted from its grant until it leaves the pins, so the link queue never overflows.
  logic       read_room;
  logic [2:0] read_count;
  logic [2:0] read_count_next;
  logic       read_leaves;

  assign iq_valid  = request_valid & read_room;
  assign iq_recall = request_offer.recall;
  assign iq_port   = request_offer.port;
  assign iq_slot   = request_offer.slot;
  assign iq_set    = request_offer.set;
  assign iq_tag    = request_offer.line[18:10];
  assign iq_way    = request_offer.way;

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
      bank_read_recall <= request_offer.recall;
      bank_read_tag    <= {request_offer.port, request_offer.slot};
      bank_read_line   <= request_offer.line;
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
