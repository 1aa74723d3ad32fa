R25 Layout rules over the whole die
===================================

The GDS of both levels at commit 51c004f, built from a clean checkout, breaks
rules of the kit that sign-off's drc check did not show:

* partition: M4.AUX.3 (M4 may not bend) at (103.904, 78.576) and
  (104.008, 78.576) um;
* top: M1.S.1 (M1 edges closer than 18 nm) at (45.100, 550.971) and
  (88.659, 360.550) um, M2.S.1 at (3.950, 450.243) um, M2.S.6 (M2
  corner-to-corner spacing under 20 nm) at (115.335, 442.323) and
  (135.639, 328.455) um, and M3.W.1 (an M3 wire under 18 nm wide) at
  (169.391, 283.245) um, and probably more.

Sign-off's drc check runs the flow's KLayout deck on a sample of 10 um
windows when a die has more than 36 of them: 45 of the partition's 225 and
415 of the top's 2,074. ``--seed`` draws other windows. The deck also drops
some markers at short edges. Its spacing rules for M1 to M3 keep a marker only
when it touches no edge of the other length class::

   m2.space(18.nm).polygons.not_interacting(m2.edges.with_length(0..36.nm)).output("M2.S.1", ...)
   m2.space(25.nm).polygons.not_interacting(m2.edges.with_length(36.nm..100.mm)).output("M2.S.2", ...)

so a line end (18 nm wide) that comes too close to the side of a long wire is
reported by neither rule. Both are faults of the command as it serves a large
die, and no setting of ours changes them.

Partition: the router's last short
----------------------------------

The partition's bend is the short that run F11 left (record R24): the router
had stopped after round 15, as ``ROUTE_ROUNDS_txe_port`` told it, with one
marker::

   violation type: Short
   	srcs: net:_017203_ net:VDD
   	bbox = (103.9040, 78.5760) - (104.0080, 78.5820) on Layer M4

The M4 jog of that short is the bend. The router's own default is 64 rounds,
and it ends at the first clean round, so the partition now gets all of them
(commit 304897b). Run F12 repeated F11's inputs at 8 threads. The markers
followed F11 round by round, and the first stubborn-tiles round after 15
cleared the short::

   [INFO DRT-0195] Start 15th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   detail_route: txe_port 0 router violations

.. list-table::
   :header-rows: 1

   * - partition
     - F11 (router stopped after round 15)
     - F12 (64 rounds allowed)
   * - router markers after rounds 0, 11, 13 and 15
     - 69,320; 51; 1; 1
     - 69,320; 51; 1; 1
   * - router markers at the end
     - 1 (short to VDD on M4)
     - 0 after round 16
   * - route time at 8 threads
     - 1 h 16 min
     - 2 h 31 min, beside a top run of 6 threads
   * - wire length, vias
     - 
     - 720,405 um, 1,237,134
   * - extracted setup at SS before / after the ECO (E22, E23)
     - -93.8 (336) / +0.7 ps
     - -93.8 (336) / +0.7 ps, 162 swaps
   * - extracted hold at FF before / after the ECO
     - -12.7 (168) / -4.6 (16) ps
     - -12.7 (168) / -4.6 (16) ps

The rest of the flow, the ECO stage and the abstract are unchanged from F11.
``runs/txe_port_final.png`` is F12's GDS.

A measure over the whole die
----------------------------

``scripts/metal_gaps.py`` reads the GDS with KLayout and, on the merged
shapes of each routing layer over the whole die, marks every pair of edges
closer than the kit's smallest spacing and every width under its smallest
width (18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7), whatever
the edges' lengths, and every wire on M4 to M7 that is not a rectangle. It
stands in for the windows that sign-off does not read and for the markers that
the deck drops. It is not a copy of the deck, and it judges no other rule.
``make checks`` runs it on both levels' GDS, and again on a copy with an M2
line end 12 nm from a long M2 edge, an M3 wire 12 nm wide and an M4 wire with
a jog added beside the die, which must fail.

Run K27 on F12's GDS::

   metal_gaps: build/txe_port/7_final.gds, die 147.7 x 144.7 um, 4 threads, 206 s
   metal_gaps: FIGURE metal_gap_markers 0
   metal_gaps: PASS

and on its bad case::

   metal_gaps: M2 gaps 1
   metal_gaps:   at (2.109, -1.976) um
   metal_gaps: M3 widths 1
   metal_gaps:   at (2.606, -1.800) um
   metal_gaps: M4 bends 1
   metal_gaps:   at (3.350, -1.976) um
   metal_gaps: FAIL 3 markers; places in build/checks/metal_gaps_txe_port_bad.txt

Sign-off on F12
---------------

Run S41 (``signoff run signoff/txe_port.toml --only drc --seed 5``, a folder
of its own) draws the windows that held F11's bend, and passes on F12::

   PASS  drc          3 of 3 items passed, 737 s
           note: the deck ran on 45 of the die's 225 windows; --seed draws others
           note: 29001 markers lie in 10 rules that stock blocks break too, and are not judged

Run S40 (``signoff run signoff/txe_port.toml --record -j 4``) read the pending
list before the rows of the short were removed, so its routing and lvs
checks fail only on those rows (``nothing fails under the pending row
txe_port:lvs: remove the row``). Run S42 (``--only routing,lvs``, its own
folder) on the list without them::

   PASS  lvs          7 of 7 items passed, 296 s
   PASS  routing      6 of 6 items passed, 884 s

Of S40's checks that had ended when this record was written, lock, design,
size, structure, placement, grid, equiv, crossings, electrical, parasitics,
corners, bench, coverage, constrained, exceptions, sdc, power, rtl, ir, drc
(on the default draw of windows, 5,098 s) and gatesim pass, and slack and clocks stay open with F11's figures (hold -4.6 ps at FF
on 16 scan links, clock-pin slew 90.0 ps at TT on 24 pins). Its mutants
and levels checks were still running, and its verdict is
not known.

The top
-------

The top was not laid out to GDS in this record, so neither its faults above
nor the measure on its whole die has a figure from this commit. The top's
router stops after round 0 (``ROUTE_ROUNDS_carbon_txe``), and every place
named above lies in the top's own area (x below 185 um), where TF10's route
had left 22,654 router markers after that round, most on M2 (end-of-line
keep-out, shorts and end-of-line spacing) and 1,375 metal spacing markers on
M3 (run S33, record R21). By reasoning, the faults are the router's leftovers:
a via's M1 landing beside a neighbouring pin and M2 and M3 wires that later
rounds would move. This was not checked against the router's report, since no
top route of this commit exists on this machine.

Giving the top's router more rounds is the mend that the partition's case
points to. Its later rounds took about 80 minutes each at 6 threads (run TD3),
and it has not been tried. Run TF17 took the top of commit 51c004f on views
of F12's clock stage (a separate folder) through placement and its clock
stage, and its global route was still in its extra overflow rounds after 32
(about 7 minutes a round at the end), as TF16's was after 28. It was stopped,
so the global route of the final RTL has not ended in any run, and the top's
route with more rounds could not start in this session. The top's drc rows in
``signoff/pending`` stay open with these faults listed.

Not run
-------

The measure has not run on any top GDS. Sign-off's drc check was not run on
the top in this record. The top's stages from synthesis to its clock stage
were started again on F12's final views in the build folder (run TF18) so
that a later run can go on from them.
