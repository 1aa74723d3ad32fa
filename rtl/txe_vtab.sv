// Version table: eight register-file banks with snoop, issue, recall and release operations.
module txe_vtab (
  input  logic             core_clk,
  input  logic             rst_n,

  // Snoop pins
  input  logic             lnk_snp_valid,
  output logic             lnk_snp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]      lnk_snp_addr,   // bits 5:0 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             lnk_snp_ack,

  output logic             sweep_done,

  // Issue and recall requests from txe_issue
  input  logic             iq_valid,
  output logic             iq_grant,
  input  logic             iq_urgent,      // lost its bank to the snoop in four cycles of its wait
  input  logic             iq_recall,
  input  logic [1:0]       iq_port,
  input  logic [7:0]       iq_slot,
  input  logic [9:0]       iq_set,
  input  logic [8:0]       iq_tag,
  input  logic             iq_way,
  output logic             iq_snp_valid,   // the snoop took a bank in the last cycle
  output logic [2:0]       iq_snp_bank,
  output logic             iq_snp_held,    // and that bank in the two cycles before

  // Releases per port
  input  logic [3:0]       rl_valid,
  output logic [3:0]       rl_ready,
  input  logic [3:0][9:0]  rl_set,
  input  logic [3:0]       rl_way,

  // Issue results per port
  output logic [3:0]       is_valid,
  output logic [3:0][7:0]  is_slot,
  output logic [3:0][9:0]  is_set,
  output logic [3:0]       is_way,
  output logic [3:0][11:0] is_version,
  output logic [3:0]       is_recall,

  // Version broadcast per port
  output logic [3:0]       vw_valid,
  output logic [3:0][9:0]  vw_set,
  output logic [3:0][39:10] vw_line,  // with the set, the whole snooped line
  output logic [3:0][1:0]  vw_way_mask,
  output logic [3:0][11:0] vw_version0,
  output logic [3:0][11:0] vw_version1,

  // Counter events
  output logic             ev_snoop_hit,
  output logic             ev_share
);

  // SWEEP
  logic [6:0] sweep_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_row  <= 7'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) sweep_done <= 1'b1;
    end
  end

  // SNOOP PIN REGISTER
  logic        snoop_pin_valid;
  logic [39:0] snoop_pin_line;
  logic [9:0]  snoop_pin_set;

  always_ff @(posedge core_clk) begin
    if (!rst_n) snoop_pin_valid <= 1'b0;
    else        snoop_pin_valid <= lnk_snp_valid & lnk_snp_ready;
    snoop_pin_line <= lnk_snp_addr[45:6];
  end

  assign snoop_pin_set = snoop_pin_line[9:0] ^ snoop_pin_line[19:10] ^ snoop_pin_line[29:20] ^ snoop_pin_line[39:30];

  // SNOOP QUEUE
  // The queue is held in reset until the sweep ends, which keeps lnk_snp_ready low. One entry is kept
  // spare because an accepted snoop spends a cycle in the pin register before it is pushed. A snoop in
  // the pin register goes straight to the banks when the queue is empty, so the queue only holds the
  // snoops that had to wait.
  logic         queue_rst_n;
  logic [39:0]  snoop_queue_head;   // {set, line[39:10]}
  logic         snoop_queue_valid;
  logic         snoop_head_valid;
  logic         snoop_grant;
  logic [9:0]   snoop_set;
  logic [39:10] snoop_line;         // the line above its set fold
  logic [8:0]   snoop_tag;

  assign queue_rst_n = rst_n & sweep_done;

  txe_vtab_queue #(.WIDTH(40), .DEPTH(4), .SPARE(1)) u_snoop_queue (
    .core_clk   (core_clk),
    .rst_n      (queue_rst_n),
    .push       (snoop_pin_valid & (snoop_queue_valid | !snoop_grant)),
    .push_data  ({snoop_pin_set, snoop_pin_line[39:10]}),
    .pop        (snoop_queue_valid & snoop_grant),
    .head       (snoop_queue_head),
    .head_valid (snoop_queue_valid),
    .room       (lnk_snp_ready)
  );

  assign snoop_head_valid = snoop_queue_valid | snoop_pin_valid;
  assign snoop_set        = snoop_queue_valid ? snoop_queue_head[39:30] : snoop_pin_set;
  assign snoop_line       = snoop_queue_valid ? snoop_queue_head[29:0] : snoop_pin_line[39:10];
  assign snoop_tag        = snoop_line[18:10];

  // RELEASE QUEUES
  // Held in reset with the snoop queue, so no release reaches the banks during the sweep
  logic [3:0][10:0] release_head;   // {way, set}
  logic [3:0]       release_head_valid;
  logic [3:0]       release_grant;
  logic [3:0][2:0]  release_bank;
  logic [3:0][6:0]  release_row;
  logic [3:0]       release_way;

  for (genvar p = 0; p < 4; p++) begin : g_release
    txe_vtab_queue #(.WIDTH(11), .DEPTH(2)) u_release_queue (
      .core_clk   (core_clk),
      .rst_n      (queue_rst_n),
      .push       (rl_valid[p] & rl_ready[p]),
      .push_data  ({rl_way[p], rl_set[p]}),
      .pop        (release_grant[p]),
      .head       (release_head[p]),
      .head_valid (release_head_valid[p]),
      .room       (rl_ready[p])
    );
    assign release_bank[p] = release_head[p][2:0];
    assign release_row[p]  = release_head[p][9:3];
    assign release_way[p]  = release_head[p][10];
  end

  // STARVATION COUNTS
  // A requester that has lost four cycles in a row goes ahead of the other requesters of its bank.
  // Only the cycles in which the snoop took the bank count toward going ahead of the snoop, so that
  // losses among the requesters themselves never stall the snoop pipeline. txe_issue keeps those
  // counts for its own requests and flags an urgent one with iq_urgent.
  logic            issue_request;
  logic            issue_grant;
  logic            issue_waited;         // ahead of waiting releases
  logic            issue_urgent;         // ahead of the snoop
  logic [2:0]      issue_losses;
  logic [3:0]      release_request;
  logic [3:0]      release_snooped;
  logic [3:0]      release_waited;       // ahead of the issue
  logic [3:0]      release_urgent;       // ahead of the snoop
  logic [3:0][2:0] release_losses;
  logic [3:0][2:0] release_snoop_losses;

  assign issue_request   = iq_valid & sweep_done;
  assign release_request = release_head_valid;
  assign issue_waited    = issue_losses[2];
  assign issue_urgent    = iq_urgent;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_losses <= 3'd0;
    end else if (issue_request & !issue_grant) begin
      if (!issue_waited) issue_losses <= issue_losses + 3'd1;
    end else begin
      issue_losses <= 3'd0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_release_losses
    assign release_waited[p] = release_losses[p][2];
    assign release_urgent[p] = release_snoop_losses[p][2];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        release_losses[p]       <= 3'd0;
        release_snoop_losses[p] <= 3'd0;
      end else if (release_request[p] & !release_grant[p]) begin
        if (!release_waited[p]) release_losses[p] <= release_losses[p] + 3'd1;
        if (!release_urgent[p] & release_snooped[p]) release_snoop_losses[p] <= release_snoop_losses[p] + 3'd1;
      end else begin
        release_losses[p]       <= 3'd0;
        release_snoop_losses[p] <= 3'd0;
      end
    end
  end

  // ARBITRATION
  // Order per bank: urgent issue, urgent releases, snoop, waiting issue, waiting releases, issue, releases.
  // Every bank picks one of the release heads that target it with its own round-robin pointer.
  function automatic logic [3:0] pick_from(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] grant;
    grant = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(i) + start]) grant = 4'd1 << (2'(i) + start);
    end
    return grant;
  endfunction

  logic [7:0]      snoop_at;
  logic [7:0]      issue_at;
  logic [3:0][7:0] release_at;
  logic [7:0][3:0] bank_releases;        // release heads per bank
  logic [7:0][3:0] bank_urgent;
  logic [7:0][3:0] bank_waited;
  logic [7:0][3:0] bank_contenders;
  logic [7:0][3:0] bank_pick;
  logic [7:0]      snoop_wins;
  logic [7:0]      issue_wins;
  logic [7:0]      release_wins;
  logic [7:0][1:0] release_pointer;

  always_comb begin
    snoop_at = snoop_head_valid ? 8'd1 << snoop_set[2:0] : 8'd0;
    issue_at = issue_request ? 8'd1 << iq_set[2:0] : 8'd0;
    for (int p = 0; p < 4; p++)
      release_at[p] = release_request[p] ? 8'd1 << release_bank[p] : 8'd0;

    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_releases[b][p] = release_at[p][b];
        bank_urgent[b][p]   = release_at[p][b] & release_urgent[p];
        bank_waited[b][p]   = release_at[p][b] & release_waited[p];
      end
      if (|bank_urgent[b])      bank_contenders[b] = bank_urgent[b];
      else if (|bank_waited[b]) bank_contenders[b] = bank_waited[b];
      else                      bank_contenders[b] = bank_releases[b];
      bank_pick[b] = pick_from(bank_contenders[b], release_pointer[b]);

      issue_wins[b]   = issue_at[b] & (issue_urgent |
                        (!(|bank_urgent[b]) & !snoop_at[b] & (issue_waited | !(|bank_waited[b]))));
      snoop_wins[b]   = snoop_at[b] & !(|bank_urgent[b]) & !(issue_at[b] & issue_urgent);
      release_wins[b] = |bank_releases[b] & !issue_wins[b] & !snoop_wins[b];
    end

    for (int p = 0; p < 4; p++) begin
      release_grant[p]   = 1'b0;
      release_snooped[p] = |(release_at[p] & snoop_wins);
      for (int b = 0; b < 8; b++)
        release_grant[p] = release_grant[p] | (bank_pick[b][p] & release_wins[b]);
    end
  end

  assign issue_grant = |issue_wins;
  assign snoop_grant = |snoop_wins;
  assign iq_grant    = issue_grant;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        release_pointer[b] <= 2'd0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (release_wins[b] & bank_pick[b][p]) release_pointer[b] <= 2'(p) + 2'd1;
        end
      end
    end
  end

  // BANKS
  logic [7:0]       op_snoop;
  logic [7:0]       op_issue;
  logic [7:0]       op_recall;
  logic [7:0]       op_release;
  logic [7:0][6:0]  op_row;
  logic [7:0][8:0]  op_tag;
  logic [7:0]       op_way;
  logic [7:0][6:0]  release_pick_row;
  logic [7:0]       release_pick_way;
  logic [7:0]       result_way;
  logic [7:0][11:0] result_version;
  logic [7:0]       result_share;
  logic [7:0][1:0]  result_bump;
  logic [7:0][11:0] result_version0;
  logic [7:0][11:0] result_version1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      release_pick_row[b] = 7'd0;
      release_pick_way[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        release_pick_row[b] = release_pick_row[b] | ({7{bank_pick[b][p]}} & release_row[p]);
        release_pick_way[b] = release_pick_way[b] | (bank_pick[b][p] & release_way[p]);
      end
      op_snoop[b]   = snoop_wins[b];
      op_issue[b]   = issue_wins[b] & !iq_recall;
      op_recall[b]  = issue_wins[b] & iq_recall;
      op_release[b] = release_wins[b];
      if (snoop_wins[b])      op_row[b] = snoop_set[9:3];
      else if (issue_wins[b]) op_row[b] = iq_set[9:3];
      else if (sweep_done)    op_row[b] = release_pick_row[b];
      else                    op_row[b] = sweep_row;
      op_tag[b] = snoop_wins[b] ? snoop_tag : iq_tag;
      op_way[b] = issue_wins[b] ? iq_way : release_pick_way[b];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    txe_vtab_bank u_bank (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .op_snoop        (op_snoop[b]),
      .op_issue        (op_issue[b]),
      .op_recall       (op_recall[b]),
      .op_release      (op_release[b]),
      .op_clear        (!sweep_done),
      .op_row          (op_row[b]),
      .op_tag          (op_tag[b]),
      .op_way          (op_way[b]),
      .result_way      (result_way[b]),
      .result_version  (result_version[b]),
      .result_share    (result_share[b]),
      .result_bump     (result_bump[b]),
      .result_version0 (result_version0[b]),
      .result_version1 (result_version1[b])
    );
  end

  // ISSUE AND SNOOP TRACKING
  // Read, write and result stages follow the bank pipeline. The bank results are registered in the
  // bank, so the result stage selects them one cycle after the write.
  logic       issue_read_valid;
  logic       issue_read_recall;
  logic [1:0] issue_read_port;
  logic [7:0] issue_read_slot;
  logic [9:0] issue_read_set;
  logic       issue_write_valid;
  logic       issue_write_recall;
  logic [1:0] issue_write_port;
  logic [7:0] issue_write_slot;
  logic [9:0] issue_write_set;
  logic [7:0] issue_write_bank;
  logic       issue_result_valid;
  logic       issue_result_recall;
  logic [3:0] issue_result_port;     // one-hot
  logic [7:0] issue_result_slot;
  logic [9:0] issue_result_set;
  logic [7:0] issue_result_bank;
  logic         snoop_read_valid;
  logic [9:0]   snoop_read_set;
  logic [39:10] snoop_read_line;
  logic         snoop_write_valid;
  logic [9:0]   snoop_write_set;
  logic [39:10] snoop_write_line;
  logic [7:0]   snoop_write_bank;
  logic         snoop_result_valid;
  logic [9:0]   snoop_result_set;
  logic [39:10] snoop_result_line;
  logic [7:0]   snoop_result_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_read_valid   <= 1'b0;
      issue_write_valid  <= 1'b0;
      issue_write_bank   <= 8'd0;
      issue_result_valid <= 1'b0;
      issue_result_bank  <= 8'd0;
      snoop_read_valid   <= 1'b0;
      snoop_write_valid  <= 1'b0;
      snoop_write_bank   <= 8'd0;
      snoop_result_valid <= 1'b0;
      snoop_result_bank  <= 8'd0;
    end else begin
      issue_read_valid   <= issue_grant;
      issue_write_valid  <= issue_read_valid;
      issue_write_bank   <= issue_read_valid ? 8'd1 << issue_read_set[2:0] : 8'd0;
      issue_result_valid <= issue_write_valid;
      issue_result_bank  <= issue_write_bank;
      snoop_read_valid   <= snoop_grant;
      snoop_write_valid  <= snoop_read_valid;
      snoop_write_bank   <= snoop_read_valid ? 8'd1 << snoop_read_set[2:0] : 8'd0;
      snoop_result_valid <= snoop_write_valid;
      snoop_result_bank  <= snoop_write_bank;
    end
    if (issue_grant) begin
      issue_read_recall <= iq_recall;
      issue_read_port   <= iq_port;
      issue_read_slot   <= iq_slot;
      issue_read_set    <= iq_set;
    end
    if (issue_read_valid) begin
      issue_write_recall <= issue_read_recall;
      issue_write_port   <= issue_read_port;
      issue_write_slot   <= issue_read_slot;
      issue_write_set    <= issue_read_set;
    end
    if (issue_write_valid) begin
      issue_result_recall <= issue_write_recall;
      issue_result_port   <= 4'd1 << issue_write_port;
      issue_result_slot   <= issue_write_slot;
      issue_result_set    <= issue_write_set;
    end
    if (snoop_grant) begin
      snoop_read_set <= snoop_set;
      snoop_read_line <= snoop_line;
    end
    if (snoop_read_valid) begin
      snoop_write_set <= snoop_read_set;
      snoop_write_line <= snoop_read_line;
    end
    if (snoop_write_valid) begin
      snoop_result_set <= snoop_write_set;
      snoop_result_line <= snoop_write_line;
    end
  end

  // SNOOP BANK TO TXE_ISSUE
  assign iq_snp_valid = snoop_read_valid;
  assign iq_snp_bank  = snoop_read_set[2:0];
  assign iq_snp_held  = snoop_read_valid & snoop_write_valid & snoop_result_valid &
                        (snoop_write_set[2:0] == snoop_read_set[2:0]) &
                        (snoop_result_set[2:0] == snoop_read_set[2:0]);

  // RESULT SELECT
  logic        issue_way;
  logic [11:0] issue_version;
  logic        issue_share;
  logic [1:0]  snoop_bump;
  logic [11:0] snoop_version0;
  logic [11:0] snoop_version1;

  always_comb begin
    issue_way      = 1'b0;
    issue_version  = 12'd0;
    issue_share    = 1'b0;
    snoop_bump     = 2'd0;
    snoop_version0 = 12'd0;
    snoop_version1 = 12'd0;
    for (int b = 0; b < 8; b++) begin
      issue_way      = issue_way      | (issue_result_bank[b] & result_way[b]);
      issue_version  = issue_version  | ({12{issue_result_bank[b]}} & result_version[b]);
      issue_share    = issue_share    | (issue_result_bank[b] & result_share[b]);
      snoop_bump     = snoop_bump     | ({2{snoop_result_bank[b]}} & result_bump[b]);
      snoop_version0 = snoop_version0 | ({12{snoop_result_bank[b]}} & result_version0[b]);
      snoop_version1 = snoop_version1 | ({12{snoop_result_bank[b]}} & result_version1[b]);
    end
  end

  // OUTPUT REGISTERS
  // is_ and vw_ leave these flops two cycles after the bank write, so the two share one latency.
  // The acknowledge follows three cycles later, once every partition has applied the broadcast.
  logic [2:0] ack_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      is_valid     <= 4'd0;
      is_slot      <= '0;
      is_set       <= '0;
      is_way       <= 4'd0;
      is_version   <= '0;
      is_recall    <= 4'd0;
      vw_valid     <= 4'd0;
      vw_set       <= '0;
      vw_line      <= '0;
      vw_way_mask  <= '0;
      vw_version0  <= '0;
      vw_version1  <= '0;
      ev_snoop_hit <= 1'b0;
      ev_share     <= 1'b0;
      ack_delay    <= 3'd0;
      lnk_snp_ack  <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        is_valid[p] <= issue_result_valid & issue_result_port[p];
        if (issue_result_valid & issue_result_port[p]) begin
          is_slot[p]    <= issue_result_slot;
          is_set[p]     <= issue_result_set;
          is_way[p]     <= issue_way;
          is_version[p] <= issue_version;
          is_recall[p]  <= issue_result_recall;
        end
        vw_valid[p] <= snoop_result_valid & (|snoop_bump);
        if (snoop_result_valid) begin
          vw_set[p]      <= snoop_result_set;
          vw_line[p]     <= snoop_result_line;
          vw_way_mask[p] <= snoop_bump;
          vw_version0[p] <= snoop_version0;
          vw_version1[p] <= snoop_version1;
        end
      end
      ev_snoop_hit <= snoop_result_valid & (|snoop_bump);
      ev_share     <= issue_result_valid & issue_share;
      ack_delay    <= {ack_delay[1:0], snoop_result_valid};
      lnk_snp_ack  <= ack_delay[2];
    end
  end

endmodule
