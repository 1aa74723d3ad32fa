R13 Partition clock gates, CI placement time and the top's sign-off
====================================================================

This session reused the build of record R12 (commit 7eaf02b) and ran
scratch experiments on the partition's clock stage, the partition's global
placement and the top's sign-off on TF2's final files.

Where the partition does not route
----------------------------------

The markers of run F2's second round were counted in 14 um tiles and set
beside the cell density of each stage's database. Global placement leaves
every tile at 68% or below. After the clock stage the northern band is at 84
to 97%, and the worst tiles hold up to 3,000 markers. Two kinds of cell fill
it:

- 2,506 BUFx12 clock buffers, 15 to 20% of the area of the worst tiles. The
  tree builder put a root and two leaf buffers under each of the 508 gated nets.
  All 128 line-table entries span the same bit columns, so the groups of every
  entry, and their gates and buffers, land on the same few spots. One tile held
  70 gates and 158 BUFx12.
- 9,790 hold buffers, of which 7,315 drive an SI pin and 2,081 another hold
  buffer. Only 387 drive a D pin.

Scan order by leaf (run X1, not adopted)
----------------------------------------

X1 dealt each chain again by clock leaf net, nearest flop first inside a leaf,
on F2's scan database. Hold buffers fell to 2,857 and the partition's scan
flush passed on X1's netlist. The chain links grew from 23.1 to 106.6 mm, and
the global route ended after 100 rounds with 544 overflows and 1,053 mm of
wire::

    [ERROR GRT-0116] Global routing finished with congestion.

Splitting the gates into groups of 8 in place of 20 (run X2) doubled the clock
buffers to 5,443, since the tree builder still put three under each gated net.
Neither change was kept.

Gates drive their registers (run X4, adopted)
---------------------------------------------

Each gated net already holds at most about 20 nearby registers after the gate
split. X4 sizes every gate to ICGx3 and gives the tree builder only the
``core_clk`` and ``port_clk`` root nets, so no tree is built under a gate
(``flow/cts.tcl``). On F2's scan database:

.. list-table::
   :header-rows: 1

   * - figure
     - F2
     - X4
   * - BUFx12 clock buffers
     - 2,506
     - 499
   * - hold buffers
     - 9,790
     - 7,567
   * - worst tile density after the clock stage
     - 97%
     - 87%
   * - core_clk insertion / skew at SS (ps)
     - 376.6 / 71.8
     - 385.7 / 103.9
   * - core_clk insertion / skew at FF (ps)
     - 212.2 / 40.7
     - 211.7 / 53.5
   * - setup at SS / hold at FF after the stage (ps)
     - -17.4 / -4.4
     - -19.9 / -6.7
   * - global route rounds, time
     - 43, 23.5 min
     - 13, 5.9 min
   * - global route wire, usage
     - 968,050 um, 58.1%
     - 868,605 um, 52.5%
   * - guide estimate setup / hold at SS (ps)
     - -914.4 / -461.5
     - -67.5 / -79.0
   * - router markers after rounds 0 and 1
     - 126,724 and 84,197
     - 87,253 and 52,372

The route still does not converge in two rounds, but every figure ahead of it
improved. The skew grew by 32 ps at SS, because the gates' own delay is no
longer balanced against the free registers. That is the next thing to mend in
the stage, together with the remaining scan hold buffers. X4 was a scratch run
at 4 threads for the clock stage and 8 for the routes. The build has not been
rebuilt with the change, so every partition figure in the README still comes
from F2.

CI placement time
-----------------

The last CI took 1,665 s. The partition's global placement is its longest
step. Run P1 repeated it with timestamps (18.6 minutes beside other runs):

- first timing-driven step 11 minutes, of which 8.3 were one-thread
  rebuffering of 56,053 pins
- routability rounds 3.6 minutes, all eleven reverted
- second timing-driven step 2.5 minutes

Placement without the timing-driven steps (P3) took 10.7 minutes, but the
placement stage then estimated 18,809 overflows against 427, and it was
dropped. Keeping ``scan_en`` untouched during the step (P4) still left 6.5
minutes of rebuffering, and it was stopped. CI now runs the mutant draw at a
lower priority so that it does not slow that thread. No CI run has measured
this yet.

Top sign-off and scan flush
---------------------------

Run S8 was ``signoff run signoff/carbon_txe.toml --record`` on TF2's files.
Lock, size, design, structure, equiv, bench, coverage, rtl, gatesim, mutants
(with three survivors listed in its log) and grid passed, and crossings passed every item but failed on its
stale pending row. While it read its drc windows the kernel ended it::

    Out of memory: Killed process 29072 (python3) anon-rss:37163336kB

Run S9 took the checks left, without drc and grid. Placement, corners,
exceptions, constrained and sdc passed, parasitics and power passed every item
(their stale rows are removed), and slack, electrical and clocks were open::

    OPEN  slack        fail setup/func/SS: -0.12383 ns, 309 of 17588 endpoints miss
    FAIL  clocks       fail slew/func/TT: 138.62 ps (at most 60), 53 of 6547 pins over
    OPEN  electrical   fail port_buffers: 560 ports meet logic with no buffer or pad between

It was then ended the same way at 36.5 GB, before routing, macros, ir, lvs,
levels, goals and faults reported. Both runs had a partition route of about
14 GB beside them. The top's sign-off needs the machine to itself, and no row
for the top is in ``runs/signoff.csv``.

Run K2 is ``scripts/scan_flush.py`` on the top's final netlist through the
partitions' final netlist. It passed all 21 chains in 11,448 s of Icarus
simulation (11,904 shift cycles at 100 MHz).

Not checked
-----------

The partition was not rebuilt with the adopted clock stage, so its GDS,
views and sign-off are still F2's. The top's drc, routing, lvs, ir and levels
have no figure on TF2's files. The port-buffer miss at the top is new in S9
and has no fix yet.
