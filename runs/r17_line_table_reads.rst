R17 Line-table reads by index, and the top's first full sign-off attempts
=========================================================================

This record covers the cause of the partition's unconverged detailed route,
the RTL change that followed (commit 74d4366), the partition built again from
synthesis on it (run F5) with its sign-off (run S21) and the project's checks
(run K12), the top's full sign-off runs on TF5's files (runs S19 and S20),
flat timing and the scan flush on TF5's files (runs K10 and K11), the CI
time (runs G1 and CI1), and a first ECO repair of F5 (run E4).

Where the partition's router markers were, run F3
-------------------------------------------------

The 26,007 markers in F3's final route report are not spread over the
partition. Counted in 20 um squares, they sit in a band from x = 60 to 120 um
and y = 20 to 120 um, with up to 4,888 in one square and single figures along
the west and east edges. Those squares are not fuller than the clean ones:

.. list-table::
   :header-rows: 1

   * - 20 um square
     - markers
     - cell area share
     - signal pins per um2
   * - (100, 40)
     - 4,888
     - 60%
     - 15.4
   * - (80, 40)
     - 3,104
     - 46%
     - 13.3
   * - (0, 40)
     - 1
     - 69%
     - 14.7
   * - (20, 60)
     - 9
     - 61%
     - 15.0

So the wires in that band come from elsewhere. The placer had sorted the
line-table registers by field: the 40-bit line addresses lie in the north
west, versions in the west, set indexes in the middle, slots in the east
(x = 76 to 117 um) and last-byte counts at x = 126 um, with the status flags
between them. Most marker nets are ``place*`` buffers driving ten to twenty
AO22 and OAI22 inputs. We traced every net fed by the two registered one-hot
read selects of the line table (``read_select_q`` and ``send_select_q``,
through buffers and inverters): 1,350 nets, 2.2% of the partition's nets,
take part in 9,372 of the 26,007 markers (36%). Entry i's select bit must
reach the AND-OR input of every field bit of entry i, so each of the 256
select bits crosses the whole field layout.

RTL change, commit 74d4366
--------------------------

Both read ports now register a binary index (``read_index_q`` and
``send_read_index_q``), and the reads are ``entry_x[index]`` multiplexer
trees. Seven index bits cross the fields in place of 128 select bits a port,
and each tree stays within its field. The values registered are the same as
before, since the one-hot selects were the decode of exactly these indexes.
This is an RTL change after the freeze, made for the routing report above.

Checks on the new RTL, in a separate worktree and build folder:

- ``signoff run --only design,bench``: 20 of 20 bench items pass, and every
  printed figure is unchanged (14,353 cycles, port rate 98%, fill-to-MAC
  margin 560 ps).
- ``--only design,bench,coverage,mutants`` (the CI group, 4 jobs): coverage
  passes, and the mutant draw passes with the same three survivors (1, 8 and
  106) as before.
- Synthesis: 69,642 cells against 61,382 and 10,239.8 um2 against 9,848.3
  (+4.0%), with 249 fewer flops. The multiplexer trees take more cells than
  the AND-OR trees. The floorplan sizes the partition from this area at 58%,
  so it grows from 140.2 x 140.4 um to 142.7 x 142.6 um.

Partition on the new RTL, run F5
--------------------------------

Run F5 took the partition from synthesis to views in a separate build
folder: stages to global route at 4 threads, detailed route at 8 (91
minutes), and the ECO stage, fill, GDS and views at 8. A first attempt at the
later stages ran with 4 threads, and the detailed route's content stamp,
which holds the thread count, started the route again. It was stopped after
19 minutes and the stamp written back for 8 threads, so the route below is
the 8-thread one.

.. list-table::
   :header-rows: 1

   * - partition figure
     - F3 (one-hot reads)
     - F5 (indexed reads)
   * - global placement: weighted routing congestion, routability rounds
     - 1.107, 11 rounds all reverted
     - 0.986, ended after the first
   * - placement stage: congestion estimate overflow
     - 427
     - 3
   * - placement stage: setup at SS (ps)
     - +24.7
     - +16.5
   * - clock stage: core_clk skew at SS, hold buffers
     - 105.6 ps, 7,232
     - 117.5 ps, 7,449
   * - global route: usage M2, M3, M4, M5
     - 63.9%, 61.5%, 55.2%, 28.4%
     - 60.4%, 55.3%, 46.5%, 13.8%
   * - global route: wire length (um)
     - 874,464
     - 786,946
   * - global route: setup at SS, hold at FF (ps)
     - -83.3, -83.5
     - -20.9, -16.7
   * - router markers after rounds 0 to 3
     - 88,516, 52,324, 51,974, 27,220
     - 58,930, 20,201, 18,223, 4,144
   * - extracted setup at SS (ps, endpoints)
     - -175.7 (879)
     - -106.7 (152)
   * - extracted hold at SS and FF (ps, endpoints)
     - -99.2 (314), -94.2 (1,367)
     - -30.0 (95), -22.1 (306)

