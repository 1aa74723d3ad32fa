// Self-checking top-level testbench of the Carbon-TXE transmit engine.
module carbon_txe_tb;
  import txe_tb_pkg::*;

  localparam int  SCRIPT_DEPTH   = 8192;
  localparam int  EXPECT_DEPTH   = 8192;
  localparam real PORT_PERIOD_NS = 1.28;
  localparam real RING_PERIOD_NS = 5.0;

  // CLOCKS AND RESETS
  logic       core_clk;
  logic [3:0] port_clk;
  logic       ring_clk;
  logic       core_rst_n;
  logic [3:0] port_rst_n;
  logic       ring_rst_n;
  real        core_half;
  real        port_phase [4];
  real        port_half [4];

  // DESCRIPTORS
  logic         dsc_valid;
  logic         dsc_ready;
  logic [127:0] dsc_data;
  logic [3:0]   dsc_credit;

  // LINK
  logic         lnk_rd_valid;
  logic         lnk_rd_ready;
  logic [45:0]  lnk_rd_addr;
  logic [9:0]   lnk_rd_tag;
  logic         lnk_fill_valid;
  logic [9:0]   lnk_fill_tag;
  logic [511:0] lnk_fill_data;
  logic         lnk_fill_credit;
  logic         lnk_snp_valid;
  logic         lnk_snp_ready;
  logic [45:0]  lnk_snp_addr;
  logic         lnk_snp_ack;

  // MAC STREAMS
  logic [3:0]   mac_valid;
  logic [3:0]   mac_sop;
  logic [3:0]   mac_eop;
  logic [3:0]   mac_err;
  logic [127:0] mac_data  [4];
  logic [3:0]   mac_empty [4];

  // RING AND SCAN
  logic        rng_in_valid;
  logic [31:0] rng_in_data;
  logic        rng_out_valid;
  logic [31:0] rng_out_data;
  logic [20:0] scan_out;

  carbon_txe dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk0       (port_clk[0]),
    .port_clk1       (port_clk[1]),
    .port_clk2       (port_clk[2]),
    .port_clk3       (port_clk[3]),
    .port_rst_n0     (port_rst_n[0]),
    .port_rst_n1     (port_rst_n[1]),
    .port_rst_n2     (port_rst_n[2]),
    .port_rst_n3     (port_rst_n[3]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .dsc_valid       (dsc_valid),
    .dsc_ready       (dsc_ready),
    .dsc_data        (dsc_data),
    .dsc_credit      (dsc_credit),
    .lnk_rd_valid    (lnk_rd_valid),
    .lnk_rd_ready    (lnk_rd_ready),
    .lnk_rd_addr     (lnk_rd_addr),
    .lnk_rd_tag      (lnk_rd_tag),
    .lnk_fill_valid  (lnk_fill_valid),
    .lnk_fill_tag    (lnk_fill_tag),
    .lnk_fill_data   (lnk_fill_data),
    .lnk_fill_credit (lnk_fill_credit),
    .lnk_snp_valid   (lnk_snp_valid),
    .lnk_snp_ready   (lnk_snp_ready),
    .lnk_snp_addr    (lnk_snp_addr),
    .lnk_snp_ack     (lnk_snp_ack),
    .mac0_valid      (mac_valid[0]),
    .mac0_sop        (mac_sop[0]),
    .mac0_eop        (mac_eop[0]),
    .mac0_err        (mac_err[0]),
    .mac0_data       (mac_data[0]),
    .mac0_empty      (mac_empty[0]),
    .mac1_valid      (mac_valid[1]),
    .mac1_sop        (mac_sop[1]),
    .mac1_eop        (mac_eop[1]),
    .mac1_err        (mac_err[1]),
    .mac1_data       (mac_data[1]),
    .mac1_empty      (mac_empty[1]),
    .mac2_valid      (mac_valid[2]),
    .mac2_sop        (mac_sop[2]),
    .mac2_eop        (mac_eop[2]),
    .mac2_err        (mac_err[2]),
    .mac2_data       (mac_data[2]),
    .mac2_empty      (mac_empty[2]),
    .mac3_valid      (mac_valid[3]),
    .mac3_sop        (mac_sop[3]),
    .mac3_eop        (mac_eop[3]),
    .mac3_err        (mac_err[3]),
    .mac3_data       (mac_data[3]),
    .mac3_empty      (mac_empty[3]),
    .rng_in_valid    (rng_in_valid),
    .rng_in_data     (rng_in_data),
    .rng_out_valid   (rng_out_valid),
    .rng_out_data    (rng_out_data),
    .scan_en         (1'b0),
    .scan_in         (21'd0),
    .scan_out        (scan_out)
  );

  txe_link_model link (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lnk_rd_valid    (lnk_rd_valid),
    .lnk_rd_ready    (lnk_rd_ready),
    .lnk_rd_addr     (lnk_rd_addr),
    .lnk_rd_tag      (lnk_rd_tag),
    .lnk_fill_valid  (lnk_fill_valid),
    .lnk_fill_tag    (lnk_fill_tag),
    .lnk_fill_data   (lnk_fill_data),
    .lnk_fill_credit (lnk_fill_credit),
    .lnk_snp_valid   (lnk_snp_valid),
    .lnk_snp_ready   (lnk_snp_ready),
    .lnk_snp_addr    (lnk_snp_addr),
    .lnk_snp_ack     (lnk_snp_ack)
  );

  for (genvar p = 0; p < 4; p++) begin : mac
    txe_mac_monitor #(.PORT(p)) monitor (
      .port_clk   (port_clk[p]),
      .port_rst_n (port_rst_n[p]),
      .mac_valid  (mac_valid[p]),
      .mac_sop    (mac_sop[p]),
      .mac_eop    (mac_eop[p]),
      .mac_err    (mac_err[p]),
      .mac_data   (mac_data[p]),
      .mac_empty  (mac_empty[p])
    );
  end

  // RUN SETUP
  string          test;
  int             seed;
  bit             minimum_start;
  bit             ring_stopped_start;
  bit             ring_clock_on;
  real            timeout_ns;
  logic [127:0]   script [SCRIPT_DEPTH];
  logic [127:0]   expected [EXPECT_DEPTH];
  int             next_frame;
  longint unsigned core_cycles;

  initial begin
    real period;
    string start;
    core_clk = 1'b0;
    port_clk = 4'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b1;
    port_rst_n = 4'hF;
    ring_rst_n = 1'b1;
    dsc_valid = 1'b0;
    dsc_data = '0;
    rng_in_valid = 1'b0;
    rng_in_data = '0;
    reset_state();
    next_frame = 0;
    core_cycles = 0;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    start = "";
    void'($value$plusargs("start=%s", start));
    minimum_start = start == "min";
    ring_stopped_start = start == "ring_stopped";
    ring_clock_on = !ring_stopped_start;
    void'($urandom(seed));
    core_half = period / 2.0;
    core_period_ns = period;
    port_period_ns = PORT_PERIOD_NS;
    for (int p = 0; p < 4; p++) port_phase[p] = 0.05 + real'((seed * 397 + p * 311) % 1280) / 1000.0;
    for (int p = 0; p < 4; p++) port_half[p] = PORT_PERIOD_NS / 2.0;
    timeout_ns = 100000.0;
    load_case();

    fork
      forever #(core_half) core_clk = ~core_clk;
      begin #(port_phase[0]); forever #(port_half[0]) port_clk[0] = ~port_clk[0]; end
      begin #(port_phase[1]); forever #(port_half[1]) port_clk[1] = ~port_clk[1]; end
      begin #(port_phase[2]); forever #(port_half[2]) port_clk[2] = ~port_clk[2]; end
      begin #(port_phase[3]); forever #(port_half[3]) port_clk[3] = ~port_clk[3]; end
      begin
        #(0.3);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          if (ring_clock_on || ring_clk) ring_clk = ~ring_clk;
        end
      end
      watchdog();
    join_none

    // Every domain starts in reset; the minimum start releases each at its shortest length, and the
    // ring-stopped start leaves the ring clock stopped and the ring in reset until the case starts them
    #0.1;
    core_rst_n = 1'b0;
    port_rst_n = 4'h0;
    ring_rst_n = 1'b0;
    core_reset_time = $realtime;
    if (minimum_start) begin
      #(8.0 * PORT_PERIOD_NS);
      port_rst_n = 4'hF;
      #(16.0 * period - 8.0 * PORT_PERIOD_NS);
      core_rst_n = 1'b1;
      #(8.0 * RING_PERIOD_NS - 16.0 * period);
      ring_rst_n = 1'b1;
    end
    else begin
      #60.0;
      port_rst_n = 4'hF;
      core_rst_n = 1'b1;
      ring_rst_n = ring_stopped_start ? 1'b0 : 1'b1;
    end
    $display("RUN %s seed %0d core %0.3f ns port phases %0.3f %0.3f %0.3f %0.3f ns", test, seed, period,
             port_phase[0], port_phase[1], port_phase[2], port_phase[3]);
    run_script();
    if (test == "long_frames") slow_ports();
    finish_run();
  end

  // CASE FILES
  // A run (+test=NAME) plays tests/cases/NAME.script.hex and checks the MAC streams against
  // tests/cases/NAME.expect.hex, both from model/gen_cases.py. The cases fix the frames, their
  // decisions, resets, directed snoops, link holds and knobs. Background snoops, latency jitter,
  // read backpressure and reserved descriptor bits come from $urandom. The long_frames run ends
  // with a section of the bench's own at slow port clocks.
  task automatic load_case();
    int count;
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = '0;
    $readmemh($sformatf("tests/cases/%s.script.hex", test), script);
    $readmemh($sformatf("tests/cases/%s.expect.hex", test), expected);
    if (expected[0][127:120] != 8'hEE || script[0][127:120] == 8'h00) begin
      fail($sformatf("case files of test %s are missing or empty", test), 0.0);
      $display("BENCH FAIL no case");
      $finish;
    end

    count = int'(expected[0][31:0]);
    for (int i = 0; i < count; i++) frames.push_back(null);
    for (int k = 1; k <= count; k++) begin
      txe_frame frame = new;
      logic [127:0] entry = expected[k];
      frame.id = int'(entry[95:64]);
      frame.port = int'(entry[121:120]);
      frame.status = int'(entry[119:112]);
      frame.run = int'(entry[111:96]);
      frame.gaps = int'(entry[63:56]);
      frame.bytes = int'(entry[47:36]) + 1;
      frame.beats = int'(entry[35:24]);
      frame.empty = int'(entry[23:20]);
      frame.queued = 1'b0;
      if (frame.id >= count || frames[frame.id] != null) begin
        fail($sformatf("expect file entry %0d has a bad frame number", k), 0.0);
        continue;
      end
      frames[frame.id] = frame;
      port_order[frame.port].push_back(frame.id);
      if (frame.status == OPEN) begin
        run_gaps[frame.run] = frame.gaps;
        run_used[frame.run] = 0;
        run_gap_open[frame.run] = 1'b0;
      end
    end
  endtask

  // SCHEDULER: 16 announce credits per port, decisions in announce order
  int  announce_q [4][$];
  int  decide_q   [4][$];
  int  ignored_pending;
  int  pending_kind;                     // 0 none, 1 announce, 2 decision, 3 ignored
  int  pending_frame;
  int  pending_port;
  int  next_source;
  int  scheduler_reset_edges;
  bit  scheduler_seen_reset;
  real credits_zero_since [4];

  initial begin
    ignored_pending = 0;
    pending_kind = 0;
    pending_frame = 0;
    pending_port = 0;
    next_source = 0;
    scheduler_reset_edges = 0;
    scheduler_seen_reset = 1'b0;
    for (int p = 0; p < 4; p++) credits_zero_since[p] = 0.0;
  end

  function automatic bit decision_ready(int port, real now);
    txe_frame frame;
    if (decide_q[port].size() == 0) return 1'b0;
    frame = frames[decide_q[port][0]];
    return !frame.hold && now >= frame.announce_time + real'(frame.delay) * core_period_ns;
  endfunction

  function automatic void accept_record(real now);
    txe_frame frame;
    if (pending_kind == 1) begin
      frame = frames[pending_frame];
      frame.announced = 1'b1;
      frame.announce_time = now;
      frame.announce_gen = new[frame.lines];
      for (int i = 0; i < frame.lines; i++) begin
        frame.announce_gen[i] = current_gen(frame.line + i);
        announced_line[port_key(frame.port, frame.line + i)] = 1'b1;
        if (read_streak_limit != 0 && !unread_line.exists(port_key(frame.port, frame.line + i))) begin
          unread_line[port_key(frame.port, frame.line + i)] = 1'b1;
          unread_lines[frame.port]++;
        end
        last_announce_time[frame.line + i] = now;
        if (frame.race) race_line[frame.line + i] = 1'b1;
      end
      decide_q[frame.port].push_back(frame.id);
    end
    else if (pending_kind == 2) begin
      frame = frames[pending_frame];
      frame.decided = 1'b1;
      frame.decision_time = now;
    end
    pending_kind = 0;
  endfunction

  function automatic void choose_record(real now);
    txe_frame     frame;
    logic [127:0] record;
    int           source;
    for (int step = 0; step < 9; step++) begin
      source = (next_source + step) % 9;
      record = {$urandom, $urandom, $urandom, $urandom};
      if (source < 4 && decision_ready(source, now)) begin
        frame = frames[decide_q[source].pop_front()];
        record[127:126] = frame.decision == COMMIT ? 2'b10 : 2'b11;
        record[125:124] = 2'(source);
        pending_kind = 2;
        pending_frame = frame.id;
        pending_port = source;
      end
      else if (source >= 4 && source < 8 && announce_q[source - 4].size() > 0 && announce_credits[source - 4] > 0) begin
        frame = frames[announce_q[source - 4].pop_front()];
        record[127:126] = 2'b01;
        record[125:124] = 2'(frame.port);
        record[123:112] = 12'(frame.bytes - 1);
        record[45:0] = frame.address[45:0];
        announce_credits[frame.port]--;
        pending_kind = 1;
        pending_frame = frame.id;
        pending_port = frame.port;
      end
      else if (source == 8 && ignored_pending > 0) begin
        record[127:126] = 2'b00;
        ignored_pending--;
        pending_kind = 3;
        pending_port = -1;
      end
      if (pending_kind != 0) begin
        next_source = (source + 1) % 9;
        dsc_valid <= 1'b1;
        dsc_data <= record;
        return;
      end
    end
    dsc_valid <= 1'b0;
  endfunction

  always @(posedge core_clk) begin : scheduler
    real now;
    now = $realtime;
    core_cycles++;
    if (!core_rst_n) begin
      // The scheduler is reset with the core domain and forgets every record
      if (scheduler_reset_edges == 0) begin
        for (int p = 0; p < 4; p++) begin
          announce_q[p].delete();
          decide_q[p].delete();
        end
        ignored_pending = 0;
        pending_kind = 0;
      end
      scheduler_reset_edges++;
      scheduler_seen_reset = 1'b1;
      // Outputs fall from the third edge after the reset, or the fourth in the synchronizer's setup window
      if (scheduler_reset_edges >= 5 && (dsc_ready || dsc_credit != 0))
        fail($sformatf("descriptor outputs active in core reset (ready %0b credit %b)", dsc_ready, dsc_credit), now);
      for (int p = 0; p < 4; p++) announce_credits[p] = ANNOUNCE_CREDITS;
      dsc_valid <= 1'b0;
      sweep_done = 1'b0;
    end
    else if (scheduler_seen_reset) begin
      scheduler_reset_edges = 0;
      if (dsc_ready) sweep_done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (dsc_credit[p]) begin
          announce_credits[p]++;
          if (announce_credits[p] > ANNOUNCE_CREDITS)
            fail($sformatf("port %0d: announce credit returned beyond %0d", p, ANNOUNCE_CREDITS), now);
        end
        if (announce_credits[p] > 0 || announce_q[p].size() == 0) credits_zero_since[p] = now;
      end
      if (dsc_valid && dsc_ready) accept_record(now);
      if (pending_kind == 0) choose_record(now);
    end
  end

  // REGISTER RING: the word driven at edge n is checked at edge n + 3
  logic [31:0] ring_word_q [$];
  int          ring_kind_q [$];
  int          ring_want_q [$];
  int          ring_id_q   [$];
  bit          sent_valid [16];
  logic [31:0] sent_word  [16];
  int          sent_kind  [16];
  int          sent_want  [16];
  int          sent_id    [16];
  int          ring_sent_id;
  longint      ring_edge;
  longint      ring_reset_edge;
  int          ring_next_id;
  int          ring_done_id;
  int          ring_lost;
  int          ring_previous;
  bit          ring_seen_reset;
  int          ring_reset_edges;

  initial begin
    ring_reset_edges = 0;
    ring_edge = 0;
    ring_reset_edge = -100;
    ring_next_id = 0;
    ring_done_id = -1;
    ring_sent_id = -1;
    ring_lost = 0;
    ring_previous = 0;
    ring_seen_reset = 1'b0;
    for (int i = 0; i < 16; i++) sent_valid[i] = 1'b0;
  end

  function automatic void check_ring_read(int kind, int want, logic [15:0] value, real now);
    case (kind)
      RING_EXACT:
        if (value != 16'(want)) fail($sformatf("ring read gave %h, expected %h", value, want[15:0]), now);
      RING_MIN:
        if (int'(value) < want) fail($sformatf("ring read gave %0d, expected at least %0d", value, want), now);
      RING_SUM_READS:
        if (16'(ring_previous + int'(value)) != 16'(link_reads_since_clear))
          fail($sformatf("fetch %0d plus recall %0d counts differ from %0d link reads", ring_previous, value,
                         link_reads_since_clear), now);
      RING_SNOOP_RANGE:
        if (int'(value) < want || longint'(value) > longint'(snoops_since_clear))
          fail($sformatf("snoop hit count %0d outside %0d to %0d", value, want, snoops_since_clear), now);
      RING_NONE: ;
      default: fail($sformatf("unknown ring expectation %0d", kind), now);
    endcase
    ring_previous = int'(value);
  endfunction

  always @(posedge ring_clk) begin : ring
    real    now;
    int     slot;
    longint driven;
    now = $realtime;
    ring_edge++;
    if (!ring_rst_n) begin
      ring_reset_edge = ring_edge;
      ring_reset_edges++;
      ring_seen_reset = 1'b1;
    end
    else ring_reset_edges = 0;

    if (ring_seen_reset) begin
      // RETURNING WORD
      driven = ring_edge - 3;
      slot = int'((driven + 16) % 16);
      if (!ring_rst_n) begin
        if (rng_out_valid && ring_reset_edges >= 5) fail("ring output valid in ring reset", now);
      end
      else if (rng_out_valid) begin
        if (driven < 0 || !sent_valid[slot]) fail($sformatf("ring word %h with no word sent three cycles before", rng_out_data), now);
        else begin
          logic [31:0] word;
          logic [31:0] want;
          bit          executed;
          word = sent_word[slot];
          want = word;
          executed = word[31:26] == 6'd1 && !word[24];
          if (executed) want[24] = 1'b1;
          if (executed && !word[25]) begin
            if (rng_out_data[31:16] != want[31:16]) fail($sformatf("ring read %h came back as %h", word, rng_out_data), now);
            else check_ring_read(sent_kind[slot], sent_want[slot], rng_out_data[15:0], now);
          end
          else if (rng_out_data != want) fail($sformatf("ring word %h came back as %h, expected %h", word, rng_out_data, want), now);
        end
      end
      if (driven >= 0 && sent_valid[slot]) begin
        if (!ring_rst_n || !rng_out_valid) begin
          // A word that meets a ring reset on its way may be lost, never changed
          if (ring_reset_edge < driven - 2) fail($sformatf("ring word %h lost", sent_word[slot]), now);
          else ring_lost++;
        end
        ring_done_id = sent_id[slot];
        sent_valid[slot] = 1'b0;
      end

      // NEXT WORD
      slot = int'(ring_edge % 16);
      if (ring_word_q.size() > 0) begin
        sent_valid[slot] = 1'b1;
        sent_word[slot] = ring_word_q.pop_front();
        sent_kind[slot] = ring_kind_q.pop_front();
        sent_want[slot] = ring_want_q.pop_front();
        sent_id[slot] = ring_id_q.pop_front();
        ring_sent_id = sent_id[slot];
        rng_in_valid <= 1'b1;
        rng_in_data <= sent_word[slot];
      end
      else begin
        rng_in_valid <= 1'b0;
        rng_in_data <= 32'($urandom);
      end
    end
  end

  // SEQUENCER
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit port_idle(int port);
    return announce_q[port].size() == 0 && decide_q[port].size() == 0 && !(pending_kind inside {1, 2} && pending_port == port)
           && port_settled(port) && !in_frame[port] && announce_credits[port] == ANNOUNCE_CREDITS && reads_open[port] == 0;
  endfunction

  task automatic wait_done(int mask, int timeout, int quiet = 100);
    real deadline = $realtime + real'(timeout);
    int  stable = 0;
    while (stable < quiet) begin
      bit ok = 1'b1;
      @(posedge core_clk);
      for (int p = 0; p < 4; p++) if (mask[p] && !port_idle(p)) ok = 1'b0;
      if (mask == 'hF) begin
        if (outstanding_reads != 0 || fill_credits != FILL_CREDITS || ring_word_q.size() != 0 || ring_done_id != ring_next_id - 1
            || ignored_pending != 0 || pending_kind != 0) ok = 1'b0;
        if (snoop_mode == SNOOP_OFF && (outstanding_snoops != 0 || snoop_request.size() != 0 || snoop_busy)) ok = 1'b0;
      end
      stable = ok ? stable + 1 : 0;
      if ($realtime > deadline) begin
        fail($sformatf("engine not idle %0d ns into a wait", timeout), $realtime);
        for (int p = 0; p < 4; p++) begin
          $display("  port %0d: announce %0d decide %0d credits %0d reads %0d in frame %0b next %0d of %0d%s", p,
                   announce_q[p].size(), decide_q[p].size(), announce_credits[p], reads_open[p], in_frame[p],
                   port_next[p], port_order[p].size(),
                   port_next[p] < port_order[p].size() ? $sformatf(" (frame %0d status %0d)", port_order[p][port_next[p]],
                   frames[port_order[p][port_next[p]]].status) : "");
        end
        $display("  reads %0d fill credits %0d snoops %0d ring %0d", outstanding_reads, fill_credits, outstanding_snoops,
                 ring_word_q.size());
        foreach (link.read_tag[i])
          $display("  read tag %h line %h due %0.1f ns held %0b", link.read_tag[i], link.read_line[i], link.read_due[i],
                   held_line.exists(link.read_line[i]));
        finish_run();
      end
    end
    for (int p = 0; p < 4; p++) if (mask[p]) close_open_frames(p, $realtime);
  endtask

  task automatic wait_lines(txe_frame frame, bit filled);
    bit ok = 1'b0;
    while (!ok) begin
      @(posedge core_clk);
      ok = frame.announced;
      for (int i = 0; ok && i < frame.lines; i++) begin
        longint unsigned key = port_key(frame.port, frame.line + i);
        if (filled && held_line.exists(frame.line + i)) continue;
        if (filled) ok = last_fill_time.exists(key) && last_fill_time[key] > frame.announce_time;
        else ok = last_read_time.exists(key) && last_read_time[key] > frame.announce_time;
      end
    end
  endtask

  // A planned fill pattern: the fill of a line came a given number of core cycles after that of a
  // base line, on the same payload bank or on another
  function automatic void check_fill(txe_frame base, int base_index, txe_frame frame, int index, bit timed, int cycles,
                                     int banks);
    longint unsigned base_key = port_key(base.port, base.line + longint'(base_index));
    longint unsigned key = port_key(frame.port, frame.line + longint'(index));
    string           name = $sformatf("line %0d of frame %0d", index, frame.id);
    string           base_name = $sformatf("line %0d of frame %0d", base_index, base.id);
    int              gap;
    int              bank;
    int              base_bank;
    string           planned;

    if (!last_fill_time.exists(key) || !last_fill_time.exists(base_key) || last_fill_time[key] < frame.announce_time
        || last_fill_time[base_key] < base.announce_time) begin
      fail($sformatf("fill pattern: %s or %s has no fill", name, base_name), $realtime);
      return;
    end
    gap = int'((last_fill_time[key] - last_fill_time[base_key]) / core_period_ns);
    bank = read_slot[key] & 3;
    base_bank = read_slot[base_key] & 3;
    if (timed && gap != cycles)
      fail($sformatf("fill pattern: %s on the pins %0d cycles after %s, planned %0d", name, gap, base_name, cycles),
           $realtime);
    planned = banks == SAME_BANK ? "one bank" : "two banks";
    if ((banks == SAME_BANK && bank != base_bank) || (banks == OTHER_BANK && bank == base_bank))
      fail($sformatf("fill pattern: %s on payload bank %0d and %s on bank %0d, planned on %s", name, bank, base_name,
                     base_bank, planned), $realtime);
  endfunction

  task automatic apply_resets(int mask, bit level);
    if (mask[0]) begin
      core_rst_n = level;
      if (!level) core_reset_time = $realtime;
    end
    for (int p = 0; p < 4; p++) if (mask[p + 1]) port_rst_n[p] = level;
    if (mask[5]) ring_rst_n = level;
  endtask

  function automatic void knob(int which, int value);
    case (which)
      KNOB_LATENCY_NS: latency_ns = value;
      KNOB_JITTER_NS: jitter_ns = value;
      KNOB_SNOOP_MODE: snoop_mode = value;
      KNOB_SNOOP_RATE_PCT: snoop_rate_pct = value;
      KNOB_SNOOP_BANK: snoop_bank = value;
      KNOB_SNOOP_AVOID_FRAME: begin
        if (value < 0) avoid_set.delete();
        else for (int i = 0; i < frames[value].lines; i++) avoid_set[int'(vtab_set(frames[value].line + i))] = 1;
      end
      KNOB_RD_READY_PCT: rd_ready_pct = value;
      KNOB_FILL_ORDER: fill_order = value;
      KNOB_GEN_SAMPLE: gen_sample = value;
      KNOB_RACE_OFFSET: race_offset = value;
      KNOB_MEASURE: begin
        measure = value;
        $display("WINDOW %b from %0.1f ns (reset comparison, snoops, fills, ports)", value[3:0], $realtime);
      end
      KNOB_FILL_BURST: begin
        fill_burst_period = value >> 16;
        fill_burst_hold = value & 'hFFFF;
      end
      KNOB_TIMEOUT_US: timeout_ns = 1000.0 * real'(value);
      KNOB_COMPARE_PORTS: compare_ports = value;
      KNOB_SNOOP_TAG: snoop_tag = value;
      KNOB_RELEASE_ON_ACK: release_on_ack = value;
      KNOB_BANK_HOLD: begin
        bank_hold_mask = (value >> 4) & 'hF;
        bank_hold_bank = value & 3;
      end
      KNOB_FILL_HOLD: fill_hold_mask = value & 'hF;
      KNOB_FILL_STREAM: begin
        if (value < 0) begin
          // A counted stream that ran out of held reads has not loaded its bank as the case meant
          foreach (stream_left[i])
            if (stream_left[i] > 0)
              fail($sformatf("fill stream on payload bank %0d cleared with %0d of its fills unsent", stream_bank[i],
                             stream_left[i]), $realtime);
          stream_bank.delete();
          stream_left.delete();
        end
        else begin
          int              index = (value >> 16) & 'hFF;
          txe_frame        target = frames[value & 'hFFFF];
          longint unsigned key = port_key(target.port, target.line + longint'(index));
          if (!read_slot.exists(key))
            fail($sformatf("fill stream on line %0d of frame %0d, which has no read", index, target.id), $realtime);
          else begin
            stream_bank.push_back(read_slot[key] & 3);
            stream_left.push_back(value >> 24);
          end
        end
      end
      KNOB_STREAM_BANKS: begin
        stream_allowed = value & 'hF;
        stream_first = (value >> 4) & 'hF;
      end
      KNOB_STREAM_AVOID: begin
        stream_allowed = 'hF;
        stream_first = 0;
        for (int i = 0; i < frames[value].lines; i++) begin
          longint unsigned key = port_key(frames[value].port, frames[value].line + i);
          if (!read_slot.exists(key)) fail($sformatf("bank stream avoids line %0d of frame %0d, which has no read", i, value), $realtime);
          else stream_allowed[read_slot[key] & 3] = 1'b0;
        end
      end
      KNOB_FILL_KEEP: begin
        if (value < 0) begin
          keep_fills = 1'b0;
          kept_line.delete();
        end
        else begin
          // The link's credit check takes a kept line for one that no frame will send
          if (frames[value].decision != ABORT) fail($sformatf("fills of frame %0d kept, which is not aborted", value), $realtime);
          keep_fills = 1'b1;
          for (int i = 0; i < frames[value].lines; i++) kept_line[port_key(frames[value].port, frames[value].line + i)] = 1'b1;
        end
      end
      KNOB_STREAM_SPREAD: stream_spread = value != 0;
      // The ports take turns from the lowest of the mask, and the count of fills starts again
      KNOB_TURN_STREAM: begin
        if (value == 0 && turn_insert) fail("turn stream cleared before its insert was sent", $realtime);
        if (value == 0) turn_insert = 1'b0;
        turn_ports = value & 'hF;
        turn_last = 3;
        turn_sent = 0;
      end
      KNOB_TURN_INSERT: begin
        int              index = (value >> 16) & 'hFF;
        txe_frame        target = frames[value & 'hFFFF];
        longint unsigned key = port_key(target.port, target.line + longint'(index));
        if (!read_slot.exists(key))
          fail($sformatf("turn stream insert of line %0d of frame %0d, which has no read", index, target.id), $realtime);
        else if (!held_line.exists(target.line + longint'(index)))
          fail($sformatf("turn stream insert of line %0d of frame %0d, whose fill is not held", index, target.id),
               $realtime);
        else begin
          turn_insert = 1'b1;
          turn_insert_after = (value >> 24) & 'hFF;
          turn_insert_key = key;
        end
      end
      KNOB_SNOOP_TARGET: begin
        if (value < 0) snoop_target.delete();
        else for (int f = value & 'hFFFF; f < (value & 'hFFFF) + (value >> 16); f++)
          for (int i = 0; i < frames[f].lines; i++) snoop_target.push_back(frames[f].line + i);
      end
      KNOB_RING_CLOCK: ring_clock_on = value != 0;
      KNOB_READ_ONCE: for (int i = 0; i < frames[value].lines; i++) begin
        read_once_gen[port_key(frames[value].port, frames[value].line + i)] = -1;
        read_once_again[port_key(frames[value].port, frames[value].line + i)] = 0;
      end
      KNOB_READ_STREAK: begin
        read_streak_limit = value;
        read_streak = 0;
        read_streak_port = -1;
        unread_lines = '{default: 0};
        unread_line.delete();
      end
      default: fail($sformatf("unknown knob %0d", which), $realtime);
    endcase
  endfunction

  task automatic run_script();
    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      logic [127:0] record = script[pc];
      int           op = int'(record[127:120]);
      logic [7:0]   a = record[119:112];
      logic [15:0]  b = record[111:96];
      logic [31:0]  c = record[95:64];
      logic [63:0]  d = record[63:0];
      txe_frame     frame;

      case (op)
        OP_END: return;

        OP_FRAME: begin
          frame = next_frame < frames.size() ? frames[next_frame] : null;
          next_frame++;
          if (frame == null || frame.port != int'(a[1:0]) || frame.bytes != int'(b[11:0]) + 1) begin
            fail($sformatf("script frame %0d disagrees with the expect file", next_frame - 1), $realtime);
            continue;
          end
          frame.address = 64'(d[45:0]);
          frame.line = 64'(d[45:6]);
          frame.lines = (frame.bytes + 63) / 64;
          frame.decision = int'(a[3:2]);
          frame.hold = a[4];
          frame.latency_probe = a[5];
          frame.race = a[6];
          frame.strict = a[7];
          frame.delay = int'(c[15:0]);
          frame.stall_ns = int'(c[31:16]);
          if (frame.beats != (frame.bytes + 15) / 16 || frame.empty != 16 * frame.beats - frame.bytes)
            fail($sformatf("reference model gives frame %0d %0d beats with empty %0d", frame.id, frame.beats, frame.empty), $realtime);
          if ((frame.decision == ABORT) != (frame.status == NEVER) && frame.status != NEVER)
            fail($sformatf("reference model keeps aborted frame %0d", frame.id), $realtime);
          frame.queued = 1'b1;
          announce_q[frame.port].push_back(frame.id);
        end

        OP_WAIT, OP_SETTLE: #(real'(c) / 1000.0);

        OP_WAIT_ANNOUNCED: begin
          bit ok = 1'b0;
          while (!ok) begin
            @(posedge core_clk);
            ok = 1'b1;
            for (int p = 0; p < 4; p++) begin
              if (!a[p]) continue;
              if ((announce_q[p].size() > 0 || (pending_kind == 1 && pending_port == p))
                  && $realtime - credits_zero_since[p] < 200.0) ok = 1'b0;
            end
          end
        end

        OP_WAIT_DECIDED: begin
          bit ok = 1'b0;
          while (!ok) begin
            @(posedge core_clk);
            ok = 1'b1;
            for (int p = 0; p < 4; p++) begin
              if (!a[p]) continue;
              if (announce_q[p].size() > 0 || (pending_kind inside {1, 2} && pending_port == p)) ok = 1'b0;
              foreach (decide_q[p][i]) if (!frames[decide_q[p][i]].hold) ok = 1'b0;
            end
          end
        end

        OP_WAIT_DONE: wait_done(a[3:0] == 0 ? 'hF : int'(a[3:0]), int'(c), b == 0 ? 100 : int'(b));

        OP_RESET: begin
          apply_resets(int'(a), 1'b0);
          #(real'(c) / 1000.0);
          apply_resets(int'(a), 1'b1);
        end

        OP_RESET_ASSERT: apply_resets(int'(a), 1'b0);

        OP_RESET_RELEASE: apply_resets(int'(a), 1'b1);

        OP_RELEASE: foreach (frames[i]) if (frames[i] != null && a[frames[i].port] && frames[i].queued) frames[i].hold = 1'b0;

        OP_SNOOP_FRAME: begin
          frame = frames[c];
          for (int i = 0; i < frame.lines; i++) snoop_request.push_back(frame.line + i);
        end

        OP_WAIT_FILLED: wait_lines(frames[c], 1'b1);

        OP_WAIT_ISSUED: wait_lines(frames[c], 1'b0);

        // Every slot of a port may hold a line whose read has no fill yet
        OP_WAIT_READS: begin
          real deadline = $realtime + real'(c);
          while (reads_open[a[1:0]] < int'(b) && $realtime < deadline) @(posedge core_clk);
          if (reads_open[a[1:0]] < int'(b))
            fail($sformatf("port %0d: %0d link reads without a fill after %0d ns, expected %0d", a[1:0],
                           reads_open[a[1:0]], c, b), $realtime);
        end

        OP_SNOOP_LINE: for (int i = 0; i < int'(c); i++) snoop_request.push_back(64'(d[45:6]));

        OP_HOLD: begin
          if (a[0]) held_line[64'(d[45:6])] = 1'b1;
          else held_line.delete(64'(d[45:6]));
        end

        OP_KNOB: knob(int'(b), int'(c));

        OP_RING: begin
          logic [31:0] word;
          word = {b[13:8], a[0], a[1], b[7:0], c[15:0]};
          ring_word_q.push_back(word);
          ring_kind_q.push_back(int'(d[7:0]));
          ring_want_q.push_back(int'(c[31:16]));
          ring_id_q.push_back(ring_next_id);
          ring_next_id++;
          if (a[2]) while (ring_done_id < ring_next_id - 1) @(posedge ring_clk);
          // The node takes the word at the edge after the one that drives it
          if (a[3]) begin
            wait (ring_sent_id >= ring_next_id - 1);
            @(posedge ring_clk);
          end
        end

        // With a[2] set the wait ends at the edge that drives the sop beat, a port cycle before the
        // monitor samples it.
        OP_WAIT_SOP: if (a[2]) @(posedge mac_sop[a[1:0]]); else begin
          longint unsigned starts = sop_count[a[1:0]];
          while (sop_count[a[1:0]] == starts) @(posedge port_clk[a[1:0]]);
          while (in_frame[a[1:0]] && frame_beats_now[a[1:0]] < int'(c)) @(posedge port_clk[a[1:0]]);
        end

        // Ends at the core edge whose number modulo c is b, which fixes the phase of the port clocks
        OP_WAIT_PHASE: do @(posedge core_clk); while ($rtoi($realtime / core_period_ns) % int'(c) != int'(b));

        OP_WAIT_ACKS: while (outstanding_snoops != 0 || snoop_request.size() != 0 || snoop_busy) @(posedge core_clk);

        OP_CLEAR_COUNTS: begin
          link_reads_since_clear = 0;
          snoops_since_clear = 0;
        end

        OP_MARK: begin
          section_mark = int'(c);
          $display("MARK %0d at %0.1f ns", c, $realtime);
        end

        // A port below the bar leaves a backlog that takes longer to drain than the rest of the run,
        // so a miss ends the run here.
        OP_CHECK_RATE: begin
          bit missed = 1'b0;
          for (int p = 0; p < 4; p++) begin
            if (!a[p]) continue;
            $display("FIGURE %s_port%0d_rate_pct %0d", test, p, percent(port_beats[p], port_cycles[p]));
            if (port_cycles[p] == 0 || percent(port_beats[p], port_cycles[p]) < int'(c)) begin
              fail($sformatf("port %0d: MAC valid in %0d of %0d port cycles of the window, below %0d%%", p,
                             port_beats[p], port_cycles[p], c), $realtime);
              missed = 1'b1;
            end
          end
          port_beats = '{default: 0};
          port_cycles = '{default: 0};
          if (missed) finish_run();
        end

        // A cycle with a fill due and none sent is one in which the link held no credit
        OP_CHECK_FILLS: begin
          int waits = int'(fill_due_cycles - fill_sent_cycles);
          int busiest = 0;
          for (int bank = 0; bank < 4; bank++) begin
            $display("bank %0d: %0d fills, %0d lines sent during the fills", bank, bank_fills[bank], bank_sends[bank]);
            if (percent(bank_fills[bank] + bank_sends[bank], fill_due_cycles) > busiest)
              busiest = percent(bank_fills[bank] + bank_sends[bank], fill_due_cycles);
          end
          $display("FIGURE %s_stream_fills %0d", test, fill_sent_cycles);
          $display("FIGURE %s_stream_cycles %0d", test, fill_due_cycles);
          $display("FIGURE %s_stream_bank_load_pct %0d", test, busiest);
          if (waits > int'(c))
            fail($sformatf("link waited for a fill credit in %0d cycles of a stream of %0d fills, over %0d, with no payload bank busy in more than %0d%% of the cycles",
                           waits, fill_sent_cycles, c, busiest), $realtime);
          fill_due_cycles = 0;
          fill_sent_cycles = 0;
          bank_fills = '{default: 0};
          bank_sends = '{default: 0};
        end

        OP_IGNORED: ignored_pending += int'(c);

        OP_TALLY: case (int'(a))
          TALLY_OPEN: open_tally();
          TALLY_TRIAL: end_trial();
          TALLY_CLOSE: begin
            print_tally("");
            tally_open = 1'b0;
          end
          default: fail($sformatf("unknown tally step %0d", a), $realtime);
        endcase

        OP_CHECK_FILL: check_fill(frames[c], int'(b[15:8]), frames[d[63:32]], int'(b[7:0]), a[2], int'(signed'(d[31:0])),
                                  int'(a[1:0]));

        default: fail($sformatf("unknown script record %h", record), $realtime);
      endcase
    end
  endtask

  // SLOW PORTS
  // At the specified port rate the port FIFO drains too fast to fill up. Port clocks at half rate
  // fill it to its limit, where a line may be requested only while the FIFO has room for its
  // words and those still owed. A lost or overwritten word shows in the frame checks.
  function automatic void add_frame(int port, int bytes, longint unsigned line);
    txe_frame frame = new;
    frame.id = frames.size();
    frame.port = port;
    frame.status = MUST;
    frame.bytes = bytes;
    frame.lines = (bytes + 63) / 64;
    frame.beats = (bytes + 15) / 16;
    frame.empty = 16 * frame.beats - bytes;
    frame.line = line;
    frame.address = line << 6;
    frame.decision = COMMIT;
    frame.queued = 1'b1;
    frames.push_back(frame);
    port_order[port].push_back(frame.id);
    announce_q[port].push_back(frame.id);
  endfunction

  task automatic slow_ports();
    int sizes [6] = '{4096, 1500, 2080, 4096, 2064, 100};
    $display("MARK slow ports at %0.1f ns", $realtime);
    knob(KNOB_LATENCY_NS, 100);
    knob(KNOB_JITTER_NS, 0);
    for (int p = 0; p < 4; p++) port_half[p] = PORT_PERIOD_NS;
    for (int index = 0; index < 6; index++)
      for (int p = 0; p < 4; p++) add_frame(p, sizes[(index + p) % 6], {4'h5, 12'(p), 24'(index << 8)});
    wait_done('hF, 20000);
    for (int p = 0; p < 4; p++) port_half[p] = PORT_PERIOD_NS / 2.0;
  endtask

  // WATCHDOG
  task automatic watchdog();
    forever begin
      #100.0;
      if ($realtime > timeout_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns", timeout_ns), $realtime);
        finish_run();
      end
      if (error_count > ERROR_LIMIT) finish_run();
    end
  endtask

  // FIGURES AND VERDICT
  function automatic int percent(longint unsigned part, longint unsigned whole);
    return whole == 0 ? 0 : int'((part * 100) / whole);
  endfunction

  // SECTION TALLY
  function automatic int cuts_so_far();
    int cuts = 0;
    for (int p = 0; p < 4; p++) cuts += frames_cut[p];
    return cuts;
  endfunction

  function automatic void open_tally();
    tally_open = 1'b1;
    tally_mark = section_mark;
    tally_trials = 0;
    tally_cut_trials = 0;
    tally_cuts_seen = cuts_so_far();
    tally_lines = 0;
    tally_lines_late = 0;
    tally_line_worst_ns = 0.0;
  endfunction

  function automatic void end_trial();
    tally_trials++;
    if (cuts_so_far() > tally_cuts_seen) tally_cut_trials++;
    tally_cuts_seen = cuts_so_far();
  endfunction

  function automatic void print_tally(string when);
    if (tally_trials > 0) begin
      $display("section %0d%s: %0d of %0d trials cut a frame", tally_mark, when, tally_cut_trials, tally_trials);
      $display("FIGURE %s_section%0d_cut_trials %0d", test, tally_mark, tally_cut_trials);
    end
    if (tally_lines > 0) begin
      $display("section %0d%s: %0d of %0d head lines left over %0.2f ns after their fill, the latest %0.3f ns", tally_mark,
               when, tally_lines_late, tally_lines, 10.0 * core_period_ns + 8.0 * port_period_ns, tally_line_worst_ns);
      $display("FIGURE %s_section%0d_head_line_ps %0d", test, tally_mark, int'(1000.0 * tally_line_worst_ns));
    end
  endfunction

  task automatic finish_run();
    int port_rate;
    int compare_rate;
    int window_rate;

    for (int p = 0; p < 4; p++) begin
      if (!port_settled(p)) fail($sformatf("port %0d: frames expected but never sent", p), $realtime);
      $display("port %0d: %0d frames sent, %0d cut, %0d of %0d expected frames passed", p, frames_sent[p], frames_cut[p],
               port_next[p], port_order[p].size());
    end
    $display("link: %0d reads, snoop acknowledge latency up to %0d cycles, ring words lost in resets %0d", link_reads,
             snoop_ack_latency_max, ring_lost);
    foreach (read_once_again[key]) begin
      longint unsigned watched = key;
      if (read_once_again[watched] > 0)
        $display("port %0d: line %h read again %0d times with no snoop to it", watched >> 44, watched[39:0],
                 read_once_again[watched]);
    end

    if (port_cycles[0] > 0) begin
      port_rate = 100;
      for (int p = 0; p < 4; p++) begin
        $display("FIGURE %sport%0d_rate_pct %0d", test == "workload" ? "" : {test, "_"}, p, percent(port_beats[p], port_cycles[p]));
        if (percent(port_beats[p], port_cycles[p]) < port_rate) port_rate = percent(port_beats[p], port_cycles[p]);
      end
      $display("window: %0d core cycles, %0d port cycles", window_core_cycles, port_cycles[0]);
    end
    if (test == "workload") begin
      $display("FIGURE fill_rate_pct %0d", percent(fill_sent_cycles, fill_due_cycles));
      $display("FIGURE snoop_rate_pct %0d", percent(snoop_accepted_cycles, snoop_offered_cycles));
      $display("FIGURE port_rate_pct %0d", port_rate);
      $display("FIGURE fill_burst_cycles %0d", fill_burst_longest);
      // Version-table load is not visible at the ports; it is inferred from the snoops, reads and released lines
      for (int p = 0; p < 4; p++) window_lines += (port_beats[p] + 3) / 4;
      $display("FIGURE vtab_load_pct %0d", percent(window_snoops + window_reads + window_lines, 8 * window_core_cycles));
      $display("fill window: %0d cycles with a fill due, %0d fills; snoop window: %0d offered, %0d accepted",
               fill_due_cycles, fill_sent_cycles, snoop_offered_cycles, snoop_accepted_cycles);
    end
    if (compare_ports != 0) begin
      for (int p = 0; p < 4; p++) begin
        if (!compare_ports[p]) continue;
        window_rate = percent(port_beats[p], port_cycles[p]);
        compare_rate = percent(compare_beats[p], compare_cycles[p]);
        $display("FIGURE reset_window_port%0d_rate_pct %0d", p, compare_rate);
        if (compare_rate + 1 < window_rate)
          fail($sformatf("port %0d ran at %0d%% while another port was in reset, %0d%% before", p, compare_rate, window_rate), $realtime);
      end
    end
    if (latency_probes > 0) $display("FIGURE fill_to_mac_margin_ps %0d", int'(1000.0 * latency_margin_min_ns));
    if (head_fill_probes > 0) begin
      $display("FIGURE %s_head_fill_frames %0d", test, head_fill_probes);
      $display("FIGURE %s_head_fill_sop_ps %0d", test, int'(1000.0 * head_fill_sop_max_ns));
      $display("FIGURE %s_head_fill_line_ps %0d", test, int'(1000.0 * head_fill_line_max_ns));
    end
    if (stall_max_ns > 0.0) $display("FIGURE recall_stall_ns %0d", int'(stall_max_ns));
    if (tally_open) print_tally(" so far");
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

endmodule
