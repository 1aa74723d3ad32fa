R19 Wide clock nets at the top, feeder stages, and a flavour-only ECO
=====================================================================

This record covers three builds of the top's clock stage on F6's partition
views (runs TF7, TF8 and TF9, commit 6e00643 for TF9), the top's route and
full sign-off on TF9's files (run S24), flat timing on TF9's and F6's files
(run K15), and four ECO attempts on F6's partition route in a separate build
folder (runs E6 to E9). The RTL is unchanged since 74d4366.

Wide nets above the leaves, runs TF7 and TF8
--------------------------------------------

TF6 had cut only the leaf nets wider than 50 um, and the copies joined the
level above, where ``clknet_4_6__leaf_core_clk_registers_regs`` came to drive
28 loads over 92 x 117 um (record R18). On TF6's global route we listed every
clock net wider than 50 um: 41 of them, among them five level-4 nets with 15 to
28 loads over 84 to 140 um, and buffers of the tree builder's own repair
(``wire*``, ``max_length*``) with up to 14 loads over 107 x 61 um.

TF7 cut every register tree net that drove only registers or more than 8
loads, from the leaves up, and refused a branch move that would spread a net
of more than 8 loads over more than 50 um. At global route its setup improved
a little and its FF hold did not:

.. code-block:: text

   global_route: carbon_txe slow setup wns -148.1 ps, hold wns -14.3 ps
   global_route: carbon_txe fast setup wns 91.4 ps, hold wns -78.0 ps

The worst FF hold path ended on a payload macro, whose branch buffer stage
took 148.1 ps at FF behind the feeder stage ``core_clk_far_4_6_4``. That
stage sat at (121.5, 537.8) um, 66 um east of the line from its predecessor
at (67.3, 481.4) to its load at (46.7, 594.3), and its net had 288 um of
guides. The feeder's point had fallen inside a payload macro, and the rule
that keeps trunk buffers out of macros moves a point out by the macro's east
edge. Three feeder chains in the north-west had a stage moved that way
(``far_4_6``, ``far_9_4`` and ``reach_north_0``, 254 to 288 um of guides). A
feeder stage now leaves a macro by its nearest edge inside the core, and the
trunk keeps the east rule.

TF8, with that fix, brought FF hold at global route to -24.4 ps, but setup
to -187.2 ps. Its worst path launched from ``u_send.granted_bank[5]_reg``
through ``clkbuf_1_0_0_core_clk_registers_regs_part3``, a copy of a level-1
buffer that took 135.1 ps at SS on a long wire from the root. Cutting above
the level next to the leaves had turned the tree's upper levels into wide
nets of their own. TF9 cuts only the leaf nets and the nets just above them
(more than 8 loads, every load a leaf buffer), and the levels above keep the
tree builder's nets.

.. list-table::
   :header-rows: 1

   * - global route of the top
     - TF6
     - TF7
     - TF8
     - TF9
   * - nets cut within 50 um
     - 16 leaves
     - 30
     - 30
     - 26
   * - setup at SS (ps)
     - -165.0
     - -148.1
     - -187.2
     - -88.3
   * - hold at SS (ps)
     - -78.4
     - -14.3
     - -13.2
     - -7.3
   * - hold at FF (ps)
     - -89.6
     - -78.0
     - -24.4
     - -16.3
   * - hold buffers in the clock stage
     - 5,587
     - 4,612
     - 4,371
     - 5,137

TF6 ran on F5's partition views, the others on F6's. The worst branch after
the fourteen placement rounds was 42.1 ps from its target in TF6, 51.1 ps in
TF7 and TF8, and 62.8 ps in TF9.

TF9 to GDS
----------

TF9 was routed at 8 threads for the router's round 0 only, as before. The
router left 16,323 markers (TF6: 16,271). Extracted, without repair:

.. list-table::
   :header-rows: 1

   * - top, extracted
     - TF6
     - TF9
   * - setup at SS (ps, endpoints)
     - -201.4 (961)
     - -115.6 (476)
   * - hold at SS (ps, endpoints)
     - -90.4 (78)
     - -21.6 (9)
   * - hold at FF (ps, endpoints)
     - -92.0 (915)
     - -25.2 (262)
   * - SLVT share, hold buffers (scripts/cell_mix.py)
     - 2.5% of 56,308, 5.66%
     - 2.3% of 55,839, 5.23%
   * - outline, utilization start and final
     - 337.2 x 600.5 um, 25.4%, 26.8%
     - the same

Top sign-off on TF9's files, run S24
------------------------------------

