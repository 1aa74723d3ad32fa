Carbon-TXE specification
========================

Carbon-TXE is the transmit engine of a 4 x 100 GbE coherent-attach NIC. It
prefetches the 64-byte lines of transmit descriptors over the coherent link
before the descriptors commit, keeps the prefetched lines coherent against snoop
invalidates with a version table, and streams committed frames in descriptor
order to four MACs. It is built in ASAP7 at a 1.0 GHz core clock as one shared
top (``carbon_txe``) and one hardened port partition (``txe_port``) placed four
times (``u_port0`` to ``u_port3``).

This document is the plan of record with the decisions taken since it was
reviewed. What the neighbours see at the pins, and every rule that a testbench
needs there, is in the Carbon-TXE interface document. Integration matters
(pin sides, constraints, scan, views) are in the Carbon-TXE integration notes.

Function and data flow
----------------------

A frame goes through the engine in the following steps.

#. The scheduler announces the frame on ``dsc_``. ``txe_desc_intake`` registers
   the record and passes it to its port's partition on ``dq_``.
#. The partition queues up to 16 announces and splits the oldest into lines,
   one line every two cycles. Each line takes a line-table entry and one of the
   port's 256 payload slots. When the whole announce is split, its credit goes
   back to the scheduler.
#. Each line is sent at once as a line request (``ir_``) to ``txe_issue``. The
   request allocates or shares a way in the version table, which returns the
   way and its current version to the partition (``is_``). The link read then
   leaves with tag {port, slot}.
#. The fill is written into the line's slot in the payload buffer and a fill
   notice (``fn_``) marks the line filled.
#. Each snoop bumps the version of the matching version-table ways and is
   broadcast (``vw_``) with the snooped line to every partition. A line of a
   bumped way is marked stale when it is the snooped line and its recorded
   version differs from the new one. The other lines of that way take the new
   version as their own. The snoop is acknowledged once the broadcast has been
   compared everywhere.
#. A stale line that is filled and not yet bound to a frame is recalled
   (``ck_``). The recall reads the way's current version and reissues the link
   read into the same slot.
#. The scheduler commits the frame. When every line of the oldest unsent frame
   is known, filled, current and out of recall, the frame is bound (section
   Frame binding) and its lines are requested in order (``sr_``).
   ``txe_send`` reads each line from the payload buffer and returns it as two
   256-bit beats (``sd_``), which become two words in the port FIFO.
#. Once both words of a line are in the FIFO, the line releases its
   version-table reference (``rl_``) and its slot.
#. The FIFO crosses to the port clock, and the framer turns its words into the
   128-bit MAC stream.

An aborted frame is never bound. Its lines leave the table from the head as
soon as each is known and out of recall, release their references and free
their slots, or leave the slot draining until the outstanding fill lands.

Units
-----

The top holds every SRAM and, at first synthesis, about 40,600 cells. All of
it runs on ``core_clk`` except the ring node.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Top unit
     - Function
   * - ``txe_desc_intake``
     - Pin register of ``dsc_``, decode by port, the four ``dq_`` buses,
       ``dsc_credit`` and ``dsc_ready``
   * - ``txe_vtab``
     - Eight ``txe_vtab_bank`` banks on ``fakeregfile_128x64``
       (through ``txe_sram_vtab``), snoop queue, release queues, arbitration,
       ``is_`` and ``vw_`` outputs, snoop acknowledge, sweep after reset
   * - ``txe_issue``
     - Two-entry line-request queue per port, one-entry recall register, offer
       chosen a cycle ahead with snoop-loss counts per request, one bank
       request per cycle, four-entry link read queue
   * - ``txe_recall``
     - Two-entry recall queue per port, round robin into ``txe_issue``
   * - ``txe_payload``
     - Eight ``fakeram7_256x256`` macros (through ``txe_sram_payload``) as four
       banks of low and high halves, fill pin register, fill notice, eight
       held fills in age order, two fill writes per cycle and the fill credit
   * - ``txe_send``
     - Two-entry send-request queue per port, the slots noticed in the last
       five cycles, a wait for held fills of a requested slot, deadline counts
       and the order of the four head requests, per-bank grant, beat
       registers, ``sd_`` buses
   * - ``txe_ring``
     - Ring node and registers in ``ring_clk``, event counters in ``core_clk``,
       handshakes between the two

A payload slot {port, s[7:0]} lives in bank s[1:0] at row {port, s[7:2]}. A
line is 256 bits in the low macro (bytes 0 to 31) and 256 bits in the high
macro of its bank, written by a fill in one cycle and read by a send in one
access.

Every fill is noticed to its partition from the pin register, in the cycle
after it is on the link pins, whether it is written in that cycle or held. A
partition therefore gets at most one notice per cycle, in arrival order, and a
fill that waits for its bank does not delay its line. A send request is taken
with a mark of the held fills of its slot, and it asks for its bank only once
those fills are written. The line table raises a request four cycles after the
notice at the earliest, so the mark matters only for a fill still held when
its line's request arrives.

Each bank is granted to one send per cycle. A send request whose line was
noticed in the last five cycles is fresh, because its fill completed it and
the Fill to MAC path leaves it one spare cycle at most. So is a request of the
same port accepted within three cycles after it, which is the frame's second
line, since the frame starts on the MAC only once that line is in the FIFO. A
fresh line is due six cycles after its notice, and a second line two cycles
after the line that it follows, which is the last cycle that keeps the bound.
Each bank serves its requests in this order:

