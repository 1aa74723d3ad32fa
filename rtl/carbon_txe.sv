// Carbon-TXE transmit engine top with four port partitions.
module carbon_txe (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk0,
  input  logic         port_clk1,
  input  logic         port_clk2,
  input  logic         port_clk3,
  input  logic         port_rst_n0,
  input  logic         port_rst_n1,
  input  logic         port_rst_n2,
  input  logic         port_rst_n3,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // DESCRIPTORS
  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [127:0] dsc_data,
  output logic [3:0]   dsc_credit,

  // LINK READS
  output logic         lnk_rd_valid,
  input  logic         lnk_rd_ready,
  output logic [45:0]  lnk_rd_addr,
  output logic [9:0]   lnk_rd_tag,

  // LINK FILLS
  input  logic         lnk_fill_valid,
  input  logic [9:0]   lnk_fill_tag,
  input  logic [511:0] lnk_fill_data,
  output logic         lnk_fill_credit,

  // LINK SNOOPS
  input  logic         lnk_snp_valid,
  output logic         lnk_snp_ready,
  input  logic [45:0]  lnk_snp_addr,
  output logic         lnk_snp_ack,

  // MAC STREAMS
  output logic         mac0_valid,
  output logic         mac0_sop,
  output logic         mac0_eop,
  output logic         mac0_err,
  output logic [127:0] mac0_data,
  output logic [3:0]   mac0_empty,
  output logic         mac1_valid,
  output logic         mac1_sop,
  output logic         mac1_eop,
  output logic         mac1_err,
  output logic [127:0] mac1_data,
  output logic [3:0]   mac1_empty,
  output logic         mac2_valid,
  output logic         mac2_sop,
  output logic         mac2_eop,
  output logic         mac2_err,
  output logic [127:0] mac2_data,
  output logic [3:0]   mac2_empty,
  output logic         mac3_valid,
  output logic         mac3_sop,
  output logic         mac3_eop,
  output logic         mac3_err,
  output logic [127:0] mac3_data,
  output logic [3:0]   mac3_empty,

  // REGISTER RING
  input  logic         rng_in_valid,
  input  logic [31:0]  rng_in_data,
  output logic         rng_out_valid,
  output logic [31:0]  rng_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESET SYNCHRONIZERS
  // Partitions take the raw core and port resets and synchronize them locally.
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  txe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  txe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  // PARTITION BUSES
  logic [3:0]              dq_valid;
  logic [3:0][1:0]         dq_kind;
  logic [3:0][39:0]        dq_line;
  logic [3:0][11:0]        dq_bytes_m1;
  logic [3:0]              dcr_pulse;
  logic [3:0]              ir_valid;
  logic [3:0]              ir_ready;
  logic [3:0][7:0]         ir_slot;
  logic [3:0][39:0]        ir_line;
  logic [3:0]              is_valid;
  logic [3:0][7:0]         is_slot;
  logic [3:0][9:0]         is_set;
  logic [3:0]              is_way;
  logic [3:0][11:0]        is_version;
  logic [3:0]              is_recall;
  logic [3:0]              fn_valid;
  logic [3:0][7:0]         fn_slot;
  logic [3:0]              vw_valid;
  logic [3:0][9:0]         vw_set;
  logic [3:0][39:10]       vw_line;
  logic [3:0][1:0]         vw_way_mask;
  logic [3:0][11:0]        vw_version0;
  logic [3:0][11:0]        vw_version1;
  logic [3:0]              ck_valid;
  logic [3:0]              ck_ready;
  logic [3:0][7:0]         ck_slot;
  logic [3:0][39:0]        ck_line;
  logic [3:0][9:0]         ck_set;
  logic [3:0]              ck_way;
  logic [3:0]              sr_valid;
  logic [3:0]              sr_ready;
  logic [3:0][7:0]         sr_slot;
  logic [3:0]              sd_valid;
  logic [3:0][255:0]       sd_data;
  logic [3:0]              rl_valid;
  logic [3:0]              rl_ready;
  logic [3:0][9:0]         rl_set;
  logic [3:0]              rl_way;
  logic [3:0]              ev_frame;
  logic [3:0]              ev_abort;

  // TOP UNIT BUSES
  logic                    sweep_done;
  logic                    rc_valid;
  logic                    rc_ready;
  logic [1:0]              rc_port;
  logic [7:0]              rc_slot;
  logic [39:0]             rc_line;
  logic [9:0]              rc_set;
  logic                    rc_way;
  logic                    iq_valid;
  logic                    iq_grant;
  logic                    iq_urgent;
  logic                    iq_recall;
  logic [1:0]              iq_port;
  logic [7:0]              iq_slot;
  logic [9:0]              iq_set;
  logic [8:0]              iq_tag;
  logic                    iq_way;
  logic                    iq_snp_valid;
  logic [2:0]              iq_snp_bank;
  logic                    iq_snp_held;
  logic [7:0]              held_valid;
  logic [7:0][9:0]         held_tag;
  logic [7:0]              held_written;
  logic [3:0]              fill_bank_busy;
  logic [3:0]              read_request;
  logic [3:0]              read_fresh;
  logic [3:0]              read_owed;
  logic [3:0]              claim_next;
  logic [3:0][7:0]         read_row;
  logic [3:0][255:0]       read_low;
  logic [3:0][255:0]       read_high;
  logic                    ev_fetch;
  logic                    ev_recall;
  logic                    ev_snoop_hit;
  logic                    ev_share;

  // DESCRIPTOR INTAKE
  txe_desc_intake u_desc_intake (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .sweep_done  (sweep_done),
    .dsc_valid   (dsc_valid),
    .dsc_ready   (dsc_ready),
    .dsc_data    (dsc_data),
    .dsc_credit  (dsc_credit),
    .dq_valid    (dq_valid),
    .dq_kind     (dq_kind),
    .dq_line     (dq_line),
    .dq_bytes_m1 (dq_bytes_m1),
    .dcr_pulse   (dcr_pulse)
  );

  // VERSION TABLE
  txe_vtab u_vtab (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .lnk_snp_valid (lnk_snp_valid),
    .lnk_snp_ready (lnk_snp_ready),
    .lnk_snp_addr  (lnk_snp_addr),
    .lnk_snp_ack   (lnk_snp_ack),
    .sweep_done    (sweep_done),
    .iq_valid      (iq_valid),
    .iq_grant      (iq_grant),
    .iq_urgent     (iq_urgent),
    .iq_recall     (iq_recall),
    .iq_port       (iq_port),
    .iq_slot       (iq_slot),
    .iq_set        (iq_set),
    .iq_tag        (iq_tag),
    .iq_way        (iq_way),
    .iq_snp_valid  (iq_snp_valid),
    .iq_snp_bank   (iq_snp_bank),
    .iq_snp_held   (iq_snp_held),
    .rl_valid      (rl_valid),
    .rl_ready      (rl_ready),
    .rl_set        (rl_set),
    .rl_way        (rl_way),
    .is_valid      (is_valid),
    .is_slot       (is_slot),
    .is_set        (is_set),
    .is_way        (is_way),
    .is_version    (is_version),
    .is_recall     (is_recall),
    .vw_valid      (vw_valid),
    .vw_set        (vw_set),
    .vw_line       (vw_line),
    .vw_way_mask   (vw_way_mask),
    .vw_version0   (vw_version0),
    .vw_version1   (vw_version1),
    .ev_snoop_hit  (ev_snoop_hit),
    .ev_share      (ev_share)
  );

  // LINE ISSUE
  txe_issue u_issue (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .ir_valid     (ir_valid),
    .ir_ready     (ir_ready),
    .ir_slot      (ir_slot),
    .ir_line      (ir_line),
    .rc_valid     (rc_valid),
    .rc_ready     (rc_ready),
    .rc_port      (rc_port),
    .rc_slot      (rc_slot),
    .rc_line      (rc_line),
    .rc_set       (rc_set),
    .rc_way       (rc_way),
    .iq_valid     (iq_valid),
    .iq_grant     (iq_grant),
    .iq_urgent    (iq_urgent),
    .iq_recall    (iq_recall),
    .iq_port      (iq_port),
    .iq_slot      (iq_slot),
    .iq_set       (iq_set),
    .iq_tag       (iq_tag),
    .iq_way       (iq_way),
    .iq_snp_valid (iq_snp_valid),
    .iq_snp_bank  (iq_snp_bank),
    .iq_snp_held  (iq_snp_held),
    .lnk_rd_valid (lnk_rd_valid),
    .lnk_rd_ready (lnk_rd_ready),
    .lnk_rd_addr  (lnk_rd_addr),
    .lnk_rd_tag   (lnk_rd_tag),
    .ev_fetch     (ev_fetch)
  );

  // RECALL SEQUENCER
  txe_recall u_recall (
    .core_clk  (core_clk),
    .rst_n     (core_rst_sync_n),
    .ck_valid  (ck_valid),
    .ck_ready  (ck_ready),
    .ck_slot   (ck_slot),
    .ck_line   (ck_line),
    .ck_set    (ck_set),
    .ck_way    (ck_way),
    .rc_valid  (rc_valid),
    .rc_ready  (rc_ready),
    .rc_port   (rc_port),
    .rc_slot   (rc_slot),
    .rc_line   (rc_line),
    .rc_set    (rc_set),
    .rc_way    (rc_way),
    .ev_recall (ev_recall)
  );

  // PAYLOAD BUFFER
  txe_payload u_payload (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .lnk_fill_valid  (lnk_fill_valid),
    .lnk_fill_tag    (lnk_fill_tag),
    .lnk_fill_data   (lnk_fill_data),
    .lnk_fill_credit (lnk_fill_credit),
    .fn_valid        (fn_valid),
    .fn_slot         (fn_slot),
    .held_valid      (held_valid),
    .held_tag        (held_tag),
    .held_written    (held_written),
    .read_request    (read_request),
    .read_fresh      (read_fresh),
    .read_owed       (read_owed),
    .claim_next      (claim_next),
    .fill_bank_busy  (fill_bank_busy),
    .read_row        (read_row),
    .read_low        (read_low),
    .read_high       (read_high)
  );

  // SEND PATH
  txe_send u_send (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .sr_valid       (sr_valid),
    .sr_ready       (sr_ready),
    .sr_slot        (sr_slot),
    .sd_valid       (sd_valid),
    .sd_data        (sd_data),
    .fn_valid       (fn_valid),
    .fn_slot        (fn_slot),
    .held_valid     (held_valid),
    .held_tag       (held_tag),
    .held_written   (held_written),
    .fill_bank_busy (fill_bank_busy),
    .read_request   (read_request),
    .read_fresh     (read_fresh),
    .read_owed      (read_owed),
    .claim_next     (claim_next),
    .read_row       (read_row),
    .read_low       (read_low),
    .read_high      (read_high)
  );

  // REGISTER RING NODE
  txe_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .rng_in_valid  (rng_in_valid),
    .rng_in_data   (rng_in_data),
    .rng_out_valid (rng_out_valid),
    .rng_out_data  (rng_out_data),
    .ev_fetch      (ev_fetch),
    .ev_recall     (ev_recall),
    .ev_snoop_hit  (ev_snoop_hit),
    .ev_share      (ev_share),
    .ev_frame      (ev_frame),
    .ev_abort      (ev_abort)
  );

  // PORT PARTITIONS
  txe_port u_port0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .port_clk    (port_clk0),
    .port_rst_n  (port_rst_n0),
    .dq_valid    (dq_valid[0]),
    .dq_kind     (dq_kind[0]),
    .dq_line     (dq_line[0]),
    .dq_bytes_m1 (dq_bytes_m1[0]),
    .dcr_pulse   (dcr_pulse[0]),
    .ir_valid    (ir_valid[0]),
    .ir_ready    (ir_ready[0]),
    .ir_slot     (ir_slot[0]),
    .ir_line     (ir_line[0]),
    .is_valid    (is_valid[0]),
    .is_slot     (is_slot[0]),
    .is_set      (is_set[0]),
    .is_way      (is_way[0]),
    .is_version  (is_version[0]),
    .is_recall   (is_recall[0]),
    .fn_valid    (fn_valid[0]),
    .fn_slot     (fn_slot[0]),
    .vw_valid    (vw_valid[0]),
    .vw_set      (vw_set[0]),
    .vw_line     (vw_line[0]),
    .vw_way_mask (vw_way_mask[0]),
    .vw_version0 (vw_version0[0]),
    .vw_version1 (vw_version1[0]),
    .ck_valid    (ck_valid[0]),
    .ck_ready    (ck_ready[0]),
    .ck_slot     (ck_slot[0]),
    .ck_line     (ck_line[0]),
    .ck_set      (ck_set[0]),
    .ck_way      (ck_way[0]),
    .sr_valid    (sr_valid[0]),
    .sr_ready    (sr_ready[0]),
    .sr_slot     (sr_slot[0]),
    .sd_valid    (sd_valid[0]),
    .sd_data     (sd_data[0]),
    .rl_valid    (rl_valid[0]),
    .rl_ready    (rl_ready[0]),
    .rl_set      (rl_set[0]),
    .rl_way      (rl_way[0]),
    .ev_frame    (ev_frame[0]),
    .ev_abort    (ev_abort[0]),
    .mac_valid   (mac0_valid),
    .mac_data    (mac0_data),
    .mac_sop     (mac0_sop),
    .mac_eop     (mac0_eop),
    .mac_empty   (mac0_empty),
    .mac_err     (mac0_err),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );


  txe_port u_port1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .port_clk    (port_clk1),
    .port_rst_n  (port_rst_n1),
    .dq_valid    (dq_valid[1]),
    .dq_kind     (dq_kind[1]),
    .dq_line     (dq_line[1]),
    .dq_bytes_m1 (dq_bytes_m1[1]),
    .dcr_pulse   (dcr_pulse[1]),
    .ir_valid    (ir_valid[1]),
    .ir_ready    (ir_ready[1]),
    .ir_slot     (ir_slot[1]),
    .ir_line     (ir_line[1]),
    .is_valid    (is_valid[1]),
    .is_slot     (is_slot[1]),
    .is_set      (is_set[1]),
    .is_way      (is_way[1]),
    .is_version  (is_version[1]),
    .is_recall   (is_recall[1]),
    .fn_valid    (fn_valid[1]),
    .fn_slot     (fn_slot[1]),
    .vw_valid    (vw_valid[1]),
    .vw_set      (vw_set[1]),
    .vw_line     (vw_line[1]),
    .vw_way_mask (vw_way_mask[1]),
    .vw_version0 (vw_version0[1]),
    .vw_version1 (vw_version1[1]),
    .ck_valid    (ck_valid[1]),
    .ck_ready    (ck_ready[1]),
    .ck_slot     (ck_slot[1]),
    .ck_line     (ck_line[1]),
    .ck_set      (ck_set[1]),
    .ck_way      (ck_way[1]),
    .sr_valid    (sr_valid[1]),
    .sr_ready    (sr_ready[1]),
    .sr_slot     (sr_slot[1]),
    .sd_valid    (sd_valid[1]),
    .sd_data     (sd_data[1]),
    .rl_valid    (rl_valid[1]),
    .rl_ready    (rl_ready[1]),
    .rl_set      (rl_set[1]),
    .rl_way      (rl_way[1]),
    .ev_frame    (ev_frame[1]),
    .ev_abort    (ev_abort[1]),
    .mac_valid   (mac1_valid),
    .mac_data    (mac1_data),
    .mac_sop     (mac1_sop),
    .mac_eop     (mac1_eop),
    .mac_empty   (mac1_empty),
    .mac_err     (mac1_err),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );


  txe_port u_port2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .port_clk    (port_clk2),
    .port_rst_n  (port_rst_n2),
    .dq_valid    (dq_valid[2]),
    .dq_kind     (dq_kind[2]),
    .dq_line     (dq_line[2]),
    .dq_bytes_m1 (dq_bytes_m1[2]),
    .dcr_pulse   (dcr_pulse[2]),
    .ir_valid    (ir_valid[2]),
    .ir_ready    (ir_ready[2]),
    .ir_slot     (ir_slot[2]),
    .ir_line     (ir_line[2]),
    .is_valid    (is_valid[2]),
    .is_slot     (is_slot[2]),
    .is_set      (is_set[2]),
    .is_way      (is_way[2]),
    .is_version  (is_version[2]),
    .is_recall   (is_recall[2]),
    .fn_valid    (fn_valid[2]),
    .fn_slot     (fn_slot[2]),
    .vw_valid    (vw_valid[2]),
    .vw_set      (vw_set[2]),
    .vw_line     (vw_line[2]),
    .vw_way_mask (vw_way_mask[2]),
    .vw_version0 (vw_version0[2]),
    .vw_version1 (vw_version1[2]),
    .ck_valid    (ck_valid[2]),
    .ck_ready    (ck_ready[2]),
    .ck_slot     (ck_slot[2]),
    .ck_line     (ck_line[2]),
    .ck_set      (ck_set[2]),
    .ck_way      (ck_way[2]),
    .sr_valid    (sr_valid[2]),
    .sr_ready    (sr_ready[2]),
    .sr_slot     (sr_slot[2]),
    .sd_valid    (sd_valid[2]),
    .sd_data     (sd_data[2]),
    .rl_valid    (rl_valid[2]),
    .rl_ready    (rl_ready[2]),
    .rl_set      (rl_set[2]),
    .rl_way      (rl_way[2]),
    .ev_frame    (ev_frame[2]),
    .ev_abort    (ev_abort[2]),
    .mac_valid   (mac2_valid),
    .mac_data    (mac2_data),
    .mac_sop     (mac2_sop),
    .mac_eop     (mac2_eop),
    .mac_empty   (mac2_empty),
    .mac_err     (mac2_err),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );


  txe_port u_port3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .port_clk    (port_clk3),
    .port_rst_n  (port_rst_n3),
    .dq_valid    (dq_valid[3]),
    .dq_kind     (dq_kind[3]),
    .dq_line     (dq_line[3]),
    .dq_bytes_m1 (dq_bytes_m1[3]),
    .dcr_pulse   (dcr_pulse[3]),
    .ir_valid    (ir_valid[3]),
    .ir_ready    (ir_ready[3]),
    .ir_slot     (ir_slot[3]),
    .ir_line     (ir_line[3]),
    .is_valid    (is_valid[3]),
    .is_slot     (is_slot[3]),
    .is_set      (is_set[3]),
    .is_way      (is_way[3]),
    .is_version  (is_version[3]),
    .is_recall   (is_recall[3]),
    .fn_valid    (fn_valid[3]),
    .fn_slot     (fn_slot[3]),
    .vw_valid    (vw_valid[3]),
    .vw_set      (vw_set[3]),
    .vw_line     (vw_line[3]),
    .vw_way_mask (vw_way_mask[3]),
    .vw_version0 (vw_version0[3]),
    .vw_version1 (vw_version1[3]),
    .ck_valid    (ck_valid[3]),
    .ck_ready    (ck_ready[3]),
    .ck_slot     (ck_slot[3]),
    .ck_line     (ck_line[3]),
    .ck_set      (ck_set[3]),
    .ck_way      (ck_way[3]),
    .sr_valid    (sr_valid[3]),
    .sr_ready    (sr_ready[3]),
    .sr_slot     (sr_slot[3]),
    .sd_valid    (sd_valid[3]),
    .sd_data     (sd_data[3]),
    .rl_valid    (rl_valid[3]),
    .rl_ready    (rl_ready[3]),
    .rl_set      (rl_set[3]),
    .rl_way      (rl_way[3]),
    .ev_frame    (ev_frame[3]),
    .ev_abort    (ev_abort[3]),
    .mac_valid   (mac3_valid),
    .mac_data    (mac3_data),
    .mac_sop     (mac3_sop),
    .mac_eop     (mac3_eop),
    .mac_empty   (mac3_empty),
    .mac_err     (mac3_err),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // TOP SCAN CHAINS
  // The top chains are stitched at scan insertion, so their outputs are tied off here.
  assign scan_out[20:16] = '0;

endmodule