``signoff run signoff/carbon_txe.toml --record -j 8`` on TF9's files took
1 hour 53 minutes, beside the ECO runs and K15. It ends ``SIGNOFF FAIL
carbon_txe (not signed off): 20 passed; failed: levels; open: routing, ir,
drc, lvs, slack, clocks, electrical, goals``. The levels check fails because
the partition's last full run, S23, ended FAIL on a pending row that it had
made stale:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail txe_port: build/signoff/txe_port/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - top sign-off
     - S22 (TF6)
     - S24 (TF9)
   * - setup at SS (ps, endpoints)
     - -201.4 (961)
     - -115.6 (435)
   * - hold at SS, TT, FF (ps)
     - -100.9, -93.4, -102.5
     - -40.4, -27.2, -26.9
   * - hold endpoints at FF
     - 928
     - 321
   * - slew pins over 320 ps at SS, TT, FF
     - 217, 65, 50
     - 168, 40, 28
   * - clock-pin slew at TT (ps, pins over 60 ps)
     - 71.6 (18)
     - 107.1 (23), worst on ring_clk
   * - core_clk port skew at SS, TT, FF (ps, limit 50)
     - 109.5, 104.3, 104.0
     - passes, 53.5, 56.1
   * - routing rule violations, shorts
     - 12,289, 1,444
     - 12,158, 1,372
   * - drc beyond a stock block's
     - 1,016 in 25 rules
     - 985 in 25 rules
   * - lvs shorts
     - 718
     - 751
   * - IR drop on VDD, VSS
     - 2.78%, 2.02%
     - 2.63%, 2.02%
   * - workload power (mW)
     - 256.7
     - 287.4

The power rose with the partitions' own, 25.78 mW each in S23 against 17.89
mW in S21. The worst setup path still launches from
``u_send.granted_bank[7]_reg``, now with a clock close to the mean, and its
data path to ``u_send.g_port[3].beat[69]_reg`` takes 905 ps by itself, with
two stages of 145 and 159 ps on long wires. The clock stage cannot close it,
and a copy of the grant register near each port's beat registers is the
likely fix; it was not tried. The worst clock-pin slew is on ``ring_clk``,
whose tree the wide-net cut does not touch. Routing, drc and lvs are about
where TF6 left them, since the top still stops after the router's round 0.

ECO on the partition's route, runs E6 to E9
-------------------------------------------

E6 repeated E5 alone in memory (8 threads, 6 rounds). The repair met setup
(-120.3 to +0.3 ps with 242 resized cells, 200 of them flavour swaps, and 2
clones) and inserted 84 hold buffers, and 4,123 nets lost their wires. The
router stopped once on ``[ERROR DRT-1231] Pin
u_line_table.g_entry\[61\].line\[37\]_reg/SE does not have access point``, and
the stage removed the wires around that pin and routed again. Its markers
after rounds 0 to 3 were 57,086, 34,151, 32,325 and 28,545, and it was
stopped in round 4.

Two causes of the 4,123 nets were found in the stage. A flavour swap counted
as a change of pins, although the kit's L, R and SL cells differ only in
their threshold implant layers (we compared the three LEFs cell by cell), and
every cell on a changed net was free to move in the legalisation, so its
neighbours' nets lost their wires too. E7 fixed both, and 228 nets were
routed again. The route still started from thousands of markers, since the
router's round 0 reworks the kept wires too, and left 17,925, 10,143, 9,473,
8,389 and 8,217 after rounds 0 to 4, when it was stopped.

Since no repair that moves a pin has routed clean on any level (runs E3, TE1
and E4 to E7), the ECO stage now swaps flavours only, which keeps every wire
and needs no route. Setup is repaired by the resizer with its flavour move
alone and without its last-gasp phase, which sized two buffers up in a probe.
The driver of a pin over its slew limit then takes the next faster flavour,
and a cell on a failing hold path the next slower one, kept only while its
pins have 20 ps of setup slack. The stage fails if any cell's footprint
changed.

E8 ran that stage on F6's route:

.. code-block:: text

   eco: slew pass 1, 5 drivers, 5 faster
   eco: slew pass 2, 2 drivers, 1 faster
   eco: slew pass 3, 1 drivers, 0 faster
   eco: hold pass 1, 60 cells, 24 slower
   eco: hold pass 2, 0 cells, 0 slower
   eco: 82401 cells, none added or resized, 30 flavour swaps after the setup repair
   eco: txe_port routed: slow setup -120.3 ps (190), slow hold 10.6 ps (0), fast hold -6.1 ps (27)
   eco: txe_port after the ECO: slow setup -0.3 ps (1), slow hold -29.5 ps (2), fast hold -27.3 ps (6)