The router still stops after round 3 (``ROUTE_ROUNDS_txe_port``), so F5's
route is not clean. The 18,223 markers after round 2 are spread more evenly,
and the nets with the most are still buffered broadcasts (fill notices and
issue results into the slot compare), the new index trees and the clock gate
enables. F5 is not yet the partition that the top reads. The top's files are
TF5's, built on F4's views.

Top sign-off on TF5's files, runs S19 and S20
---------------------------------------------

Run S19 was the full ``signoff run signoff/carbon_txe.toml -j 8`` on TF5's
files. It passed lock, size, design, bench, equiv, crossings, coverage,
placement, rtl, gatesim, grid and power. Then the kernel ended its own
process during the ir check::

    Out of memory: Killed process 16342 (python3) total-vm:33641984kB, anon-rss:29295616kB

The partition's global route of run F5, the flat timing check and the scan
flush were on the machine beside it. Run S20 is the same command again. The
partition's later stages, its checks and its sign-off ran beside it, each at
a higher out-of-memory score than the sign-off run.

S20 took 114 minutes and ran every check::

    SIGNOFF FAIL carbon_txe (not signed off): 20 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

It is the top's first full run to reach its verdict. Its process peaked
during the ir check again, and the partition's first sign-off attempt on F5's
files beside it (run S21) was the one that the kernel ended, as its score
intended. The open checks:

.. list-table::
   :header-rows: 1

   * - check
     - S20 on TF5's files
     - before
   * - routing
     - 12,276 rule violations, 1,391 shorts, 0 of 60,063 nets open
     - 11,809 and 1,388 on TF4's files (S16)
   * - drc, beyond a stock block's
     - 1,610 in 26 rules (M4.S.2 297, V4.S.1-2-3 288, V5.S.1-2-3 198, M4.AUX.3 143); 472,334 markers of stock classes
     - 4,872 on TF1's files (S3)
   * - lvs
     - 769 shorts, one of them VDD to VSS; 0 of 60,065 nets open
     - 772 on TF4's files (S15)
   * - ir
     - VDD 2.13% (14.9 mV) at the core_clk trunk tap; VSS 1.79% passes
     - VDD 2.21% on TF4's files (S16)
   * - slack
     - setup -164.5 ps at SS (659 endpoints); hold -31.2, -49.6 and -71.5 ps at SS, TT and FF
     - the same in S18
   * - clocks
     - clock-pin slew 242.1 ps at TT on 67 of 6,547 pins, worst ``u_send.granted_bank[2]_reg/CLK``
     - 98.4 ps on TF3's files (S11)
   * - electrical
     - 154 pins over the slew limit at SS, 49 at TT, 41 at FF, worst on clock-gate SE pins in ``u_send``
     - 162, 41 and 20 on TF4's files (S15)
   * - levels, goals
     - the partition's own run is open; port rate 98%
     - 
   * - record
     - fails: ``runs/signoff.csv`` holds no row for the top, since the run was not started with ``--record``
     - 

The register with the worst clock slew, ``u_send.granted_bank[2]_reg``, also
launches the worst setup path, with its clock 172 ps late (record R16). Its
leaf net, ``clknet_leaf_102_core_clk_registers_regs``, is driven by a BUFx16f
at (139.8, 301.6) um and reaches 17 registers from y = 237.6 to 335.6 um: the
two ``granted_bank`` registers lie 64 um south of the buffer, the others are
version-table registers near it. The tree stage asks for clusters of at most
50 um (``flow/cts_top.tcl``), so this leaf is twice that. Whether the
clustering or a later move of the registers made it was not traced.

Partition sign-off on F5's files, run S21
-----------------------------------------