#. fresh requests, the earliest due first and the lower port on a tie;
#. requests that have lost the bank to a fill, round robin;
#. the fill;
#. other requests, round robin.

A request that loses its bank to a fill is owed the bank from then on, so it
waits for a fill only once, and a stream of fills and fresh sends on one bank
cannot starve a frame that is already on the MAC. Every request of a bank is
due after the fresh requests that go before it, and a fresh line is read in
the cycle after its request arrives unless another port's line on its bank is
due no later. Each request keeps its due time as a count of the cycles left,
and the order of the four head requests is decided when a head is loaded and
kept in flops, so that the grant reads only flops.

The fill that yields is held, and up to eight fills can be held, which is every
fill that the link's 8 credits allow. In each cycle the oldest held fill whose
bank no owed request may claim is offered. It is chosen a cycle ahead, because it
selects the wide write data. The fill in the pin register is written in the
same cycle when its bank is free and no held fill is left on that bank, and
with no fill held it is written in the cycle after it arrives. Both offers are
decided a cycle ahead as well, from the fill on the link pins, the next pick
and the banks that owed requests may claim, so that the bank enables,
addresses and write data selects come from flops. Each macro's write data
multiplexer has its own copy of the pin select, and each payload row its own
copy of the pick. Fills of one bank are written in arrival order, fills of
different banks in any order, and held fills drain while the link fills in
every cycle.

The credit wire carries one credit per cycle, in the cycle after the write. The
second credit of a cycle with two writes goes out in the next cycle without a
credit of its own, so while the link fills in every cycle each fill that
yielded keeps one credit until the link pauses. The three credits of a fill's
round trip leave five spare, and a link that fills in every cycle meets a
credit wait only after five fills have yielded since its last pause.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Partition unit
     - Function
   * - ``txe_port_dq``
     - Sixteen-entry announce queue, split into lines, decision bits (P + 16),
       discard counter, announce credits, port-reset flush
   * - ``txe_line_table``
     - P entries in descriptor order, frame binding, recall scan, walker at the
       head, release
   * - ``txe_slot_pool``
     - Bitmap of the port's 256 payload slots
   * - ``txe_port_send``
     - Send requests of bound lines, beat register, FIFO words with metadata
   * - ``txe_async_fifo``
     - Sixteen 263-bit words from ``core_clk`` to ``port_clk``, Gray pointers
   * - ``txe_framer``
     - MAC stream in ``port_clk``

A line-table entry holds slot, line address, set, way, version, the flags
valid, known, filled, stale, recall, first and last, and the valid bytes of a
last line, about 80 bits. P is the parameter ``LINES_PER_PORT``, legal from 96
to 192 and set to 128 (section Budgets). SRAMs, clock gates and synchronizers
sit behind the wrappers ``txe_sram_payload``, ``txe_sram_vtab``,
``txe_clock_gate``, ``txe_sync`` and ``txe_reset_sync``.

Version table
-------------

The table has 1,024 sets of two ways over eight banks. A line address
``line[39:0]`` (link address bits 45:6) maps to

* set[9:0] = line[9:0] ^ line[19:10] ^ line[29:20] ^ line[39:30],
* bank = set[2:0] and row = set[9:3],
* tag = line[18:10].

The fold keeps buffers aligned to 64 KB from piling into one set. Different
lines can share set and tag. They then share an entry, and a snoop to one of
them marks only that line stale, because the broadcast carries the whole line
(its set and line[39:10]).

Each way is a 32-bit entry {shared[31], tag[30:22], version[21:10],
count[9:0]}, way 0 in row bits 31:0 and way 1 in bits 63:32. A way with count 0
is free. Versions wrap modulo 4,096 and are cleared only by the sweep after a
core reset. Each bank performs one operation per cycle as a read-modify-write
loop of one cycle, with the previous cycle's write forwarded when the rows
match.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Effect
   * - SNOOP
     - Every way with count above 0 that is shared or has the snooped tag gets
       version + 1. A broadcast leaves if any way changed
   * - ISSUE
     - Takes, in this order, a way that is not shared, has the tag and is
       referenced (count + 1), a free way (way 0 first; tag set, shared 0,
       count 1, version kept), a shared way (count + 1), or way 0, which
       becomes shared (count + 1). Never waits. Returns way and version
   * - RECALL
     - Changes nothing and returns the way's current version
   * - RELEASE
     - count - 1. At 0 the way is no longer shared

A 10-bit count holds every possible reference (four ports of at most 192 lines).

Each bank takes one operation per cycle in this order: an urgent issue, urgent
releases, the snoop, a waiting issue, waiting releases, the issue, releases. An
issue or recall is urgent once the snoop has taken its bank in four cycles of
its wait in ``txe_issue``, whether or not it was offered, and a release once it
has lost the bank to the snoop in four cycles of one wait. The issue path is
waiting once it has lost four cycles in a row to anyone, and so is a release.
Only losses to the snoop count toward going ahead of it, so that contention
among issues and releases never stalls the snoop pipeline. Each port
has a two-entry release queue at the top, and each bank picks among the release
heads that target it with its own round-robin pointer. Up to four releases can
be granted in one cycle on different banks. Snoops are processed strictly in
acceptance order.

