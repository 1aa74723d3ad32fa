R12 Rebuild and the top's sign-off
==================================

This session started on a new machine with an empty ``build/``, so both
levels were built again from the committed files, from synthesis to GDS. The
stages of ``make signoff`` were run as separate make targets, two levels side
by side, so that the top could start from the partition's clock stage while
the partition was routed. The partition at 8 threads and the top at 6.

Rebuild of the partition
------------------------

Run F2 is the partition from synthesis to GDS at commit aa0b90d, with the same
files as run PF1. It repeated the earlier runs exactly where they can be
compared: 61,382 cells at synthesis, 9,790 hold buffers in the clock stage, a
global route of 968,050 um with the guide estimate at setup -914.4 ps and hold
-461.5 ps at SS, and the detailed route's markers after rounds 0 to 3:

.. list-table::
   :header-rows: 1

   * - after round
     - D2 (record R10)
     - F2
   * - 0
     - 126,724
     - 126,724
   * - 1
     - 84,197
     - 84,197
   * - 2
     - 85,126
     - 85,126
   * - 3
     - 57,414
     - 57,414

Top clock stage names
---------------------

Sign-off run S3 could not read the top's final netlist::

    final.v:170953: ERROR: Cannot add cell `\core_clk_branch_0' because a signal with the same name was already created

``flow/cts_top.tcl`` created each trunk, feed, branch and pad buffer and its
output net under one name. OpenROAD keeps cells and nets apart, and Verilog
does not. Every net that the stage creates now ends in ``_net`` (commit
aa0b90d). The netlist written from the top's global route then read in yosys
without an error, and the stage's results did not move: the global route of
run GT3 gave the same guide estimate as GT2 (setup -65.3 ps at SS, hold
-21.8 ps at FF).

Top route at 6 threads
----------------------

Run TD5 is the top's detailed route, round 0 only, at 6 threads beside the
partition's route (peak 26.3 GB, with the partition's process at about
15 GB; the top's process was marked as the one for the kernel to end first).
It took 49 minutes and left 13,823 markers, against 13,578 at 8 threads (run
TD4). Its extracted timing without repair (run TF2) is better than TF1's::

    eco: carbon_txe routed: slow setup -123.8 ps (309), slow hold -29.8 ps (32), fast hold -38.0 ps (329)

against setup -183.3 ps on 447 endpoints and hold -72.4 ps at FF on 380 for
TF1. The difference comes from the router alone, whose result depends on its
thread count.

ECO stage test
--------------

Record R11 suspected that the ECO stage's incremental global route failed
because a new session's router holds no routes. Run TE1 tried the stage with
repair on TD5's route, in a scratch folder at 4 threads, with a full global
route of the routed database ahead of ``global_route -start_incremental``.
The repair added 89 slew buffers and 198 hold buffers and resized 231 cells
(181 of them threshold swaps), and 4,662 nets lost their wires. This time
every one of them had a guide::

    eco: 4662 nets to route again
    [INFO GRT-0009] rerouting 1333 nets.
    eco: 0 of 4662 rerouted nets without a guide

The detailed route among the kept wires still went wrong at once: 272,668
markers at 10% of round 0, against 13,823 on the whole route before, at
29.7 GB. We stopped it so that the partition's route beside it was not ended
by the out-of-memory killer. The full global route stays in
``flow/eco.tcl``, since it mends the missing guides, and ``ECO_LEVELS`` stays
empty. Two causes are still open: the threshold swaps, which keep every pin's
shape but are counted as changed nets, and the new guides of the nets whose
wires were kept, which no longer match those wires. Routing every net again
from the new guides, as a full detailed route, was not tried.

Sign-off runs
-------------

Run S4 ran the top's function and logic groups on TF2's netlist while the
partition was still being routed. Lock, design, bench (20 items), coverage
and mutants (1,000 s) passed. The logic checks stopped, since the partition's
final Liberty did not exist yet::

    error run: corner SS: there is no file build/txe_port/txe_port_SS.lib

Run S5 is ``signoff run signoff/txe_port.toml --record`` on F2's final files.
It repeats run S2 check for check and figure for figure (setup -964 ps at SS
on 4,655 endpoints, hold -445 ps, 2,147 slew misses, 620 shorts, 10,835 V1
enclosure markers among 17,037 beyond a stock block's), as it must on the same
route.

Run S6 is ``signoff run signoff/carbon_txe.toml --record`` on TF2's final
files, started while S5 was still running. With the clock stage's names
mended, structure, equiv, rtl and gatesim passed every item and failed only on
their stale pending rows, which are now removed. Lock, size, design, bench, coverage, placement,
mutants (1,755 s), constrained and sdc passed. After 52 minutes the kernel's
out-of-memory killer ended the run's own process at 15.1 GB, while S5, flat
timing and both scan flushes ran beside it::

    Out of memory: Killed process 15658 (python3) total-vm:18914952kB, anon-rss:15067580kB

The checks that S6 had not reported (crossings, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, exceptions,
levels, goals, faults and record) were started again as run S7, with
``--record`` and an output folder of its own, beside the top's scan flush
only. S7 passed grid after 1,232 s and had not ended when this record was written, so the top's layout and
timing checks on TF2's files are not known here, and the top's pending rows
for them still give run S3's figures on TF1's files.

The project's checks
--------------------

Run K1 is the project's own checks on the final files of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/utilization.py``
     - partition pass, 58.0% start and 66.4% final; top fail, 26.4% start and 0.56:1; both bad cases fail
   * - ``scripts/cell_mix.py``
     - pass at both levels: partition SLVT 0.1% of 75,502 cells and hold buffers 5.59%, top SLVT 1.4% of 54,810 and 5.71%; both bad cases fail
   * - ``scripts/reset_xcheck.py``
     - pass, 1,829 samples over 400 core cycles; the bad case fails with 424 unknown values
   * - ``scripts/power_sources.py --check``
     - pass, 112 bumps; the bad case fails
   * - ``scripts/clock_check.py`` with each level's SPEF
     - fail at both levels: partition core_clk 758.9 / 595.6 ps insertion and 411.1 / 401.8 ps skew at SS / FF; top core_clk, measured flat, 933.8 / 743.6 ps and 504.4 / 466.1 ps, latest inside ``u_port0``, with 663 scheduled sinks off by more than 15 ps (version-table loop flops from -16.7 to +98.8 ps at SS against +25); port clocks pass (122.7 ps, 14.6 ps); the bad case fails
   * - ``scripts/flat_timing.py``
     - fail: setup -964.0 ps at SS in func (TNS -4,423,544 ps over the four partitions), hold -445.0 ps at SS and -424.4 ps at FF in func, and -78.3 ps at FF in shift; 54 drivers without parasitics in each session; port clocks and ring_clk pass
   * - ``scripts/scan_flush.py``
     - partition pass, 4 chains at 100 MHz; the top's flush of its chains through the partitions' netlist had not ended when this record was written

The flat-timing bad case was run on its own after the main run failed. It
failed as it must, but since the design already misses by -964.0 ps, this
failure shows nothing about the check itself. No recorded run has yet shown
the bad case failing on a netlist that passes, which stays a weakness of this
check.

``make checks`` stopped its clock target at the partition's miss, so the top
was never measured there. The target now runs every step and fails if any
did, and so does the scan target.
