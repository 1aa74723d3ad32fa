R18 Clock gate groups, scan enable, a longer route, and the top on the new partition
====================================================================================

This record covers the partition built again from its clock stage with
smaller clock gate groups, a second scan enable repair and fifteen router
rounds (run F6, commits 295cde2 and e1ba8ba), its sign-off (run S23), an ECO
repair of its route in a separate build folder (run E5), the top built again
on F5's views with its wide leaf nets cut (run TF6) and the top's first full
sign-off with ``--record`` (run S22). The RTL is unchanged since 74d4366.

Partition clock gates, from run S21
-----------------------------------

S21 failed the partition's clock slew on 11,644 of 17,691 clock pins, up to
221.9 ps at TT against 60 ps. We measured every gated net of F5's final
database with its SPEF at TT. Each of the 669 gates was an ``ICGx3`` in RVT
driving up to 19 registers, and the worst nets spanned 67 x 59 um:

.. code-block:: text

   u_line_table.g_entry\[80\].u_gate.u_icg_copy1 ICGx3_ASAP7_75t_R 19 sinks 67.3 x 59.1 um 221.9 ps
   u_line_table.g_entry\[84\].u_gate.u_icg_copy1 ICGx3_ASAP7_75t_R 19 sinks 66.1 x 56.2 um 215.0 ps
   u_line_table.g_entry\[37\].u_gate.u_icg_copy1 ICGx3_ASAP7_75t_R 19 sinks 34.0 x 49.7 um 214.4 ps

The groups were cut by count alone, and a line-table entry's registers lie
over most of the partition, so a group of 20 still spans a third of it. The
clock stage now cuts each group again until it is at most 20 um wide and
tall, with at most 12 registers, and every gate becomes an ``ICGx5`` in the
flops' flavour (LVT). By its table an ``ICGx5`` drives 23 fF with 40 ps of
slew at TT, where an ``ICGx3`` needs 61 ps. We counted the gates that other
limits would give on F5's placement before choosing:

.. list-table::
   :header-rows: 1

   * - registers a gate, diameter
     - gates
   * - 20, none (F5)
     - 669
   * - 16, 35 um
     - 1,511
   * - 12, 30 um
     - 1,901
   * - 12, 25 um
     - 2,308
   * - 12, 20 um (F6)
     - 2,831

The first F6 attempt stopped after the tree: the tree builder reported 2,830
sinks for 2,831 gates and warned ``[WARNING CTS-0179] No paths found for pin
u_line_table.g_entry\[53\].line\[23\]_reg/CLK``. Two copies had been placed on
one spot, and the builder dropped one of the two clock pins. The copies are
now legalised before the tree, and the stage fails if any gate's clock pin is
not driven by a tree buffer (commit e1ba8ba).

Scan enable slew
----------------

S21 also failed slew on 845 pins at SS, up to 508.8 ps, every one a scan
enable pin of a line-table gate or flop. The nets were fanout buffers that
placement repair had built, for example a ``BUFx2`` driving 24 loads over
99 x 43 um. The clock stage repaired the enable nets after copying the gates
but before sizing them from ``ICGx1`` to ``ICGx3``, so the loads grew after
the repair. The stage now sizes the gates first, and repairs again after the
tree with a slew margin of 30%. Slew violations in the stage reports:

.. list-table::
   :header-rows: 1

   * - report
     - F5
     - F6
   * - after the clock stage
     - 107
     - 1 (a clock buffer's fanout of 25 against the flow's 24)
   * - after global route
     - 276
     - 1 (the same)

Partition run F6
----------------

The partition was built again from its clock stage at 8 threads, with the
router stopping after round 15 instead of 3. The late rounds slowed down
as the markers fell: 4.1 to 7.7 minutes for rounds 4 to 10, then 9.7 to
16.8 minutes for rounds 11 to 15, and 3 hours 5 minutes for the whole
detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - F5
     - F6
   * - clock gates
     - 669 ``ICGx3`` RVT
     - 2,831 ``ICGx5`` LVT
   * - core_clk insertion and skew at SS, clock stage (ps)
     - skew 117.5
     - 342.0 and 83.7 (58.2 skew at FF)
   * - hold buffers
     - 7,449
     - 5,104 (2.78% of cell area)
   * - global route usage M2 to M5, wire length
     - 60.4/55.3/46.5/13.8%, 786,946 um
     - 62.4/56.9/50.3/16.2%, 828,551 um
   * - global route setup at SS, hold at FF (ps)
     - -20.9, -16.7
     - -33.5, -2.0
   * - router markers, rounds 0 to 3
     - 58,930, 20,201, 18,223, 4,144
     - 72,722, 29,446, 26,408, 7,097
   * - router markers, rounds 4 to 15
     - not run
     - 3,357, 2,095, 1,543, 1,281, 990, 903, 570, 478, 392, 341, 271, 181
   * - extracted setup at SS (ps, endpoints)
     - -106.7 (152)
     - -120.3 (190)
   * - extracted hold at SS and FF (ps, endpoints)
     - -30.0 (95), -22.1 (306)
     - +10.6 (0), -6.1 (27)
   * - utilization start, final (scripts/utilization.py)
     - 58.0%, 62.9%
     - 58.0%, 67.2%
   * - cells, cell area
     - 79,051
     - 80,038, 13,361 um2
   * - SLVT share (scripts/cell_mix.py)
     - 0.1%
     - 0.0%

