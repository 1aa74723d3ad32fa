R23 Two fill writes a cycle, fresh send requests, and the partition laid out again
=================================================================================

Two more defects broke the fill-to-FIFO bound on an idle port, each with a
failing case from legal input at the pins. One came with the held fills of
record R22, the other was in the send arbiter from the start. Both are mended
at the top (commits e80ed16 and 2b6533d), and the partition's size check,
which failed on F9, is met by a change to the line table that keeps its
function (commit e5ffe82). The partition is then laid out again.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - defect
     - cause
     - mend
   * - A fill that arrives while fills are held waits behind them, and the
       held fills never drain while the link fills in every cycle
     - The payload buffer wrote one fill per cycle, the fill on the pins only
       when no held fill could go. While the link filled in every cycle, each
       cycle's write took the oldest held fill and the new one joined the held
       ones, so every later fill, on any bank, waited one cycle per held fill
     - The fill in the pin register is written beside the held fill on offer
       when their banks and ports differ and its bank is free. Each bank takes
       its write data from one of the two, each port gets its own notice slot,
       and the credit of a second write goes out in the next cycle
   * - The head line's send waits for another port's send on its payload bank
     - Each bank was granted round robin among the ports, so a head line's
       request could wait up to three cycles, and the Fill to MAC path has no
       spare cycle at the grant
     - The send unit keeps the slots written for each port in the last five
       cycles. A request for such a slot is fresh, and so is the port's next
       request within three cycles, the frame's second line. Fresh requests go
       first, and a fill yields its bank to them as it does to a send that
       lost the bank in the cycle before

The second-line rule came after the first mend. With only the head line fresh,
the latency run's smallest fill-to-MAC margin fell from 560 to 133 ps in the
section with three ports streaming, and a probe inside the send unit (not
committed) counted 63 requests of port 0 that waited a cycle more than the
rest. With the rule the margin is back at 560 ps.

Tests
-----

The new sections are in existing runs, so the bench keeps twelve runs.

* ``fill_early`` section 6: port 1 sends a 24-line frame while the link fills
  ports 2 and 3 on payload bank 0 in every cycle it holds a credit. After the
  frame the link keeps filling on the banks that port 0's next frame does not
  use, and completes that frame with its head fill twelve cycles later. On the
  RTL before the mends::

     BENCH FAIL 14639.167 ns: port 0: frame 170 first line's last beat left 3.147 ns after the fill bound of 10 core and 8 port cycles
     BENCH FAIL 14669.887 ns: port 0: frame 171 first line's last beat left 2.867 ns after the fill bound of 10 core and 8 port cycles

* ``latency`` section 5: ports 1 to 3 stream 4 KB frames while idle port 0
  gets 40 frames of one or two lines, each completed by its head fill. On the
  RTL before the mends 5 of 40 frames miss the bound, by 27 to 267 ps.
* ``latency`` section 6: as section 5 with frames of two or three lines, the
  head fills stepped through all 32 port-clock phases and kept fills of the
  other ports put on the second line's bank around its request. The MAC
  monitor now also checks, for every such frame, that ``sop`` leaves within
  12 + 0.5 + 3 x 1.28 = 16.34 ns of the head fill and the head line's last
  beat within 20.2 ns (specification, Fill to MAC). With the send unit of
  commit 9b89221 (fresh head lines only) 23 of 40 frames break the ``sop``
  figure and 22 the head-line figure::

     BENCH FAIL 26137.407 ns: port 0: frame 1398 sop beat left 16.627 ns after its head fill, over 16.34 ns
     BENCH FAIL 26141.247 ns: port 0: frame 1398 first line's last beat left 0.227 ns after the fill bound of 10 core and 8 port cycles

  On the final RTL the worst ``sop`` is 15.83 ns and the worst head line 19.67
  ns over 70 frames of the latency run.

A check of credit return times was considered and not added. The credit wire
returns one credit a cycle, and the link spends each one as soon as it comes,
so credits owed from a cycle with two writes stay owed at the pins while the
link fills in every cycle, whatever the engine does with its held fills.

The size of the partition
-------------------------

Each line-table entry loaded its set and way on a first issue and its version
on an issue or a broadcast to its way, through hold multiplexers, about 23
cells per entry beyond the flops. Two clock gates per entry now load them, and
the version's two sources stay one multiplexer. The function is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - synthesis of txe_port
     - F9 (commit db3955c)
     - F10 (commit e80ed16)
   * - logic cells (buffers and ties aside), limit 72,000
     - 72,318
     - 67,055
   * - all cells
     - 79,247
     - 73,249
   * - clock gates
     - 161
     - 417

The bench on the final RTL
--------------------------