``txe_issue`` offers one issue or recall per cycle, chosen a cycle ahead among
the recall and the four ports' line-queue heads. Urgent requests go first, then
those on a bank other than one that the snoop has taken in each of the last
three cycles, then the rest. Within each group the recall goes first and the
ports are taken round robin. A granted request is not offered in the next
cycle, and a port's lines are issued in order. So a snoop stream on one bank
holds back only the requests for that bank, and the others keep the issue rate.

All outputs of a bank operation share one latency. With the bank write in
cycle W, the ``is_`` result and the ``vw_`` broadcast leave the top in W+2 and
are registered by the partitions in W+3. A partition applies ``is_`` in W+3 and
compares ``vw_`` against its entries in W+4, so an issue result and a broadcast
of the same cycle are seen in that order. ``lnk_snp_ack`` is at the pin in
W+5, the first cycle in which every stale mark of the snoop is visible.

After a core reset the banks hold no valid data, so the unit writes all 128
rows of every bank to zero in 128 cycles. ``dsc_ready`` and ``lnk_snp_ready``
stay low until the sweep is done.

Partition buses
---------------

Every partition input is registered on the partition side and every output
comes from a flop. All of these buses run on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Bus
     - Dir
     - Contents
   * - ``dq_``
     - in
     - valid, kind, line, bytes_m1. No ready, one record per cycle
   * - ``dcr_pulse``
     - out
     - One pulse per announce credit
   * - ``ir_``
     - out
     - valid, ready, slot, line. Line requests
   * - ``is_``
     - in
     - valid, slot, set, way, version, recall. Issue and recall results
   * - ``fn_``
     - in
     - valid, slot. Fill notice, in the cycle of the fill's bank write
   * - ``vw_``
     - in
     - valid, set, line[39:10], way_mask, version0, version1. Version
       broadcast
   * - ``ck_``
     - out
     - valid, ready, slot, line, set, way. Recall requests
   * - ``sr_``
     - out
     - valid, ready, slot. Send requests
   * - ``sd_``
     - in
     - valid, data[255:0]. Two beats per line, low half first, in consecutive
       cycles, in request order
   * - ``rl_``
     - out
     - valid, ready, set, way. Releases
   * - ``ev_frame``, ``ev_abort``
     - out
     - Counter events. ``ev_frame`` pulses in the cycle in which a frame's
       last line raises its release on ``rl_``
   * - ``mac_``
     - out
     - The port's MAC stream in ``port_clk``

The four outgoing valid/ready buses (``ir_``, ``ck_``, ``sr_`` and ``rl_``)
follow one rule. Valid comes from a flop and holds its data until ready. Ready
comes from a flop at the top, computed from the fullness of a two-entry queue.
The partition uses ready unregistered only in the hold term of its valid flop
and never raises a new request while valid is high, so each bus carries at most
one transfer every two cycles. Each needs at most one transfer per 5.12 cycles
at line rate. ``txe_send`` accepts at most two outstanding send requests per
port and answers them in order.

Frame binding
-------------

A MAC has no ready and must not see a gap inside a frame. We therefore send a
frame only when all its data are in the payload buffer and known to be current,
and we fix that moment as the frame's binding point.

The line table searches, every cycle, from the first line after the frames
already bound up to the first line that is either not ready or the last line of
its frame. A line is ready when it is known (its issue result is back), filled,
not stale and not in recall. When the search ends on a ready last line, that
cycle is a candidate binding point. The frame is bound in the next cycle if its
decision is a commit, every line of the previous frame has been requested, the
port is not flushing and the search result is still for the same frame. The
search cycle is then the binding point. Nothing but a snoop can make one of the
frame's lines unready between the two cycles, and a snoop that arrives then is
after the binding point.

From its binding point on, a frame is out of reach of snoops. Its lines are no
longer recall candidates, and a stale mark set on them is ignored. The data
stay in the payload buffer until each line has been written to the FIFO, so a
later fill or snoop cannot change them. The frame is sent as it was at the
binding point.

This is coherent because of how versions are recorded. A line records the
version of its way at its bank access, and its link read leaves after that
access. Any snoop accepted after the read's handshake has its bank write later
and bumps a version that the line has recorded, so the line is marked stale
when the broadcast is compared. A snoop of another line in the same way, of
another tag in a shared way or of the same tag, moves the line's recorded
version along with the way's, so the recorded version differs from the way's
only by changes made for the line itself, and no version can wrap unseen. A line that is not stale at the binding point
therefore holds data no older than any snoop whose broadcast was compared
before that point. The acknowledge follows the compare by one cycle, so every
snoop acknowledged at or before the binding point is contained in the frame.
A snoop acknowledged later is ordered after the frame, as for any DMA read that
completed before the write.

The bound lines are requested in order, at most two outstanding, and each only
while the FIFO has room for its two words counting the words still owed by
requests in flight (two free words). The next frame can be bound as soon as
every line of the previous one has been requested, while the previous one is
still being sent.

Binding a whole frame has a cost. A frame of F lines needs all F lines filled
before its first beat, so only P - F lines of the table hide memory latency
behind it. This sets the size of P (section Budgets).

Line life
---------

