// Coherent link of the testbench: home memory, read queue, fills and snoops.
module txe_link_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lnk_rd_valid,
  output logic         lnk_rd_ready,
  input  logic [45:0]  lnk_rd_addr,
  input  logic [9:0]   lnk_rd_tag,
  output logic         lnk_fill_valid,
  output logic [9:0]   lnk_fill_tag,
  output logic [511:0] lnk_fill_data,
  input  logic         lnk_fill_credit,
  output logic         lnk_snp_valid,
  input  logic         lnk_snp_ready,
  output logic [45:0]  lnk_snp_addr,
  input  logic         lnk_snp_ack
);
  import txe_tb_pkg::*;

  // READS WAITING FOR MEMORY
  int              read_tag[$];
  longint unsigned read_line[$];
  real             read_due[$];
  int              read_gen[$];          // -1 takes the generation at the fill
  bit              read_kept[$];
  bit              tag_busy[1024];

  // SNOOPS WAITING FOR THEIR ACKNOWLEDGE
  longint unsigned open_line[$];
  int unsigned     open_gen[$];
  longint unsigned open_cycle[$];
  bit              open_alone[$];        // no other snoop near it, so it must not wait
  longint unsigned race_cycle[$];
  longint unsigned race_target[$];

  longint unsigned cycle;
  longint unsigned fill_line;
  int              fill_port;
  bit              fill_kept;
  int              fill_run;
  longint unsigned snoop_line;
  int              reset_edges;
  bit              seen_reset;
  longint unsigned last_accept_cycle;

  // CREDIT TIMING
  // Kept fills belong to aborted frames, so no send request ever wants their lines. A kept fill on
  // the pins in cycle m is then written in m + 1 and gives its credit in m + 2, as long as no fill
  // in m - 4 to m - 1 was on its bank and no older fill is held. A fill on the bank in those cycles
  // may have taken it from the sends of up to four ports, which are then owed the bank one after
  // another and go ahead of the kept fill. The check also asks that in the 16 cycles
  // up to m every fill was kept and came back in two cycles, because a line that can be sent keeps
  // its send request fresh for up to nine cycles after its write.
  localparam int HISTORY       = 32;
  localparam int CREDIT_WINDOW = 16;
  localparam int CLAIM_CYCLES  = 4;

  int unsigned kept_fills;
  int unsigned judged_credits;

  final $display("link: the prompt credit check judged %0d of %0d kept fills", judged_credits, kept_fills);

  bit              pin_fill  [HISTORY];
  logic [9:0]      pin_tag   [HISTORY];
  bit              pin_kept  [HISTORY];
  longint unsigned fills_by  [HISTORY];   // fills on the pins up to the cycle
  longint unsigned credits_by[HISTORY];   // credits up to the cycle
  longint unsigned history;               // cycles recorded since the core reset

  initial begin
    lnk_rd_ready = 1'b0;
    lnk_fill_valid = 1'b0;
    lnk_fill_tag = '0;
    lnk_fill_data = '0;
    lnk_snp_valid = 1'b0;
    lnk_snp_addr = '0;
    cycle = 0;
    fill_line = 0;
    fill_port = 0;
    fill_kept = 1'b0;
    history = 0;
    fill_run = 0;
    snoop_line = 0;
    reset_edges = 0;
    seen_reset = 1'b0;
    last_accept_cycle = 0;
    for (int t = 0; t < 1024; t++) tag_busy[t] = 1'b0;
  end

  function automatic longint unsigned random_line();
    longint unsigned line;
    line = {$urandom, $urandom};
    line[39:36] = 4'h9;
    line[18:10] = snoop_tag[8:0];
    return line[39:0];
  endfunction

  function automatic longint unsigned bank_line();
    longint unsigned line;
    int unsigned set;
    for (int attempt = 0; attempt < 16; attempt++) begin
      line = random_line();
      set = vtab_set(line);
      line[2:0] = line[2:0] ^ set[2:0] ^ snoop_bank[2:0];
      if (!avoid_set.exists(int'(vtab_set(line)))) return line;
    end
    return line;
  endfunction

  // A held port's fills and kept fills go out only in a stream
  function automatic bit fill_waits(int index);
    return fill_hold_mask[read_tag[index] >> 8] || (keep_fills && read_kept[index]);
  endfunction

  function automatic bit next_snoop(output longint unsigned line);
    if (snoop_request.size() > 0) begin
      line = snoop_request.pop_front();
      return 1'b1;
    end
    if (race_cycle.size() > 0 && race_cycle[0] <= cycle) begin
      void'(race_cycle.pop_front());
      line = race_target.pop_front();
      return 1'b1;
    end
    if (snoop_mode == SNOOP_OFF || ($urandom % 100) >= snoop_rate_pct) return 1'b0;
    case (snoop_mode)
      SNOOP_BANK: line = bank_line();
      SNOOP_RECENT: begin
        // A sent line announced again since is live, so it is left alone
        line = random_line();
        if (recent_line.size() > 0 && $urandom % 2 == 0) begin
          int pick = $urandom % recent_line.size();
          if (!last_announce_time.exists(recent_line[pick]) || last_announce_time[recent_line[pick]] < recent_time[pick])
            line = recent_line[pick];
        end
      end
      SNOOP_TARGET: begin
        line = random_line();
        if (snoop_target.size() > 0) line = snoop_target[$urandom % snoop_target.size()];
      end
      SNOOP_RANDOM: line = random_line();
      default: line = random_line();
    endcase
    return 1'b1;
  endfunction

  function automatic int at(longint unsigned when);
    return int'(when % HISTORY);
  endfunction

  function automatic bit credit_expected(longint unsigned now_cycle);
    longint unsigned fill_cycle = now_cycle - 2;
    if (history <= CREDIT_WINDOW + 4) return 1'b0;
    if (!pin_fill[at(fill_cycle)] || !pin_kept[at(fill_cycle)]) return 1'b0;
    for (longint unsigned c = fill_cycle - CLAIM_CYCLES; c < fill_cycle; c++) begin
      if (pin_fill[at(c)] && pin_tag[at(c)][1:0] == pin_tag[at(fill_cycle)][1:0]) return 1'b0;
    end
    for (longint unsigned c = fill_cycle - CREDIT_WINDOW; c <= fill_cycle; c++) begin
      if (pin_fill[at(c)] && !pin_kept[at(c)]) return 1'b0;
      if (credits_by[at(c)] != fills_by[at(c - 2)]) return 1'b0;
    end
    return credits_by[at(fill_cycle + 1)] == fills_by[at(fill_cycle - 1)];
  endfunction

  function automatic void drop_everything();
    read_tag.delete();
    read_line.delete();
    read_due.delete();
    read_gen.delete();
    read_kept.delete();
    open_line.delete();
    open_gen.delete();
    open_cycle.delete();
    open_alone.delete();
    race_cycle.delete();
    race_target.delete();
    snoop_request.delete();
    for (int t = 0; t < 1024; t++) tag_busy[t] = 1'b0;
    for (int p = 0; p < 4; p++) reads_open[p] = 0;
    outstanding_reads = 0;
    outstanding_snoops = 0;
    link_reads_since_clear = 0;
    snoops_since_clear = 0;
  endfunction

  always @(posedge core_clk) begin : link
    real now;
    bit  due;
    bit  streamed;
    bit  turned;
    bit  inserted;
    int  turn_port;
    int  pick;
    longint unsigned line;
    longint unsigned key;
    int  offset;
    int  read_port;

    now = $realtime;
    cycle++;

    // RESET
    if (!core_rst_n) begin
      if (reset_edges == 0) drop_everything();
      reset_edges++;
      seen_reset = 1'b1;
      // Outputs fall from the third edge after the reset, or the fourth in the synchronizer's setup window
      if (reset_edges >= 5 && (lnk_rd_valid || lnk_fill_credit || lnk_snp_ack || lnk_snp_ready))
        fail($sformatf("link outputs active in core reset (rd_valid %0b fill_credit %0b snp_ack %0b snp_ready %0b)",
                       lnk_rd_valid, lnk_fill_credit, lnk_snp_ack, lnk_snp_ready), now);
      fill_credits = FILL_CREDITS;
      lnk_rd_ready <= 1'b0;
      lnk_fill_valid <= 1'b0;
      lnk_snp_valid <= 1'b0;
      snoop_busy = 1'b0;
      fill_run = 0;
      fill_due_now = 1'b0;
      history = 0;
    end
    else if (seen_reset) begin
      reset_edges = 0;

      // FILL ON THE PINS
      if (lnk_fill_valid) begin
        last_fill_time[port_key(fill_port, fill_line)] = now;
        tag_busy[lnk_fill_tag] = 1'b0;
        outstanding_reads--;
        reads_open[fill_port]--;
        fill_run++;
        if ((measure & MEASURE_FILLS) && fill_run > fill_burst_longest) fill_burst_longest = fill_run;
        if (measure & MEASURE_FILLS) bank_fills[lnk_fill_tag[1:0]]++;
      end
      else fill_run = 0;

      // FILL CREDITS
      if (lnk_fill_credit) begin
        fill_credits++;
        if (fill_credits > FILL_CREDITS) fail($sformatf("fill credit returned beyond %0d", FILL_CREDITS), now);
      end

      // PROMPT CREDITS
      pin_fill[at(cycle)] = lnk_fill_valid;
      pin_tag[at(cycle)] = lnk_fill_tag;
      pin_kept[at(cycle)] = lnk_fill_valid && fill_kept;
      fills_by[at(cycle)] = (history == 0 ? 0 : fills_by[at(cycle - 1)]) + longint'(lnk_fill_valid);
      credits_by[at(cycle)] = (history == 0 ? 0 : credits_by[at(cycle - 1)]) + longint'(lnk_fill_credit);
      history++;
      if (lnk_fill_valid && fill_kept) kept_fills++;
      if (credit_expected(cycle)) judged_credits++;
      if (credit_expected(cycle) && !lnk_fill_credit)
        fail($sformatf("kept fill of port %0d slot %h on payload bank %0d gave no credit two cycles later, with no fill held and none on that bank in the four cycles before",
                       pin_tag[at(cycle - 2)][9:8], pin_tag[at(cycle - 2)][7:0], pin_tag[at(cycle - 2)][1:0]), now);

      // READ REQUESTS
      if (lnk_rd_valid && lnk_rd_ready) begin
        line = 64'(lnk_rd_addr[45:6]);
        if (lnk_rd_addr[5:0] != 0) fail($sformatf("read address %h not line aligned", lnk_rd_addr), now);
        if (tag_busy[lnk_rd_tag]) fail($sformatf("read tag %h reused while its read is outstanding", lnk_rd_tag), now);
        if (!announced_line.exists(port_key(int'(lnk_rd_tag[9:8]), line)))
          fail($sformatf("read of line %h for port %0d, which no announce of that port holds", line, lnk_rd_tag[9:8]), now);
        tag_busy[lnk_rd_tag] = 1'b1;
        read_tag.push_back(int'(lnk_rd_tag));
        read_line.push_back(line);
        read_due.push_back(now + real'(latency_ns) + real'(jitter_ns > 0 ? $urandom % (jitter_ns + 1) : 0));
        if (gen_sample == 1 || (gen_sample == 2 && $urandom % 2 == 0)) read_gen.push_back(-1);
        else read_gen.push_back(int'(current_gen(line)));
        key = port_key(int'(lnk_rd_tag[9:8]), line);
        read_kept.push_back(kept_line.exists(key));
        last_read_time[key] = now;
        if (read_once_gen.exists(key)) begin
          if (read_once_gen[key] == int'(current_gen(line))) begin
            read_once_again[key]++;
            if (read_once_again[key] == 1)
              fail($sformatf("port %0d: line %h read again, though no snoop to it came since its last read",
                             lnk_rd_tag[9:8], line[39:0]), now);
          end
          read_once_gen[key] = int'(current_gen(line));
        end
        read_slot[key] = int'(lnk_rd_tag[7:0]);
        outstanding_reads++;
        reads_open[lnk_rd_tag[9:8]]++;
        link_reads++;

        // Round robin between ports with lines waiting
        if (read_streak_limit != 0) begin
          read_port = int'(lnk_rd_tag[9:8]);
          if (unread_line.exists(port_key(read_port, line))) begin
            unread_line.delete(port_key(read_port, line));
            unread_lines[read_port]--;
          end
          read_streak = read_port == read_streak_port ? read_streak + 1 : 1;
          read_streak_port = read_port;
          for (int other = 0; other < 4; other++)
            if (other != read_port && read_streak > read_streak_limit && unread_lines[other] > read_streak_limit)
              fail($sformatf("port %0d read %0d lines in a row while port %0d had %0d lines unread",
                             read_port, read_streak, other, unread_lines[other]), now);
        end
        link_reads_since_clear++;
        if (measure & MEASURE_PORTS) window_reads++;
        // One racing snoop per announced line, so recall reads are not chased forever
        if (race_line.exists(line) && race_offset != 'hFFFF) begin
          race_line.delete(line);
          offset = race_offset == 'hFFFE ? int'($urandom % 16) : race_offset;
          race_cycle.push_back(cycle + longint'(offset));
          race_target.push_back(line);
        end
      end

      // SNOOP HANDSHAKE
      // The version-table sweep after a core reset holds snoops off, so it is left out of the window
      if ((measure & MEASURE_SNOOPS) && sweep_done) begin
        if (lnk_snp_valid) snoop_offered_cycles++;
        if (lnk_snp_valid && lnk_snp_ready) snoop_accepted_cycles++;
      end
      if (lnk_snp_valid && lnk_snp_ready) begin
        open_line.push_back(snoop_line);
        open_gen.push_back(current_gen(snoop_line));
        open_alone.push_back(open_cycle.size() == 0 && cycle > last_accept_cycle + SNOOP_ALONE_CYCLES);
        open_cycle.push_back(cycle);
        last_accept_cycle = cycle;
        outstanding_snoops++;
        snoops_since_clear++;
        if (measure & MEASURE_PORTS) window_snoops++;
      end

      // ACKNOWLEDGES, IN ORDER
      if (lnk_snp_ack) begin
        if (open_line.size() == 0) fail("snoop acknowledge with no snoop outstanding", now);
        else begin
          int latency_cycles;
          bit alone;
          latency_cycles = int'(cycle - open_cycle.pop_front());
          alone = open_alone.pop_front();
          if (latency_cycles < SNOOP_ACK_CYCLES)
            fail($sformatf("snoop acknowledged %0d cycles after acceptance, before %0d", latency_cycles, SNOOP_ACK_CYCLES), now);
          else if (alone && latency_cycles != SNOOP_ACK_CYCLES)
            fail($sformatf("snoop with no other snoop in %0d cycles acknowledged after %0d cycles, not %0d",
                           SNOOP_ALONE_CYCLES, latency_cycles, SNOOP_ACK_CYCLES), now);
          if (latency_cycles > snoop_ack_latency_max) snoop_ack_latency_max = latency_cycles;
          ack_line.push_back(open_line.pop_front());
          ack_value.push_back(open_gen.pop_front());
          ack_time.push_back(now);
          outstanding_snoops--;
          // Held fills go out in the cycle after the acknowledge, the earliest a binding may follow it
          if (release_on_ack != 0) held_line.delete();
        end
      end
      if (open_cycle.size() > 0 && cycle - open_cycle[0] > 200)
        fail("snoop not acknowledged within 200 cycles", now);
      apply_acks(now);

      // NEXT SNOOP: the memory write happens when the snoop is first presented
      if (!lnk_snp_valid || lnk_snp_ready) begin
        if (next_snoop(line)) begin
          line_gen[line] = current_gen(line) + 1;
          snoop_line = line;
          lnk_snp_valid <= 1'b1;
          lnk_snp_addr <= {line[39:0], 6'($urandom)};
          snoop_busy = 1'b1;
        end
        else begin
          lnk_snp_valid <= 1'b0;
          snoop_busy = 1'b0;
        end
      end

      // NEXT FILL
      pick = -1;
      due = 1'b0;
      streamed = 1'b0;
      turned = 1'b0;
      inserted = 1'b0;
      if (!(fill_burst_period > 0 && (cycle % longint'(fill_burst_period)) < longint'(fill_burst_hold))) begin
        for (int i = 0; i < read_tag.size(); i++) begin
          // Held fills of one payload bank go out back to back once the hold ends
          if (bank_hold_mask[read_tag[i] >> 8] && (read_tag[i] & 3) == bank_hold_bank) continue;
          if (fill_waits(i)) continue;
          if (read_due[i] <= now && !held_line.exists(read_line[i])) begin
            if (!due || (fill_order == 1 && $urandom % 2 == 0)) pick = i;
            due = 1'b1;
            if (fill_order == 0) break;
          end
        end
        if (!due && stream_bank.size() > 0) begin
          for (int i = 0; i < read_tag.size(); i++) begin
            if (fill_waits(i) && (read_tag[i] & 3) == stream_bank[0] && read_due[i] <= now
                && !held_line.exists(read_line[i])) begin
              pick = i;
              due = 1'b1;
              streamed = 1'b1;
              break;
            end
          end
        end
        // Bank stream: the oldest read on a first bank, else the oldest on an allowed bank
        if (!due && stream_allowed != 0) begin
          for (int i = 0; i < read_tag.size(); i++) begin
            if (!fill_waits(i) || !stream_allowed[read_tag[i] & 3] || read_due[i] > now
                || held_line.exists(read_line[i])) continue;
            if (stream_spread && lnk_fill_valid && (read_tag[i] & 3) == int'(lnk_fill_tag[1:0])) continue;
            if (!due || (stream_first[read_tag[i] & 3] && !stream_first[read_tag[pick] & 3])) pick = i;
            due = 1'b1;
          end
        end
        // Turn stream: the insert once its count is out, else the oldest read of the next port
        if (!due && turn_ports != 0) begin
          if (turn_insert && turn_sent >= turn_insert_after) begin
            for (int i = 0; i < read_tag.size(); i++) begin
              if (port_key(read_tag[i] >> 8, read_line[i]) == turn_insert_key && read_due[i] <= now) begin
                pick = i;
                due = 1'b1;
                inserted = 1'b1;
                break;
              end
            end
          end
          else begin
            for (int step = 1; step <= 4 && !due; step++) begin
              turn_port = (turn_last + step) % 4;
              if (!turn_ports[turn_port]) continue;
              for (int i = 0; i < read_tag.size(); i++) begin
                if ((read_tag[i] >> 8) == turn_port && fill_waits(i) && read_due[i] <= now
                    && !held_line.exists(read_line[i])) begin
                  pick = i;
                  due = 1'b1;
                  turned = 1'b1;
                  break;
                end
              end
            end
          end
        end
      end
      fill_due_now = due;
      if (due && (measure & MEASURE_FILLS)) fill_due_cycles++;
      if (due && fill_credits > 0) begin
        int unsigned generation;
        if (measure & MEASURE_FILLS) fill_sent_cycles++;
        generation = read_gen[pick] < 0 ? current_gen(read_line[pick]) : int'(read_gen[pick]);
        fill_line = read_line[pick];
        fill_port = read_tag[pick] >> 8;
        fill_kept = read_kept[pick];
        lnk_fill_valid <= 1'b1;
        lnk_fill_tag <= 10'(read_tag[pick]);
        lnk_fill_data <= line_data(read_line[pick], generation);
        fill_credits--;
        if (turned) begin
          turn_sent++;
          turn_last = fill_port;
        end
        if (inserted) begin
          turn_insert = 1'b0;
          held_line.delete(read_line[pick]);
        end
        if (streamed && stream_left[0] > 0) begin
          stream_left[0]--;
          if (stream_left[0] == 0) begin
            void'(stream_bank.pop_front());
            void'(stream_left.pop_front());
          end
        end
        read_tag.delete(pick);
        read_line.delete(pick);
        read_due.delete(pick);
        read_gen.delete(pick);
        read_kept.delete(pick);
      end
      else lnk_fill_valid <= 1'b0;

      lnk_rd_ready <= ($urandom % 100) < rd_ready_pct;
      if (measure & MEASURE_PORTS) window_core_cycles++;
    end
  end

endmodule