Run B15 (commit f62baa6, RTL of commit 2438ce2) passes lock, design, bench,
coverage and mutants::

   PASS  bench        20 of 20 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 1716 s
   FIGURE latency_head_fill_sop_ps 15827
   FIGURE latency_head_fill_line_ps 19667
   FIGURE fill_early_stream_cycles 480

Coverage is 99.5% of lines and 99.8% of branches, and the draw catches 27 of
30 and 18 of 20. Run B13, before the latency run's section 7, had control
mutant 98 surviving, the fresh-slot compare of one port inverted for the slot
written in the cycle before. Section 7 (each port in turn idle while the other
three send and take their own fills) and a link-model check that a fill with
a free bank and no held fill gives its credit two cycles after the pins catch
it at every port; with the inversion at port 0::

   BENCH FAIL 32447.500 ns: kept fill of port 3 slot 33 on payload bank 3 gave no credit two cycles later, with no fill held and none on that bank in the cycle before

After the offers were retimed (commit e2f7742), run B17 repeated the five
groups: all pass, with 99.5% and 99.8% and the same survivors, renumbered 0,
2, 12, 97 and 106 (27 of 30 and 18 of 20).

The twelve runs took 66 to 76 s together in these runs, on a machine that also
ran the partition's detailed route and sign-off. The 40 s of the sign-off
command's guide was not measured on a quiet machine. By cycle counts the new
sections add about 8% to the bench, about 3 s to the 32 to 35 s of run B11.

The partition laid out again
----------------------------

Run F10 took the partition from synthesis to GDS on commit e80ed16 with the
flow unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F9 (record R22)
     - F10
   * - logic cells at synthesis (buffers and ties aside)
     - 72,318
     - 67,055
   * - cell area at synthesis
     - 11,354.5 um2
     - 10,817.9 um2
   * - die
     - 149.6 x 149.0 um
     - 147.6 x 144.7 um
   * - start and final utilization
     - 58.0%, 65.9%
     - 58.0%, 67.3%
   * - clock gates after copying
     - 2,831
     - 3,437
   * - core_clk insertion and skew at SS, clock stage
     - 360.1 ps, 110.1 ps
     - 356.1 ps, 71.3 ps
   * - global route setup at SS, hold at FF
     - -47.0 ps, -12.2 ps
     - -24.0 ps, -9.5 ps
   * - global route usage M2 to M5
     - 62.4, 57.6, 49.6, 18.6%
     - 61.1, 58.2, 48.4, 21.1%
   * - router markers after rounds 0, 3 and the last
     - 78,311, 6,956, 221 (round 15)
     - 68,497, 3,764, 0 (round 13)
   * - routed setup at SS, hold at FF (ECO stage)
     - -121.8 ps (1,421), -12.8 ps (124)
     - -91.9 ps (333), -7.9 ps (45)
   * - after the flavour swaps (ECO stage)
     - 0.0 ps, -8.1 ps (28), 517 swaps
     - +0.3 ps, -7.3 ps (9), 217 swaps

