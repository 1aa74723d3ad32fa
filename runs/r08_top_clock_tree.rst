R08 Top clock tree
==================

The top's core_clk tree is built in ``flow/cts_top.tcl``: a trunk from the
west pin along the spine, one buffer per pair of partitions and one in front
of each partition's clock pin, a tap for the top's own registers, copies of
the send clock gates, the scheduled sinks and balance buffers that line up the
top's registers with the partitions' flops. Every run was on placement
parasitics and in a scratch copy of the top placement, at 4 threads.

Run T1, on the 3:1 top of run P2 and the partition's placed views, measured
flat at the top (partitions' flops included)::

    carbon_txe flat core_clk  insertion 867 / 598 ps (SS / FF), skew 301 / 265 ps
    hold after repair -271 / -254 ps, 629 endpoints

The trunk reached the partition pins at 267 ps at SS, the partitions' flops
sit about 330 ps behind their pins, and seven balance buffers then pushed the
top's registers to the same point. Three causes were found and fixed in the
runs that followed:

- The balance loop removed its last buffer with a name that ``insert_buffer``
  had not created, and ``remove_buffers`` with an unmatched name removes every
  buffer, clock trees included (9,160 in one run). The buffer is now taken out
  by its instance.
- The partition's views came from placement, with a 2,780 fF clock pin and a
  clock arc of 0 to 788 ps, so the trunk was sized against a tree that did not
  exist. Views written from the partition's tree (run C4) are used now, and
  ``flow/abstract.tcl`` estimates clock wires on M5 as the clock stage does.
- The flat measurement counted the partition's driving cell twice. It now
  counts the partition from its pin.

Run T4, on the 0.78:1 top of run P3, took the trunk to the partition pins in
232 ps at SS (BUFx16f, one stage per 110 um, double width and spacing) and
brought the top's register mean within 7 ps of the partitions' flops at both
corners with four balance buffers. The partitions' latest flops then arrive at
about 560 ps at SS, under the 590 ps limit. The stage still fails: the gated
branches and scheduled sinks are moved between tree nets to meet their
targets, and this does not converge. Gated groups stay up to 200 ps off the
mean and payload macros up to 340 ps late at SS, and hold repair stops at the
buffer limit::

    [ERROR RSZ-0060] Max buffer count reached.   (11,662 buffers for 3,967 endpoints)

The next step is a branch of its own near each version-table bank and payload
macro for its early and late sinks, in place of a search over the whole tree.
The skew schedule in ``doc/clocking.rst`` is derived from the placed timing of
the version loop and the payload inputs, but no offset has been measured
against it, because no top tree has passed repair.

Run T5: branches and feeders
----------------------------

Run T5 (4 threads, P3 top placement, partition views of run C4) builds every
clock-gate copy and scheduled group as a branch, one driver among its sinks
whose input alone joins the tree, and places the branches on the register
tree in fourteen measured rounds (``doc/clocking.rst``, section Branches). The
send gates are copied once per 16 registers as ``ICGx4`` and drive them
without a tree, the register tree takes ``BUFx16f`` and has four levels
instead of seven, and chains of ``BUFx16f`` feed the four payload channels.

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - T4
     - T5
   * - flat insertion SS / FF (ps)
     - about 560 / not measured
     - 528 / 343
   * - flat skew SS / FF (ps)
     - not measured
     - 99.6 / 74.1
   * - gated groups against the mean, SS (ps)
     - -200 to +200
     - within the skew above
   * - version-table read and write clocks
     - off by up to 200 ps
     - every pin within 9 ps of its offset
   * - loop flops off their offset by more than 15 ps
     - most
     - 51 of 689, at most 3.2 ps past the band
   * - payload clock pins off their offset
     - 8, up to +340 ps
     - 4, from -24 to +25 ps
   * - hold after repair, SS / FF (ps)
     - stopped (RSZ-0060)
     - +8.3 / -1.2 on one endpoint
   * - hold buffers
     - 11,662 (stopped)
     - 5,114 (5.6% of cell area)

Setup misses by up to 267 ps on 18 endpoints, all between a scan port and
the partitions' scan pins or the last flop of a top chain. After hold repair
some SI pins and gate-copy SE pins have data slews up to 888 ps against
320 ps, which the clock stage does not repair yet. Clock-pin slew against the
sign-off limit at TT was not checked, and nothing was routed. The partition's
outline has since become square (record R09), so these figures will move once
the top is placed again on the new partition.

Run TC1: the same clock stage on the square partition
-----------------------------------------------------

Run TP1 placed the top again on the square partition's views (written from
run A10D05's clock-tree database, scratch folder, 4 threads): die 330.5 x
591.8 um, 27.5% starting utilization, setup -279.1 ps at placement on the
paths from the partitions' scan outputs to the top's scan pins on the south
edge, which the functional SDC gives the 650 ps budget of a core-clock port.
Run TC1 built the clock stage of run T5 on it. Without the partitions'
registers, the top's own ``core_clk`` registers spread over 347.6 ps at SS
(insertion 558.7 ps) and 235.6 ps at FF, and hold after repair misses by
4.2 ps at FF on three endpoints (5,331 hold buffers). The branch placement was
tuned on the old column and does not carry over to the taller one, so the top's
tree is open again. It was not measured flat.

Runs TC2 to TC4: the tree on the tall strip
-------------------------------------------

Part of TC1's 347.6 ps was never in the tree. The timer lists each
partition's ``core_clk`` pin among the register clock pins, and the stage's
report counted them, so the earliest "register" was a partition pin at
211.1 ps. TC2, the TC1 stage again on today's placement (run TP2, below),
shows it::

    blockpin u_port2/core_clk (189.2,223.8) 211.2 / 141.2
    core_clk     566.9   381.3   355.8   240.1    5578      (5_cts.rpt)

Measured flat with ``scripts/clock_check.py``, TC2's skew was 121.7 ps at SS
and 104.5 ps at FF. Two causes remained in the tree:

- On the 190 x 590 um strip west of the partitions the tree builder stops at
  four levels and wires each last branch point straight to up to 20 leaf
  buffers, over up to 200 um (``clkbuf_4_2__f``: 200.1 um, 18 loads). The
  level-4 inputs agree within 25 ps, the leaf inputs spread from 430 to
  511 ps.
- The send-gate copies hang on the builder's tree of branch inputs, which is
  one level shallower than the register tree, and no later net lies within
  40 um of the southern copies. They stayed up to 48.8 ps early through all
  fourteen placement rounds.

``flow/cts_top.tcl`` now places every leaf buffer that drives only registers
like a branch (152 leaves, 20 ps tolerance, only on nets above the leaves),
and a gate copy more than 15 ps early gets ``BUFx4`` pads in front of its
clock pin, one per 20 ps at SS (68 pads in TC4). Runs TC2 to TC4 were made in
a scratch copy of the top placement at 4 threads, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - TC2 (stage of T5)
     - TC3 (leaves placed)
     - TC4 (TC3 and gate pads)
   * - flat insertion SS / FF (ps)
     - 566.9 / 381.2
     - 542.9 / 362.4
     - 546.9 / 364.4
   * - flat skew SS / FF (ps)
     - 121.7 / 104.5
     - 113.4 / 95.2
     - 73.2 / 70.4
   * - sinks off the schedule by more than 15 ps
     - 126
     - 119
     - 51
   * - setup at SS (ps)
     - -23.0 (3 endpoints)
     - +4.3
     - +2.5
   * - hold after repair SS / FF (ps)
     - +15.0 / -7.7 (2 endpoints)
     - +6.1 / -1.2 (2)
     - +11.3 / -2.6 (3)
   * - hold buffers (share of cell area)
     - 6,115 (6.3%)
     - 6,207 (6.4%)
     - 5,682 (5.9%)

Still open after TC4: version-table loop and write flops land up to 41.7 ps
late at SS against +25 ps, two read clocks miss (+30.8 ps at SS against
-25 ps), the north-west payload pair lands +10 to +21 ps and
``g_bank[3].u_high`` -41.9 ps against -28 ps, and eight leaves at the strip's
ends stay 30 to 51 ps late for want of an earlier net in reach. Hold misses at
FF are two ``high_half`` to ``beat`` paths of port 2 and one version-table
write to its SRAM. The report fix (leave partition pins out of the register
mean and the stage's figures) is in the scratch copy but not in the flow yet,
because it changes ``flow/cts.tcl`` and ``flow/clock_tree.tcl``, which the
partition's clock stage also reads, and the partition would be rebuilt from
its clock tree for a change that does not touch it. Not checked: routed
parasitics, clock-pin slew at TT, shift mode, ring_clk, and the SLVT buffers
that ``repair_clock_nets`` puts on long clock wires.

TC5 and the first routes of the top
-----------------------------------

Run TC5 is the clock stage of TC4 in the flow (commit 61470ed, 4 threads).
Measured flat by ``scripts/clock_check.py`` on placement parasitics, insertion
is 546.1 ps at SS and 364.2 ps at FF and skew 72.3 and 69.0 ps, with 56
scheduled sinks off by more than 15 ps. Setup at SS is +4.8 ps, hold at FF
-2.0 ps on one endpoint after 5,717 hold buffers. The stage's own report still
reads 335 ps of skew, because it counts the partitions' clock pins. Run GT1,
the global route of TC5, reached zero overflow in 1.5 minutes (M3 the fullest
layer at 31.9%), with setup -37.3 ps and hold -42.6 ps at FF on the guide
estimate. Run TD1, its detailed route at 4 threads beside other runs, had
6,300 markers at 60% of its first round after 40 minutes when this record was
written. None of these runs reached an ECO, fill or GDS.
