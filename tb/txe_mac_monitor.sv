// MAC receiver of one port: framing, order, content and latency checks.
module txe_mac_monitor #(
  parameter int PORT = 0
) (
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic         mac_err,
  input  logic [127:0] mac_data,
  input  logic [3:0]   mac_empty
);
  import txe_tb_pkg::*;

  txe_frame    frame;
  bit          open_frame;       // between sop and eop, matched or not
  int          beat;
  int          seen_gen[64];
  int unsigned floor_gen[64];
  real         sop_time;
  real         probe_bound;
  real         probe_fill;       // the fill that completed a latency probe
  real         head_fill_time;   // negative unless the head line's fill completed the frame
  int          reset_edges;
  bit          seen_reset;

  initial begin
    frame = null;
    open_frame = 1'b0;
    beat = 0;
    head_fill_time = -1.0;
    reset_edges = 0;
    seen_reset = 1'b0;
  end

  // FRAME START
  function automatic void start_frame(real now);
    real complete;
    int  id;

    id = match_frame(PORT, mac_data, now);
    sop_count[PORT]++;
    if (id < 0) begin
      frame = null;
      return;
    end
    frame = frames[id];
    port_next[PORT]++;
    if (!frame.decided || frame.decision != COMMIT || frame.decision_time >= now)
      fail($sformatf("port %0d: frame %0d started before its commit", PORT, id), now);

    complete = 0.0;
    for (int i = 0; i < frame.lines; i++) begin
      longint unsigned key = port_key(PORT, frame.line + i);
      if (last_fill_time.exists(key) && last_fill_time[key] > complete) complete = last_fill_time[key];
    end
    for (int i = 0; i < frame.lines; i++) begin
      longint unsigned line = frame.line + i;
      int unsigned lower = frame.announce_gen[i];
      if (acked_floor(line) > lower) lower = acked_floor(line);
      if (frame.strict && acked_before(line, complete) > lower) lower = acked_before(line, complete);
      floor_gen[i] = lower;
      seen_gen[i] = -1;
    end

    // Fill to MAC latency of a head frame on an idle port
    if (frame.latency_probe) begin
      if (frame.decision_time > complete) fail($sformatf("latency probe %0d committed after its last fill", id), now);
      probe_fill = complete;
      probe_bound = complete + 10.0 * core_period_ns + 8.0 * port_period_ns;
      latency_probes++;
      check_probe(now, "first beat");
      head_fill_time = -1.0;
      if (frame.lines > 1 && last_fill_time.exists(port_key(PORT, frame.line))
          && last_fill_time[port_key(PORT, frame.line)] == complete) begin
        head_fill_time = complete;
        head_fill_probes++;
        head_fill_sop_max_ns = check_head_fill(now, "sop beat", HEAD_FILL_SOP_NS, head_fill_sop_max_ns);
      end
    end

    if (frame.stall_ns > 0) begin
      if (now - frame.decision_time > stall_max_ns) stall_max_ns = now - frame.decision_time;
      if (now - frame.decision_time > real'(frame.stall_ns))
        fail($sformatf("port %0d: frame %0d started %0.1f ns after its commit, over %0d ns", PORT, id,
                       now - frame.decision_time, frame.stall_ns), now);
    end
    sop_time = now;
  endfunction

  // The beat left the output flop one port cycle before it is sampled here
  function automatic void check_probe(real now, string which);
    real launch = now - port_period_ns;
    if (probe_bound - launch < latency_margin_min_ns) latency_margin_min_ns = probe_bound - launch;
    if (launch > probe_bound)
      fail($sformatf("port %0d: frame %0d %s left %0.3f ns after the fill bound of 10 core and 8 port cycles",
                     PORT, frame.id, which, launch - probe_bound), now);
  endfunction

  // Gives the larger of the beat's latency and the worst so far
  function automatic real check_head_fill(real now, string which, real bound, real worst);
    real latency = now - port_period_ns - head_fill_time;
    if (latency > bound)
      fail($sformatf("port %0d: frame %0d %s left %0.3f ns after its head fill, over %0.2f ns", PORT, frame.id, which,
                     latency, bound), now);
    return latency > worst ? latency : worst;
  endfunction

  // BEAT CONTENT
  function automatic void check_beat(real now);
    int offset;
    int line_index;
    int quarter;
    int valid_bytes;
    longint unsigned line;

    offset = 16 * beat;
    if (offset >= frame.bytes) begin
      if (offset == frame.bytes || beat == frame.beats)
        fail($sformatf("port %0d: frame %0d runs past its %0d bytes", PORT, frame.id, frame.bytes), now);
      return;
    end
    line_index = offset / 64;
    quarter = (offset % 64) / 16;
    valid_bytes = frame.bytes - offset < 16 ? frame.bytes - offset : 16;
    line = frame.line + line_index;

    for (int j = 0; j < 4; j++) begin
      int          count;
      logic [31:0] word;
      logic [31:0] want;
      logic [31:0] mask;
      bit          found;

      count = valid_bytes - 4 * j;
      if (count <= 0) break;
      if (count > 4) count = 4;
      mask = count == 4 ? 32'hFFFF_FFFF : (32'h1 << (8 * count)) - 1;
      word = mac_data[32*j +: 32];

      if (count == 4 && seen_gen[line_index] < 0) begin
        int unsigned generation = int'(word[31:16]);
        seen_gen[line_index] = int'(generation);
        if (generation < floor_gen[line_index] || generation > current_gen(line))
          fail($sformatf("port %0d: frame %0d line %0d (%h) has generation %0d, allowed %0d to %0d",
                         PORT, frame.id, line_index, line, generation, floor_gen[line_index], current_gen(line)), now);
      end

      if (seen_gen[line_index] >= 0) begin
        want = line_word(line, seen_gen[line_index], 4 * quarter + j);
        found = (word & mask) == (want & mask);
      end
      else begin
        found = 1'b0;
        for (int unsigned g = floor_gen[line_index]; g <= current_gen(line); g++) begin
          want = line_word(line, g, 4 * quarter + j);
          if ((word & mask) == (want & mask)) found = 1'b1;
        end
      end
      if (!found)
        fail($sformatf("port %0d: frame %0d beat %0d word %0d is %h, not data of line %h", PORT, frame.id,
                       beat, j, word, line), now);
    end
  endfunction

  // Payload bank of each line sent, from the slot of its latest read
  function automatic void count_send(longint unsigned line);
    longint unsigned key = port_key(PORT, line);
    if (read_slot.exists(key)) bank_sends[read_slot[key] & 3]++;
  endfunction

  // FRAME END
  function automatic void end_frame(real now, bit cut);
    open_frame = 1'b0;
    in_frame[PORT] = 1'b0;
    if (frame == null) return;
    if (cut) begin
      frames_cut[PORT]++;
      if (frame.status == MUST) fail($sformatf("port %0d: frame %0d was cut short", PORT, frame.id), now);
      else enter_gap(frame, now);
    end
    else begin
      if (beat != frame.beats || mac_empty != 4'(frame.empty))
        fail($sformatf("port %0d: frame %0d ended after %0d beats with empty %0d, expected %0d beats with empty %0d",
                       PORT, frame.id, beat, mac_empty, frame.beats, frame.empty), now);
      frames_sent[PORT]++;
      for (int i = 0; i < frame.lines; i++) begin
        recent_line.push_back(frame.line + i);
        recent_time.push_back(now);
      end
      while (recent_line.size() > 256) begin
        void'(recent_line.pop_front());
        void'(recent_time.pop_front());
      end
    end
    frame = null;
  endfunction

  always @(posedge port_clk) begin : monitor
    real now;
    now = $realtime;

    if (!port_rst_n) begin
      reset_edges++;
      seen_reset = 1'b1;
      if (open_frame) end_frame(now, 1'b1);
      // Outputs fall from the third edge after the reset, or the fourth in the synchronizer's setup window
      if (reset_edges >= 5 && (mac_valid || mac_sop || mac_eop || mac_err))
        fail($sformatf("port %0d: MAC outputs not low in port reset", PORT), now);
    end
    else if (seen_reset) begin
      reset_edges = 0;
      if (measure & MEASURE_PORTS) begin
        port_cycles[PORT]++;
        if (mac_valid) port_beats[PORT]++;
      end
      if (measure & MEASURE_COMPARE) begin
        compare_cycles[PORT]++;
        if (mac_valid) compare_beats[PORT]++;
      end

      if (open_frame && !mac_valid) begin
        fail($sformatf("port %0d: valid low inside a frame", PORT), now);
        end_frame(now, 1'b1);
      end

      if (open_frame && core_reset_time > sop_time - 20.0 && now - core_reset_time > 24.0 * port_period_ns)
        fail($sformatf("port %0d: frame still open %0.1f ns after a core reset", PORT, now - core_reset_time), now);

      if (mac_valid) begin
        if (mac_sop) begin
          if (open_frame) begin
            fail($sformatf("port %0d: start of frame inside a frame", PORT), now);
            end_frame(now, 1'b1);
          end
          open_frame = 1'b1;
          in_frame[PORT] = 1'b1;
          beat = 0;
          sop_time = now;
          start_frame(now);
        end
        else if (!open_frame) fail($sformatf("port %0d: beat outside a frame", PORT), now);

        if (open_frame) begin
          if (!mac_eop && mac_empty != 0) fail($sformatf("port %0d: empty %0d on a beat before the end", PORT, mac_empty), now);
          if (mac_err && !mac_eop) fail($sformatf("port %0d: err on a beat before the end", PORT), now);
          if (frame != null && !mac_err) begin
            check_beat(now);
            if ((measure & MEASURE_FILLS) && fill_due_now && beat % 4 == 0) count_send(frame.line + longint'(beat / 4));
            if (frame.latency_probe && beat == (frame.beats < 4 ? frame.beats - 1 : 3)) begin
              check_probe(now, "first line's last beat");
              tally_head_line(now - port_period_ns - probe_fill, probe_bound - probe_fill);
              if (head_fill_time >= 0.0)
                head_fill_line_max_ns = check_head_fill(now, "first line's last beat", HEAD_FILL_LINE_NS, head_fill_line_max_ns);
            end
          end
          beat++;
          frame_beats_now[PORT] = beat;
          if (mac_eop) begin
            if (mac_err && core_reset_time < sop_time - 20.0)
              fail($sformatf("port %0d: frame %0d ended with err at beat %0d of %0d without a core reset", PORT,
                             frame == null ? -1 : frame.id, beat, frame == null ? 0 : frame.beats), now);
            end_frame(now, mac_err);
          end
        end
      end
    end
  end

endmodule