The worst hold path after E8 runs from ``u_line_table.send_index[2]_reg/QN``
straight to the scan input of ``u_line_table.g_entry[111].first_reg``, at
-29.5 ps at SS where F6's route gave +27.0 ps. The register had kept its
flavour, but its output now took 66.3 ps where it had taken 117.7 ps, and
the wire to the scan input 0.0 ps where it had taken 1.0 ps. The SPEF that
the stage had written after the swaps held 79,703 nets against 80,442 before:
739 nets around the swapped cells had lost their wires in the stage's
session, in which the global router holds the design because the resizer's
swaps crash without it. A probe swapped a register's flavour in a session
without the global router and kept every wire of the cell. Runs E9 to E11
tried to keep the registers that feed a scan input at their flavour in the
setup repair, on the wrong diagnosis, and gave the same 311 swaps.

The stage now writes its swaps to a list, and a session of its own makes
them on the routed database and extracts that. E12 on F6's route:

.. code-block:: text

   eco: 340 flavour swaps on 6_2_route.odb
   eco: txe_port routed: slow setup -120.3 ps (190), slow hold 10.6 ps (0), fast hold -6.1 ps (27)
   eco: txe_port after the ECO: slow setup 0.1 ps (0), slow hold 10.6 ps (0), fast hold -4.3 ps (3)

Its SPEF holds all 80,442 nets. 14 pins stay over the slew limit at SS, up to
358.4 ps, on the D pins of the ``line[7]`` registers of twelve line-table
entries and two buffers, all on the one net whose driver was at the fastest
flavour already in the third slew pass.
The three remaining hold paths at FF end on line-table registers
(``g_entry[29].slot[6]``, -4.3 ps), on which the hold pass found no further
cell to slow. E12 still ran with the step that kept the registers before a
scan input at their flavour. The committed stage drops it, and E13 ran that
stage on the same route and wrote the same list of 340 swaps and the same
timing.

Sign-off's own timing of E12's partition, run S25
-------------------------------------------------

After the finish stage on E12's database in the separate build folder,
``signoff run signoff/txe_port.toml --only slack,electrical`` with its own
``--out`` ended ``SIGNOFF PARTIAL``. Setup passes in both modes at every
corner (+0.1 ps). Hold misses only at FF, on 3 of 38,191 endpoints, by
-4.3 ps from ``u_dq.decision_bits[114]_reg/QN`` to the scan input of
``u_line_table.g_entry[29].slot[6]_reg``. Slew misses on the same 14 pins at
every corner, up to 358.4 ps at FF. The rest of sign-off was not run on these
files, and the build folder's partition is still F6 without the ECO.

Flat timing and clock trees on TF9's and F6's files, run K15
-------------------------------------------------------------

``make check-flat-timing`` and ``make check-clocks`` ran on TF9's final files
with F6's partition netlist and SPEF. Both fail, and both bad cases fail as
they must.

.. code-block:: text

   flat_timing: func   SS     core_clk       -120.3   -37321.3      -15.4      -41.9
   flat_timing: func   FF     core_clk        148.3        0.0      -50.5    -6663.1
   flat_timing: func   FF     ring_clk        708.7        0.0       -8.1      -15.4
   clock       corner insertion  limit    skew  limit  sinks
   core_clk    SS         600.5  590.0   159.9  100.0   5574 MISS
   core_clk    FF         409.8  590.0   122.2  100.0   5574 MISS

The flat setup miss is the partition's own index path. The flat FF hold miss
of -50.5 ps is twice the top's own (-26.9 ps in S24) and eight times the
partition's (-6.1 ps), so it lies on paths across the boundary; its worst
path was not examined. On TF5's files the same checks gave -175.7 ps setup,
-94.2 ps FF hold, 733.1 ps insertion and 211.1 ps skew at SS (runs K10 and
K8). The latest core_clk sinks are inside ``u_port1`` at 600.5 ps at SS, 10.5
ps over the limit. The skew schedule still misses in 351 cases of a sink at
one corner, against 429 on TF5's files. At SS the payload macros arrive 5.5
to 41.1 ps ahead of the register mean, where the schedule asks for 28 ps, and
the version-table loop flops from 6.1 ps ahead to 58.6 ps behind it, where it
asks for 25 ps behind. The top's scan flush was not run on TF9's netlist,
since it takes about three hours in Icarus (10,018 s on TF5's, run K11).
