R15 Router patches, the top's grid and the final partition views
=================================================================

This record covers the top's routing check on TF3's files (run S12), the
cause of most minimum-area and enclosure violations at both levels, a grid
study for the top's IR drop (runs IR1 to IR9), and the rebuild of the top
from its floorplan with the fixes (run TF4, commit 755fe06). The partition was
taken again through its ECO stage, fill, GDS and views on F3's route (run F4),
and signed off in full (run S13).

Routing check of the top, run S12
---------------------------------

Run S11 ended with the session before its routing and levels checks reported.
Run S12 is ``signoff run signoff/carbon_txe.toml --only routing,levels`` on
TF3's files (66 minutes at 4 cores)::

    FAIL  routing      4 of 49 items passed, 3964 s
          fail shorts: 1028 shorts: clknet_leaf_4_core_clk_registers_regs to net31693 on M2 ...
    OPEN  levels       0 of 1 items passed

It found 53,173 rule violations, 39,799 of them minimum area and 34,561 of
those on M2, while the router had left 14,378 markers and none of minimum
area. With the partition's run S10 (19,506 minimum-area violations against
none among the router's markers) this pointed at a stage after the router.

Cause: extraction drops the router's patches
--------------------------------------------

The ECO stage reads the routed database, runs ``extract_parasitics`` for its
timing report, and writes its own database, which fill and the GDS then use.
Extraction rewrites the wires that it reads and leaves out the small patches
that the router adds for minimum area. Counted on the top's first 20,000
signal nets, the wire encoding held 739,088 entries in ``6_2_route.odb`` and
138,459 in ``6_3_eco.odb`` and ``7_final.odb``.

The stage now writes a copy of the database and extracts it in a session of
its own (``flow/extract.tcl``), and reads only the SPEF. On the partition the
new ``6_3_eco.odb`` keeps all 1,331,666 entries of the route's first 20,000
nets, and its timing report is unchanged (setup -175.7 ps, hold -99.2 and
-94.2 ps), since the extraction is the same.

Partition on kept patches, runs F4 and S13
------------------------------------------

