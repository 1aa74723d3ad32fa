R09 Partition routing
=====================

The partition of record R07 (1.6:1, run C4) read 18,246 overflow in the
three-round estimate after its clock tree, and its full global route did not
converge. We measured where the tree's wiring went before changing anything.
Against the placed database the total wire length grew from 845 mm to 1,142 mm
across the clock stage, and M5, which carries only clock and long vertical
nets, went from 28% to 57% of its capacity.

Causes
------

- Each clock-gate copy took its registers as a vertical strip, because the
  copies were cut by x alone. A line-table entry's registers lie across the
  whole partition, so every copy's net ran most of its height.
- Every gated net was a root of its own tree and got the double-spacing rule,
  which the global router then dropped net by net under congestion
  (GRT-0273).
- 8,313 of the 10,772 hold buffers drove an SI pin. The hold report of one
  link explains why: two flops on different branches of the tree keep only
  the common part of their clock paths as credit against the 5% OCV derate,
  and SI has a positive hold time (5.6 ps) at FF::

      u_line_table.read_select_q[105]_reg/CLK     172.98  (launch, early)
      u_line_table.read_select_q[10]_reg/CLK      196.92  (capture, late)
      clock reconvergence pessimism               -23.94
      library hold time                             5.59
      slack (MET)                                  17.00

  On one leaf the pessimism is credited back in full, across branches it is
  not.
- The wider outline overloads the horizontal layers. M2 and M4 are the only
  ones, and M2 loses much of its capacity to pin access.

Fixes
-----

- ``flow/clock_tree.tcl`` now cuts a gate's registers into copies by
  bisecting across the longer side each time, so each copy is compact.
- ``flow/cts.tcl`` builds the tree with ``-apply_ndr none`` and leaf clusters
  of at most 20 um.
- After the tree, ``flow/cts.tcl`` puts each run of 16 consecutive chain
  flops in falling order of FF clock arrival (``5_cts.chains.txt``). A walk
  down the tree that chains one leaf at a time cut the hold buffers to 1,714,
  but the gated leaves are so sparse that the scan links grew from 22 mm to
  111 mm, and the estimate got worse (runs C8 and A10). We did not keep it.
- The outline became square (``PARTITION_ASPECT = 1.0``).
- The partition's placement margin fell from 0.10 to 0.05, which spread the
  cells closer to the mean density before the tree adds its wiring.
- The global route leaves 15% of each layer to the detailed router in place
  of 25%, and runs up to 100 rip-up rounds.

Runs
----

All at 4 threads on the netlist of run P2. Estimates are three rip-up rounds;
a full route counts the overflow in the congestion report every five rounds.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - clock stage
     - hold buffers
     - estimate at 0.25
     - estimate at 0.15
     - full global route at 0.15
   * - C4 (record R07)
     - 1.6
     - strips, NDR, location order
     - 10,772
     - 18,246
     - 
     - not run
   * - C5
     - 1.6
     - compact copies, no NDR, sorted runs
     - 8,997
     - 32,816
     - 9,882
     - 23,193 after 5 rounds at 0.25, 19,410 after 10, stopped
   * - C6
     - 1.2
     - as C5
     - 9,360
     - 28,744
     - 
     - 18,037 after 5 rounds at 0.25, 12,218 after 15, stopped
   * - C8
     - 1.2
     - tree walk
     - 1,726
     - 40,309
     - 
     - 
   * - A10
     - 1.0
     - tree walk
     - 1,714
     - 30,996
     - 
     - 
   * - C9
     - 1.0
     - as C5
     - 9,569
     - 22,540
     - 7,489
     - 1,766, 904, 582, 629, 313, 135, 14, 9, 7, 6 every five rounds
   * - A10D05
     - 1.0, density margin 0.05
     - as C5
     - 9,790
     - 12,571
     - 
     - 418, 105, 56, 52, 25, 15, 3 every five rounds

The placement estimates of the three outlines were 5,874 (1.6), 3,034 (1.2)
and 446 (1.0). The estimate at 0.25 runs in about a minute since the
double-spacing rule is gone, against 43 minutes for run C4, and its ranking
did not always match the full route's, so we judged by full routes.

Timing on the guides
--------------------

The first full global route of run A10D05's database in the flow (clock nets
on M2 to M5) reached zero overflow, but repair on the guide-based parasitics
then read setup at -329.7 ps and hold at -436.3 ps on 3,222 endpoints, and hold
repair had not finished one pass after 20 minutes. Every one of the worst hold
paths ended on a line-table flop behind a clock-gate copy, with the last clock
wire taking 414.6 ps::

    20.88  235.94 ^ clkbuf_1_0__f_u_line_table.g_entry[34].entry_clk_copy1/Y
   414.60  650.55 ^ u_line_table.g_entry[34].line[27]_reg/CLK

The same net routed by the second router (``-use_cugr``, which left far too
much overflow to be used) measured 91.8 um, and a sister net of about 100 um
read 207 ps on the same estimate. About 90 um of M4 and M5 with eight clock
pins comes to some 40 ps, so the estimate and not the route is wrong on these
nets. We stopped that run. The global route stage now repairs only slew and
capacitance, with the clock back on M4 and M5, and timing is repaired after
detailed routing on extracted parasitics, in a stage of its own
(``flow/eco.tcl``).

Global and detailed route in the flow
-------------------------------------

Run G3 is the flow's global route stage on run A10D05's database, with the
clock on M4 and M5, 15% reserve and no repair: zero overflow after 13.5
minutes, 968 mm of guides, usage M2 67.9%, M3 66.8%, M4 59.0%, M5 36.4%. An
earlier version of the stage also repaired slew on the guides (184 nets, 369
buffers); its incremental route then ran for over 40 minutes before it ended,
and the stage now leaves slew to the ECO stage as well.

Run D1, the detailed route of G3 at 8 threads, had 126,724 router violations
after its first round (14 minutes), then 84,197, 85,126 and 57,414 after the
next three (about 20 minutes a round, with other runs beside it), and 48,259,
43,397 and 40,244 after rounds 4 to 6. From round 4 on it removes under 10% of
the violations a round, so it is not on course to finish clean within the
router's 64 rounds. The router's violation report (every ten rounds) was not
reached, so the kinds of violation are not known yet; the global route's M2
usage of 67.9% at a 15% reserve makes pin access on M2 the first suspect.
The ECO stage and the final views were not reached.

RTL freeze
----------

The routing of the partition was solved in the outline, the clock stage and
the route settings, without the line-table split that record R07 had pointed
to, so these runs called for no RTL change. The RTL is frozen at commit
4b669ed, which every run since has used. Coverage (100% of lines, 99.7% of
branches, run B4) runs in CI with the mutants.
