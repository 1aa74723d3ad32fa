`timescale 1ps/1ps
module reset_edge_tb;

  // CLOCKS
  // Each generator notes its rising edge before any process that the edge wakes can run, so a
  // watcher can tell a change at its clock's edge from a change between edges.
  localparam int CORE_HALF = 500;
  localparam int PORT_HALF = 640;
  localparam int RING_HALF = 2500;
  localparam int PORT_PHASE [4] = '{130, 410, 770, 1050};
  localparam int RING_PHASE = 1700;

  logic       core_clk = 1'b0;
  logic [3:0] port_clk = '0;
  logic       ring_clk = 1'b0;
  longint     core_edge = -1;
  longint     port_edge [4] = '{default: -1};
  longint     ring_edge = -1;

  always begin
    #CORE_HALF core_clk = ~core_clk;
    if (core_clk) core_edge = $time;
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_clock
    initial begin
      #(PORT_PHASE[p]);
      forever begin
        #PORT_HALF port_clk[p] = ~port_clk[p];
        if (port_clk[p]) port_edge[p] = $time;
      end
    end
  end

  initial begin
    #RING_PHASE;
    forever begin
      #RING_HALF ring_clk = ~ring_clk;
      if (ring_clk) ring_edge = $time;
    end
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic [3:0]   port_rst_n = '0;
  logic         ring_rst_n = 1'b0;
  logic         dsc_valid = 1'b0;
  logic         dsc_ready;
  logic [127:0] dsc_data = '0;
  logic [3:0]   dsc_credit;
  logic         lnk_rd_valid;
  logic [45:0]  lnk_rd_addr;
  logic [9:0]   lnk_rd_tag;
  logic         lnk_fill_valid = 1'b0;
  logic [9:0]   lnk_fill_tag = '0;
  logic         lnk_fill_credit;
  logic         lnk_snp_ready;
  logic         lnk_snp_ack;
  logic [3:0]   mac_valid;
  logic [3:0]   mac_sop;
  logic [3:0]   mac_eop;
  logic [3:0]   mac_err;
  logic [127:0] mac_data [4];
  logic [3:0]   mac_empty [4];
  logic         rng_out_valid;
  logic [31:0]  rng_out_data;
  logic [20:0]  scan_out;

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
    .lnk_rd_ready    (1'b1),
    .lnk_rd_addr     (lnk_rd_addr),
    .lnk_rd_tag      (lnk_rd_tag),
    .lnk_fill_valid  (lnk_fill_valid),
    .lnk_fill_tag    (lnk_fill_tag),
    .lnk_fill_data   (512'd0),
    .lnk_fill_credit (lnk_fill_credit),
    .lnk_snp_valid   (1'b0),
    .lnk_snp_ready   (lnk_snp_ready),
    .lnk_snp_addr    (46'd0),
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
    .rng_in_valid    (1'b0),
    .rng_in_data     (32'd0),
    .rng_out_valid   (rng_out_valid),
    .rng_out_data    (rng_out_data),
    .scan_en         (1'b0),
    .scan_in         (21'd0),
    .scan_out        (scan_out)
  );

  // EDGE WATCHERS
  // Every output of a txe_reset_sync instance, and every signal that such an output drives as data
  // into flops, may change only at a rising edge of its own clock. Clock index 0 is core_clk, 1 to 4
  // the port clocks and 5 ring_clk.
  localparam int WATCHES = 3 + 17 * 4;

  bit     armed = 1'b0;
  int     off_edge = 0;
  int     changes [WATCHES];
  string  watch_name [WATCHES];
  bit     watch_sync [WATCHES];

  function automatic longint clock_edge(int clock);
    if (clock == 0) return core_edge;
    if (clock == 5) return ring_edge;
    return port_edge[clock - 1];
  endfunction

  function automatic void seen(int index, string name, int clock, bit sync);
    watch_name[index] = name;
    watch_sync[index] = sync;
    if (!armed) return;
    changes[index]++;
    if ($time != clock_edge(clock)) begin
      off_edge++;
      if (off_edge <= 12)
        $display("reset_edge: %s changed at %0d ps, %0d ps after its clock's last rising edge", name, $time,
                 $time - clock_edge(clock));
    end
  endfunction

  `define WATCH(index, signal, clock, sync) \
    initial seen(index, `"signal`", clock, sync); \
    always @(signal) seen(index, `"signal`", clock, sync);

  `WATCH(0, dut.u_core_reset_sync.rst_out_n, 0, 1)
  `WATCH(1, dut.u_ring_reset_sync.rst_out_n, 5, 1)
  `WATCH(70, dut.u_vtab.queue_rst_n, 0, 0)

  `define WATCH_PORT(n) \
    `WATCH(2 + 17 * n, dut.u_port``n.u_core_reset.rst_out_n, 0, 1) \
    `WATCH(3 + 17 * n, dut.u_port``n.u_port_reset_core.rst_out_n, 0, 1) \
    `WATCH(4 + 17 * n, dut.u_port``n.u_port_reset.rst_out_n, n + 1, 1) \
    `WATCH(5 + 17 * n, dut.u_port``n.u_core_reset_port.rst_out_n, n + 1, 1) \
    `WATCH(6 + 17 * n, dut.u_port``n.u_dq.flush, 0, 0) \
    `WATCH(7 + 17 * n, dut.u_port``n.u_dq.flush_start, 0, 0) \
    `WATCH(8 + 17 * n, dut.u_port``n.u_fifo.write_clear, 0, 0) \
    `WATCH(9 + 17 * n, dut.u_port``n.u_fifo.read_rst_n, n + 1, 0) \
    `WATCH(10 + 17 * n, dut.u_port``n.u_framer.beat_valid, n + 1, 0) \
    `WATCH(11 + 17 * n, dut.u_port``n.u_framer.beat_sop, n + 1, 0) \
    `WATCH(12 + 17 * n, dut.u_port``n.u_framer.beat_eop, n + 1, 0) \
    `WATCH(13 + 17 * n, dut.u_port``n.u_framer.beat_err, n + 1, 0) \
    `WATCH(14 + 17 * n, dut.u_port``n.u_framer.next_in_frame, n + 1, 0) \
    `WATCH(15 + 17 * n, dut.u_port``n.u_framer.next_beat_high, n + 1, 0) \
    `WATCH(16 + 17 * n, dut.u_port``n.u_framer.next_discard, n + 1, 0) \
    `WATCH(17 + 17 * n, dut.u_port``n.u_framer.fifo_pop, n + 1, 0) \
    `WATCH(18 + 17 * n, dut.u_port``n.u_framer.beat_empty, n + 1, 0)

  `WATCH_PORT(0)
  `WATCH_PORT(1)
  `WATCH_PORT(2)
  `WATCH_PORT(3)

  // SCHEDULER
  // Frames are announced with 16 credits a port, and each decision follows its announce unless the
  // port's decisions are held. Everything is forgotten in a core reset. The traffic of each port has
  // frames of one length, so a frame that ends early shows at the MAC.
  localparam int TRAFFIC_LINES [4] = '{24, 9, 24, 3};

  int  credits [4];
  int  announce_bytes [4][$];
  int  announce_decision [4][$];
  int  decisions [4][$];
  bit  traffic = 1'b0;
  bit  hold_decisions [4] = '{default: 1'b0};
  int  next_port = 0;
  int  next_line = 'h1000;

  function automatic void add_frame(int port, int bytes, int decision);
    announce_bytes[port].push_back(bytes);
    announce_decision[port].push_back(decision);
  endfunction

  always @(posedge core_clk) begin : scheduler
    logic [127:0] record;
    bit           chosen;
    int           port;
    if (!core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        credits[p] = 16;
        decisions[p].delete();
        announce_bytes[p].delete();
        announce_decision[p].delete();
      end
      dsc_valid <= 1'b0;
    end
    else begin
      for (int p = 0; p < 4; p++) credits[p] += int'(dsc_credit[p]);
      if (!dsc_valid || dsc_ready) begin
        chosen = 1'b0;
        for (int step = 0; step < 4 && !chosen; step++) begin
          port = (next_port + step) % 4;
          if (traffic && announce_bytes[port].size() == 0) add_frame(port, 64 * TRAFFIC_LINES[port], 2'b10);
          record = '0;
          record[125:124] = 2'(port);
          if (!hold_decisions[port] && decisions[port].size() > 0) begin
            record[127:126] = 2'(decisions[port].pop_front());
            chosen = 1'b1;
          end
          else if (announce_bytes[port].size() > 0 && credits[port] > 0) begin
            record[127:126] = 2'b01;
            record[123:112] = 12'(announce_bytes[port].pop_front() - 1);
            record[45:6] = 40'(next_line);
            next_line += 64;
            decisions[port].push_back(announce_decision[port].pop_front());
            credits[port]--;
            chosen = 1'b1;
          end
          if (chosen) next_port = (port + 1) % 4;
        end
        dsc_valid <= chosen;
        dsc_data <= record;
      end
    end
  end

  // LINK
  // Every read is filled 64 cycles after its handshake, under 8 fill credits.
  localparam int LINK_CYCLES = 64;

  int     fill_credits;
  int     read_tag [$];
  longint read_due [$];
  longint cycle = 0;

  always @(posedge core_clk) begin : link
    cycle++;
    if (!core_rst_n) begin
      read_tag.delete();
      read_due.delete();
      fill_credits = 8;
      lnk_fill_valid <= 1'b0;
    end
    else begin
      if (lnk_fill_credit) fill_credits++;
      if (lnk_rd_valid) begin
        read_tag.push_back(int'(lnk_rd_tag));
        read_due.push_back(cycle + LINK_CYCLES);
      end
      if (read_tag.size() > 0 && read_due[0] <= cycle && fill_credits > 0) begin
        lnk_fill_valid <= 1'b1;
        lnk_fill_tag <= 10'(read_tag.pop_front());
        void'(read_due.pop_front());
        fill_credits--;
      end
      else lnk_fill_valid <= 1'b0;
    end
  end

  // MAC STREAMS
  // A frame open at the pins when core_rst_n falls must end within four port cycles. Every frame
  // that ends without err must be whole, and the lengths of those frames are kept while a port is
  // being recorded.
  int     failures = 0;
  int     whole_beats [4];
  bit     open_frame [4] = '{default: 1'b0};
  int     beats [4] = '{default: 0};
  bit     closing [4] = '{default: 1'b0};
  longint closing_by [4];
  bit     recording [4] = '{default: 1'b0};
  longint last_beat [4] = '{default: 0};
  int     recorded [4][$];

  function automatic void failure(string message);
    failures++;
    if (failures <= 12) $display("reset_edge: %s at %0d ps", message, $time);
  endfunction

  // A frame whose eop beat is already on the pins has ended, and one whose sop beat is has begun.
  always @(negedge core_rst_n) begin
    bit started;
    for (int p = 0; p < 4; p++) begin
      started = open_frame[p] && !(mac_valid[p] && mac_eop[p]) || mac_valid[p] && mac_sop[p] && !mac_eop[p];
      if (started && !closing[p]) begin
        closing[p] = 1'b1;
        closing_by[p] = $time + 4 * 2 * PORT_HALF;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_mac
    always @(posedge port_clk[p]) begin
      if (!port_rst_n[p]) begin
        open_frame[p] = 1'b0;
        closing[p] = 1'b0;
      end
      else begin
        if (mac_valid[p]) begin
          last_beat[p] = $time;
          if (mac_sop[p]) begin
            if (open_frame[p]) failure($sformatf("port %0d: sop inside a frame", p));
            open_frame[p] = 1'b1;
            beats[p] = 0;
          end
          else if (!open_frame[p]) failure($sformatf("port %0d: beat outside a frame", p));
          beats[p]++;
          if (mac_eop[p]) begin
            if (!mac_err[p] && whole_beats[p] != 0 && beats[p] != whole_beats[p])
              failure($sformatf("port %0d: frame ended without err after %0d of %0d beats", p, beats[p], whole_beats[p]));
            if (recording[p] && !mac_err[p]) recorded[p].push_back(beats[p]);
            open_frame[p] = 1'b0;
            closing[p] = 1'b0;
          end
        end
        else if (open_frame[p]) begin
          failure($sformatf("port %0d: valid low inside a frame", p));
          open_frame[p] = 1'b0;
        end
        if (closing[p] && open_frame[p] && $time > closing_by[p]) begin
          failure($sformatf("port %0d: frame still open four port cycles after a core reset", p));
          closing[p] = 1'b0;
        end
      end
    end
  end

  // RESET DROPS
  // A reset is dropped at a fraction of a cycle after a rising edge of one clock that it reaches,
  // held for its minimum length and released, and traffic runs again before the next drop.
  localparam int OFFSETS [5] = '{5, 25, 50, 75, 95};

  int drops = 0;

  task automatic wait_edge(int clock);
    if (clock == 0) @(posedge core_clk);
    else if (clock == 5) @(posedge ring_clk);
    else @(posedge port_clk[clock - 1]);
  endtask

  function automatic int period(int clock);
    if (clock == 0) return 2 * CORE_HALF;
    if (clock == 5) return 2 * RING_HALF;
    return 2 * PORT_HALF;
  endfunction

  task automatic drop(int which, int clock, int percent);
    wait_edge(clock);
    #(period(clock) * percent / 100);
    drops++;
    if (which == 0) begin
      core_rst_n = 1'b0;
      #(20_000);
      core_rst_n = 1'b1;
      #(600_000);
    end
    else if (which == 5) begin
      ring_rst_n = 1'b0;
      #(45_000);
      ring_rst_n = 1'b1;
      #(60_000);
    end
    else begin
      port_rst_n[which - 1] = 1'b0;
      #(12_000);
      port_rst_n[which - 1] = 1'b1;
      #(300_000);
    end
  endtask

  task automatic sweep();
    foreach (OFFSETS[i]) begin
      for (int clock = 0; clock < 5; clock++) drop(0, clock, OFFSETS[i]);
      for (int p = 0; p < 4; p++) begin
        drop(p + 1, 0, OFFSETS[i]);
        drop(p + 1, p + 1, OFFSETS[i]);
      end
      drop(5, 5, OFFSETS[i]);
    end
  endtask

  // FORCED SPLITS
  // Each split holds the reset's fall from one group of flops for one edge, as a path delay would
  // when the synchronized reset falls just before that edge. With a synchronizer that asserts at an
  // edge the forced value is the one the group takes anyway.
  task automatic flush_split();
    traffic = 1'b0;
    do #(100_000); while (announce_bytes[0].size() != 0 || decisions[0].size() != 0 || $time - last_beat[0] < 500_000);
    recording[0] = 1'b1;
    whole_beats[0] = 0;
    hold_decisions[0] = 1'b1;
    for (int i = 0; i < 5; i++) add_frame(0, 128, 2'b10);
    #(1_000_000);

    // Five undecided descriptors are dropped, and the flush start is held from the decision counts.
    @(posedge core_clk);
    #(2 * CORE_HALF - 50);
    port_rst_n[0] = 1'b0;
    if (held) force dut.u_port0.u_dq.flush_start = 1'b0;
    @(posedge core_clk);
    #1;
    if (held) release dut.u_port0.u_dq.flush_start;
    #(12_000);
    port_rst_n[0] = 1'b1;
    #(1_000_000);

    // The five decisions of the dropped descriptors arrive, then an aborted and a committed frame.
    hold_decisions[0] = 1'b0;
    add_frame(0, 192, 2'b11);
    add_frame(0, 320, 2'b10);
    #(2_000_000);
    if (recorded[0].size() != 1 || recorded[0][0] != 20) begin
      string lengths = "";
      foreach (recorded[0][i]) lengths = {lengths, $sformatf(" %0d", recorded[0][i])};
      failure($sformatf("port 0: frames of%s beats after the flush, expected one frame of 20 beats", lengths));
    end
    recording[0] = 1'b0;
  endtask

  task automatic framer_split();
    // Port 2 is inside a frame and its next beat is the high half of a word that is not its last.
    forever begin
      @(posedge port_clk[2]);
      #1;
      if (dut.u_port2.u_framer.in_frame && dut.u_port2.u_framer.beat_high && !dut.u_port2.u_framer.word_last) break;
    end
    #(2 * PORT_HALF - 1 - 40);
    core_rst_n = 1'b0;
    if (held) force dut.u_port2.u_framer.beat_err = 1'b0;
    @(posedge port_clk[2]);
    #1;
    if (held) release dut.u_port2.u_framer.beat_err;
    #(20_000);
    core_rst_n = 1'b1;
    #(600_000);
  endtask

  // SEQUENCE
  string split;
  bit    held;

  initial begin
    int    missing;
    string verdict;
    string how;
    split = "none";
    void'($value$plusargs("split=%s", split));
    held = !$test$plusargs("unheld");
    for (int p = 0; p < 4; p++) whole_beats[p] = 4 * TRAFFIC_LINES[p];
    #(20_100);
    port_rst_n = '1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    traffic = 1'b1;
    #(1_000_000);

    if (split == "flush") flush_split();
    else if (split == "framer") framer_split();
    else begin
      armed = 1'b1;
      sweep();
    end

    // A synchronized reset that never changed would leave its watcher proving nothing.
    missing = 0;
    for (int i = 0; i < WATCHES; i++) begin
      if (!armed || !watch_sync[i] || changes[i] >= 2) continue;
      missing++;
      $display("reset_edge: %s changed %0d times in the drops", watch_name[i], changes[i]);
    end
    if (armed && (off_edge != 0 || failures != 0 || missing != 0))
      $display("reset_edge: RESULT fail %0d changes off a clock edge, %0d MAC stream errors and %0d quiet synchronizers in %0d drops",
               off_edge, failures, missing, drops);
    else if (armed)
      $display("reset_edge: RESULT pass %0d drops, and every synchronized reset and its data loads changed only at an edge of their clock",
               drops);
    else begin
      verdict = failures == 0 ? "pass" : "fail";
      how = held ? "with the fall held from one group" : "without a hold";
      $display("reset_edge: RESULT %s %s split %s, %0d MAC stream errors", verdict, split, how, failures);
    end
    $finish;
  end

endmodule
