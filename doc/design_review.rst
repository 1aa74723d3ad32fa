Carbon-TXE design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. Each finding below comes
with the case that shows it. Findings R1 to R11 are from that review and C1 to
C5 are cases of a second reading of the plan. Rows A1 to A10 are the changes
that the design has made to the plan's architecture since, each with the case
that it answers, and V1 to V7 are faults that verification found in the RTL. Bench runs are ``tb/carbon_txe_tb.sv`` with ``+test=NAME``.
Whether a run passes is recorded in the run table in ``runs/``. The model runs
are ``make model``, with the switches named in the Carbon-TXE specification,
section Models.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 16 announce credits returned only at retire allow 16 lines in flight for
       64-byte frames, about 17 Gb/s at 491 ns
     - Serious
     - Credit returned when the announce is split. One decision bit per
       descriptor not retired (P + 16)
     - ``workload``, 64-byte frames on port 0 at 491 ns, ``port_rate_pct``
   * - R2
     - A 6-bit reference count wraps at 64 holders of one line, and the way is
       reused while still referenced
     - Serious
     - 10-bit count, which holds every possible reference
     - ``refcount``
   * - R3
     - Four snoops in a row to the check's bank push the FIFO write past 10
       cycles
     - Serious
     - No bank access at send. Staleness comes from the version broadcast, and
       binding reads only line flags
     - ``latency``, snoops at one per cycle on the line's bank
   * - R4
     - One send request per port takes 5.3 to 5.6 cycles per line against 5.12
     - Serious
     - Two outstanding send requests per port, served in order
     - ``workload`` and ``long_frames``, ``port_rate_pct``
   * - R5
     - A prefetched frame that is wholly snooped is refetched one line at a
       time at the head, 11.8 us for 24 lines
     - Serious
     - Every line is marked by the broadcast. Any number of a port's lines can
       be in recall
     - ``recall_frame``, stall bound of one memory latency
   * - R6
     - After a core reset alone an old fill lands in a new line that reused its
       tag, and acknowledges and credits are lost
     - Serious
     - Interface rule that the link controller and scheduler are reset with
       the core domain
     - ``core_reset``, reads and a snoop open across the reset
   * - R7
     - A port held in reset keeps its references and blocks the other ports,
       then resumes mid-frame without ``sop``
     - Serious
     - Port reset flushes the port and resumes at the first announce after the
       flush
     - ``port_reset``, other ports compared against their rate before the reset
   * - R8
     - 11,900 scan flops take 92% of a 140 x 58 um partition at 58%
     - Serious
     - Partition and die resized from the first synthesis, then reshaped to
       square for routing (A8)
     - First synthesis (``runs/``), ``scripts/check_floorplan.py`` in CI and
       ``scripts/utilization.py`` (partition 58.0%, run P3)
   * - R9
     - An early clock offset cannot be built by inserting buffers
     - Serious
     - Early sinks one buffer level above the leaves, late ones with inserted
       buffers, SS and FF value per offset
     - ``scripts/clock_check.py`` after the tree, at SS and FF. Not yet
       passed: on the final top 351 cases of a scheduled sink at one corner
       land more than 15 ps from their values (run K15, record R19)
   * - R10
     - The version bank load left out releases
     - Minor
     - Budget recomputed, now 2.56 of 8 accesses per cycle
     - ``workload``, ``vtab_load_pct``
   * - R11
     - The FIFO-to-pins budget counted only the first beat
     - Minor
     - Last beat counted. Pointer paths bounded to 0.5 ns
     - ``latency`` checks the first beat and the first line's last beat
       against the combined bound of 10 core and 8 port cycles from the last
       fill (560 ps margin, run B4). The last beat is not checked against the
       FIFO-to-pins bound alone, nor at each port clock phase
   * - C1
     - Two uncommitted lines of one port hold both ways of a set, and a
       committed line of another port waits for them. Scattered traffic settles
       near 60% of line rate
     - Serious
     - A full set shares a way. The entry is shared flag, tag 9, version 12,
       count 10, and no issue ever waits
     - ``refcount`` and ``snoop_race`` (way made shared). Message model: a
       shared way is reached, and with ``ALLOCATION_WAITS`` two ports of two
       lines deadlock
   * - C2
     - A snoop or late fill inside a frame stops MAC valid for a memory
       latency, and the MAC underruns
     - Serious
     - Valid stays high from ``sop`` to ``eop``. A frame is sent only once
       bound (frame binding rule below)
     - ``snoop_race`` and ``recall_frame``. The MAC monitor checks valid.
       Message model with ``BIND_PER_LINE``
   * - C3
     - After a port reset the decisions of dropped announces are paired with
       new descriptors
     - Serious
     - Discard counter, credits withheld at 768
     - ``port_reset``, 800 announces in reset
   * - C4
     - A core reset leaves a MAC frame open, and the read side can take an old
       word while the cleared write pointer crosses
     - Serious
     - FIFO clear order, with ``err`` on the closing beat
     - ``core_reset`` and ``resets_together``
   * - C5
     - Under load up to fourteen words queue ahead of a new head line, and
       its last beat leaves up to 24.2 port cycles after its FIFO write,
       against 8
     - Serious
     - Open. The room check admits a line whenever two words are free, and no
       pacing to the drain rate exists yet
     - Not covered. ``latency`` measures an idle port
   * - A1
     - Binding a whole frame needs every line checked at one point, which two
       watched requests per port and check-ahead reads cannot give
     - Change
     - Version writes are broadcast to every line of every port. No bank read
       is needed to check a line
     - ``snoop_race``, ``recall_frame``. Pipeline model (ordering rule,
       ``RESULT_LATENCY`` and ``ACK_LATENCY``)
   * - A2
     - Waiting for a free way blocks other ports (C1) and needs a wrap limit
       (R2)
     - Change
     - Share flag and 10-bit count in place of waiting
     - ``refcount``. Message model, reference count and coverage invariants
   * - A3
     - The plan's age tick refetches lines that wait over about 2 us, and it
       could not touch a bound line
     - Change
     - No age tick. The stale flag is set by the first version change and held
       until recall, so a wrapped version cannot pass unseen
     - ``snoop_race``, 4,100 snoops to one line
   * - A4
     - A recall inside a frame opens a gap on the MAC (C2)
     - Change
     - Frame binding rule. 4 KB frames at 491 ns reach about 81% of line rate
       at P = 128, which is open
     - ``snoop_race``, ``long_frames``
   * - A5
     - Old decisions are applied to new descriptors after a port reset (C3)
     - Change
     - Discard counter
     - ``port_reset``
   * - A6
     - An old word is read, or a frame left open, at a core reset (C4)
     - Change
     - Read side stops first, write pointer cleared four core cycles later,
       closing beat with ``err``
     - ``core_reset``, ``resets_together``
   * - A7
     - Losses among issues and releases would stall the snoop pipeline, and
       one release grant over all banks lets a head on a busy bank hold back
       releases to idle banks
     - Change
     - Per-bank release pick. Only losses to the snoop count toward going
       ahead of it
     - ``workload``, ``snoop_rate_pct`` and ``port_rate_pct``

   * - A8
     - A 3:1 partition (239.7 x 82.1 um) leaves the line table's match and
       select vectors over the capacity of M2 and M4 in a 40 um band next to
       the FIFO, 32,611 overflow in the placement estimate
     - Change
     - Partition outline 1:1 (140.2 x 140.4 um), which balances the
       horizontal and vertical layers once the clock tree is in, and a
       placement margin of 0.05. The global route after the tree reaches zero
       overflow. The top's die gets taller still, and its outline and
       starting utilization stay open
     - Runs P2 and P3 (record R06), C3 and C4 (record R07), C5 to C9 and
       A10D05 (record R09)
   * - A9
     - A line-table entry's gated registers spread over most of the partition,
       and one gate's tree arrived up to 270 ps after the free registers
     - Change
     - Each clock gate is copied, one copy a group of at most 12 registers
       within 20 um, at the group's centre, and sized to ``ICGx5`` (161 gates
       become 2,831). The groups are cut by bisection across their longer
       side, since strips cut by x alone ran the height of the partition
       (record R09). Groups of 20 cut by count alone spanned up to 67 um
       (record R18)
     - ``scripts/clock_check.py`` on the partition, runs C4, A10D05 and K14
       (89.7 ps of skew at SS, within the limit)
   * - A10
     - At the 58% start the partition is 66.8% full once the clock tree and
       its 9,790 hold buffers are in, on four signal layers (M2 to M5). Its
       detailed route leaves 57,414 markers after four rounds, spread over M2
       to M4, and does not converge
     - Open
     - No fix chosen. A 50% start roughly halves the markers (run U1) but
       costs the 58% target and makes the top's column taller. Until then the
       flow stops the router after four rounds
     - Runs D1, D2 and U1 (record R10)
   * - V1
     - Fills back to back on one payload bank from a frame's first beat starve
       its sends, and the frame ends with ``err`` after about 25 of 96 beats
     - Serious
     - Fills wait in a queue of eight and take the bank unless a send lost it
       in the last cycle, so neither waits more than one cycle
     - ``fill_early``, ``latency``, runs B8 and B7
   * - V2
     - Snoops to port 0's lines in a shared way make the other ports' lines
       there stale again before their refetch returns, and ports 2 and 3 stop
     - Serious
     - The broadcast carries the snooped tag, and only lines of that tag are
       marked. The others take the way's new version, so none can wrap unseen
     - ``recall_frame``, message model, runs B8, B7 and M3
   * - V3
     - A snoop every cycle to one version bank holds the single issue queue
       behind its head, and every port falls to about 83%
     - Serious
     - The offer is chosen among the recall and the four ports' queue heads,
       passing over a bank that the snoop has held for three cycles
     - ``refcount``, runs B8 and B7
   * - V4
     - A ring reset held after a CONTROL write, or at power-up, clears the
       counters again and again
     - Serious
     - The clear toggle has no reset, and the core's copy follows it through
       every core reset
     - ``ring_reset``, runs B8 and B7
   * - V5
     - The port reset's asynchronous assertion reaches the flush logic as
       data, so its flops can split and decisions pair with new descriptors
     - Serious
     - Every reset synchronizer asserts and releases through two plain flops
     - ``make check-reset-edge``, run K17
   * - V6
     - The core reset's asynchronous assertion selects the framer's closing
       beat, so ``eop`` can leave without ``err``
     - Serious
     - As V5
     - ``make check-reset-edge``, run K17
   * - V7
     - An aborted head line retired between the recall scan's read and its
       launch is recalled from a free entry, and its read tag is reused while
       the read is outstanding
     - Serious
     - The scan drops its copy of an entry that retires in the cycle of the
       read
     - ``abort``, runs B9 and B7
   * - V8
     - A line of another address with the set and tag of a snooped line is
       marked stale by every snoop to that line, so it is read again without
       end and its port stops
     - Serious
     - The broadcast carries the snooped line (set and line[39:10]), and only
       that line is marked. The others take the way's new version
     - ``recall_frame`` section 7, run B10
   * - V9
     - A fill that yields its payload bank to a send loses a write cycle, so
       a fill stream falls behind the link's credits (480 fills in 528 cycles
       with no bank over-subscribed)
     - Serious
     - Held fills are kept in age order, and the oldest whose bank no send
       lost is written, so a yield costs no write cycle
     - ``fill_early`` section 5, run B10
   * - V10
     - While the link fills in every cycle, fills held after yielding to sends
       are never drained, and a head line's fill waits behind them, so its
       last beat leaves 23.1 to 24.6 ns after the fill on an idle port
     - Serious
     - The fill on the pins is written beside the oldest held fill when their
       banks and ports differ, each port with its own notice, and a credit
       left over from such a cycle goes out in the next one
     - ``fill_early`` section 6, run B15
   * - V11
     - A head line's send waits for other ports' sends on its payload bank,
       and in 1 to 5 of 40 frames its last beat leaves 20.27 to 21.49 ns
       after its fill
     - Serious
     - A request for a line written in the last five cycles, and the request
       that follows it within three cycles, goes ahead of other sends and of
       fills on its bank
     - ``latency`` sections 5 to 7, run B15
   * - V12
     - A head line's fill on a free bank waits one cycle for each older held
       fill of its own port, because a partition takes one fill notice per
       cycle and the notice came with the write; its last beat leaves up to
       21.39 ns after its fill with two such fills held
     - Serious
     - Every fill is noticed from the pin register, written or held, so the
       port condition of V10 is gone. A send request marks the held fills of
       its slot and reads only after they are written, and a fill never
       passes an older held fill of its own bank
     - ``latency`` section 8, runs B19 to B21
   * - V13
     - Two fresh sends of different ports, or a head fill and another port's
       fresh send, meet on one payload bank, and one head line loses a cycle
       that the Fill to MAC path does not have (20.59 to 20.65 ns)
     - Serious
     - A frame of two or more lines starts on the MAC on its third FIFO word
       instead of its fourth, which gives the head line one spare core cycle,
       and a fill that yields no longer delays its line (V12). A head line
       whose two sends both lose a cycle is V15
     - ``latency`` section 8, runs B19 to B21
   * - V14
     - A send that lost its payload bank to a fill kept its claim for one
       cycle only, so fills and other ports' fresh sends on one bank took it
       in turn and a frame already on the MAC ended with ``err`` (9 of 24
       trials)
     - Serious
     - A request that loses its bank to a fill is owed the bank until it is
       granted, and fills yield to owed requests
     - ``fill_early`` section 7, run B24
   * - V15
     - A head line and its second line each lose their bank to another
       port's fresh send, taken round robin, and the head line's last beat
       leaves up to 20.667 ns after its fill
     - Serious
     - Fresh requests go earliest deadline first, the lower port on a tie.
       Four ports' head fills on one bank in four cycles in a row still make
       one line a cycle late, by arithmetic (open)
     - ``latency`` section 9, run B24

Findings still without a passing test or run: C5 (FIFO queueing under load),
the FIFO-to-pins bound of R11 on its own and at each port clock phase, R9 at the top (351 misses of a scheduled sink at one corner in run K15), A10
(the partition's detailed route),
and the fill-to-FIFO bound when four ports' head fills reach one payload bank
in four cycles in a row (V15).

The Carbon-TXE specification gives the rules behind the changes, in sections
Version table, Frame binding and Resets.
