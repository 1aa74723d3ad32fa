// Recall sequencer: per-port recall queues feeding txe_issue.
module txe_recall (
  input  logic             core_clk,
  input  logic             rst_n,

  // Recall requests per port
  input  logic [3:0]       ck_valid,
  output logic [3:0]       ck_ready,
  input  logic [3:0][7:0]  ck_slot,
  input  logic [3:0][39:0] ck_line,
  input  logic [3:0][9:0]  ck_set,
  input  logic [3:0]       ck_way,

  // Recall to txe_issue
  output logic             rc_valid,
  input  logic             rc_ready,
  output logic [1:0]       rc_port,
  output logic [7:0]       rc_slot,
  output logic [39:0]      rc_line,
  output logic [9:0]       rc_set,
  output logic             rc_way,

  output logic             ev_recall
);

  function automatic logic [3:0] pick_from(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] grant;
    grant = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(i) + start]) grant = 4'd1 << (2'(i) + start);
    end
    return grant;
  endfunction

  // RECALL QUEUES
  logic [3:0][58:0] check_head;   // {way, set, line, slot}
  logic [3:0]       check_head_valid;
  logic [3:0]       check_take;

  for (genvar p = 0; p < 4; p++) begin : g_check
    txe_vtab_queue #(.WIDTH(59), .DEPTH(2)) u_check_queue (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .push       (ck_valid[p] & ck_ready[p]),
      .push_data  ({ck_way[p], ck_set[p], ck_line[p], ck_slot[p]}),
      .pop        (check_take[p]),
      .head       (check_head[p]),
      .head_valid (check_head_valid[p]),
      .room       (ck_ready[p])
    );
  end

  // PORT ROUND ROBIN
  logic       output_free;
  logic [3:0] check_pick;
  logic [1:0] check_pointer;
  logic [58:0] check_selected;
  logic [1:0] check_port;

  assign output_free = !rc_valid | rc_ready;
  assign check_pick  = pick_from(check_head_valid, check_pointer);
  assign check_take  = output_free ? check_pick : 4'd0;

  always_comb begin
    check_selected = 59'd0;
    check_port     = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (check_pick[p]) begin
        check_selected = check_head[p];
        check_port     = 2'(p);
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rc_valid      <= 1'b0;
      rc_port       <= 2'd0;
      rc_slot       <= 8'd0;
      rc_line       <= 40'd0;
      rc_set        <= 10'd0;
      rc_way        <= 1'b0;
      check_pointer <= 2'd0;
      ev_recall     <= 1'b0;
    end else begin
      if (output_free) begin
        rc_valid <= |check_pick;
        if (|check_pick) begin
          rc_port       <= check_port;
          {rc_way, rc_set, rc_line, rc_slot} <= check_selected;
          check_pointer <= check_port + 2'd1;
        end
      end
      ev_recall <= rc_valid & rc_ready;
    end
  end

endmodule