A line is allocated at the split, issued, known when its ``is_`` result
arrives, filled by its fill notice, and then either bound and sent or dropped.
A snoop can make it stale at any time before its binding point.

* A stale line that is filled is recalled by the recall scan, which takes the
  oldest stale, filled line outside the bound frames, sends it on ``ck_`` and
  sets its recall flag. The recall result clears stale, filled and recall, and
  the refill sets filled again. Any number of a port's lines can be in recall.
* A stale line that is not filled waits for its fill first. Its old read must
  land before the slot's tag is used again.
* A line of an aborted descriptor leaves when it reaches the head, is known and
  is out of recall. No new recall starts in a port while the oldest descriptor
  in its line table is aborted, from four core cycles after that is first the
  case. A filled line frees its slot at once. An unfilled line leaves the slot
  draining, and the fill that matches no entry frees it.
* A slot is busy from its allocation until its line is released and no fill is
  outstanding on it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 1.000 ns
     - Link PLL, west edge
     - Top logic, all 16 SRAMs, core side of every partition
   * - ``port_clk0`` .. ``port_clk3``
     - 1.280 ns
     - Port SerDes, east edge in front of its partition
     - FIFO read side and framer of one partition
   * - ``ring_clk``
     - 5.000 ns
     - North edge
     - Ring node and registers at the top

All six clocks are asynchronous to each other. Uncertainty is 30 ps for setup
on ``core_clk`` and the port clocks and 150 ps on ``ring_clk``, with 10 ps for
hold on all. Every crossing is a Gray-pointer FIFO, a two-flop synchronizer or
a toggle handshake with held data, each behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Crossing
     - Method
   * - FIFO words, ``core_clk`` to ``port_clkN``
     - Gray pointers through ``txe_sync``. Words are read only after their
       pointer has crossed
   * - Core reset into each ``port_clkN``
     - ``txe_reset_sync`` in the partition
   * - Port reset into ``core_clk``
     - ``txe_reset_sync`` in the partition
   * - Counter copy, ``core_clk`` to ``ring_clk``
     - Request and acknowledge toggles through ``txe_sync``, held copy
   * - Counter clear, ``ring_clk`` to ``core_clk``
     - Toggle through ``txe_sync``
   * - Core reset level into ``ring_clk``
     - ``txe_sync``, which zeroes the ring's counter copy

The constraints bound every crossing with ``set_max_delay
-ignore_clock_latency`` of one core period and remove its hold check. The FIFO
pointer paths are bounded to 0.5 ns, so that every bit of a pointer settles well
inside one period of the synchronizer that samples it.

Resets
------