Run F4 is the partition's ECO stage, fill, GDS and abstract again on F3's route
(8 threads), and S13 the full ``signoff run signoff/txe_port.toml --record`` on
its files (57 minutes at 6 cores).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - S10 (F3's files)
     - S13 (F4's files)
   * - routing rule violations
     - 74,553 (19,506 minimum area on M2)
     - 26,942 (none of minimum area)
   * - routing shorts, opens
     - 6,424, 0
     - 6,712, 0
   * - drc violations beyond a stock block's
     - 14,609 (10,636 V1 enclosure by M2)
     - 766 (M4 spacing 417, M4 bends 221)
   * - database shapes missing from the GDS
     - 21
     - 0
   * - lvs shorts
     - 547
     - 529
   * - setup at SS, hold at SS and FF (ps)
     - -175.7, -99.2, -94.2
     - the same

About 300 of the remaining deck violations lie in a 20 um square near
(110, 90) um, and the rest are spread out. Neither was examined. The verdict is still SIGNOFF OPEN with 20 checks
passing: routing, drc, lvs, slack, clocks and electrical stay open.

Run DX1 gave the router up to twelve more rounds on F3's routed database in a
scratch folder, to see whether the markers keep falling. It stopped after twelve
minutes of guide processing with DRT-1231 (no access point) on the SE pins of
two flops, as an ECO route can, and gave no figure.

IR drop of the top, runs IR1 to IR9
-----------------------------------

S11 read 9.17% static drop on VDD at ``u_vtab.g_bank[5]``, against the top's
2%. The sign-off workload gives each ``fakeregfile_128x64`` about 8.5 mW and
each ``fakeram7_256x256`` about 11 mW from the kit's Liberty views, against
the specification's 3 and 8 mW. The eight version-table banks, 68 mW in a row
140 um long, sit in the spine between two rows of feed points, and each feed
point was a single 0.544 um square on one M7 strap, so up to 18 mA entered the
grid through one M6 to M7 via stack.

The IR runs are a scratch OpenROAD script: TF3's final database with its grid
removed and built again, each instance's power from S11, the kit's layer
resistances, and ``analyze_power_grid`` on VDD. IR1 rebuilt the old grid and
read S11's figure exactly.

.. list-table::
   :header-rows: 1

   * - run
     - M6 straps (um, pitch)
     - M7 straps (um, pitch)
     - SRAM M5 pitch (um)
     - feed points
     - macro power
     - VDD drop
   * - IR1
     - 0.288, 5.4
     - 0.544, 10.8
     - 2.976
     - one a bump (56)
     - Liberty
     - 9.17%
   * - IR2
     - 0.288, 5.4
     - 0.544, 10.8
     - 2.976
     - every 1 um under a 10 um pad (539)
     - Liberty
     - 6.95%
   * - IR3
     - 0.288, 5.4
     - 0.544, 5.4
     - 2.976
     - as IR2 (1,078)
     - Liberty
     - 4.89%
   * - IR4
     - 0.544, 5.4
     - 0.544, 5.4
     - 2.976
     - as IR2
     - Liberty
     - 3.71%
   * - IR5
     - 0.544, 5.4
     - 0.544, 2.7
     - 2.976
     - as IR2 (2,310)
     - Liberty
     - 2.69%
   * - IR6
     - 0.544, 5.4
     - 0.544, 2.7
     - 2.976
     - as IR2
     - specification's
     - 1.24%
   * - IR7
     - 0.544, 2.7
     - 0.544, 2.7
     - 2.976
     - as IR2
     - Liberty
     - 1.98%
   * - IR8
     - 0.544, 2.7
     - 0.544, 2.7
     - 2.976
     - as IR2
     - specification's
     - 0.91%
   * - IR9
     - 0.544, 2.7
     - 0.544, 2.7
     - 1.488
     - as IR2
     - Liberty
     - 1.84%

The deck limits M6 and M7 to 0.64 um, so the straps stay at 0.544 um and come
closer together. M6 and M7 carried 5% of the top's signal wire in TF3's global
route, so the denser straps cost little. We took IR9's grid into
``flow/pdn.tcl`` and its feed points into ``scripts/power_sources.py``.
These figures rest on TF3's placement and S11's power. The rebuilt top's own
figure comes from its sign-off run.

Top rebuilt from its floorplan, run TF4
---------------------------------------

Run TF4 (6 threads, commit 755fe06) takes the top from its floorplan to GDS
and views with four changes:

- the final partition abstract in place of the clock stage's, which the macros
  check of S11 had failed in 11 items,
- a strip of rows 2.16 um wide between the partition column's keep-out and the
  core's east edge, so that the 556 buffers on nets that meet only a partition
  pin stay, next to both pins (1,230 port buffers, none taken out),
- the grid of run IR9 and its feed points (2,387 a rail),
- the ECO stage's extraction in a session of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - TF3 (record R14)
     - TF4
   * - die
     - 330.5 x 591.8 um
     - 334.8 x 591.8 um
   * - starting / final utilization (scripts/utilization.py)
     - 26.4% / not measured
     - 25.8% / 27.2%
   * - clock stage: setup at SS, hold at FF (ps)
     - +0.9, -3.0
     - +4.4, -8.2 (5 endpoints)
   * - hold buffers
     - 4,813
     - 5,642 (5.79% of cell area)
   * - global route
     - 1,507,933 um, 0 overflow, 1.2 min
     - 1,558,330 um, 0 overflow, 9.2 min
   * - router markers after round 0
     - 14,378 (51 min)
     - 15,823 (60 min)
   * - extracted setup at SS (ps, endpoints)
     - -80.2 (269)
     - -143.8 (607)
   * - extracted hold at SS / FF (ps, endpoints at FF)
     - -29.9 / -34.1 (522)
     - -54.8 / -63.5 (958)
   * - SLVT share (scripts/cell_mix.py)
     - 1.6% of 54,726
     - 1.8% of 56,003

The grid took 37% of M6's and 35% of M7's routing resources from the global
router, which then took 9.2 minutes in place of 1.2, and the router left 427 shorts
on M6 against 151. Extracted timing is worse than TF3's. The worst setup path
is again a gate enable in the send unit (``u_send.g_port[2].u_high_gate``)
spread over five placement buffers of 106 to 177 ps each
(``runs/excerpts/tf4_carbon_txe_setup_worst.txt``), and the worst hold paths
are descriptor inputs and scan inputs at FF. Nothing is repaired after the
route, since the ECO stage is off. We have not separated how much of the loss
comes from the routed partition's views and how much from the grid.

Clock tree of TF4, run K5
-------------------------

``make check-clocks`` on F4's and TF4's final files with their SPEF::

    core_clk    SS         760.4  590.0   399.4  100.0   5574 MISS
    core_clk    FF         518.4  590.0   277.0  100.0   5574 MISS
      core_clk SS: first u_payload.fill_data[437]_reg/CLK 361.1, last u_port1/core_clk (last inside) 760.4

TF3 read 692.6 ps and 258.8 ps. The top's clock stage balances its registers
against the partition view's core_clk latency, and the final view gives a
clock tree path of only 151.4 to 199.5 ps at SS, while the partition's own
flops sit 309.3 to 517.0 ps behind its pin with its SPEF. So the top's
registers arrive about 250 ps early. The clock stage's own figure ("registers
minus partition flops -19.2 ps at SS") rests on the view. Why the view's
latency stops short was not examined. The partition's clock gates, which
drive their flops directly, are the first suspect. Scheduled sinks miss their
offsets in 557 cases of a sink at one corner, against 495 in TF3.

Full sign-off of TF4, run S14
-----------------------------

Run S14 is the full ``signoff run signoff/carbon_txe.toml -j 14`` on TF4's
files, alone on the machine. Lock, size, design, structure, bench, equiv,
coverage, rtl, gatesim and mutants passed. Then the drc check ran the deck's
408 windows, and the kernel ended the command's own process::

    Out of memory: Killed process 8918 (python3) total-vm:51531148kB, anon-rss:45183552kB

The 112 windows that had finished held 162,043 markers, 54,317 of them
V5.M6.AUX.2 and 52,667 V6.M7.AUX.2 (a via on a strap wider than the minimum),
so the denser M6 and M7 straps multiply the markers. Whether those two
classes are among a stock block's was not checked. Runs S8 and S9 on TF2's
files had ended the same way beside a partition route. The item stands as a
``tool:`` row in ``signoff/pending``, since the check cannot finish on this
machine, and no check of our own stands in for it yet. Run S15 takes power,
ir, macros, electrical, routing and lvs on the same files without drc.

Layout checks of TF4, run S15
-----------------------------

Run S15 is ``signoff run signoff/carbon_txe.toml --only
power,ir,macros,electrical,routing,lvs -j 14`` on TF4's files. Its results so
far:

- macros passes all 15 of its own items, since the top is now built from the
  final partition abstract (11 differences in S11).
- lvs finds 772 shorts (717 in S11), one of them VDD to VSS, and 0 opens. No
  shape of the database is missing from the GDS any more (16 in S11).
- electrical: the port buffer item passes (555 ports without a buffer in
  S11), and 162 pins at SS exceed the 320 ps slew limit, up to 536.3 ps.
- ir and routing had not reported when this record was written.

What was not run
----------------

The top's scan flush and flat timing were not run on TF4's files, and run S15
had not ended when this record was written. The flush of
TF3's netlists (run K4, 12,223 s of simulation in Icarus) passes all 21 chains.
