// Transmit port partition: descriptor queue, line table, send path and MAC framer.
module txe_port #(
  parameter int LINES_PER_PORT = 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         port_rst_n,

  // DESCRIPTORS
  input  logic         dq_valid,
  input  logic [1:0]   dq_kind,
  input  logic [39:0]  dq_line,
  input  logic [11:0]  dq_bytes_m1,
  output logic         dcr_pulse,

  // ISSUE
  output logic         ir_valid,
  input  logic         ir_ready,
  output logic [7:0]   ir_slot,
  output logic [39:0]  ir_line,

  input  logic         is_valid,
  input  logic [7:0]   is_slot,
  input  logic [9:0]   is_set,
  input  logic         is_way,
  input  logic [11:0]  is_version,
  input  logic         is_recall,

  // FILL NOTICE
  input  logic         fn_valid,
  input  logic [7:0]   fn_slot,

  // VERSION BROADCAST
  input  logic         vw_valid,
  input  logic [9:0]   vw_set,
  input  logic [39:10] vw_line,
  input  logic [1:0]   vw_way_mask,
  input  logic [11:0]  vw_version0,
  input  logic [11:0]  vw_version1,

  // RECALL
  output logic         ck_valid,
  input  logic         ck_ready,
  output logic [7:0]   ck_slot,
  output logic [39:0]  ck_line,
  output logic [9:0]   ck_set,
  output logic         ck_way,

  // SEND
  output logic         sr_valid,
  input  logic         sr_ready,
  output logic [7:0]   sr_slot,

  input  logic         sd_valid,
  input  logic [255:0] sd_data,

  // RELEASE
  output logic         rl_valid,
  input  logic         rl_ready,
  output logic [9:0]   rl_set,
  output logic         rl_way,

  // EVENTS
  output logic         ev_frame,
  output logic         ev_abort,

  // MAC
  output logic         mac_valid,
  output logic [127:0] mac_data,
  output logic         mac_sop,
  output logic         mac_eop,
  output logic [3:0]   mac_empty,
  output logic         mac_err,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LINES = LINES_PER_PORT;

  // The FIFO holds 16 words, because at line rate about five of them are always in transit
  // between the clocks, and the framer needs 4 of a frame to start it and more to ride out bank waits.
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_COUNT = $clog2(FIFO_DEPTH) + 1;

  assign scan_out = '0;

  // RESETS
  // Each reset is synchronized into every clock that must react to it. The port reset seen in
  // core_clk starts the flush, and the core reset seen in port_clk stops the FIFO read side.
  logic core_rst_sync_n;
  logic port_rst_sync_n;
  logic port_rst_core_n;
  logic core_rst_port_n;

  txe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  txe_reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (port_rst_sync_n)
  );

  txe_reset_sync u_port_reset_core (
    .clk       (core_clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (port_rst_core_n)
  );

  txe_reset_sync u_core_reset_port (
    .clk       (port_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_port_n)
  );

  // INPUT REGISTERS
  logic        dq_valid_q;
  logic [1:0]  dq_kind_q;
  logic [39:0] dq_line_q;
  logic [11:0] dq_bytes_m1_q;
  logic        is_valid_q;
  logic [7:0]  is_slot_q;
  logic [9:0]  is_set_q;
  logic        is_way_q;
  logic [11:0] is_version_q;
  logic        is_recall_q;
  logic        fn_valid_q;
  logic [7:0]  fn_slot_q;
  logic         vw_valid_q;
  logic [9:0]   vw_set_q;
  logic [39:10] vw_line_q;
  logic [1:0]   vw_way_mask_q;
  logic [11:0]  vw_version0_q;
  logic [11:0]  vw_version1_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      dq_valid_q <= 1'b0;
      is_valid_q <= 1'b0;
      fn_valid_q <= 1'b0;
      vw_valid_q <= 1'b0;
    end else begin
      dq_valid_q <= dq_valid;
      is_valid_q <= is_valid;
      fn_valid_q <= fn_valid;
      vw_valid_q <= vw_valid;
    end
    dq_kind_q     <= dq_kind;
    dq_line_q     <= dq_line;
    dq_bytes_m1_q <= dq_bytes_m1;
    is_slot_q     <= is_slot;
    is_set_q      <= is_set;
    is_way_q      <= is_way;
    is_version_q  <= is_version;
    is_recall_q   <= is_recall;
    fn_slot_q     <= fn_slot;
    vw_set_q      <= vw_set;
    vw_line_q     <= vw_line;
    vw_way_mask_q <= vw_way_mask;
    vw_version0_q <= vw_version0;
    vw_version1_q <= vw_version1;
  end

  // DESCRIPTOR QUEUE
  logic        flush;
  logic        table_full;
  logic        table_empty;
  logic        offer_valid;
  logic [7:0]  offer_slot;
  logic        offer_take;
  logic [1:0]  offer_bank;
  logic        alloc_valid;
  logic [7:0]  alloc_slot;
  logic [39:0] alloc_line;
  logic        alloc_first;
  logic        alloc_last;
  logic [5:0]  alloc_last_bytes_m1;
  logic        decision_valid;
  logic        decision_commit;
  logic        decision_pop;
  logic        queue_abort_event;

  txe_port_dq #(
    .LINES (LINES)
  ) u_dq (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .port_reset_n        (port_rst_core_n),
    .record_valid        (dq_valid_q),
    .record_kind         (dq_kind_q),
    .record_line         (dq_line_q),
    .record_bytes_m1     (dq_bytes_m1_q),
    .dcr_pulse           (dcr_pulse),
    .table_full          (table_full),
    .table_empty         (table_empty),
    .slot_valid          (offer_valid),
    .slot                (offer_slot),
    .slot_take           (offer_take),
    .slot_bank           (offer_bank),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_line          (alloc_line),
    .alloc_first         (alloc_first),
    .alloc_last          (alloc_last),
    .alloc_last_bytes_m1 (alloc_last_bytes_m1),
    .ir_valid            (ir_valid),
    .ir_ready            (ir_ready),
    .ir_slot             (ir_slot),
    .ir_line             (ir_line),
    .decision_valid      (decision_valid),
    .decision_commit     (decision_commit),
    .decision_pop        (decision_pop),
    .flush               (flush),
    .abort_event         (queue_abort_event)
  );

  // SLOT POOL
  logic       release_valid;
  logic [7:0] release_slot;
  logic       drain_valid;
  logic [7:0] drain_slot;

  txe_slot_pool u_slot_pool (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .prefer_bank   (offer_bank),
    .alloc         (offer_take),
    .offer_valid   (offer_valid),
    .offer_slot    (offer_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .drain_valid   (drain_valid),
    .drain_slot    (drain_slot)
  );

  // LINE TABLE
  logic       line_available;
  logic [7:0] line_slot;
  logic       line_first;
  logic       line_last;
  logic [5:0] line_last_bytes_m1;
  logic       line_request;
  logic       line_done;
  logic       frame_event;
  logic       table_abort_event;

  txe_line_table #(
    .LINES (LINES)
  ) u_line_table (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .flush               (flush),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_line          (alloc_line),
    .alloc_first         (alloc_first),
    .alloc_last          (alloc_last),
    .alloc_last_bytes_m1 (alloc_last_bytes_m1),
    .table_full          (table_full),
    .table_empty         (table_empty),
    .decision_valid      (decision_valid),
    .decision_commit     (decision_commit),
    .decision_pop        (decision_pop),
    .is_valid            (is_valid_q),
    .is_slot             (is_slot_q),
    .is_set              (is_set_q),
    .is_way              (is_way_q),
    .is_version          (is_version_q),
    .is_recall           (is_recall_q),
    .fn_valid            (fn_valid_q),
    .fn_slot             (fn_slot_q),
    .vw_valid            (vw_valid_q),
    .vw_set              (vw_set_q),
    .vw_line             (vw_line_q),
    .vw_way_mask         (vw_way_mask_q),
    .vw_version0         (vw_version0_q),
    .vw_version1         (vw_version1_q),
    .ck_valid            (ck_valid),
    .ck_ready            (ck_ready),
    .ck_slot             (ck_slot),
    .ck_line             (ck_line),
    .ck_set              (ck_set),
    .ck_way              (ck_way),
    .rl_valid            (rl_valid),
    .rl_ready            (rl_ready),
    .rl_set              (rl_set),
    .rl_way              (rl_way),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .drain_valid         (drain_valid),
    .drain_slot          (drain_slot),
    .line_available      (line_available),
    .line_slot           (line_slot),
    .line_first          (line_first),
    .line_last           (line_last),
    .line_last_bytes_m1  (line_last_bytes_m1),
    .line_request        (line_request),
    .line_done           (line_done),
    .frame_event         (frame_event),
    .abort_event         (table_abort_event)
  );

  // EVENTS
  // The descriptor queue drops flushed announces only while the table is empty, so the two abort
  // sources never fire in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ev_frame <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      ev_frame <= frame_event;
      ev_abort <= table_abort_event || queue_abort_event;
    end
  end

  // SEND
  logic                  fifo_write;
  logic [262:0]          fifo_write_word;
  logic [FIFO_COUNT-1:0] fifo_used;

  txe_port_send #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_send (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .flush              (flush),
    .line_available     (line_available),
    .line_slot          (line_slot),
    .line_first         (line_first),
    .line_last          (line_last),
    .line_last_bytes_m1 (line_last_bytes_m1),
    .line_request       (line_request),
    .line_done          (line_done),
    .sr_valid           (sr_valid),
    .sr_ready           (sr_ready),
    .sr_slot            (sr_slot),
    .sd_valid           (sd_valid),
    .sd_data            (sd_data),
    .fifo_write         (fifo_write),
    .fifo_word          (fifo_write_word),
    .fifo_used          (fifo_used)
  );

  // PORT FIFO
  logic                  fifo_read_rst_n;
  logic                  fifo_pop;
  logic [FIFO_COUNT-1:0] fifo_count;
  logic [262:0]          fifo_read_word;
  logic                  fifo_last_any;

  assign fifo_read_rst_n = port_rst_sync_n && core_rst_port_n;

  txe_async_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .write_clk     (core_clk),
    .write_rst_n   (core_rst_sync_n),
    .write_flush   (flush),
    .scan_en       (scan_en),
    .write_valid   (fifo_write),
    .write_word    (fifo_write_word),
    .write_used    (fifo_used),
    .read_clk      (port_clk),
    .read_rst_n    (fifo_read_rst_n),
    .read_pop      (fifo_pop),
    .read_count    (fifo_count),
    .read_word     (fifo_read_word),
    .read_last_any (fifo_last_any)
  );

  // FRAMER
  txe_framer #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_framer (
    .clk           (port_clk),
    .rst_n         (port_rst_sync_n),
    .core_rst_n    (core_rst_port_n),
    .fifo_count    (fifo_count),
    .fifo_word     (fifo_read_word),
    .fifo_last_any (fifo_last_any),
    .fifo_pop      (fifo_pop),
    .mac_valid     (mac_valid),
    .mac_data      (mac_data),
    .mac_sop       (mac_sop),
    .mac_eop       (mac_eop),
    .mac_empty     (mac_empty),
    .mac_err       (mac_err)
  );

endmodule