Each domain has its own active-low reset pin: ``core_rst_n``,
``port_rst_n0`` to ``port_rst_n3`` and ``ring_rst_n``. Each level passes a raw
reset through ``txe_reset_sync`` in every clock that must react to it. The
synchronizer is two plain flops for assertion and release alike, so a domain
sees a reset change at the second edge of its clock after the pin, or the third
when the change meets the first flop in its setup window. Every flop of the
domain then sees it at the same edge, including the flops that take a
synchronized reset as data (the port's flush, the FIFO write clear and the
framer's closing beat). Every flop uses the synchronized reset synchronously,
and none has an asynchronous reset. The pin-level rules of each reset, including the credit
and acknowledge rules that the neighbours must keep, are in the Carbon-TXE
interface, section Resets.

Core reset
~~~~~~~~~~

A core reset clears the whole core-domain state of the top and of the four
partitions' core sides. These are the descriptor queues, decision bits,
discard counters, line tables, slot pools, the issue, recall, send, snoop and
release queues, the link read queue and the event counters. The version table
is swept after the release. Payload contents are not cleared, because no slot
is live afterwards.

In each partition the core reset also reaches ``port_clk`` through its own
``txe_reset_sync``. The FIFO read side stops reading at the third port edge
after the fall, and the framer closes an open frame at that edge with an
``eop`` beat that has ``err`` set.
The FIFO write pointer clears four core cycles after the reset is seen, so the
read side has already stopped when the pointers meet and cannot read an old
word. The port domain otherwise keeps running.

The minimum length is 16 core cycles and 8 cycles of every running port
clock. It covers the four-cycle delay of the write-pointer clear and the
crossing of the cleared pointers through both synchronizers before either side
leaves reset, as well as the framer's synchronizer and closing beat.

In the first cycles after the release, the synchronizer holds the core domain
in reset for two more core edges. The sweep then writes the 128 rows, and
``dsc_ready`` and ``lnk_snp_ready`` rise at the 131st core edge after
``core_rst_n`` rises. A record or snoop offered in the first cycle with ready
high is accepted. The port domains leave the core reset two port edges after
the release and wait for new words.

Port reset
~~~~~~~~~~

A port reset clears that port's framer, FIFO read pointer and MAC output
register from the third ``port_clkN`` edge after the fall, so the MAC outputs
are low. The partition's core side sees the reset two core edges after the
fall and flushes. Every line and descriptor that it holds or receives is treated as
aborted. Lines leave as soon as each is known and out of recall, references are
released, slots are freed or left draining, queued announces are dropped once
the table is empty, and their credits are returned. The FIFO write pointer is
held at zero and beats still arriving are dropped. Decisions are handled by the
discard counter (Carbon-TXE interface, section Port reset). Other ports keep
line rate throughout.

The flush ends in the first cycle in which the release is seen in ``core_clk``
and the port holds no line and no queued announce. The port resumes with the
first announce after that. An announce accepted at the pins while
``port_rst_nN`` is low is dropped, even in the last core cycle before it rises,
because a record reaches the port three core edges after its acceptance and the
release is seen after two. The port side is ready two port edges after the
release and sends nothing until the next bound frame.

The minimum length is 8 port cycles and 8 core cycles. It covers the
synchronizers on both sides and the start of the flush before the release can
be seen.

Ring reset
~~~~~~~~~~

A ring reset clears the ring node's pin and output registers and SCRATCH from
the third ring edge after the fall. Counters and the ring's copy of them are
kept. The counter-clear toggle has no reset and changes only when a CONTROL
write executes, and the core side's copy follows it in every core cycle, core
reset included. So a ring reset neither raises nor cancels a clear, and
whatever the toggle holds at power-up, nothing is cleared after the core
reset. The minimum length is 8 ring cycles. Words offered in the first two ring
cycles after the release are dropped, because the node is still held by its
synchronizer.

Resets together
~~~~~~~~~~~~~~~

Any reset may overlap any other, in any order, each for at least its own
minimum length. Their effects add up, and no order between the pins is
required.

Modes
-----

The design has two timing modes.

* ``func`` has ``scan_en`` low and every clock at its functional period.
* ``shift`` has ``scan_en`` high and every clock at 10 ns (100 MHz), with all
  chains shifting. ``scan_en`` is also the test enable of every clock gate, so
  the gates are open.

Every chain stays inside one clock domain and one level, and no chain ends on a
synchronizer's first stage. Chains and their ports are listed in the
Carbon-TXE integration notes, section Scan.

Budgets
-------

Sizing
~~~~~~

A port at 100 Gb/s sends one 64-byte line every 5.12 ns, so hiding 491 ns of
memory latency takes 96 lines in flight and 983 ns takes 192. Because a frame
is bound only when all its lines are filled (section Frame binding), a frame of
F lines leaves P - F lines to hide latency. At 491 ns a port needs
P >= 96 + F. A 1,518-byte frame has 24 lines and needs P of at least 120.

First synthesis (``flow/synth.tcl``, mapped cells before scan swap) gave these
partition sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - LINES_PER_PORT
     - Cells per partition
     - Latency hidden for 24-line frames
   * - 96
     - 44,905
     - 369 ns
   * - 128
     - 55,801
     - 532 ns
   * - 192
     - 78,120
     - 860 ns

The top synthesized at 40,615 cells. The estimate was 24,000 per partition and
19,000 at the top, so the whole engine is about 264,000 cells against the
115,000 planned. The line table dominates the partition with about 80 bits per
entry and several P-way selects.

We keep P = 128, although 96 is nearer the estimate. At 96 the port falls
below line rate at 491 ns for every frame size, and for 1,518-byte frames it
hides only 369 ns. At 128, frames up to 24 lines keep line rate at 491 ns.
Longer frames leave fewer lines. A 4 KB frame (64 lines) leaves 64, and a port
sending such frames reaches about 81% of line rate at 491 ns. This is open
(Carbon-TXE design review).

Fill to MAC
~~~~~~~~~~~

The requirement allows 10 core cycles from the fill at the west pins to the
port FIFO and 8 port cycles from there to the east pins, 20.24 ns in all, for a
committed line at the head of its port. The table counts from the fill's
cycle F at the pins when the fill completes a committed frame.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - F
     - Fill on the pins, sampled at the end of the cycle (time 0)
   * - F+1
     - Fill pin register, payload write, fill notice to the partition
   * - F+2
     - Notice registered in the partition, line marked filled
   * - F+3
     - Frame search over the line flags (binding point)
   * - F+4
     - Frame bound, first line requested
   * - F+5
     - Send request accepted at the top
   * - F+6
     - Payload bank granted and read
   * - F+7
     - Low half loaded into the beat register
   * - F+8
     - Beat registered at the partition
   * - F+9
     - First FIFO word written (9 ns)
   * - F+10
     - Second FIFO word written (10 ns)

From the FIFO to the pins, a pointer bit settles within 0.5 ns of its write, is
caught by the next port edge and passes the second synchronizer flop at the
edge after. The framer then drives its output register, one beat per port
cycle. In the worst phase the ``sop`` beat leaves 0.5 ns plus three port
periods after the word that starts the frame is written.

* A one-line frame starts on its last word (10 ns). Its last beat leaves by
  10 + 0.5 + 6 x 1.28 = 18.2 ns.
* A longer frame starts once three words are in the FIFO, since the second
  line's high word always follows its low word in the next cycle. The second
  line's first word comes a cycle after the head line's last (11 ns), so the
  head line's last beat leaves by 11 + 0.5 + 6 x 1.28 = 19.18 ns, which is
  1.06 ns inside the bound.

These figures hold on an idle port while the other ports send and the link
fills in every cycle. The head line's notice leaves the pin register at F+1
whether its fill is written then or held, and its send request is fresh and
due at F+7, so the payload bank is read at F+6, or at F+7 when another port's
fresh line on that bank is due no later, ahead of other sends and of fills.
Its second line is due two cycles later. The one spare cycle covers a lost
bank cycle of the head line, of the second line, or of both, since the frame
waits only for the later of the two. Three ports whose head fills reach one
bank within three cycles, with their second lines on that bank too, need six
reads in six cycles, and every line is read by its due cycle. The frame then
leaves by 20.18 ns.

Three cases still miss the figures, and they are open.

* Four ports whose head fills reach one bank in four cycles in a row, with
  their second lines on that bank as well, need eight reads in seven cycles,
  so one line is read a cycle after its due cycle. Its frame's head line
  leaves by 21.18 ns in the worst port clock phase, 0.94 ns past the bound.
  This follows from the arithmetic above and no test reaches it.
* A fill still held four cycles after its notice, on a bank that has more
  fills and sends than it can serve, delays its line's read until it is
  written.
* Under load the FIFO can hold up to fourteen words ahead of a new head line,
  which adds up to 28 beats (Carbon-TXE design review, case C5).

Send and issue rates
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Path
     - Capacity
     - Needed at line rate
   * - Split, per port
     - 1 line per 2 cycles
     - 1 line per 5.12 cycles
   * - Send requests, per port
     - 1 line per 2 cycles, 2 outstanding
     - 1 line per 5.12 cycles
   * - Issue and recall, all ports
     - 1 per cycle, a port's lines and the recalls each 1 per 2 cycles
     - 0.78 per cycle plus recalls
   * - Fills
     - 1 per cycle
     - 0.78 per cycle
   * - Snoops
     - 1 per cycle
     - 1 per cycle

A send request reaches the FIFO about five cycles after it is raised. Two
outstanding requests cover that loop and the cycles lost on the payload bank:
at most one per send to a fill, one to each fresh request of another port, one
to each request of another port that lost the bank to a fill before it, and
those spent waiting for a held fill of its own slot.

Bank loads
~~~~~~~~~~

The payload banks see one access per fill and one per line sent, because a send
reads both halves at once. At line rate that is 0.78 + 0.78 = 1.56 of 4
accesses per cycle, and 1.78 with fills at their peak of one per cycle.

The version banks see a snoop, an issue and a release per line, 1 + 0.78 + 0.78
= 2.56 of 8 accesses per cycle, plus recalls. No bank access is needed to check
a line, because the broadcast carries every version change to the line tables.
A stream of snoops to one bank still lets each issue or release waiting there
in after it has lost four cycles to snoops, and issues to other banks go ahead
meanwhile.

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros draw 8 mW per ``fakeram7_256x256`` and 3 mW per
``fakeregfile_128x64``, 88 mW in all. The 3% static IR limit per rail is shared
out as 2.0% at the top and 1.0% in each partition, since the drops add.

The top is fed by supply bumps on a 40 um grid, VDD and VSS alternating, each
on a 10 um pad that joins the M7 straps of its net under it along the pad's
length. M6 and M7 straps are 0.544 um wide, just under the deck's 0.64 um
limit, and each net's straps repeat every 2.7 um on both layers. The M5
straps over the SRAMs repeat every 1.488 um, since the version-table banks
sit in the spine with the densest logic around them. Note that the kit's
Liberty views give the macros more power than the figures above (about 8.5 mW
per ``fakeregfile_128x64`` and 11 mW per ``fakeram7_256x256`` in the sign-off
workload), and sign-off's IR check uses those views.

Floorplan
---------

The sizes below come from the floorplan script (``flow/floorplan.py``) on the
synthesized netlists of commit 4b669ed and the macro LEF views, placement runs
A10D05 (partition) and TP1 (top).

The partition is about 9,850 um2 of cells after the swap to scan flops, so
about 17,000 um2 of core at 58% starting utilization. It is square, 140.2 x
140.4 um. The line table's indexed reads of commit 74d4366 take about 4% more
cell area (10,240 um2 at synthesis), and the partition grows to 142.7 x
142.6 um (run F5). The top has not been floorplanned on that size yet. Wider shapes overloaded M2 and M4, the only horizontal layers below
M5, at the line table (3:1 in run record R06), or once the clock tree and its
hold buffers were in (1.6:1 and 1.2:1 in run record R09). The partitions stand
in a column near the east edge, ``u_port0`` in the north to ``u_port3`` in the
south, 8.64 um apart, each with its MAC pins and port clock on the die edge in
front of it. A strip of rows 2.16 um wide runs between the column's keep-out
and the core's east edge. It holds the buffers of the MAC ports, which had
been legalised west of the partitions, some 140 um from both of their pins,
while the partitions abutted the core's edge.

The payload macros (33.25 x 84 um) form a north row of the four low halves and
a south row of the four high halves. Each row holds two facing pairs (MY then
R0) with an 18.4 um channel, so every pin edge faces a logic channel. The band
between the rows carries the west-to-east spine: link and descriptor pins at
its west end, with the fill data pins beside the row that they write, the fill
registers, the eight version-table banks (8.36 x 33.6 um) as four facing pairs
on the band's centre line, the send datapath and repeaters in front of the
partitions. The ring pins sit on the north edge over the first payload channel
and the scan pins on the south edge. Every macro has a 2.16 um keep-out.

The partition column, 587.5 um tall, sets the die's height, so the die comes
out at 334.8 x 591.8 um (0.57:1) and the top's own cells and macros fill only
27.5% of the area left to them, against a starting target of 52%. Both targets
are open. They can be met together only with a partition of about the planned
shape, which needs fewer wires between the line table's entries and its
control logic.

Partitions route on M1 to M5 with supply pins on M5, and the top routes on M1
to M7 and joins the partitions from M6.

Clocking
--------

``core_clk`` enters on the west edge and runs as a designed trunk along the
spine to the partitions, whose internal latency comes from their timing views.
The limits are 590 ps insertion and 100 ps skew, measured flat. The version
table banks and their loop flops, and the payload macros, get scheduled
offsets.

* Version-table banks read early and write late. The read clock and the write
  clock are separate macro pins (``txe_sram_vtab`` brings out both), and the
  loop flops take the late clock with the write port.
* Payload macros get an early clock, so that their 50 ps input hold at FF needs
  no buffer chains.
* Early sinks hang one buffer level above the leaves. Late sinks get inserted
  buffers, since a buffer can only add delay.
* Each offset has an SS and an FF value, because clock cells are nearly twice
  as slow at SS, and each must land within 15 ps of its value at both corners.

The values will come from the first placed timing and will be published as the
skew schedule. The port clocks run short trees inside their partitions with 350 ps
insertion and 80 ps skew. ``ring_clk`` is used at the top only.

Clock gates (``txe_clock_gate`` on the ICG cell, test enable on ``scan_en``)
sit on every line-table entry's allocation fields, its set and way and its
version, the announce queue entries, the FIFO words and the send beat
registers, 417 per partition. At the top they sit on each held fill's low and
high halves, apart because the two halves are written to different payload
rows, and on the send beat registers, 24 in all.

Models
------

The coherence protocol is model-checked with two Murphi models in ``model/``,
run by ``make model`` with rumur (four threads, C compiled with -O2 -mcx16, a
300 s limit per run). Each model has switches that are set to the design in
the checked model. Changing one reproduces a counterexample, and each
counterexample is a case in the testbench.

Message model
~~~~~~~~~~~~~

``model/message.m`` covers the messages between the ports and the top:
announce and split, line issue with its way choice and sharing, the ``is_`` and
``vw_`` results, recall, fill, snoop and acknowledge, binding and send of the
head frame, abort of the head line, and release. A message that a state does
not expect is an error. The model also checks that lines leave in descriptor
order, that no tag has two reads outstanding, that no line is sent with a read
outstanding or with data older than an acknowledged snoop, that every reference
count matches the lines that hold it, that every referenced way covers its
line, and that every port can drain.

Two ports of two lines each run past five minutes, so the model is checked at
two smaller sizes. In the first, two ports of one line each meet in a set of
one way, which they must share. In the second (``FRAME_SIZE``), one port with
frames of two lines uses a set of two ways. Each port has one announce credit
and one payload slot more than it has lines.

It leaves out the decision bits (a decision travels with its announce), the
resets and the discard counter, the queues at the top (a request and its bank
operation are one step), link backpressure and fill credits, the payload banks,
the FIFO and the framer. A home write and its snoop's bank operation are one
step, and one snoop is in flight at a time. The binding point and the send of
the whole frame are one step, so snoops after the binding point are left to
the pipeline model. The model tracks the age of each slot's data against the
snoops directly instead of counting versions. A read may be served before any
later home write, so every fill is taken to be as old as it can be. A version
write carries the snooped address, and only the lines of that address in a
bumped way are marked stale, so the model checks that this keeps every sent
line fresh in a shared way.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` follows one version-table row of two ways cycle by cycle,
with the read stage, the write stage and its bypass, the result and broadcast
registers, the acknowledge countdown and the arbitration with its starvation
rule. Two ports have one line-table entry each. Port 0 is checked in full, and
the line of port 1 only takes and releases references, so that both ways fill
and both request paths are busy. Versions count modulo 2. The model checks
reference counts, that every referenced way covers its line, that the recorded
way is the referenced way, that no requester waits past its limit, that no line
is bound after the acknowledge of a snoop that it missed, and that no line of a
bound frame is sent to recall.

As in the design, the model applies ``is_`` one cycle before it compares
``vw_``, compares ``vw_`` against the registered entries, and acknowledges one
cycle after the compare. Its three latencies (``is_`` at W+2, ``vw_`` at W+3,
acknowledge at W+4) are each one cycle shorter than the design's (W+3, W+4,
W+5). The design's latencies take 6.0 million states and 299 s, too close to
the limit. Only the differences between the three decide the ordering rule.

Its two lines never share a way, so the rule that the other lines of a bumped
way take its new version is checked by neither model. The message model counts
no versions. It leaves out the snoop queue (a snoop may wait in any cycle),
other rows and banks, the per-bank pick among the ports' releases, and the rule that only
losses to the snoop count toward going ahead of it. The link and the scheduler
are free: a fill may come in any cycle after the line's result, and a line may
bind in any cycle in which the frame start rule holds.

Decisions
~~~~~~~~~

Writing the models forced these decisions, all of them now in the design.

* A broadcast is compared no earlier than the issue result of the same bank
  cycle is applied. The design compares it one cycle later.
* A new line never waits for a way. It shares one (Carbon-TXE design review,
  case C1).
* A frame is bound whole, and snoops after the binding point do not reach it.
* An aborted line waits for its recall result before it leaves.
* A stale line is recalled only after its fill has landed.
* A fill reaches the line table only after its issue result. The link may fill
  in the cycle after the read handshake, and the result still arrives one cycle
  before that fill's notice.
* A snoop is acknowledged only after every port has compared its broadcast.
  One cycle after the compare is the earliest safe acknowledge, which is where
  the design puts it, so there is no spare cycle.
* The bank forwards its last write to the next operation on the same row.
* A requester that has lost four cycles to the snoop takes the bank.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Switch
     - Error found
     - Bench case (``+test=``)
   * - ``SPLIT_RESULTS``
     - Line sent with data older than an acknowledged snoop (a broadcast
       overtakes the issue result of its line)
     - ``snoop_race``, snoops one cycle apart around the issue
   * - ``BIND_PER_LINE`` (at ``FRAME_SIZE``)
     - Line of a frame already on the MAC made stale
     - ``snoop_race``, snoop after the binding point, and ``recall_frame``
   * - ``ABORT_SKIPS_RECALL``
     - Recall result for no line in recall
     - ``abort``, aborted line with an open recall, then its slot reused
   * - ``RECALL_UNFILLED``
     - Second read outstanding on one tag
     - ``snoop_race``, snoops between issue and fill
   * - ``EARLY_FILL``
     - Fill for a line still waiting for its recall result
     - ``fill_early``, fills in the cycle after their reads
   * - ``ACK_AT_BANK``
     - Line sent with data older than an acknowledged snoop
     - ``snoop_race``, completing fill right behind the acknowledge
   * - ``ALLOCATION_WAITS`` (two ports of two lines, ``HOME_WRITES`` off)
     - Deadlock. Two committed frames of two lines on two ports each hold one
       way of the set and wait for the other
     - ``refcount`` and ``snoop_race``, three lines of one set that make a way
       shared
   * - ``ACK_LATENCY`` 3
     - Line bound after the acknowledge of a snoop that it missed (the
       acknowledge leaves in the compare cycle)
     - ``snoop_race``, completing fill right behind the acknowledge
   * - ``RESULT_LATENCY`` 4
     - Line bound after the acknowledge of a snoop that it missed (the issue
       result lands after the broadcast of a later snoop was compared)
     - ``snoop_race``, snoops one cycle apart around the issue
   * - ``RESULT_LATENCY`` 5 with ``VERSION_WRITE_FIRST`` off
     - As above, with the issue result two cycles late
     - ``snoop_race``, snoops one cycle apart around the issue
   * - ``BYPASS`` off
     - Reference count wrong after back-to-back operations on one row
     - ``snoop_race``, 4,100 snoops to one line, and ``refcount``
   * - ``MARK_BOUND`` on
     - Line of a bound frame sent to recall
     - ``snoop_race``, snoop after the binding point
   * - ``STARVATION_RULE`` off
     - A requester waits past its limit behind snoops
     - ``latency``, snoops at one per cycle on the line's bank

At the first size ``ALLOCATION_WAITS`` only fails the cover of a shared way,
because a port of one line always completes its frame. The deadlock needs two
frames of two lines. That size does not finish for the design, but the variant
reaches the stuck state early. These variants pass: equal latencies of ``is_``
and ``vw_`` (``WRITE_LATENCY`` 2 or ``RESULT_LATENCY`` 3), and an issue result
one cycle after the compare when it is applied first (``RESULT_LATENCY`` 4 with
``VERSION_WRITE_FIRST`` off).

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 28

   * - Model
     - States
     - Time
     - Result
   * - Message, first size
     - 3,252,416
     - 115 s
     - No error
   * - Message, ``FRAME_SIZE``
     - 991,320
     - 26 s
     - No error
   * - Pipeline
     - 2,181,796
     - 110 s
     - No error
   * - Message, two ports of two lines
     - 29.3 million, 4.6 million still queued
     - 300 s
     - Stopped at the limit
   * - Pipeline at the design's latencies
     - 5,958,252
     - 299 s
     - No error
   * - ``ALLOCATION_WAITS``, two ports of two lines, no home writes
     - 12,769,781
     - 136 s
     - Deadlock
   * - Each other counterexample switch above
     - under 200,000
     - under 5 s
     - Error as listed

Verification
------------

A Python reference model (``model/txe_ref.py``) gives the expected frames of
each testbench case, and ``model/gen_cases.py`` writes the cases into
``tests/cases/``. The self-checking testbench (``tb/carbon_txe_tb.sv``, run as
``+test=NAME``) drives the scheduler, the link and the ring and checks every
MAC stream. Its runs are ``workload``, ``snoop_race``, ``abort``,
``recall_frame``, ``refcount``, ``port_reset``, ``core_reset``,
``ring_reset``, ``resets_together``, ``latency``, ``fill_early`` and
``long_frames``. The sustained ``workload`` run prints the figures
``fill_rate_pct``, ``snoop_rate_pct`` and ``port_rate_pct`` and gives the
activity for power. The ``long_frames`` run ends with a section at half the
port clock rate, since only a slow MAC side fills the port FIFO to its limit,
where a line may be requested only while the FIFO has room for its two words
and for the words still owed. Which runs pass is recorded in the run table in
``runs/``.