The detailed route took 1 hour 27 minutes beside the top's scratch placement
and the mutant draws. Sign-off (run S36, with ``--record``) ends::

   SIGNOFF FAIL txe_port (not signed off): 18 passed; failed: mutants, size, routing, drc, lvs; open: slack, clocks, electrical
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           fail pending/*: nothing fails under the pending row txe_port:size: remove the row
           fail hold/func/FF: -0.007296 ns (at least 0), u_line_table.vw_stage_line[39]_reg/QN to u_line_table.g_entry[48].line[36]_reg/SI; 9 of 38925 endpoints miss
           fail slew/func/TT: 106.86 ps (at most 60), dq_bytes_m1_q[0]_reg/CLK; 20 of 17751 pins over
           fail slew/func/SS: 4 pins over; worst place11548/A 0.3619 ns (at most 0.32)

Size (67,055 cells), routing, drc and lvs pass and failed only on their
pending rows from F9, which are removed. Setup passes at every corner (+0.3
ps at SS), IR drop is 0.20% on VDD and 0.17% on VSS, workload power 23.92 mW
(27.06 mW on F9), and gatesim, rtl, equivalence, crossings and coverage (98.9%
and 99.4%) pass. Every hold miss is a scan link into a line-table flop. The
data slew misses are the loads of one net whose driver reaches 21 loads over
100 um. The clock-pin slew misses are on west input registers.

The partition's mutant draw moved with the line table's clock gates and
catches 25 of 30, one short. The five survivors were judged unobservable at
the pins by reasoning (pending row ``txe_port:mutants``), and none was proved.
Two of them touch the entries' version field, which feeds only the
version-inequality term that the top's survivor 0 shows is never false. The
field, its clock gates and the partition's 24 broadcast version inputs
therefore serve no output. This was found by reasoning and left as it is,
since removing it needs another partition layout.

Of the project's checks (run K23) utilization (58.0% start, 67.3% final),
cell mix (SLVT 0.3% of 83,569 cells, hold buffers 2.14%), the clock check
(core_clk skew 77.1 ps at SS, within 100 ps, where F9 had 110.4 ps) and the
scan flush of all four chains (1,766 s) pass, and their bad cases fail.

Run E21 tried the hold stage on F10's ECO database in a separate folder. It
buffered the scan links and routed 1,417 nets again, the buffers' and those of
262 neighbours, and the router stopped with DRT-1231 at
u_line_table.g_entry[106].line[26]_reg/D, as on F8 (run E15).

Run K24 repeated the four-state reset check (1,829 samples over 400 core
cycles, no control output unknown) and the reset-edge check (70 drops of
every reset and two forced splits) on the final RTL. Both pass, and both bad
cases fail.

The top on the final RTL
------------------------

A scratch run (TV3) placed the top on commit e80ed16 with F10's floorplan LEF
and F9's timing views, to judge the new payload and send logic early. After
its clock stage the worst path ran from the send unit's fresh-request flags
through the fill's bank claim back into the bank grant, -65.3 ps at
``u_payload.g_bank[2].u_low.u_macro/ce_in``. Commit 2438ce2 lets the arbiter
take a fresh request past the fill's claim, which now comes from flops again.

Run TF12 laid the top out on F10's final views (commit f62baa6, RTL of
2438ce2). Its synthesis gives 55,509 cells (50,493 logic against 57,000), and
after its clock stage setup was -145.1 ps on 278 endpoints::

   -143.72   slack (VIOLATED)   u_payload.pick_tag[9]_reg to u_payload.g_bank[0].u_low.u_macro/addr_in[0]
   -139.41   slack (VIOLATED)   to u_payload.pick_tag[3]_reg

The offer of the pin register's fill (bank free, bank and port apart from the
held fill) was six gate levels from flops, and the bank enables, addresses
and the next pick all waited for it, with the payload macros clocked 127 ps
ahead of the launching flops by the skew schedule. Commit e2f7742 decides both
offers a cycle ahead and registers them. It is a retiming: the bench's run
logs are line for line the same (run B16). TF12's global route was still in
its extra overflow rounds after 42 of them, about 70 minutes (TF11 needed 5),
and was stopped there. The two 512-bit write sources (the pin register and the
held fill on offer) now reach every payload macro, where one bus did before,
which is the likely cause; the congestion map was not read.

Run TF13 lays the top out again on commit e2f7742 and F10's views: 56,494
cells at synthesis (51,380 logic), die 342.1 x 609.1 um, 27.4% at the start,
setup +10.4 ps after placement repair (-147.4 ps before it) and -23.6 ps on 9
endpoints after its clock stage (worst ``u_payload.pick_bank[0]_reg/D``, 6,136
hold buffers). Its global route clears its overflow after 13 extra rounds,
but reads setup -351.1 ps at SS and hold -83.8 ps at FF on the guides::

   global_route: carbon_txe slow setup wns -351.1 ps, hold wns -31.5 ps
   global_route: carbon_txe fast setup wns -19.2 ps, hold wns -83.8 ps

The worst path runs from ``u_payload.offer_pin_reg`` through eight placement
buffers (about 650 ps) to the write data multiplexers of
``u_payload.g_bank[3].u_high`` and on a 377 ps wire to the macro's ``wd_in``.
One select flop drives the 2,048 write data multiplexers of both payload rows,
north and south, 600 um apart. The run was stopped in the first round of its
detailed route.

Run TF14 tried one copy of that select flop for each macro row (a keep
attribute on each copy's process, so that synthesis keeps both; the bench's
run logs are unchanged). It placed at +10.4 ps and read -22.1 ps after its
clock stage, but -942.4 ps at SS at its global route, now from
``u_payload.pick[3]_reg`` through the held fills' 8:1 multiplexers to
``u_payload.g_bank[2].u_low.u_macro``. The pick, one-hot over eight held
fills, drives 4,096 multiplexer inputs of both rows as well, so a copy of the
pin fill's select alone moves the problem. The change was not kept. Both
selects need a copy per row, so that each row's half of the held fills and its
multiplexers can sit by its macros; this has not been tried.

Run S37 ran sign-off's gatesim check on TF13's synthesized top netlist (a
separate folder). All twelve runs pass from three random starts and from all
ones. Its final-netlist half could not run, since no final top exists on this
RTL.