Run S21 is ``signoff run signoff/txe_port.toml --record -j 4`` on F5's files
(71 minutes, beside S20). A first attempt was ended by the out-of-memory
killer during its crossings check, as its score intended, while S20's ir
check ran::

    SIGNOFF OPEN txe_port (not signed off): 20 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - partition sign-off figure
     - S13 (F4's files, one-hot reads)
     - S21 (F5's files)
   * - routing rule violations, shorts, opens
     - 26,942, 6,712, 0
     - 4,010, 996, 0 of 79,455
   * - drc violations beyond a stock block's
     - 766
     - 150 (M4 bends 56, M4 spacing 88)
   * - lvs shorts
     - 529
     - 241, one of them VDD to VSS
   * - setup at SS (ps, endpoints)
     - -175.7 (876)
     - -106.7 (105)
   * - hold at SS, TT and FF (ps)
     - -99.2, -87.7, -94.2
     - -30.0, -18.2, -22.1
   * - clock-pin slew at TT, pins over 60 ps
     - 442.0 ps, 11,457
     - 221.9 ps, 11,644
   * - port skew
     - 60.3 ps, fails
     - passes
   * - pins over the slew limit at SS, TT, FF
     - 1,735, 403, 316
     - 845, 116, 70
   * - static IR drop
     - 0.13%
     - 0.13%
   * - mutant draw (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20 and one proved equivalent

The worst setup path now runs from ``u_line_table.read_index_q[2]_reg`` through
the new multiplexer tree to ``head_line_q[2]_reg``. Each index bit drives one
select input of every multiplexer in its level across about 90 field bits,
through a buffer tree that placement builds. Copies of the index register for
each field group would shorten it, and were not tried. The run recorded its
figures in ``runs/signoff.csv``.

Flat timing and scan flush on TF5's files, runs K10 and K11
-----------------------------------------------------------

``make check-flat-timing CHECK_THREADS=2`` on TF5's netlist and SPEF with F4's
partition netlist and SPEF::

    flat_timing: func   SS     core_clk       -175.7  -181782.1     -107.3   -20597.1
    flat_timing: func   FF     core_clk        117.9        0.0      -94.2   -75193.8
    flat_timing: shift  SS     core_clk        346.9        0.0      -31.2     -269.2
    flat_timing: shift  FF     core_clk        421.7        0.0      -71.5   -12625.4
    flat_timing: FAIL worst setup -175.7 ps (core_clk, func, SS), worst hold -107.3 ps (core_clk, func, SS); ...

The worst functional figures are the partition's own (F4), and the shift
figures are the top's own (run S18). The port clocks and ``ring_clk`` pass
in both modes (``ring_clk`` hold +0.4 ps at FF, -5.2 ps on TF4's files). 123
drivers are unannotated in each session (133 on TF4's), not examined. The bad
case fails as it must, with -837.8 ps.

The scan flush of TF5's netlists with F4's partition netlist passes all 21
chains (11,904 shift cycles at 100 MHz, 10,018 s in Icarus).

CI time, runs G1 and CI1
------------------------

CI took 1,371 s on the last landing against its 20-minute aim. Run G1 timed
the partition's global placement on F5's floorplan line by line (2 threads,
beside the detailed route of F5):

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - database, initial placement and Nesterov to overflow 0.63
     - 1.2 min
   * - first timing-driven step: repair_design
     - 1.0 min
   * - first timing-driven step: timing update and rebuffering of 63,392 pins, one thread
     - 8.6 min
   * - routability round (one, ended at 0.986)
     - 0.2 min
   * - second timing-driven step and the last Nesterov steps
     - 2.4 min
   * - whole stage
     - 13.5 min

On F3's RTL the routability rounds took 3.6 minutes, all eleven reverted
(run P1, record R13), and on F5's RTL they end after the first. Run CI1 was
``make -j3 ci THREADS=8`` in a clean checkout of commit 1b54134 with an
empty build folder, on a machine that was otherwise idle for all but its first
few minutes. It passed in 1,171 s, without CI's package installation. The
partition's global placement took 12.4 minutes there and the mutant draw 13.0,
so CI stays close to its 20-minute aim.

ECO repair on F5's route, run E4
--------------------------------

Run E4 ran the ECO stage with repair on F5's routed database in the separate
build folder (``make eco-txe_port ECO_LEVELS=txe_port THREADS=8``, scratch).
The repair inserted 77 buffers for 44 slew violations, resized 220 cells and
cloned 2 without repairing every setup miss (RSZ-0062), and inserted 614 hold
buffers for 583 hold endpoints. The stage then gave all 6,605 nets that it
had changed a new guide (0 without one). Two minutes into the detailed route
of the changes the router stopped::

    [ERROR DRT-1231] Pin u_line_table.g_entry\[10\].line\[16\]_reg/SE does not have access point

No figure came out. A pin among kept wires without an access point is the
trap that run DX1 met too (record R15). Removing the wires of the nets around
such pins and routing them again is the next step, and was not tried here.
The committed flow keeps the stage without repair.

What was not run
----------------

F5's route was not given more rounds, and its ECO stage repairs nothing
(``ECO_LEVELS`` is empty). The top was not built again on F5's views, so
the flat checks, the top's clock check and the top's sign-off still read F4's
partition, and flat timing was not run with F5's. S20 was not started with
``--record``, so its record check fails. The scratch trace of the partition's
surviving mutants (record R11) was not repeated on the new RTL. CI1 did not
run ``.ci/run`` itself, so the package installation is not in its time.
