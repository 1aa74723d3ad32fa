// Line table of one port: lines in descriptor order, frame binding, recall scan and release.
module txe_line_table #(
  parameter int LINES = 128,
  localparam int INDEX_WIDTH = $clog2(LINES),
  localparam int COUNT_WIDTH = $clog2(LINES + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // ALLOCATION
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_slot,
  input  logic [39:0] alloc_line,
  input  logic        alloc_first,
  input  logic        alloc_last,
  input  logic [5:0]  alloc_last_bytes_m1,
  output logic        table_full,
  output logic        table_empty,

  // DECISIONS
  input  logic        decision_valid,
  input  logic        decision_commit,
  output logic        decision_pop,

  // ISSUE RESULTS, FILLS AND VERSIONS
  input  logic        is_valid,
  input  logic [7:0]  is_slot,
  input  logic [9:0]  is_set,
  input  logic        is_way,
  input  logic [11:0] is_version,
  input  logic        is_recall,
  input  logic        fn_valid,
  input  logic [7:0]  fn_slot,
  input  logic        vw_valid,
  input  logic [9:0]  vw_set,
  input  logic [39:10] vw_line,
  input  logic [1:0]  vw_way_mask,
  input  logic [11:0] vw_version0,
  input  logic [11:0] vw_version1,

  // RECALL
  output logic        ck_valid,
  input  logic        ck_ready,
  output logic [7:0]  ck_slot,
  output logic [39:0] ck_line,
  output logic [9:0]  ck_set,
  output logic        ck_way,

  // RELEASE
  output logic        rl_valid,
  input  logic        rl_ready,
  output logic [9:0]  rl_set,
  output logic        rl_way,

  // SLOT POOL
  output logic        release_valid,
  output logic [7:0]  release_slot,
  output logic        drain_valid,
  output logic [7:0]  drain_slot,

  // SEND
  output logic        line_available,
  output logic [7:0]  line_slot,
  output logic        line_first,
  output logic        line_last,
  output logic [5:0]  line_last_bytes_m1,
  input  logic        line_request,
  input  logic        line_done,

  // EVENTS
  output logic        frame_event,
  output logic        abort_event
);

  localparam int LOW_WIDTH  = INDEX_WIDTH / 2;
  localparam int HIGH_WIDTH = INDEX_WIDTH - LOW_WIDTH;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return index == INDEX_WIDTH'(LINES - 1) ? '0 : index + 1'b1;
  endfunction

  // Two-level decode, so the 2^n outputs share two small decoders.
  function automatic logic [LINES-1:0] decode(input logic [INDEX_WIDTH-1:0] index);
    logic [(1<<HIGH_WIDTH)-1:0] high_select;
    logic [(1<<LOW_WIDTH)-1:0]  low_select;
    logic [LINES-1:0]           select;
    high_select = '0;
    low_select  = '0;
    high_select[index[INDEX_WIDTH-1:LOW_WIDTH]] = 1'b1;
    low_select[index[LOW_WIDTH-1:0]]             = 1'b1;
    for (int i = 0; i < LINES; i++) begin
      select[i] = high_select[i >> LOW_WIDTH] && low_select[i % (1 << LOW_WIDTH)];
    end
    return select;
  endfunction

  // Entries at or above an index, built the same way.
  function automatic logic [LINES-1:0] at_or_above(input logic [INDEX_WIDTH-1:0] index);
    logic [(1<<HIGH_WIDTH)-1:0] high_above;
    logic [(1<<HIGH_WIDTH)-1:0] high_equal;
    logic [(1<<LOW_WIDTH)-1:0]  low_at_or_above;
    logic [LINES-1:0]           mask;
    for (int h = 0; h < (1 << HIGH_WIDTH); h++) begin
      high_above[h] = HIGH_WIDTH'(h) > index[INDEX_WIDTH-1:LOW_WIDTH];
      high_equal[h] = HIGH_WIDTH'(h) == index[INDEX_WIDTH-1:LOW_WIDTH];
    end
    for (int l = 0; l < (1 << LOW_WIDTH); l++) begin
      low_at_or_above[l] = LOW_WIDTH'(l) >= index[LOW_WIDTH-1:0];
    end
    for (int i = 0; i < LINES; i++) begin
      mask[i] = high_above[i >> LOW_WIDTH] || (high_equal[i >> LOW_WIDTH] && low_at_or_above[i % (1 << LOW_WIDTH)]);
    end
    return mask;
  endfunction

  // POINTERS AND COUNTS
  logic [INDEX_WIDTH-1:0] head;            // oldest entry
  logic [INDEX_WIDTH-1:0] send_index;      // next bound line to request
  logic [INDEX_WIDTH-1:0] bind_end;        // first entry after the bound lines
  logic [COUNT_WIDTH-1:0] line_count;
  logic [COUNT_WIDTH-1:0] bound_count;     // head to bind_end
  logic [COUNT_WIDTH-1:0] requested_count; // head to send_index
  logic [COUNT_WIDTH-1:0] done_count;      // requested lines with both beats taken

  // ENTRY STORAGE
  logic [LINES-1:0] entry_valid;
  logic [LINES-1:0] entry_known;
  logic [LINES-1:0] entry_filled;
  logic [LINES-1:0] entry_stale;
  logic [LINES-1:0] entry_recall;
  logic [LINES-1:0] entry_first;
  logic [LINES-1:0] entry_last;
  logic [LINES-1:0] entry_way;
  logic [7:0]       entry_slot [LINES];
  logic [39:0]      entry_line [LINES];
  logic [5:0]       entry_last_bytes_m1 [LINES];
  logic [9:0]       entry_set [LINES];
  logic [11:0]      entry_version [LINES];

  logic [LINES-1:0] alloc_entry;
  logic [LINES-1:0] retire_entry;
  logic [LINES-1:0] recall_entry;
  logic [LINES-1:0] is_hit;
  logic [LINES-1:0] fn_hit;
  logic [LINES-1:0] vw_way_hit;
  logic [LINES-1:0] vw_hit;
  logic [LINES-1:0] vw_follow;
  logic [11:0]      vw_version [LINES];

  logic                   retire;
  logic                   retire_sent;
  logic                   retire_drop;
  logic                   head_requested;
  logic                   head_bound;
  logic                   abort_mode;
  logic                   walk_ready;
  logic                   recall_launch;
  logic [INDEX_WIDTH-1:0] recall_index_q;
  logic [LINES-1:0]       fetch_select;

  // VERSION BROADCAST STAGE
  // The broadcast is compared one cycle after its arrival, so an issue result of the same cycle
  // is already in the entry.
  logic         vw_stage_valid;
  logic [9:0]   vw_stage_set;
  logic [39:10] vw_stage_line;
  logic [1:0]   vw_stage_mask;
  logic [11:0]  vw_stage_version0;
  logic [11:0]  vw_stage_version1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vw_stage_valid <= 1'b0;
    end else begin
      vw_stage_valid <= vw_valid;
    end
    vw_stage_set      <= vw_set;
    vw_stage_line     <= vw_line;
    vw_stage_mask     <= vw_way_mask;
    vw_stage_version0 <= vw_version0;
    vw_stage_version1 <= vw_version1;
  end

  // ENTRY SELECTS
  logic [LINES-1:0] tail_select_q;
  logic [LINES-1:0] head_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_select_q <= LINES'(1);
    end else if (alloc_valid) begin
      tail_select_q <= {tail_select_q[LINES-2:0], tail_select_q[LINES-1]};
    end
  end

  assign head_select = decode(head);

  assign alloc_entry  = alloc_valid ? tail_select_q : '0;
  assign retire_entry = retire ? head_select : '0;
  assign recall_entry = recall_launch ? fetch_select : '0;

  // ENTRY MATCHES
  // A broadcast marks stale only the snooped line in a bumped way. The other lines of that way, of
  // another tag in a shared way or of the same tag and another address, take its new version
  // instead. Their version then stays the way's version less their own line's changes, so a later
  // snoop to their line is never missed through a wrap. The set and line[39:10] fix the line.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      is_hit[i]     = is_valid && entry_valid[i] && entry_slot[i] == is_slot;
      fn_hit[i]     = fn_valid && entry_valid[i] && entry_slot[i] == fn_slot;
      vw_version[i] = entry_way[i] ? vw_stage_version1 : vw_stage_version0;
      vw_way_hit[i] = vw_stage_valid && entry_valid[i] && entry_known[i]
                   && entry_set[i] == vw_stage_set && vw_stage_mask[entry_way[i]];
      vw_hit[i]     = vw_way_hit[i] && entry_line[i][39:10] == vw_stage_line && entry_version[i] != vw_version[i];
      vw_follow[i]  = vw_way_hit[i] && entry_line[i][39:10] != vw_stage_line;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < LINES; i++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  slot;
    logic [39:0] line;
    logic        first;
    logic        last;
    logic [5:0]  last_bytes_m1;
    logic [9:0]  set;
    logic        way;
    logic [11:0] version;
    logic        valid;
    logic        known;
    logic        filled;
    logic        stale;
    logic        recall;
    logic        recall_done;

    // allocation fields
    txe_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot          <= alloc_slot;
      line          <= alloc_line;
      first         <= alloc_first;
      last          <= alloc_last;
      last_bytes_m1 <= alloc_last_bytes_m1;
    end

    // issue result fields
    logic where_clk;
    logic version_clk;

    txe_clock_gate u_where_gate (
      .clk         (clk),
      .enable      (is_hit[i] && !is_recall),
      .test_enable (scan_en),
      .gated_clk   (where_clk)
    );

    txe_clock_gate u_version_gate (
      .clk         (clk),
      .enable      (is_hit[i] || vw_follow[i]),
      .test_enable (scan_en),
      .gated_clk   (version_clk)
    );

    always_ff @(posedge where_clk) begin
      set <= is_set;
      way <= is_way;
    end

    always_ff @(posedge version_clk) begin
      version <= is_hit[i] ? is_version : vw_version[i];
    end

    // state flags
    assign recall_done = is_hit[i] && is_recall;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        known  <= 1'b0;
        filled <= 1'b0;
        stale  <= 1'b0;
        recall <= 1'b0;
      end else if (alloc_entry[i]) begin
        valid  <= 1'b1;
        known  <= 1'b0;
        filled <= 1'b0;
        stale  <= 1'b0;
        recall <= 1'b0;
      end else begin
        valid  <= valid && !retire_entry[i];
        known  <= known || (is_hit[i] && !is_recall);
        filled <= fn_hit[i] || (filled && !recall_done);
        stale  <= !recall_done && (stale || vw_hit[i]);
        recall <= recall_entry[i] || (recall && !recall_done);
      end
    end

    assign entry_slot[i]          = slot;
    assign entry_line[i]          = line;
    assign entry_first[i]         = first;
    assign entry_last[i]          = last;
    assign entry_last_bytes_m1[i] = last_bytes_m1;
    assign entry_set[i]           = set;
    assign entry_way[i]           = way;
    assign entry_version[i]       = version;
    assign entry_valid[i]         = valid;
    assign entry_known[i]         = known;
    assign entry_filled[i]        = filled;
    assign entry_stale[i]         = stale;
    assign entry_recall[i]        = recall;
  end

  // BOUND REGION
  // Lines from head up to bind_end belong to frames already bound and are never recalled. The
  // mask is registered from the next head, bind_end and count, so it is never a cycle late.
  logic [LINES-1:0]       in_bound;
  logic [LINES-1:0]       from_head;
  logic [LINES-1:0]       from_bind_end;
  logic [INDEX_WIDTH-1:0] head_next;
  logic [INDEX_WIDTH-1:0] bind_end_next;
  logic [COUNT_WIDTH-1:0] bound_next;

  assign from_head     = at_or_above(head_next);
  assign from_bind_end = at_or_above(bind_end_next);

  always_ff @(posedge clk) begin
    if (!rst_n || bound_next == '0) begin
      in_bound <= '0;
    end else if (head_next < bind_end_next) begin
      in_bound <= from_head & ~from_bind_end;
    end else begin
      in_bound <= from_head | ~from_bind_end;
    end
  end

  // FRAME FIND
  // The search from bind_end stops at the first line that is either not ready or the last of its
  // frame. The frame can be bound when that line is a ready last line.
  logic [LINES-1:0]       line_ready;
  logic [LINES-1:0]       frame_hit;
  logic [LINES-1:0]       frame_tag;
  logic                   frame_found;
  logic [INDEX_WIDTH-1:0] frame_index;
  logic                   frame_complete;
  logic                   find_good_q;
  logic [INDEX_WIDTH-1:0] find_index_q;

  assign line_ready = entry_valid & entry_known & entry_filled & ~entry_stale & ~entry_recall & ~in_bound;
  assign frame_hit  = ~line_ready | entry_last;
  assign frame_tag  = line_ready & entry_last;

  txe_line_find #(
    .WIDTH (LINES)
  ) u_frame_find (
    .hit     (frame_hit),
    .tag     (frame_tag),
    .base    (bind_end),
    .found   (frame_found),
    .index   (frame_index),
    .tag_out (frame_complete)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_good_q <= 1'b0;
    end else begin
      find_good_q <= frame_found && frame_complete;
    end
    find_index_q <= frame_index;
  end

  // BINDING
  // The find result is one cycle old. Nothing but a snoop can make one of its lines unready in
  // that cycle, and the find cycle is the frame's binding point. The result is stale when
  // bind_end moved in that cycle.
  logic                   frame_bind;
  logic                   bind_end_moved;
  logic                   unrequested;
  logic [INDEX_WIDTH:0]   bind_span;
  logic [COUNT_WIDTH-1:0] bind_lines;

  assign frame_bind = find_good_q && !bind_end_moved && decision_valid && decision_commit
                   && !flush && !unrequested;

  assign bind_span  = find_index_q >= bind_end
                    ? (INDEX_WIDTH+1)'(find_index_q) - (INDEX_WIDTH+1)'(bind_end)
                    : (INDEX_WIDTH+1)'(find_index_q) + (INDEX_WIDTH+1)'(LINES) - (INDEX_WIDTH+1)'(bind_end);
  assign bind_lines = COUNT_WIDTH'(bind_span) + 1'b1;

  // SEND PORT
  // Reads by pointer are multiplexer trees on a registered binary index. A one-hot select spread
  // each entry's select wire over every field of the table and crowded the partition's routing.
  // The line at send_index is copied every cycle, and the copy is usable once send_index has held
  // for a cycle.
  logic                   send_advance;
  logic [INDEX_WIDTH-1:0] send_read_index_q;
  logic                   send_copy_valid;

  assign send_advance = line_request || retire_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_read_index_q <= '0;
      send_copy_valid   <= 1'b0;
    end else begin
      send_read_index_q <= send_advance ? next_index(send_index) : send_index;
      send_copy_valid   <= !send_advance;
    end
  end

  always_ff @(posedge clk) begin
    line_slot          <= entry_slot[send_read_index_q];
    line_first         <= entry_first[send_read_index_q];
    line_last          <= entry_last[send_read_index_q];
    line_last_bytes_m1 <= entry_last_bytes_m1[send_read_index_q];
  end

  assign line_available = send_copy_valid && (unrequested || frame_bind);

  // SHARED READ PORT
  // One read port serves the walker at head and the recall scan, from a registered select. The
  // walker decides from a copy of the head entry taken one cycle earlier. The copy is invalid for
  // one cycle after each retire and while the port reads for the recall scan.
  logic                   fetch_request;
  logic                   fetch_reading_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic                   head_copy_valid;
  logic [7:0]             head_slot_q;
  logic [39:0]            head_line_q;
  logic [9:0]             head_set_q;
  logic                   head_way_q;
  logic                   head_valid_q;
  logic                   head_known_q;
  logic                   head_filled_q;
  logic                   head_stale_q;
  logic                   head_recall_q;
  logic                   head_last_q;
  logic                   fn_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q <= '0;
    end else if (fetch_request) begin
      read_index_q <= recall_index_q;
    end else begin
      read_index_q <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_copy_valid <= 1'b0;
      fn_seen         <= 1'b0;
    end else begin
      head_copy_valid <= line_count != '0 && !retire && !fetch_reading_q;
      fn_seen         <= fn_valid;
    end
    head_slot_q   <= entry_slot[read_index_q];
    head_line_q   <= entry_line[read_index_q];
    head_set_q    <= entry_set[read_index_q];
    head_way_q    <= entry_way[read_index_q];
    head_valid_q  <= entry_valid[read_index_q];
    head_known_q  <= entry_known[read_index_q];
    head_filled_q <= entry_filled[read_index_q];
    head_stale_q  <= entry_stale[read_index_q];
    head_recall_q <= entry_recall[read_index_q];
    head_last_q   <= entry_last[read_index_q];
  end

  // WALKER
  // A requested line retires once both its beats are taken. An aborted or flushed line retires
  // once known and out of recall. A fill notice in this cycle or the last one may not be in the
  // copy yet, so an unfilled line waits one more cycle rather than strand its slot.
  assign head_requested = requested_count != '0;
  assign head_bound     = bound_count != '0;
  assign abort_mode     = !flush && !head_bound && decision_valid && !decision_commit;
  assign walk_ready     = head_copy_valid && !rl_valid;

  assign retire_sent = walk_ready && head_requested && done_count != '0;
  assign retire_drop = walk_ready && !head_requested && (flush || abort_mode)
                    && head_known_q && !head_recall_q && !ck_valid
                    && (head_filled_q || (!fn_valid && !fn_seen));
  assign retire      = retire_sent || retire_drop;

  assign decision_pop = frame_bind || (retire_drop && head_last_q && abort_mode);
  assign frame_event  = retire_sent && head_last_q && !flush;
  assign abort_event  = retire && head_last_q && (flush || retire_drop);

  assign release_valid = retire && (retire_sent || head_filled_q);
  assign release_slot  = head_slot_q;

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rl_valid <= 1'b0;
    end else begin
      rl_valid <= retire || (rl_valid && !rl_ready);
    end
    if (retire) begin
      rl_set <= head_set_q;
      rl_way <= head_way_q;
    end
  end

  // DRAIN
  // A fill that matches no entry belongs to a line that has left, and frees its slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= fn_valid && fn_hit == '0;
    end
    drain_slot <= fn_slot;
  end

  // RECALL SCAN
  // Five stages: candidate vector, oldest candidate from head, a request for the shared port, the
  // read into the copy, then a recheck of the copied flags before ck_ is raised.
  logic [LINES-1:0]       recall_candidate;
  logic [LINES-1:0]       recall_candidate_q;
  logic                   recall_found;
  logic [INDEX_WIDTH-1:0] recall_index;
  logic                   recall_found_q;
  logic                   fetch_valid_q;
  logic [INDEX_WIDTH-1:0] fetch_index_q;
  logic                   scan_enable;
  logic                   scan_enable_q;
  logic [3:0]             bind_history;
  logic                   bind_seen;

  assign recall_candidate = entry_valid & entry_stale & entry_filled & ~entry_recall & ~in_bound;
  assign scan_enable      = !flush && !abort_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_candidate_q <= '0;
    end else begin
      recall_candidate_q <= recall_candidate & ~recall_entry;
    end
  end

  txe_line_find #(
    .WIDTH (LINES)
  ) u_recall_find (
    .hit     (recall_candidate_q),
    .tag     ('0),
    .base    (head),
    .found   (recall_found),
    .index   (recall_index),
    .tag_out ()
  );

  // The request steers the shared port, so it uses only registered terms.
  assign fetch_request = recall_found_q && scan_enable_q && !ck_valid && !fetch_reading_q && !fetch_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_found_q  <= 1'b0;
      recall_index_q  <= '0;
      scan_enable_q   <= 1'b0;
      fetch_reading_q <= 1'b0;
      fetch_valid_q   <= 1'b0;
      fetch_index_q   <= '0;
      bind_history    <= '0;
    end else begin
      recall_found_q  <= recall_found;
      recall_index_q  <= recall_index;
      scan_enable_q   <= scan_enable;
      fetch_reading_q <= fetch_request;
      fetch_valid_q   <= fetch_reading_q && !(retire && head == read_index_q);
      bind_history    <= {bind_history[2:0], frame_bind};
      if (fetch_request) begin
        fetch_index_q <= recall_index_q;
      end
    end
  end

  // The copied flags leave out the bound region, which only grows by a bind. A launch is held
  // off while a bind since the candidate cycle, four cycles back, may not be in the candidate.
  // The walker can retire the fetched entry in the cycle of its read, so that copy is dropped.
  assign bind_seen     = |bind_history;
  assign fetch_select  = decode(fetch_index_q);
  assign recall_launch = fetch_valid_q && head_valid_q && head_stale_q && head_filled_q && !head_recall_q
                      && scan_enable && !ck_valid && !frame_bind && !bind_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ck_valid <= 1'b0;
    end else begin
      ck_valid <= recall_launch || (ck_valid && !ck_ready);
    end
    if (recall_launch) begin
      ck_slot <= head_slot_q;
      ck_line <= head_line_q;
      ck_set  <= head_set_q;
      ck_way  <= head_way_q;
    end
  end

  // POINTER UPDATE
  logic [COUNT_WIDTH-1:0] requested_next;

  assign head_next     = retire ? next_index(head) : head;
  assign bind_end_next = frame_bind ? next_index(find_index_q)
                       : (retire_drop && !head_bound) ? next_index(bind_end) : bind_end;

  assign bound_next     = bound_count + (frame_bind ? bind_lines : '0) - COUNT_WIDTH'(retire && head_bound);
  assign requested_next = requested_count + COUNT_WIDTH'(line_request) - COUNT_WIDTH'(retire_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unrequested     <= 1'b0;
      bind_end_moved  <= 1'b0;
      head            <= '0;
      send_index      <= '0;
      bind_end        <= '0;
      line_count      <= '0;
      bound_count     <= '0;
      requested_count <= '0;
      done_count      <= '0;
    end else begin
      head <= head_next;
      if (line_request || retire_drop) begin
        send_index <= next_index(send_index);
      end
      bind_end <= bind_end_next;
      line_count      <= line_count + COUNT_WIDTH'(alloc_valid) - COUNT_WIDTH'(retire);
      bound_count     <= bound_next;
      requested_count <= requested_next;
      done_count      <= done_count + COUNT_WIDTH'(line_done) - COUNT_WIDTH'(retire_sent);
      unrequested     <= bound_next != requested_next;
      bind_end_moved  <= frame_bind || (retire_drop && !head_bound);
    end
  end

  // The allocation register writes one cycle after the split, and counts as a line already.
  assign table_full  = line_count == COUNT_WIDTH'(LINES) || (line_count == COUNT_WIDTH'(LINES - 1) && alloc_valid);
  assign table_empty = line_count == '0 && !alloc_valid;

endmodule
