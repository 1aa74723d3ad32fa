R11 First full pass to GDS
==========================

This session took both levels from their routed or placed databases of record
R10 towards GDS and a full ``signoff`` run. Detailed routing of the partition
was not repeated: its database is run D2's route (57,414 router markers).

Partition mutants
-----------------

The partition's sign-off configuration named only the workload run of the
bench, so its own mutant draw had been judged by one run of twelve (run S1:
21 of 30 and 10 of 20). With the same twelve runs as the top (run M1) the
draw reached 26 of 30 and 15 of 20, and the bars of 26 and 14 were met. Four
new bench sections, written from the specification, then caught four of the
nine survivors (run M2, 27 of 30 and 18 of 20):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 7
     - one slot of the pool never free
     - ``abort``: four aborted 4 KB frames with every fill held must leave all 256 slots with a read outstanding
   * - 95
     - the recall reads the wrong entry's set
     - ``recall_frame``: a line recalled behind the head, in a set of its own, must record that set's version
   * - 96
     - releases dropped while the release port is busy
     - ``refcount``: 48 releases queued behind a full-rate snoop stream on one bank, after which no snoop may hit
   * - 99
     - the check-ahead line register loads every cycle
     - ``recall_frame``: a snooped 16-line frame recalled while the link takes no reads

The five survivors left (0, 9, 19, 91 and 105) change no top-level output. A
scratch copy of the bench traced every top-level output on both edges of every
clock, over all twelve runs from an all-ones and an all-zeros start, with and
without each of the five: all 120 mutant traces equal their reference, and
mutants 1, 7, 95 and 96 in the same harness differ, as a positive control.
Mutant 19 differs only for a seventeenth announce without a credit, which the
interface forbids. The top's draw stayed at 28 of 30 and 19 of 20 with
coverage passing (run B6).

Partition ECO stage
-------------------

Run E3 is the flow's ECO stage on D2's route (8 threads). Its repair matched
run E2 of record R10 (139 slew buffers, setup -964.0 to -459.4 ps, 4,720 hold
buffers), and it then destroyed the wires of 26,937 nets. The incremental
global route, now limited to five rip-up rounds, ended at once, but it routed
only some of them::

    eco: 26937 nets to route again
    [INFO GRT-0009] rerouting 11332 nets.

