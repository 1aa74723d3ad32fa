// Send request queues, payload bank arbitration and line beats to the partitions.
module txe_send (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        sr_valid,
  output logic [3:0]        sr_ready,
  input  logic [3:0][7:0]   sr_slot,
  output logic [3:0]        sd_valid,
  output logic [3:0][255:0] sd_data,
  input  logic [3:0]        fn_valid,
  input  logic [3:0][7:0]   fn_slot,
  input  logic [7:0]        held_valid,
  input  logic [7:0][9:0]   held_tag,
  input  logic [7:0]        held_written,
  input  logic [3:0]        fill_bank_busy,
  output logic [3:0]        read_request,
  output logic [3:0]        read_fresh,
  output logic [3:0]        read_owed,
  output logic [3:0]        claim_next,
  output logic [3:0][7:0]   read_row,
  input  logic [3:0][255:0] read_low,
  input  logic [3:0][255:0] read_high
);

  // RECENT FILLS
  // A request for a line noticed in the last few cycles is marked fresh. Such a request is a line
  // that the fill completed, and the fill-to-FIFO bound leaves it one spare cycle at most, so it goes
  // ahead of requests for lines filled earlier. The line table raises it four cycles after the notice.
  // The frame's second line follows two cycles later and starts the frame on the MAC, so a request
  // accepted within three cycles after a fresh one is fresh as well.
  localparam int RECENT = 5;

  logic [3:0][RECENT-1:0]      recent_valid;
  logic [3:0][RECENT-1:0][7:0] recent_slot;
  logic [3:0][RECENT-1:0]      match;         // youngest notice of the request's slot
  logic [3:0]                  filled_now;
  logic [3:0][1:0]             follow_count;
  logic [3:0]                  fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        recent_valid[port] <= {recent_valid[port][RECENT-2:0], fn_valid[port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      recent_slot[port] <= {recent_slot[port][RECENT-2:0], fn_slot[port]};
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      filled_now[port] = 1'b0;
      for (int age = 0; age < RECENT; age++) begin
        match[port][age]  = !filled_now[port] && recent_valid[port][age] && recent_slot[port][age] == sr_slot[port];
        filled_now[port] = filled_now[port] || match[port][age];
      end
      fresh[port] = filled_now[port] || (follow_count[port] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_count <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (sr_valid[port] && sr_ready[port] && filled_now[port]) begin
          follow_count[port] <= 2'd3;
        end else if (follow_count[port] != 2'd0) begin
          follow_count[port] <= follow_count[port] - 2'd1;
        end
      end
    end
  end

  // HELD FILLS OF REQUESTED SLOTS
  // A fill is noticed before it is written when it yields its bank, so each queued request keeps a
  // mark of the held fills of its slot and reads only once they are written. The marks are taken
  // when the request is accepted and cleared by the writes, and the head's marks are also kept
  // reduced to one flop, which keeps the compare and the reduction off the grant.
  logic [3:0][7:0] slot_held;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int entry = 0; entry < 8; entry++) begin
        slot_held[port][entry] = held_valid[entry] && (held_tag[entry] == {2'(port), sr_slot[port]});
      end
    end
  end

  // REQUEST QUEUES
  logic [3:0]      accept;
  logic [3:0]      port_grant;
  logic [3:0][1:0] queue_count;
  logic [3:0][7:0] head_slot;
  logic [3:0][3:0] head_bank;      // one-hot
  logic [3:0]      head_fresh;
  logic [3:0][7:0] head_wait;      // held fills of the head's slot
  logic [3:0][7:0] next_slot;
  logic [3:0]      next_fresh;
  logic [3:0][7:0] next_wait;

  assign accept = sr_valid & sr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      sr_ready    <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic [1:0] count_next;
        count_next = queue_count[port] + 2'(accept[port]) - 2'(port_grant[port]);
        queue_count[port] <= count_next;
        sr_ready[port]    <= (count_next != 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (port_grant[port]) begin
        head_slot[port]  <= (queue_count[port] == 2'd2) ? next_slot[port] : sr_slot[port];
        head_bank[port]  <= 4'b0001 << ((queue_count[port] == 2'd2) ? next_slot[port][1:0] : sr_slot[port][1:0]);
        head_fresh[port] <= (queue_count[port] == 2'd2) ? next_fresh[port] : fresh[port];
      end else if (accept[port] && (queue_count[port] == 2'd0)) begin
        head_slot[port]  <= sr_slot[port];
        head_bank[port]  <= 4'b0001 << sr_slot[port][1:0];
        head_fresh[port] <= fresh[port];
      end

      if (accept[port] && (queue_count[port] != 2'd0)) begin
        next_slot[port]  <= sr_slot[port];
        next_fresh[port] <= fresh[port];
      end
    end
  end

  logic [3:0][7:0] head_wait_next;
  logic [3:0][7:0] next_wait_next;
  logic [3:0]      head_blocked;   // some held fill of the head's slot

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (port_grant[port]) begin
        head_wait_next[port] = ((queue_count[port] == 2'd2) ? next_wait[port] : slot_held[port]) & ~held_written;
      end else if (accept[port] && (queue_count[port] == 2'd0)) begin
        head_wait_next[port] = slot_held[port] & ~held_written;
      end else begin
        head_wait_next[port] = head_wait[port] & ~held_written;
      end

      if (accept[port] && (queue_count[port] != 2'd0)) begin
        next_wait_next[port] = slot_held[port] & ~held_written;
      end else begin
        next_wait_next[port] = next_wait[port] & ~held_written;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wait    <= '0;
      next_wait    <= '0;
      head_blocked <= '0;
    end else begin
      head_wait <= head_wait_next;
      next_wait <= next_wait_next;
      for (int port = 0; port < 4; port++) begin
        head_blocked[port] <= |head_wait_next[port];
      end
    end
  end

  // DEADLINES
  // A fresh line is due six cycles after its notice, and the frame's second line two cycles after
  // the fresh line that it follows. Each is kept as a count of the cycles left, offset by DUE_BIAS
  // so that a late request stays below every request still on time. The counts fall by one a cycle
  // and stop at zero. Each count's next value is formed before the load selects, which come late.
  localparam int          DUE_BITS = 5;
  localparam int          DUE_BIAS = 16;
  localparam int          SOURCES  = RECENT + 3;
  localparam int          KEEP     = RECENT;         // head stays
  localparam int          NEXT     = RECENT + 1;     // next request moves up
  localparam int          FOLLOW   = RECENT + 2;     // incoming request, not just filled

  logic [3:0][DUE_BITS-1:0] head_due;
  logic [3:0][DUE_BITS-1:0] next_due;
  logic [3:0][DUE_BITS-1:0] follow_due;
  logic [3:0][DUE_BITS-1:0] incoming_down;  // incoming request's count, next cycle
  logic [3:0][DUE_BITS-1:0] follow_load;

  function automatic logic [DUE_BITS-1:0] count_down(input logic [DUE_BITS-1:0] due);
    return (due == '0) ? '0 : due - 1'b1;
  endfunction

  function automatic logic [DUE_BITS-1:0] age_due(input int age);
    return DUE_BITS'(DUE_BIAS + 5 - age);
  endfunction

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      incoming_down[port] = count_down(follow_due[port]);
      follow_load[port]   = '0;
      for (int age = 0; age < RECENT; age++) begin
        if (match[port][age]) begin
          incoming_down[port] = age_due(age) - DUE_BITS'(1);
          follow_load[port]   = age_due(age) + DUE_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (port_grant[port] && (queue_count[port] == 2'd2)) begin
        head_due[port] <= count_down(next_due[port]);
      end else if (port_grant[port] || (accept[port] && (queue_count[port] == 2'd0))) begin
        head_due[port] <= incoming_down[port];
      end else begin
        head_due[port] <= count_down(head_due[port]);
      end

      if (accept[port] && (queue_count[port] != 2'd0)) begin
        next_due[port] <= incoming_down[port];
      end else begin
        next_due[port] <= count_down(next_due[port]);
      end

      if (accept[port] && filled_now[port]) begin
        follow_due[port] <= follow_load[port];
      end else begin
        follow_due[port] <= count_down(follow_due[port]);
      end
    end
  end

  // HEAD ORDER
  // head_before[p][q], for p below q, is set when the head of port p is due no later than the head of
  // port q. It is decided when either head is loaded and kept in a flop, since two heads already
  // loaded keep their order as both counts fall. Each load takes its count from one of a few
  // sources, every pair of sources is compared ahead of the load selects, and the order is formed
  // for each pair of grants, so that the send request's slot passes only its notice compare and the
  // grant only a final select.
  logic [1:0][3:0][SOURCES-1:0]          source;       // one-hot, without and with the grant
  logic [3:0][SOURCES-1:0][DUE_BITS-1:0] source_due;
  logic [3:0][3:0]                       head_before;
  logic [3:0][3:0][1:0][1:0]             before_when;  // by grant of the lower and the higher port
  logic [3:0][3:0]                       before_next;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic take_incoming;
      take_incoming = accept[port] && (queue_count[port] == 2'd0);
      for (int age = 0; age < RECENT; age++) begin
        source[0][port][age]  = take_incoming && match[port][age];
        source[1][port][age]  = (queue_count[port] != 2'd2) && match[port][age];
        source_due[port][age] = age_due(age);
      end
      source[0][port][KEEP]    = !take_incoming;
      source[0][port][NEXT]    = 1'b0;
      source[0][port][FOLLOW]  = take_incoming && !filled_now[port];
      source[1][port][KEEP]    = 1'b0;
      source[1][port][NEXT]    = (queue_count[port] == 2'd2);
      source[1][port][FOLLOW]  = (queue_count[port] != 2'd2) && !filled_now[port];
      source_due[port][KEEP]   = head_due[port];
      source_due[port][NEXT]   = next_due[port];
      source_due[port][FOLLOW] = follow_due[port];
    end
  end

  always_comb begin
    before_when = '0;
    before_next = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        for (int first_grant = 0; first_grant < 2; first_grant++) begin
          for (int second_grant = 0; second_grant < 2; second_grant++) begin
            for (int mine = 0; mine < SOURCES; mine++) begin
              for (int theirs = 0; theirs < SOURCES; theirs++) begin
                logic earlier;
                if (mine == KEEP && theirs == KEEP) begin
                  earlier = head_before[first][second];
                end else begin
                  earlier = source_due[first][mine] <= source_due[second][theirs];
                end
                before_when[first][second][first_grant][second_grant] = before_when[first][second][first_grant][second_grant]
                    || (source[first_grant][first][mine] && source[second_grant][second][theirs] && earlier);
              end
            end
          end
        end
        before_next[first][second] = before_when[first][second][port_grant[first]][port_grant[second]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_before <= '0;
    end else begin
      head_before <= before_next;
    end
  end

  // BANK ARBITRATION
  // A port is skipped in the cycle after its grant because its beat registers are still shifting out
  // the previous line. Requests of a bank are served in four classes: fresh requests, earliest
  // deadline first and the lower port on a tie, then requests that have lost the bank to a fill,
  // then the fill, then the other requests. A request that loses its bank to a fill is owed the bank
  // until it is served, so it waits for a fill only once, and fills yield to it. Owed and other
  // requests are each taken round robin.
  logic [3:0]      granted;
  logic [3:0][1:0] granted_bank;
  logic [3:0]      head_owed;
  logic [3:0][3:0] port_request;
  logic [3:0][3:0] fresh_request;
  logic [3:0][3:0] owed_request;
  logic [3:0][3:0] fresh_first;
  logic [3:0][3:0] bank_request;
  logic [3:0][3:0] bank_grant;
  logic [3:0][1:0] bank_pointer;
  logic [3:0]      lost_to_fill;

  always_comb begin
    lost_to_fill = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < 4; port++) begin
        port_request[bank][port] = (queue_count[port] != 2'd0) && !granted[port] && head_bank[port][bank]
                                && !head_blocked[port];
      end
      fresh_request[bank] = port_request[bank] & head_fresh;
      owed_request[bank]  = port_request[bank] & head_owed;
      read_request[bank]  = |port_request[bank];
      read_fresh[bank]    = |fresh_request[bank];
      read_owed[bank]     = |owed_request[bank];
      for (int port = 0; port < 4; port++) begin
        fresh_first[bank][port] = fresh_request[bank][port];
        for (int other = 0; other < 4; other++) begin
          logic ahead;
          ahead = (port < other) ? head_before[port][other] : !head_before[other][port];
          if (other != port && fresh_request[bank][other] && !ahead) begin
            fresh_first[bank][port] = 1'b0;
          end
        end
      end
      if (read_owed[bank]) begin
        bank_request[bank] = owed_request[bank];
      end else if (fill_bank_busy[bank]) begin
        bank_request[bank] = 4'd0;
        if (!read_fresh[bank]) begin
          lost_to_fill = lost_to_fill | port_request[bank];
        end
      end else begin
        bank_request[bank] = port_request[bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found            = 1'b0;
      bank_grant[bank] = '0;
      for (int offset = 0; offset < 4; offset++) begin
        logic [1:0] port;
        port = bank_pointer[bank] + 2'(offset);
        if (!found && bank_request[bank][port]) begin
          bank_grant[bank][port] = 1'b1;
          found                  = 1'b1;
        end
      end
      if (read_fresh[bank]) begin
        bank_grant[bank] = fresh_first[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int port = 0; port < 4; port++) begin
          if (bank_grant[bank][port]) begin
            bank_pointer[bank] <= 2'(port + 1);
          end
        end
      end
    end
  end

  // OWED BANKS
  // The payload buffer picks its next held fill away from the banks that owed requests may claim in
  // the next cycle: those with an owed request now and those on which a request loses to a fill now.
  // The grant is left out to keep this off the pick, so an owed request granted now still steers
  // the pick for one cycle.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      claim_next[bank] = read_owed[bank] || (fill_bank_busy[bank] && !read_fresh[bank] && read_request[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_owed <= '0;
    end else begin
      head_owed <= (head_owed | lost_to_fill) & ~port_grant;
    end
  end

  // READ ADDRESSES
  always_comb begin
    port_grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_row[bank] = '0;
      for (int port = 0; port < 4; port++) begin
        port_grant[port] = port_grant[port] | bank_grant[bank][port];
        if (bank_grant[bank][port]) begin
          read_row[bank] = {2'(port), head_slot[port][7:2]};
        end
      end
    end
  end

  // BEAT SEQUENCE
  logic [3:0] high_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted   <= '0;
      high_next <= '0;
      sd_valid  <= '0;
    end else begin
      granted   <= port_grant;
      high_next <= granted;
      sd_valid  <= granted | high_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (port_grant[port]) begin
        granted_bank[port] <= head_slot[port][1:0];
      end
    end
  end

  // BEAT REGISTERS
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic         high_clk;
    logic         beat_clk;
    logic         beat_load;
    logic [255:0] high_half;
    logic [255:0] beat;

    assign beat_load = granted[port] || high_next[port];

    txe_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (granted[port]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    txe_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge high_clk) begin
      high_half <= read_high[granted_bank[port]];
    end

    always_ff @(posedge beat_clk) begin
      beat <= granted[port] ? read_low[granted_bank[port]] : high_half;
    end

    assign sd_data[port] = beat;
  end

endmodule