The larger gates and the enable buffers add about 4 points of final
utilization, and the first rounds start with more markers. The route still
ends with 181 markers after round 15, so it does not converge within the
rounds that a run can afford. Setup got 14 ps worse. Its worst path is still
the line table's index tree (``read_index_q`` to ``head_line_q``).

The top on F5's views, run TF6
------------------------------

The top had been built on F4's views. F5's partition is about 2.5 um wider and
taller, so ``make`` took the top from synthesis to GDS and views on F5's
files (6 threads, commit 295cde2), beside F6's detailed route. The top's IR
feed points were written again from its new grid (commit b91c69b).

S20's worst clock slew and the launch of its worst setup path were on one
leaf net that drove 17 registers over 16.6 x 98 um, against the tree stage's
cluster diameter of 50 um. The leaf already spanned 98 um in TF5's clock
stage database, so the tree builder made it so. The clock stage now cuts
every leaf net that drives only registers into parts within 50 um, moves its
buffer to the first part's centre and gives each other part a copy of the
buffer on the same input. TF6 cut 16 leaf nets.

.. list-table::
   :header-rows: 1

   * - top figure
     - TF5 (F4's views)
     - TF6 (F5's views)
   * - hold buffers
     - 5,246 (5.40% of cell area)
     - 5,587 (5.66%)
   * - global route: overflow, wire length (um)
     - 0, 1,558,394
     - 0, 1,575,153
   * - router markers after round 0
     - 16,263
     - 16,271
   * - extracted setup at SS, no repair (ps, endpoints)
     - -164.5 (654)
     - -201.4 (961)
   * - extracted hold at SS and FF, no repair (ps, endpoints)
     - -38.7 (53), -71.5 (709)
     - -90.4 (78), -92.0 (915)
   * - outline, utilization start and final
     - 334.8 x 591.8 um, 25.8%, 27.1%
     - 337.2 x 600.5 um, 25.4%, 26.8%
   * - SLVT share (scripts/cell_mix.py)
     - 1.6% of 55,644
     - 2.5% of 56,308

The top got worse. Its worst setup path now launches from
``u_send.granted_bank[5]_reg`` behind a leaf whose buffer stage takes
100.5 ps at SS, and its worst hold path at FF ends on
``u_payload.fill_tag[1]_reg``, whose leaf buffer stage takes 176.8 ps at FF
although its six registers lie within 11 x 13 um. Both leaf buffers hang on
the net ``clknet_4_6__leaf_core_clk_registers_regs``, which drives 28 loads
over 92 x 117 um, seven of them copies made by the cut. So cutting the leaves
moved the long wire one level up. A better cut would give the copies a
driver of their own near their parts. This was not tried.

Top sign-off on TF6's files, run S22
------------------------------------

``signoff run signoff/carbon_txe.toml --record -j 6`` on TF6's files took
2 hours 30 minutes beside F6's route and S23. It ends ``SIGNOFF FAIL
carbon_txe (not signed off): 20 passed; failed: record; open: routing, ir,
drc, lvs, slack, clocks, electrical, levels, goals``. The record check failed
only because the run itself recorded the top's figures, so the pending row
for the missing record no longer matched anything:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row carbon_txe:record: remove the row
           note: 36 figures were written to runs/signoff.csv, not compared

The row is removed. The other figures, against S20 on TF5's files:

.. list-table::
   :header-rows: 1

   * - check
     - S20 (TF5)
     - S22 (TF6)
   * - routing rule violations, shorts
     - 12,276, 1,391
     - 12,289, 1,444
   * - drc beyond stock
     - 1,610 in 26 rules
     - 1,016 in 25 rules
   * - lvs shorts
     - 769
     - 718
   * - ir VDD, VSS
     - 2.13%, 1.79%
     - 2.78%, 2.02%
   * - setup at SS, hold at FF (ps)
     - -164.5, -71.5
     - -201.4, -102.5
   * - clock-pin slew at TT
     - 242.1 ps on 67 pins
     - 71.6 ps on 18 pins
   * - core_clk port skew
     - passes
     - 109.5 ps at SS on 19 of 845 port registers
   * - slew over the limit at SS, TT, FF
     - 154, 49, 41
     - 217, 65, 50

The cut leaves brought the worst clock slew from 242.1 to 71.6 ps, and the
long level-4 nets above them cost port skew and hold. The worst VDD drop sits
at the clock tap (105.1, 305.9) um, beside the version-table banks. It rose
from 2.13 to 2.78%, and the cause was not analysed.

ECO repair on F6's route, run E5
--------------------------------

Run E4 had stopped with DRT-1231 on a line-table flop's scan enable pin. The
ECO stage now catches that error, removes the wires of every net on the
named pin's cell and routes again, up to three times (commit 295cde2). E5
ran the stage with repair on a copy of F6's database (``ECO_LEVELS=txe_port
ECO_ROUTE_ROUNDS=3``, 8 threads). Its first attempt stopped at once with
``[ERROR STA-0574] -droute_end_iter '$::env(ECO_ROUTE_ROUNDS)' is not a
positive integer``, because ``tee`` does not substitute a braced command; the
stage's own check turned it into an error, and the command now goes to
``tee`` as a list (commit a7cf429). The second attempt repaired, rerouted
4,123 changed nets, all with guides, and started the detailed route of the
changes. At 70% of its round 0 it held 18,736 markers and 17.2 GB, and the
out-of-memory killer ended it, since its score had been raised so that S23
beside it would be spared. No DRT-1231 had been reported by then. So it is
still unknown whether the repair routes clean, and the flow keeps the ECO
stage off (commit 04a04d6). A 4,123-net change that brings 18,736 markers in
most of one round is also a warning that three rounds may not clean it.

Partition sign-off on F6's files, run S23
-----------------------------------------

``signoff run signoff/txe_port.toml --record -j 6`` on F6's files took
61 minutes beside S22 and E5. It ends ``SIGNOFF FAIL txe_port (not signed
off): 20 passed; failed: clocks; open: routing, drc, lvs, slack, electrical``.
The clocks check failed only on its pending row, since every clock item now
passes:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 2724 s
           fail pending/*: nothing fails under the pending row txe_port:clocks: remove the row

The row is removed, and with it the row for the partition's own clock check.

.. list-table::
   :header-rows: 1

   * - check
     - S21 (F5)
     - S23 (F6)
   * - routing rule violations, shorts, opens
     - 4,010, 996, 0
     - 181, 41, 0
   * - drc beyond stock
     - 150
     - 2 (M4 bends)
   * - lvs shorts
     - 241
     - 24
   * - setup at SS (ps, endpoints)
     - -106.7 (105)
     - -120.4 (189)
   * - hold at SS, TT, FF (ps)
     - -30.0, -18.2, -22.1
     - pass, pass, -6.1 (27 endpoints)
   * - clock-pin slew at TT
     - 221.9 ps on 11,644 pins
     - 39.2 ps, passes
   * - core_clk port skew at SS
     - passes
     - 38.5 ps, passes
   * - slew over the limit at SS, TT, FF
     - 845, 116, 70
     - 40, 14, 14
   * - ir VDD, VSS
     - 0.13%
     - 0.16%, 0.16%
   * - power in the workload
     - 17.89 mW
     - 25.78 mW, of it 14.20 mW clock power
   * - mutants, general and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 0, 9, 17, 91 as before)

The drc check ran its deck on 45 of the die's 225 windows in both runs, as
the command chooses, and 28,257 markers of classes that stock blocks break
are not judged. The partition's power rose by 44%. Clock power is 55% of it,
and the 2,831 gates and their copies' clock pins are the likely cause, which
was not examined further. The top's sign-off (S22) counted each partition at
S21's 17.89 mW.

Project checks on F6's files, run K14
-------------------------------------

``scripts/utilization.py`` passes at 58.0% start and reads 67.2% final, and
``scripts/cell_mix.py`` passes with 0.0% SLVT of 80,038 cells and hold buffers
at 2.78% of 13,361 um2. ``scripts/clock_check.py`` passes for the first time:

.. code-block:: text

   clock       corner insertion  limit    skew  limit  sinks
   core_clk    SS         371.5  590.0    89.7  100.0  17513
   core_clk    FF         220.9  590.0    65.0  100.0  17513
   port_clk    SS         112.9  350.0    16.0   80.0    178
   port_clk    FF          68.3  350.0    15.1   80.0    178
   clock_check: PASS

``scripts/scan_flush.py`` flushed all four chains of F6's netlist at 100 MHz
(11,738 shift cycles in 3,867 s, slowed by the runs beside it):

.. code-block:: text

   scan_flush: chain  0 core_clk   5836 flops: 5902 bits and every flop as expected
   scan_flush: chain  3 port_clk    174 flops: 11564 bits and every flop as expected
   scan_flush: PASS txe_port, 4 chains

What was not run
----------------

- The four-state reset check was not run again, since the RTL is unchanged
  since K12.
- Flat timing and the flat clock check were not run on TF6's files to their
  end before the landing. Their last figures are from TF5's files with F4's
  partition (runs K8 and K10).
- The top's scan flush on TF6's netlists with F5's partition had not ended
  at the landing. The last pass is on TF5's netlists (run K11).
- The ECO repair was not finished on any level (run E5).
- The partition's setup path through the line table's index tree, and the
  top's through ``granted_bank``, need more drive or copies of the select
  registers. Neither was tried.
- The top's level-4 clock nets above the cut leaves were not mended.
