// Shared state of the Carbon-TXE testbench models and monitors.
package txe_tb_pkg;

  // SCRIPT RECORD CODES
  localparam int OP_END            = 'h00;
  localparam int OP_FRAME          = 'h01;
  localparam int OP_WAIT           = 'h02;
  localparam int OP_WAIT_ANNOUNCED = 'h03;
  localparam int OP_WAIT_DONE      = 'h04;
  localparam int OP_RESET          = 'h05;
  localparam int OP_RESET_ASSERT   = 'h06;
  localparam int OP_RESET_RELEASE  = 'h07;
  localparam int OP_RELEASE        = 'h08;
  localparam int OP_SNOOP_FRAME    = 'h09;
  localparam int OP_WAIT_FILLED    = 'h0A;
  localparam int OP_SNOOP_LINE     = 'h0B;
  localparam int OP_HOLD           = 'h0C;
  localparam int OP_KNOB           = 'h0D;
  localparam int OP_RING           = 'h0E;
  localparam int OP_WAIT_SOP       = 'h0F;
  localparam int OP_WAIT_ACKS      = 'h10;
  localparam int OP_SETTLE         = 'h11;
  localparam int OP_CLEAR_COUNTS   = 'h12;
  localparam int OP_MARK           = 'h13;
  localparam int OP_WAIT_ISSUED    = 'h14;
  localparam int OP_IGNORED        = 'h15;
  localparam int OP_WAIT_DECIDED   = 'h16;
  localparam int OP_WAIT_READS     = 'h17;
  localparam int OP_CHECK_RATE     = 'h18;
  localparam int OP_CHECK_FILLS    = 'h19;
  localparam int OP_WAIT_PHASE     = 'h1A;
  localparam int OP_CHECK_FILL     = 'h1B;
  localparam int OP_TALLY          = 'h1C;

  // KNOBS
  localparam int KNOB_LATENCY_NS        = 1;
  localparam int KNOB_JITTER_NS         = 2;
  localparam int KNOB_SNOOP_MODE        = 3;
  localparam int KNOB_SNOOP_RATE_PCT    = 4;
  localparam int KNOB_SNOOP_BANK        = 5;
  localparam int KNOB_SNOOP_AVOID_FRAME = 6;
  localparam int KNOB_RD_READY_PCT      = 7;
  localparam int KNOB_FILL_ORDER        = 8;
  localparam int KNOB_GEN_SAMPLE        = 9;
  localparam int KNOB_RACE_OFFSET       = 10;
  localparam int KNOB_MEASURE           = 11;
  localparam int KNOB_FILL_BURST        = 12;
  localparam int KNOB_TIMEOUT_US        = 13;
  localparam int KNOB_COMPARE_PORTS     = 14;
  localparam int KNOB_SNOOP_TAG         = 15;
  localparam int KNOB_RELEASE_ON_ACK    = 16;
  localparam int KNOB_READ_STREAK       = 17;
  localparam int KNOB_BANK_HOLD         = 18;
  localparam int KNOB_FILL_HOLD         = 19;
  localparam int KNOB_FILL_STREAM       = 20;
  localparam int KNOB_SNOOP_TARGET      = 21;
  localparam int KNOB_RING_CLOCK        = 22;
  localparam int KNOB_READ_ONCE         = 23;
  localparam int KNOB_STREAM_BANKS      = 24;
  localparam int KNOB_STREAM_AVOID      = 25;
  localparam int KNOB_FILL_KEEP         = 26;
  localparam int KNOB_STREAM_SPREAD     = 27;
  localparam int KNOB_TURN_STREAM       = 28;
  localparam int KNOB_TURN_INSERT       = 29;

  localparam int SNOOP_OFF    = 0;
  localparam int SNOOP_RANDOM = 1;
  localparam int SNOOP_BANK   = 2;
  localparam int SNOOP_RECENT = 3;
  localparam int SNOOP_TARGET = 4;

  localparam int MEASURE_PORTS   = 1;
  localparam int MEASURE_FILLS   = 2;
  localparam int MEASURE_SNOOPS  = 4;
  localparam int MEASURE_COMPARE = 8;

  localparam int SAME_BANK  = 1;
  localparam int OTHER_BANK = 2;

  localparam int TALLY_OPEN  = 0;
  localparam int TALLY_TRIAL = 1;
  localparam int TALLY_CLOSE = 2;

  localparam int COMMIT = 1;
  localparam int ABORT  = 2;

  localparam int MUST  = 0;
  localparam int NEVER = 1;
  localparam int OPEN  = 2;

  localparam int RING_NONE        = 0;
  localparam int RING_EXACT       = 1;
  localparam int RING_MIN         = 2;
  localparam int RING_SUM_READS   = 3;
  localparam int RING_SNOOP_RANGE = 4;

  // A snoop acknowledged this long before a frame's first beat must be seen in its data.
  // It covers the binding point plus up to eight FIFO words ahead of the frame.
  localparam real BIND_ALLOWANCE_NS  = 64.0;
  localparam int  FILL_CREDITS       = 8;
  localparam int  SNOOP_ACK_CYCLES   = 8;
  // A requester goes ahead of a snoop only after losing its bank to snoops in four cycles of one
  // wait. With no other snoop for this long no wait can hold such losses, so the snoop never waits.
  localparam int  SNOOP_ALONE_CYCLES = 16;
  localparam int  ANNOUNCE_CREDITS   = 16;
  localparam int  ERROR_LIMIT        = 25;
  // A frame of two or more lines that its head fill completes starts on its third FIFO word, which
  // is written 11 core cycles after the fill, or 12 when one payload bank cycle is lost on the way.
  // The sop beat leaves 0.5 ns and three port cycles after that write at worst, and the head line's
  // last beat three port cycles later, which the specification rounds to 20.2 ns.
  localparam real HEAD_FILL_SOP_NS   = 16.34;
  localparam real HEAD_FILL_LINE_NS  = 20.2;

  // FRAME RECORD
  class txe_frame;
    int              id;
    int              port;
    longint unsigned line;
    longint unsigned address;
    int              bytes;
    int              lines;
    int              decision;
    bit              hold;
    bit              latency_probe;
    bit              race;
    bit              strict;
    int              delay;
    int              stall_ns;
    int              status;
    int              run;
    int              gaps;
    int              beats;
    int              empty;
    bit              queued;
    bit              announced;
    real             announce_time;
    bit              decided;
    real             decision_time;
    int unsigned     announce_gen[];
  endclass

  txe_frame frames[$];
  int       port_order[4][$];
  int       port_next[4];
  int       run_gaps[int];
  int       run_used[int];
  bit       run_gap_open[int];

  // MEMORY MODEL
  int unsigned     line_gen[longint unsigned];
  int unsigned     acked_gen[longint unsigned];
  real             last_fill_time[longint unsigned];
  real             last_read_time[longint unsigned];
  bit              announced_line[longint unsigned];
  bit              held_line[longint unsigned];
  bit              race_line[longint unsigned];
  longint unsigned ack_line[$];
  int unsigned     ack_value[$];
  real             ack_time[$];
  int              ack_applied;

  // DIRECTED SNOOPS AND RECENT LINES
  longint unsigned snoop_request[$];
  longint unsigned recent_line[$];
  real             recent_time[$];
  real             last_announce_time[longint unsigned];
  int              avoid_set[int];

  // KNOB VALUES
  int latency_ns;
  int jitter_ns;
  int snoop_mode;
  int snoop_rate_pct;
  int snoop_bank;
  int rd_ready_pct;
  int fill_order;
  int gen_sample;
  int race_offset;
  int measure;
  int fill_burst_period;
  int fill_burst_hold;
  int compare_ports;
  int snoop_tag;
  int release_on_ack;
  int bank_hold_mask;                     // ports whose fills on bank_hold_bank wait
  int bank_hold_bank;
  int fill_hold_mask;                     // ports whose fills wait, except on the streamed bank
  // Fills of kept lines wait like those of a held port and go out only in a stream. A read is marked
  // kept when it is made, and the marks count while keep_fills is set.
  bit kept_line [longint unsigned];
  bit keep_fills;

  // FILL STREAMS
  // The head stream sends held fills whose slots are in its payload bank, in every cycle with no
  // other fill due, for its count of fills or, with a count of zero, until the streams are cleared.
  int stream_bank[$];
  int stream_left[$];
  // The bank stream sends held fills on its allowed banks in every cycle with no other fill due,
  // from its first banks while they have any, until it is cleared.
  int stream_allowed;                     // bank mask, 0 leaves the bank stream off
  int stream_first;                       // bank mask
  bit stream_spread;                      // never the bank of the fill in the cycle before
  // The turn stream sends held fills of its ports in turn, each port's oldest read first, in every
  // cycle with no other fill due, until it is cleared. Its insert is a line held on its own, which
  // goes out in place of the stream's fill once the stream has sent a given number.
  int              turn_ports;            // port mask, 0 leaves the turn stream off
  int              turn_last;             // port of the stream's latest fill
  int              turn_sent;
  bit              turn_insert;
  int              turn_insert_after;
  longint unsigned turn_insert_key;
  int read_slot [longint unsigned];       // slot of each port's latest read of a line

  // SNOOP TARGETS
  longint unsigned snoop_target[$];

  // LINES READ ONCE
  // A watched line may be read again only after a snoop to its own address. The generation is that
  // of its last read, -1 before the first.
  int read_once_gen [longint unsigned];
  int read_once_again [longint unsigned];

  // READ ORDER
  int read_streak_limit;                  // zero leaves the order unchecked
  int read_streak;
  int read_streak_port;
  int unread_lines [4];
  bit unread_line [longint unsigned];

  // STATISTICS
  longint unsigned link_reads;
  longint unsigned link_reads_since_clear;
  longint unsigned snoops_since_clear;
  longint unsigned fill_due_cycles;
  longint unsigned fill_sent_cycles;
  longint unsigned snoop_offered_cycles;
  longint unsigned snoop_accepted_cycles;
  longint unsigned window_core_cycles;
  longint unsigned window_snoops;
  longint unsigned window_reads;
  longint unsigned window_lines;
  longint unsigned port_cycles[4];
  longint unsigned port_beats[4];
  longint unsigned compare_cycles[4];
  longint unsigned compare_beats[4];
  int              fill_burst_longest;
  longint unsigned bank_fills[4];
  longint unsigned bank_sends[4];         // lines sent while a fill is due
  bit              fill_due_now;
  int              snoop_ack_latency_max;
  real             latency_margin_min_ns;
  int              latency_probes;
  int              head_fill_probes;
  real             head_fill_sop_max_ns;
  real             head_fill_line_max_ns;
  real             stall_max_ns;
  int              frames_sent[4];
  int              frames_cut[4];
  int              section_mark;
  int              outstanding_reads;
  int              outstanding_snoops;
  int              reads_open[4];
  bit              snoop_busy;
  bit              in_frame[4];
  longint unsigned sop_count[4];
  int              frame_beats_now[4];
  int              fill_credits;
  int              announce_credits[4];
  bit              sweep_done;
  real             core_reset_time;
  real             core_period_ns;
  real             port_period_ns;
  int              error_count;

  // SECTION TALLY
  // Counts over the trials of one section, printed when it closes or when the run ends before that
  bit              tally_open;
  int              tally_mark;
  int              tally_trials;
  int              tally_cut_trials;
  int              tally_cuts_seen;
  int              tally_lines;           // head lines measured against the fill bound
  int              tally_lines_late;
  real             tally_line_worst_ns;

  // REPORTING
  function automatic void fail(string message, real now);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("BENCH FAIL %0.3f ns: %s", now, message);
  endfunction

  function automatic void reset_state();
    frames.delete();
    for (int p = 0; p < 4; p++) begin
      port_order[p].delete();
      port_next[p] = 0;
      port_cycles[p] = 0;
      port_beats[p] = 0;
      compare_cycles[p] = 0;
      compare_beats[p] = 0;
      frames_sent[p] = 0;
      frames_cut[p] = 0;
      announce_credits[p] = ANNOUNCE_CREDITS;
      reads_open[p] = 0;
      in_frame[p] = 1'b0;
      sop_count[p] = 0;
      frame_beats_now[p] = 0;
    end
    snoop_busy = 1'b0;
    section_mark = 0;
    tally_open = 1'b0;
    tally_mark = 0;
    tally_trials = 0;
    tally_cut_trials = 0;
    tally_cuts_seen = 0;
    tally_lines = 0;
    tally_lines_late = 0;
    tally_line_worst_ns = 0.0;
    run_gaps.delete();
    run_used.delete();
    run_gap_open.delete();
    line_gen.delete();
    acked_gen.delete();
    last_fill_time.delete();
    last_read_time.delete();
    announced_line.delete();
    held_line.delete();
    race_line.delete();
    ack_line.delete();
    ack_value.delete();
    ack_time.delete();
    ack_applied = 0;
    snoop_request.delete();
    recent_line.delete();
    recent_time.delete();
    last_announce_time.delete();
    avoid_set.delete();
    latency_ns = 491;
    jitter_ns = 0;
    snoop_mode = SNOOP_OFF;
    snoop_rate_pct = 100;
    snoop_bank = 0;
    rd_ready_pct = 100;
    fill_order = 0;
    gen_sample = 0;
    race_offset = 'hFFFF;
    measure = 0;
    fill_burst_period = 0;
    fill_burst_hold = 0;
    compare_ports = 0;
    snoop_tag = 'h1F0;
    release_on_ack = 0;
    bank_hold_mask = 0;
    bank_hold_bank = 0;
    fill_hold_mask = 0;
    kept_line.delete();
    keep_fills = 1'b0;
    stream_bank.delete();
    stream_left.delete();
    stream_allowed = 0;
    stream_first = 0;
    stream_spread = 1'b0;
    turn_ports = 0;
    turn_last = 3;
    turn_sent = 0;
    turn_insert = 1'b0;
    turn_insert_after = 0;
    turn_insert_key = 0;
    read_slot.delete();
    snoop_target.delete();
    read_once_gen.delete();
    read_once_again.delete();
    read_streak_limit = 0;
    read_streak = 0;
    read_streak_port = -1;
    unread_lines = '{default: 0};
    unread_line.delete();
    link_reads = 0;
    link_reads_since_clear = 0;
    snoops_since_clear = 0;
    fill_due_cycles = 0;
    fill_sent_cycles = 0;
    snoop_offered_cycles = 0;
    snoop_accepted_cycles = 0;
    window_core_cycles = 0;
    window_snoops = 0;
    window_reads = 0;
    window_lines = 0;
    fill_burst_longest = 0;
    bank_fills = '{default: 0};
    bank_sends = '{default: 0};
    fill_due_now = 1'b0;
    snoop_ack_latency_max = 0;
    latency_margin_min_ns = 1.0e9;
    latency_probes = 0;
    head_fill_probes = 0;
    head_fill_sop_max_ns = 0.0;
    head_fill_line_max_ns = 0.0;
    stall_max_ns = 0.0;
    outstanding_reads = 0;
    outstanding_snoops = 0;
    fill_credits = FILL_CREDITS;
    sweep_done = 1'b0;
    core_reset_time = -1.0e9;
    error_count = 0;
  endfunction

  function automatic void tally_head_line(real latency, real bound);
    if (!tally_open) return;
    tally_lines++;
    if (latency > bound) tally_lines_late++;
    if (latency > tally_line_worst_ns) tally_line_worst_ns = latency;
  endfunction

  // LINE CONTENT
  function automatic logic [31:0] line_word(longint unsigned line, int unsigned generation, int unsigned index);
    logic [63:0] x;
    x = line * 64'h9E3779B97F4A7C15;
    x = x ^ (64'(generation) * 64'hC2B2AE3D27D4EB4F);
    x = x ^ (64'(index) * 64'h165667B19E3779F9);
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    return {generation[15:0], x[15:0]};
  endfunction

  function automatic logic [511:0] line_data(longint unsigned line, int unsigned generation);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = line_word(line, generation, i);
    return data;
  endfunction

  function automatic int unsigned vtab_set(longint unsigned line);
    return int'(line[9:0] ^ line[19:10] ^ line[29:20] ^ line[39:30]);
  endfunction

  function automatic int unsigned current_gen(longint unsigned line);
    return line_gen.exists(line) ? line_gen[line] : 0;
  endfunction

  function automatic int unsigned acked_floor(longint unsigned line);
    return acked_gen.exists(line) ? acked_gen[line] : 0;
  endfunction

  // Highest generation of the line acknowledged strictly before a time
  function automatic int unsigned acked_before(longint unsigned line, real limit);
    int unsigned value = 0;
    for (int i = ack_line.size() - 1; i >= 0; i--) begin
      if (ack_time[i] < limit && ack_line[i] == line && ack_value[i] > value) value = ack_value[i];
    end
    return value;
  endfunction

  function automatic void apply_acks(real now);
    while (ack_applied < ack_line.size() && ack_time[ack_applied] + BIND_ALLOWANCE_NS <= now) begin
      if (ack_value[ack_applied] > acked_floor(ack_line[ack_applied])) acked_gen[ack_line[ack_applied]] = ack_value[ack_applied];
      ack_applied++;
    end
  endfunction

  function automatic longint unsigned port_key(int port, longint unsigned line);
    return (longint'(port) << 44) | line;
  endfunction

  // EXPECTED FRAME ORDER
  // A frame is identified by its first beat, whose words carry the line check
  function automatic bit beat_is_line(txe_frame frame, logic [127:0] beat);
    int vb;
    vb = frame.bytes < 16 ? frame.bytes : 16;
    for (int j = 0; j < 4; j++) begin
      logic [31:0] word;
      logic [31:0] want;
      if (vb < 4 * j + 4) begin
        if (j == 0) return 1'b1;
        break;
      end
      word = beat[32*j +: 32];
      want = line_word(frame.line, int'(word[31:16]), j);
      if (word != want) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void enter_gap(txe_frame frame, real now);
    if (!run_gap_open[frame.run]) begin
      run_gap_open[frame.run] = 1'b1;
      run_used[frame.run]++;
      if (run_used[frame.run] > run_gaps[frame.run])
        fail($sformatf("port %0d: frame %0d dropped, more gaps than the %0d resets of its run allow",
                       frame.port, frame.id, run_gaps[frame.run]), now);
    end
  endfunction

  function automatic int match_frame(int port, logic [127:0] beat, real now);
    while (port_next[port] < port_order[port].size()) begin
      txe_frame frame = frames[port_order[port][port_next[port]]];
      if (frame.status == NEVER) begin
        port_next[port]++;
        continue;
      end
      if (!frame.queued) break;
      if (frame.status == MUST) return frame.id;
      if (beat_is_line(frame, beat)) begin
        run_gap_open[frame.run] = 1'b0;
        return frame.id;
      end
      enter_gap(frame, now);
      port_next[port]++;
    end
    fail($sformatf("port %0d: frame start matches no expected frame (next %0d of %0d)",
                   port, port_next[port], port_order[port].size()), now);
    return -1;
  endfunction

  // Frames the engine may still drop are given up once everything is quiet
  function automatic void close_open_frames(int port, real now);
    while (port_next[port] < port_order[port].size()) begin
      txe_frame frame = frames[port_order[port][port_next[port]]];
      if (!frame.queued) break;
      if (frame.status == MUST) break;
      if (frame.status == OPEN) enter_gap(frame, now);
      port_next[port]++;
    end
  endfunction

  function automatic bit port_settled(int port);
    int index = port_next[port];
    while (index < port_order[port].size()) begin
      txe_frame frame = frames[port_order[port][index]];
      if (!frame.queued) return 1'b1;
      if (frame.status == MUST) return 1'b0;
      index++;
    end
    return 1'b1;
  endfunction

endpackage
