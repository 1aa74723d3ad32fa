R21 The mended partition finished, and the top laid out on it
=============================================================

Run F8 took the partition on the final RTL (commit 1167631 and later, with
the recall race's fix) through its ECO stage, fill and views, and sign-off ran
on it whole (run S30). A new hold stage after the ECO stage was tried on F8's
route and did not route clean (run E15), so it is off. The top was laid out
on F8's views (run TF10).

The partition, run F8
---------------------

F8 used the flow and settings of F7 at 8 threads. Its route ended with 25
router markers after round 15, in 1 hour 32 minutes::

   72943 27737 25088 5849 2740 1344 873 673 537 376 243 132 84 47 25 25

Six of the 25 are shorts, five of them between a signal and a supply net
(three on M4, two on M3) and one between two signals on M2. Thirteen are metal spacing on M3 and M4, and six are
end-of-line and cut spacing rules on M2 and V3.

.. list-table::
   :header-rows: 1

   * - partition
     - F7 (without the race fix)
     - F8 (final RTL)
   * - cells and cell area at synthesis
     - 75,076, 10,792.9 um2
     - 75,153, 10,804.3 um2
   * - setup at SS, hold at FF, global route
     - -39.3, -12.9 ps
     - -28.3, -1.7 ps
   * - clock-stage hold buffers
     - 4,597
     - 4,421
   * - router markers after round 15, time
     - 73, 1 h 51 min
     - 25, 1 h 32 min
   * - extracted setup, SS hold, FF hold (endpoints)
     - -126.4 (365), -6.4 (5), -24.0 (196)
     - -97.9 (408), -8.8 (2), -9.8 (18)
   * - after the flavour-swap ECO
     - +0.3 (0), -0.0 (1), -14.9 (50), run E14
     - +0.4 (0), -0.8 (1), -9.8 (4), run E17
   * - final utilization, SLVT, hold buffers
     - 66.7%, 0.3%, 2.41%
     - 66.9%, 0.2% of 85,062 cells, 2.31% (run K19)

The ECO stage's own lines (run E17)::

   eco: txe_port routed: slow setup -97.9 ps (408), slow hold -8.8 ps (2), fast hold -9.8 ps (18)
   eco: hold pass 1, 28 cells, 15 slower
   eco: 87461 cells, none added or resized, 15 flavour swaps after the setup repair
   eco: txe_port after the ECO: slow setup 0.4 ps (0), slow hold -0.8 ps (1), fast hold -9.8 ps (4)

The swap list holds 134 cells. The hold stage, which now follows the ECO
stage, also reports TT: ``typical hold -5.6 ps (1)``.

A hold stage, run E15
---------------------

Swaps cannot mend a hold path that already runs through the slowest flavour,
and F7's worst were scan links of that kind. ``flow/eco_hold.tcl`` puts
BUFx2 RVT delay buffers in front of each endpoint under 4 ps of hold slack at
SS, TT or FF, legalises only them, removes the wires of the changed nets and
routes them again among the kept wires. On F8's ECO database it found 157
endpoints and added 158 buffers. Three script faults stopped the first tries
before routing (``insert_buffer`` ignores ``-net`` and renames the buffer when
it has one load pin, and ``tee`` did not substitute the round count). The
route then stopped at once with::

   [ERROR DRT-1231] Pin u_line_table.g_entry\[113\].line\[12\]_reg/SE does not have access point

The stage answers DRT-1231 by removing the wires of every net on that cell
and routing again. The router then stopped on the scan enable pins of
``g_entry[22].slot[7]_reg``, ``g_entry[93].line[37]_reg`` and
``g_entry[99].line[5]_reg`` in turn, each a neighbour of a new buffer in the
same line-table entry. The last attempt reached round 5 with 4,859, 2,409,
2,754, 2,585, 2,531 and 2,510 markers, far slower than the first route's
fall, and the stage gave up after its fourth attempt. A padding of one site
around the new buffers did not prevent it.

The stage now also removes the wires of every cell within two sites of a new
buffer before the route. That version has not run, and ``HOLD_ECO_LEVELS`` is
empty, so the stage only reports hold at the three corners and passes the ECO
stage's database on.

Views for the top
-----------------

The top's flow started on views written from F8's ECO database while the hold
stage was being tried. The views written later from F8's final database have
the same LEF, TT and FF Liberty. The SS Liberty differs only in the order of
two timing groups of one pin (``write_timing_model`` wrote them in the other
order in the other session), so the build keeps the first file.

Partition sign-off, run S30
---------------------------

The full run on F8's final files (``signoff run signoff/txe_port.toml -j 6``,
43 minutes beside the top's detailed route) ends::

   SIGNOFF FAIL txe_port (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack

Every logic, function and electrical group passes, and so do clocks, ir and
power (26.8 mW). What is left comes from the router's 25 markers and from
hold on four scan inputs:

.. list-table::
   :header-rows: 1

   * - check
     - S23 (F6, RTL before the mends)
     - S30 (F8, final RTL)
   * - routing: rule violations, shorts
     - 181, 41
     - 22, 6
   * - drc beyond a stock block's
     - 2
     - 11 (8 M4 spacing, 3 M4 bends, at the router's M4 shorts)
   * - lvs shorts
     - 24
     - 3 (two with a supply net)
   * - setup at SS
     - -120.4 ps (189)
     - -0.48 ps (1, ``sr_ready`` to ``sr_valid_reg/D``)
   * - hold at SS, TT, FF
     - passes, passes, -6.1 ps (27)
     - -0.8 ps (1), -5.6 ps (1), -9.8 ps (4)

The worst hold path is ``fn_slot_q[5]_reg/QN`` to the scan input of
``u_line_table.g_entry[12].line[33]_reg``, in both modes. The ECO stage's own
timing read setup +0.4 ps where sign-off reads -0.48 ps on an input path.
The record check failed because the layout's figures had moved since S23
(cells 75,153 against 69,642, die 21,327 against 20,339 um2, setup slack) and
six bench figures were new. Run S31 repeated the run with ``--record``, which wrote the new figures to
``runs/signoff.csv``. It gives the same items and ends::

   SIGNOFF OPEN txe_port (not signed off): 22 passed; open: routing, drc, lvs, slack

The top, run TF10
-----------------

TF10 took the top from synthesis to GDS at commit 882dd19 on F8's views, with
the flavour-swap ECO stage now on for the top (run E18). The router stops
after round 0, as before. The first detailed route was ended by the kernel's
out-of-memory killer at 70% of round 0, when sign-off's power check of S30 ran
beside it. Run alone next to the checks, round 0 took 28 minutes at 8 threads
and peaked at 30.9 GB.

.. list-table::
   :header-rows: 1

   * - top
     - TF9 (RTL before the mends)
     - TF10 (mended RTL)
   * - cells and cell area at synthesis
     - 41,160
     - 49,209 (10,843 flops), 6,748.9 um2
   * - die, starting and final utilization
     - 337.2 x 600.5 um, 25.4%, 26.8%
     - 341.9 x 609.1 um, 26.7%, 28.4% (run K20)
   * - setup and hold at SS, placed
     - 
     - -14.4 and -8.9 ps
   * - clock-stage hold buffers
     - 5,137
     - 6,021
   * - setup at SS, hold at SS and FF, global route
     - 
     - -120.0, -11.7 and -31.4 ps, no overflow
   * - router markers after round 0
     - 16,323
     - 22,654
   * - extracted setup, SS hold, FF hold (endpoints)
     - 
     - -109.9 (487), -26.2 (26), -52.5 (455)
   * - after the flavour-swap ECO (run E18)
     - not repaired
     - -14.2 (4), -26.2 (19), -50.2 (188); TT hold -37.8 (32); 1,234 swaps
   * - SLVT, hold buffers
     - 2.3%, 5.23%
     - 3.2% of 66,498 cells, 4.61% (run K20)

M2 holds most of the markers (6,999 end-of-line keep-out, 1,455 shorts and
1,171 end-of-line spacing), as on TF9.

After the ECO the worst setup path runs from the port 3 high-half gate's
enable register ``u_send.g_port[3].u_high_gate.enable_reg`` to
``u_send.g_port[3].beat[173]_reg`` (-14.2 ps), and the next ones from
``u_send.granted_bank[6]_reg`` to the same beat register's bank (-0.2 ps).
The worst FF hold path is the scan input of the fourth partition,
``scan_in[12]`` to ``u_port3/scan_in[0]``, at -50.2 ps. F8's FF view asks
for 139.1 ps of hold at that pin, which feeds the first flop of a chain
(``is_version_q[2]_reg``), and the top's path through one port buffer
arrives 50.2 ps too early. Next come the descriptor
inputs ``dsc_data[115]`` to ``dsc_data[119]`` into
``u_desc_intake.record_bytes_m1`` (-31.5 ps at FF, -26.2 ps at SS), where the
clock-stage hold buffers were sized on placement parasitics. The hold stage
that would add buffers for these is off (run E15).

Top sign-off, run S32
---------------------

Sign-off's timing group ran on TF10's final files with its own output folder
(``--only timing``, 23 minutes beside S31). The rest of the top's run was left
for later, because its drc check alone took most of S24's two hours and
needs the machine nearly to itself::

   SIGNOFF PARTIAL carbon_txe (not signed off): 5 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - item
     - S24 (TF9, no top ECO)
     - S32 (TF10, after the flavour-swap ECO)
   * - setup at SS
     - -115.6 ps (435)
     - -14.2 ps (4), ``u_send.g_port[3].u_high_gate.enable_reg`` to ``beat[173]_reg``
   * - hold at SS, TT, FF
     - -40.4, -27.2, -26.9 ps
     - -27.7 (8), -36.2 (18), -48.0 ps (170)
   * - slew over 320 ps at SS, TT, FF
     - 168, 40, 28 pins
     - 114, 56, 46 pins, worst 563.7 ps at SS
   * - clock-pin slew at TT
     - 107.1 ps on 23 pins
     - 80.6 ps on 11 pins (ring_clk leaves)
   * - core_clk port skew
     - 56.1 ps at FF on 24 registers
     - 51.9 ps at SS on 1 register

Constraints, exceptions, corners, parasitics and the SDC check pass. The top
is timed by the partition's views, so paths inside the partitions are left to
S30 and to flat timing.

Run S33 then took the top's logic and layout groups, lvs and levels on the
same files in another folder (``--only logic,layout,lvs,levels``). Size,
equivalence, netlist against RTL, structure, crossings, placement, grid,
macros and power pass. The lvs check traces 1,031 shorts in the GDS, one of
them VDD to VSS, from the router's single round (751 on TF9's files). The ir
check reads 2.05% of drop on VDD (14.4 mV at the version-table bank
``u_vtab.g_bank[4]``) against the top's 2%, and passes on VSS. The routing check finds 17,479 rule
violations and 2,020 shorts (12,158 and 1,372 on TF9's), led by end-of-line
keep-out on M2, with no net open, and levels fails on the partition's run.
The run took 97 minutes and ends::

   SIGNOFF PARTIAL carbon_txe (not signed off): 9 passed; open: routing, ir, lvs, levels

Project checks, runs K19 to K21
-------------------------------

On F8's final files the partition passes utilization (58.0% at the start,
66.9% final), cell mix (SLVT 0.2% of 85,062 cells, hold buffers 2.31%), its
clock check (core_clk 384.6 / 218.9 ps of insertion and 93.6 / 56.8 ps of
skew at SS / FF, port_clk 132.7 ps and 8.5 ps at SS) and the scan flush of
all four chains (2,089 s of simulation). At the top, cell mix passes (SLVT
3.2%, hold buffers 4.61%), and utilization fails as listed (26.7% at the
start, 0.56:1). The bad cases of utilization, cell mix and the scan flush
(chain 1 cut at position 2,922) failed as they must. The cell-mix check now counts the hold stage's buffers (``eco_hold*``)
with the clock stage's.

Flat timing on TF10's and F8's netlists and SPEF (run K21)::

   flat_timing: FAIL worst setup -39.3 ps (core_clk, func, SS), worst hold -32.4 ps (core_clk, func, FF)

.. list-table::
   :header-rows: 1

   * - flat, core_clk
     - K15 (TF9 and F6)
     - K21 (TF10 and F8)
   * - setup at SS, func (TNS)
     - -120.3 ps (-37,321)
     - -39.3 ps (-4,134.9)
   * - hold at SS and FF, func
     - -15.4, -50.5 ps
     - -1.4, -32.4 ps
   * - hold at FF, shift
     - -50.5 ps
     - -30.3 ps
   * - ring_clk hold at FF
     - -8.1 ps
     - -8.3 ps
   * - insertion at SS / FF
     - 600.5 / 409.8 ps
     - 657.9 / 445.5 ps
   * - skew at SS / FF
     - 159.9 / 122.2 ps
     - 166.2 / 125.8 ps
   * - schedule misses
     - 351
     - 511

The latest core_clk sinks are inside ``u_port1`` (657.9 ps at SS) and the
earliest are the payload's pin registers (491.7 ps). The worst flat paths
were not examined, and 150 drivers were left without parasitics in each
session, as in K15. Both bad cases failed as they must. The top's scan flush
(10,018 s on TF5's netlist) was not run on TF10's.

What was not run
----------------

- The top's drc check and its function group (gate-level simulation of the
  final netlist) on TF10's files.
- The hold stage with the neighbours' re-route.
- An ECO for the partition's last 25 router markers.