The detailed route of round 0 then grew from 57,414 markers to 3,210,001 in
76 minutes, reported 11,529 nets whose guides miss some of their pins
(``clknet_4_9__leaf_core_clk 22 pin not visited #guides = 218``), broke
connectivity on 3,248 nets and stopped with a segmentation fault. The
stage reads the routed database in a new session, so the global router holds
no routes when ``-start_incremental`` is given, and we suspect that the nets
it did not reroute kept no usable guides. This was not checked further.

The ECO stage now repairs only the levels named in ``ECO_LEVELS``, which is
empty, so at both levels it extracts the routed database and reports its
timing, and fill, GDS and the views follow from the route as it is.

Top
---

The top was placed again under the 100 ps functional budget on its scan pins
(run TP3, setup +11.3 ps) and clocked (run TC6). The stage's balancing rounds
ended with a branch 60.9 ps from its target, and the flat measurement of
``scripts/clock_check.py`` on placement parasitics (with the partition's own
figures from its clock stage) misses in more places than TC5 did:

.. list-table::
   :header-rows: 1

   * - figure
     - TC5
     - TC6
   * - core_clk insertion SS / FF (ps)
     - 546.1 / 364.2
     - 557.2 / 374.8
   * - core_clk skew SS / FF (ps)
     - 72.3 / 69.0
     - 112.2 / 95.6
   * - schedule misses over 15 ps
     - 56
     - 413
   * - version-table loop flops at SS (ps, schedule +25)
     -
     - -5.2 to +61.4
   * - setup / hold at FF after the tree (ps)
     - +4.8 / -2.0
     - +5.9 / +0.4

The global route (run GT2) had no overflow, with a guide estimate of -65.3 ps
setup and -21.8 ps hold at FF. The first detailed route (run TD2, 6 threads)
was ended by the kernel's out-of-memory killer at 30% of round 0, at 21.9 GB,
while the partition's ECO stage held 20.6 GB beside it. The second (run TD3)
ran with its own process marked as the one to end first. It had 13,578
markers after round 0 (40 minutes), and round 1 had reached 10% after 8
minutes, so the four rounds would have ended after the session. We stopped it,
and the top's router now stops after round 0 (``ROUTE_ROUNDS_carbon_txe``),
with the partition's limit unchanged at round 3. Run TD4 is that route at 8
threads.

Partition to GDS
----------------

Run PF1 is the partition's ECO stage without repair, fill, stream and final
views (8 threads). Its timing on the extracted route equals run S1's
(``eco: txe_port routed: slow setup -964.0 ps (4673), slow hold -445.0 ps
(403), fast hold -424.3 ps (1873)``). The fill stage first stopped with
``[ERROR DPL-0050] No fillers found for RVTN``, because it took the filler
flavours from the tap cells alone, which are all of one flavour. It now takes
every flavour placed, and placed 231,451 fillers. The GDS streamed with every
LEF cell matched, and the LEF, SPEF and the SS, TT and FF views were written,
one corner a session.

The project's own checks on the final files:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/utilization.py``
     - pass: starting 58.0%, final 66.4%; the bad case fails
   * - ``scripts/cell_mix.py``
     - pass: SLVT 0.1% of 75,502 cells, hold buffers 5.59% of 12,776 um2; the bad case fails
   * - ``scripts/scan_flush.py`` on ``7_final.v``
     - pass: 4 chains flushed at 100 MHz (49 minutes)
   * - ``scripts/clock_check.py`` with the final SPEF
     - fail: core_clk insertion 758.9 / 595.6 ps and skew 411.1 / 401.8 ps at SS / FF, latest on ``u_line_table.g_entry[111].line[6]_reg/CLK``; port_clk 137.9 ps and 14.6 ps, within limits

The core_clk figures come from clock nets that the dirty route leaves detoured
or open: the same flop has the worst clock slew (1,249.8 ps) and pulse width
in sign-off.

Top to GDS and its sign-off run
-------------------------------

The top's route of round 0 only (run TD4, 8 threads) left 13,578 router
markers, most of them end-of-line keep-out (4,312) and shorts (889) on M2.
Without repair its extracted timing was setup -183.3 ps at SS on 447
endpoints and hold -72.4 ps at FF on 380 (run TF1). Fill, the stream with the
partition's GDS and the top's views followed. ``scripts/cell_mix.py`` passes
on the final top (SLVT 1.4% of 54,810 cells, hold buffers 5.71%), and
``scripts/utilization.py`` fails on the outline and the starting utilization
(26.4%, 0.56:1), as listed before.

Run S3 is ``signoff run signoff/carbon_txe.toml --record`` on these files. It
had not ended when this record was written. Lock, design, bench, coverage,
mutants, size, grid, placement and corners passed. Seven checks could not
read the final netlist::

    final.v:170953: ERROR: Cannot add cell `\core_clk_branch_0' because a signal with the same name was already created

The top's clock stage names a branch buffer and a net alike, which OpenROAD
accepts and yosys does not. drc (4,872 deck violations beyond a stock
block's), parasitics (241 nets, mostly clock branches left open by one round),
electrical (117 slew misses) and slack (setup -183 ps, hold -108 ps at FF)
failed.

CI time
-------

CI passed in 490 s at the end of the previous landing but one and in 1,507 s
at the last, with no change to the work it does. Run CI1 repeated
``make -j3 ci THREADS=8`` in a clean clone beside this session's flows, at a
lower priority, and passed in 1,788 s. The partition's chain is the longest
path: synthesis 2 minutes, floorplan 3.5, grid 2, global placement 18 and the
early sign-off run on the placed database 3.5. Global placement spends most of
its time in eleven routability rounds, each reverted, after which it keeps the
least congested one::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The function group (bench, coverage and both mutant draws of the top) took 17
minutes beside it. CI therefore does not meet its 20-minute aim. The
placement settings were not changed in this session, because every later
stage of the partition depends on them.

Not run
-------

Flat timing across the levels, the top's scan flush and the top's clock check
with its SPEF were not run on the final files in this session. The top's
sign-off run was still going when this landed.
