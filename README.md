# Carbon-TXE

Carbon-TXE is the speculative-prefetch transmit engine of a 4 x 100 GbE
coherent-attach NIC. It reads the 64-byte lines of transmit descriptors over the
coherent link before the scheduler commits them, keeps them coherent against
snoop invalidates with a version table, and streams committed frames in
descriptor order to four MACs. It is built in ASAP7 at a 1.0 GHz core clock as
one shared top (`carbon_txe`, with eight 256x256 payload SRAMs and eight
128x64 version-table register files) and one hardened port partition
(`txe_port`) placed four times.

![carbon_txe final GDS of run TF20 on the final RTL, routed to the router's 64th round (M2 to M7): payload rows north and south, the spine's signal wires on M7 between them, four square partitions in the east column, and M6 and M7 supply straps every 2.7 um over the whole die](runs/carbon_txe_route.png)

The design is not signed off. The RTL was mended for six defects that
verification found and one race that a probe found (record R20), then for two
more (record R22), for four that broke the fill-to-FIFO bound (records R23
and R24), and for two in the payload bank's turns (record R26): a frame
already on the MAC was cut when fills and other ports' fresh sends crowded its
bank, and a head line lost both its own and its second line's bank cycle to
two other ports' fresh sends. Each has a test that fails before its mend.

Both levels were laid out again on the mended RTL (record R26). The
partition, whose RTL the mends do not change, was rebuilt from a clean
checkout (run F13) and repeats run F12: its route is clean after round 16,
the whole-die metal measure finds no marker (run K28), and its full sign-off
run S44 ends SIGNOFF OPEN with 23 checks passing, drc, lvs, routing and
gate-level simulation among them. Hold (-4.6 ps at FF on 16 scan links),
clock-pin slew (90.0 ps at TT on 24 pins) and the general mutant bar (25 of 30
against 26) stay open there.

The top on the RTL of commit 9fd991f with F13's views (run TF20) meets setup
after placement (+10.3 ps), reads -73.1 ps after its clock stage and
-264.2 ps at SS at its global route, from the held fills' pick to a payload
macro's write data as in run TF15. Its router, now allowed 64 rounds, went
from 27,894 markers after round 0 to 6 after round 31 and ended with those 6,
all bent M5 shapes of the clock trunk's wide wire (open). The flavour-swap
ECO brought extracted setup from -200.8 to -62.3 ps at SS, and hold stays at
-40.7 ps at FF (open). TF20 wrote the top's GDS and views, so it is the top's
first finished layout on the final RTL; the table's other top figures still
come from TF10, of commit 882dd19, which lacks every mend from commit db3955c
on. The top's sign-off has not run in full on TF20's files (record R26). What
is open is listed in `signoff/pending`.

## Targets and results

Run names refer to `runs/index.rst` and its records. Bench, coverage and
mutant figures of run B24 rest on the final RTL (record R26). The partition's
layout figures come from run F13, its sign-off run S44 and its checks K28
and K29, on the final RTL, and from F11's checks K25 where the row says so. The top's layout figures come from run TF10 with its ECO stage E18,
its partial sign-off runs S32 and S33, its checks K20 and the flat checks K21
across TF10 and F8 (record R21), all on the RTL before the mends of records
R22 to R24 and R26, and from run TF20 on the final RTL where the row names it.
Model figures of run M3 rest on the RTL of record R20, and the four-state and
reset-edge checks ran on the final RTL (run K29).

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup at SS | 1.0 GHz | partition +0.7 ps in sign-off after the flavour-swap ECO (-93.8 ps extracted before it); top (TF10) -14.2 ps on 4 endpoints in sign-off after its ECO (-109.9 ps before), with the partition timed by F8's views; flat across both levels -39.3 ps on TF10's and F8's files; top on the final RTL +10.3 ps after placement, -264.2 ps at global route, -200.8 ps extracted on its route and -62.3 ps on 57 endpoints after the flavour-swap ECO (TF20, open) | S44, F13, S32, E18, K21, TF20 |
| port clock setup at SS | 781.25 MHz | passes in the partition's sign-off on F13's files; +244.9 ps flat on TF10's and F8's files | S44, K21 |
| ring_clk setup at SS, placed | 200 MHz | +602.6 ps | P3 |
| hold at SS and FF | closed | partition passes at SS and misses by 0.6 ps at TT and 4.6 ps at FF on 2 and 16 scan links into line-table flops (open); top (TF10) -27.7 ps at SS on the descriptor inputs, -36.2 ps at TT and -48.0 ps at FF on 170 endpoints, worst the scan input of u_port3; flat -1.4 ps at SS and -32.4 ps at FF (open); top on the final RTL after its ECO -38.2 ps at SS, -34.2 ps at TT and -40.7 ps at FF on 320 endpoints (TF20, open) | S44, S32, K21, TF20 |
| fill rate | one fill a core cycle | 100% in the workload; 480 fills in 480 cycles while frames are sent | workload, fill_early, B24 |
| snoop rate | one invalidate a core cycle | 100% | workload, B24 |
| port rate, minimum of four ports | 128 bits a port cycle | 98% (locked goal 100, open); every port at least 99% under a snoop stream on one version bank, beside another port's snooped lines, with a line that shares set and tag with a snooped line, and beside an idle port's head fills | workload, refcount, recall_frame, latency, B24 |
| fill to FIFO | 10 core cycles | the combined fill-to-MAC bound holds with 560 ps margin on an idle port, also with three ports streaming, with their own fills landing, with the link filling in every cycle, where head fills and sends of two ports meet on one payload bank, and where a head line and its second line meet two other ports' fresh sends: worst head line 19.68 ns over 286 head-fill frames against 20.24 ns; four ports' head fills on one bank in four cycles in a row miss by arithmetic (21.18 ns, open); no committed frame is cut, also under a fill stream that over-subscribes the frame's bank (24 trials) | latency, fill_early, B24 |
| FIFO to pins | 8 port cycles | 6 to 7 on an idle port, from the core edge that writes a line's second FIFO word to the port edge that launches its last beat; more under load (open) | latency, B4 |
| SLVT share | at most 35% | partition 0.3% of 83,349 cells, top (TF10) 3.2% of 66,498 (scripts/cell_mix.py) | K29, K20 |
| hold buffers | under 10% of cell area | partition 3,948 buffers, 2.05%; top (TF10) 6,021, 4.61% (scripts/cell_mix.py) | K29, K20 |
| starting utilization | top 52%, partitions 58% | partition 58.0%, final 67.1%; top (TF10) 26.7%, final 28.4%, on the square partition (open) | K29, K20 |
| outline | about 1.25:1 | top 341.9 x 609.1 um, 0.56:1, on the square partition (open) | K20 |
| channels between partitions | at most 12 um | 8.64 um | P3 |
| layers | partitions M1-M5, top M1-M7 | set in the flow, checked on the placed partition in CI | P3, CI |
| static IR drop | 2% top, 1% partition | partition 0.20% on VDD and 0.18% on VSS in sign-off's ir check; top (TF10) 2.05% on VDD at a version-table bank, with the kit's macro power, and VSS passing (open) | S44, S33 |
| core_clk insertion and skew | 590 ps, 100 ps | partition alone 407.7 / 241.2 ps and 88.5 / 61.5 ps at SS / FF; top flat (TF10 and F8) 657.9 / 445.5 ps and 166.2 / 125.8 ps, the latest sinks inside u_port1 (open) | K25, K21 |
| port clock insertion and skew | 350 ps, 80 ps | partition alone 187.4 ps and 19.4 ps at SS; flat 137.8 ps and 8.5 ps at SS on TF10's and F8's files | K25, K21 |
| scheduled offsets | within 15 ps at SS and FF | 511 misses of a sink at one corner on TF10's final files, payload macros from -7.9 to +4.9 ps against -28 ps at SS (open) | K21 |
| scan chains | every chain flushed | 4 partition chains pass on F11's netlist in 1,266 s; the top's 21 chains were last flushed on TF5's netlist | K25, K11 |
| equivalence, structure, clock crossings | sign-off logic groups pass | pass on the partition's F13 files and on the top's TF10 files | S44, S33 |
| gate-level simulation, netlist against RTL | sign-off gatesim and rtl pass | partition passes both on F13's netlists, run inside the top's RTL on the final RTL; the top's synthesized netlist on the RTL of record R24 passed gate-level simulation (twelve runs, four starts each), not run on the final RTL; the top's final netlist against RTL passes on TF10's, and gate-level simulation of a final top netlist was last run on TF9's, before the mends | S44, S39, S33, S24 |
| layout rules | the kit's rules, no class beyond a stock block's | partition passes sign-off's drc on its default windows, routing and lvs on F13, and the whole-die measure (0 markers); the top's GDS on the final RTL has 2 bent M5 shapes on its clock trunk by the whole-die measure, where its router left 6 markers, and no gap or width fault (open); sign-off's drc has not run on it | S44, K28, TF20, K30 |
| four-state reset | no control output unknown after reset | pass, 1,829 samples over 400 core cycles on the final RTL; the bad case fails | K29 |
| reset edges | every flop of a clock sees a reset at one edge | pass on the final RTL, 70 drops of every reset in traffic and two forced splits; the bad case (the old synchronizer) fails | K29 |
| cells | about 24,000 a partition, 19,000 top | 73,347 a partition (67,214 without buffers and ties, against sign-off's 72,000), 58,306 top at synthesis on the final RTL (52,940 without buffers and ties, against 57,000) | F13, S44, TF20 |
| coverage | 90% of lines and branches | 99.6% of lines and 99.8% of branches at the top, the framer's underrun branch not reached; 98.9% and 99.4% in the partition | B24, S44 |
| mutants | 26 of 30 and 14 of 20 | top's draw 26 of 30, 18 of 20; partition's draw 25 of 30 (open, survivors judged unobservable by reasoning) and 17 of 20 | B24, S44 |

## Build and test

The project needs the installed tools `signoff` (the sign-off command, which
judges every level), `yosys` (with `read_slang`), `verilator`, `openroad`,
`sta`, `klayout` and `rumur`, and the ASAP7 platform of the OpenROAD flow under
`$FLOW_HOME`. `build/` is a scratch folder; every result is rebuilt from the
committed files.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off lock, design, bench, coverage and mutant groups at the top, the partition through global placement with its constraint, macro and supply checks, the early sign-off of both levels, and the floorplan target check |
| `make bench` | sign-off lock, design and bench groups (twelve bench runs) |
| `make model` | the two Murphi protocol models (rumur), outside CI |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make place-txe_port`, `make place-carbon_txe` | the flow through placement; each stage saves a database under `build/LEVEL/` and reruns only when its inputs' content changes |
| `make scan-LEVEL`, `cts-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `hold-LEVEL`, `final-LEVEL` | the later stages: scan stitching, clock trees, global route, detailed route (stopped after round `ROUTE_ROUNDS_LEVEL`), the ECO stage on extracted parasitics, the hold stage, fill and GDS |
| `make power-sources` | writes the top's IR feed points (supply bumps on a 40 um grid, each fed every 1 um along the M7 straps under its 10 um pad) into `signoff/carbon_txe.toml`; the block is generated and says so, and `make check-power-sources` holds it to the top's grid |
| `make abstract-txe_port`, `make handoff` | the partition's final LEF, Liberty (SS, TT, FF, one session a corner) and SPEF, which the top's flow, hand-off and the top's sign-off read; the hand-off set of both levels; needs the final databases |
| `make checks` | the project's own checks: four-state reset in Icarus, reset edges in Verilator (every synchronized reset and its data loads change only at an edge of their clock), utilization, SLVT and hold-buffer share, flat timing in sta, clock insertion, skew and schedule, the scan flush, and metal gaps, widths and bends over each level's whole GDS, each with a bad case that must fail |
| `make signoff` | every level from the RTL to GDS, `signoff run` at the partition and then the top, and `make checks`; its steps were run on a new machine as separate targets, side by side (record R12) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our own models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, scan swap, floorplan, power grid, placement, scan stitching, clock tree, routing, fill, stream and abstract stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review table |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Status

The RTL is complete at full size. It was frozen at commit 4b669ed, changed at
commit 74d4366 for the line table's indexed reads (record R17), and changed
again for defects that verification found, each with a failing case from
legal input at the pins (record R20):

* Fills that kept one payload bank busy starved a frame already on the MAC,
  which then ended with `err` and was lost.
* A snoop to one line of a shared version-table way made every line of that
  way stale, so another port's lines there were recalled without end.
* A snoop stream on one version-table bank held the single issue queue behind
  its head, and every port fell to about 83% of line rate.
* The counter clear circulated between the ring and core domains while a ring
  reset was held, and cleared the counters again and again.
* The port reset's and the core reset's asynchronous assertion reached flops
  as data (the port's flush, the framer's closing beat), so flops of one clock
  could take it at different edges.

Two more were mended at commit db3955c (record R22):

* A line of another address with the set and tag of a snooped line was marked
  stale by every snoop to that line, so its port stopped. The version
  broadcast now carries the snooped line (set and line[39:10]).
* A fill that yielded its payload bank to a send lost a write cycle, so a fill
  stream fell behind the link's credits (480 fills in 528 cycles in the
  bench). Held fills are now written oldest first among those whose bank is
  free.

Two that broke the fill-to-FIFO bound on an idle port were mended at commits
e80ed16 and 2b6533d (record R23):

* While the link filled in every cycle, fills held after yielding their bank
  to a send were never drained, and a head line's fill waited behind them. The
  fill on the pins is now written beside the oldest held fill when their banks
  and ports differ.
* A head line's send waited for other ports' sends on its payload bank, round
  robin. A request for a line written in the last five cycles, and the port's
  next request within three cycles, now goes ahead of other sends and of fills
  on its bank.

Two more cases of the same causes were mended at commits fe42536 and f609994
(record R24):

* A head fill on a free bank waited one cycle for each older held fill of its
  own port, because the fill notice came with the write. Every fill is now
  noticed from the pin register, written or held, and a send request waits
  only for held fills of its own slot.
* Two fresh sends, or a head fill and a fresh send, met on one payload bank
  and one head line lost a cycle that it did not have. A frame of two or more
  lines now starts on the MAC on its third FIFO word, which gives the head line
  one spare core cycle.

Two more were mended at commit cb10685, with the timing changes of commits
38cbb2f and 9fd991f (record R26):

* A send that lost its payload bank to a fill held its claim for one cycle
  only, so a stream of fills and other ports' fresh sends on one bank kept a
  frame already on the MAC from its next line until its FIFO ran dry, and the
  frame ended with `err` (9 of 24 trials of `fill_early` section 7). Such a
  send is now owed the bank until it is granted, and fills yield to it.
* Fresh sends of one bank were taken round robin, so a head line could lose
  its own and its second line's bank cycle to two other ports and leave
  20.667 ns after its fill (`latency` section 9). Fresh sends now go earliest
  deadline first. Four ports' head fills on one bank in four cycles in a row
  still make one line a cycle late, by arithmetic (open).

Commits b3c0120, 56b1a43 and e775112 change the payload and send units for
the top's timing only (record R24), and the bench passes with the same figures.

The line table's set, way and version fields now load through clock gates of
their own instead of hold multiplexers (commit e5ffe82), which brings the
partition from 72,318 to 67,055 logic cells at synthesis with the same
function.

Each has a bench section or, for the two reset cases, a project check
(`make check-reset-edge`) that fails on the RTL before the mend and passes
after it, and the MAC monitor again fails every committed frame that ends
with `err` unless a reset cut it. The bench passes all twelve runs, and
coverage and both of the top's mutant bars are met on the final RTL (run B24).
Shorter quiet spells and settles between sections took the twelve runs from
about 42 s to about 32 s together in run B11. The three new sections of record
R23 add about 3 s by their cycle counts (8%), and on the loaded machine of this
record the twelve runs took 66 to 76 s together. Section 8 of record R24 adds
1.2% more cycles, and the twelve runs took 54 to 76 s in runs B21 to B23 on a
loaded machine. The two sections of record R26 add about 4,800 cycles to
`fill_early` and 3,900 to `latency`, and the twelve runs took 64 s in run B24,
so the 40 s that the sign-off command's guide asks for is not met.

The partition has been laid out again on the final RTL (run F11, record R24).
Its router stopped after round 15 with one short, a scan link against a VDD
strap on M4, whose jog also broke the kit's rule that M4 may not bend. Given
the router's 64 rounds, the same inputs route clean after round 16 (run F12,
record R25). The flavour-swap ECO meets setup at SS (+0.7 ps from -93.8 ps,
runs E22 and E23). The full sign-off run on F11 (S38) passes 20 checks, among
them size (67,214 cells against 72,000), drc, ir, power, equiv, gatesim, rtl
and coverage, and on F12 sign-off's routing and lvs (run S42) and drc with
seed 5 (run S41) pass as well. S38 fails the mutant bar with 25 of
30 general mutants against 26 (the five survivors were judged unobservable at
the pins by reasoning), and leaves slack (hold -4.6 ps at FF on 16 scan links)
and clocks (clock-pin slew 90.0 ps at TT on 24 pins) open. Delay buffers for
hold did not route clean among the kept wires (runs E15 and E21), so that hold
stage is off. Run F13 rebuilt the partition from a clean checkout on a new
machine, with the same result as F12, and its full sign-off run S44 on the
final RTL ends SIGNOFF OPEN with the same three open checks (record R26).

Sign-off's drc check runs the flow's KLayout deck on a sample of 10 um
windows once a die holds more than 36 of them, and the deck drops spacing
markers that touch an edge of 36 nm or less, so a line end too close to a
wire is reported by no rule (record R25). The GDS of commit 51c004f broke the
kit's rules where the check did not look: the partition's short was an M4
bend, and the top's one-round route left M1 and M2 spacing, M2
corner-to-corner and M3 width faults. `scripts/metal_gaps.py`, part of
`make checks`, therefore measures every gap and width below the kit's minimum
on M1 to M7 and every bend on M4 to M7 over the whole die. It finds no marker
on F12's and F13's GDS (runs K27 and K28), and on TF20's top GDS it finds
only the two M5 bends of the clock trunk that the router left (run K30). Its
make target failed on every input until commit 67dfae8, because the shell's
exit status was lost in the rule template (record R26).

Before run TF20 the top had not been laid out to GDS on RTL with the mends. Run TF13 on F10's
views read -351.1 ps at its global route, where one select flop drove the
write data multiplexers of both payload rows, 600 um apart (record R23). The
selects are now kept per macro and per row, each held fill loads its two
halves through gates of their own, and the send unit's held-fill marks reach
the bank grant from one flop (record R24). Run TF15 on F11's views meets setup
after placement (+10.3 ps) and reads -62.0 ps after its clock stage and
-266.6 ps at its global route at SS, from the held fills' pick through their
multiplexers to a north payload macro's write data. Synthesis had merged the
low row's copy of the pick into the pick in the middle of the die, which is
now kept apart. Run TF16 on that change read -50.6 ps after its clock stage,
from the send unit's bank grant to a payload macro's address, and was stopped
in its global route's overflow rounds (record R24). Run TF20 on the final RTL and F13's views (record R26) meets setup after
placement (+10.3 ps), reads -73.1 ps after its clock stage, from the send
unit's grant to a payload macro's address, and -264.2 ps at its global route,
again from the held fills' pick to a north payload macro's write data. Its
global route ends with no overflow at the adjustment of 0.15 that the
partition uses, where the platform's 0.25 overflowed at the payload macros'
pin edges (runs TG1 and TG2). Allowed 64 rounds, its router ends with 6
markers, bent M5 shapes on the clock trunk, and the ECO, fill and GDS follow
(record R26). The top's sign-off figures in the table are still those of run
TF10, built on F8's views and
the RTL of commit 882dd19, whose router stops after the first round with
22,654 markers. Its flavour-swap ECO brought setup from -109.9 to -14.2 ps,
and sign-off's timing group (run S32) leaves hold -48.0 ps at FF on 170
endpoints and 114 pins over the slew limit at SS. Its logic group passes, and
the routing and lvs checks find 2,020 and 1,031 shorts on the dirty route (run
S33). Its drc check and gate-level simulation have not run on TF10's files.
Only `SIGNOFF PASS` counts as signed off, and the design is not signed off.

The partition's detailed route was long the blocking item. At the
specification's 58% start it is 67.3% full once its clock stage, port buffers,
3,437 clock gates and 4,117 hold buffers are in, on four signal layers (run
F10). On the one-hot reads it stopped with 27,220 router markers after four
rounds (run F3, record R14), and 36% of F3's markers lay on the 1,350 nets of
the read selects. On the indexed reads it stopped with 4,144 after round 3
(run F5, record R17), and with fifteen rounds it ends with 181 (run F6, record
R18), the last rounds taking 10 to 17 minutes each. On the mended RTL it ends
with 73 after fifteen rounds in 1 hour 51 minutes (run F7, record R20), and on
the RTL of record R21 with 25 in 1 hour 32 minutes (run F8), with 221 on F9,
with none after thirteen rounds on the RTL of record R23 (run F10), and with
one short after fifteen rounds in 1 hour 16 minutes on the final RTL (run F11).
Allowed the router's 64 rounds, the same inputs route clean after round 16 in
2 hours 31 minutes (run F12, record R25). The flow stops the router after
round `ROUTE_ROUNDS_LEVEL` (`flow/settings.mk`), 63 at both levels since
record R26, and fill, GDS, the views and sign-off run on that route. Gates that drove groups of 20 registers
over up to 67 um gave 222 ps of clock-pin slew at TT (run S21). Groups of at
most 12 within 20 um and larger gates pass sign-off's clocks check (run S23)
and bring the partition's skew to 89.7 ps at SS (run K14). They also raise the
partition's workload power from 17.89 to 25.78 mW, 14.20 mW of it clock power
(runs S21 and S23), which was not examined further.

Until commit 755fe06 the ECO stage wrote the database that it had extracted,
and extraction drops the router's patches, so both levels' final files carried
tens of thousands of minimum-area violations that the router had already
fixed (39,799 at the top in run S12, 19,506 in the partition). The stage now
extracts a copy in a session of its own. On the partition's same route the
deck's violations fell from 14,609 to 766 and the routing check's from 74,553
to 26,942 (run S13). The top's grid was rebuilt after its static drop of
9.17% (run S11): M6 and M7 straps every 2.7 um and bumps fed along each strap
under their pads gave 1.84% in a scratch analysis on TF3's placement and
power (runs IR1 to IR9). The kit's macro views draw more than the
specification's figures (about 5.5 mW in sign-off's power report against 3 mW
for a version-table bank),
and sign-off's check uses them. In run S14 the kernel ended sign-off's drc check on the top at 43.1 GiB of
47 GiB. The top's empty rows then held 2,637,534 one- and two-site fillers, and
the finish stage now puts ten-site decaps in the middle of wide gaps first
(902,350 components in place of 2,711,208, run TF5). The drc check on TF5's
files ran to its end in the full run S20 and finds 1,610 violations beyond a
stock block's, in 26 rules led by M4 and V4 to V6 spacing (record R17). In
run S19 the kernel ended the command's own process at 29.3 GB during the ir
check, so the top's sign-off needs the machine nearly to itself.

The ECO stage broke the partition's route in run E3 (its incremental global
route rerouted 11,332 of 26,937 changed nets, and the detailed route crashed).
A full global route ahead of the repair now gives every changed net a guide,
but the detailed route of the changes among the kept wires still fails: on
the top's dirty route it grew past 272,668 markers (run TV1, record R12), on
F5's route it stopped with DRT-1231 (run E4), which the stage now answers by
removing the wires around the pin and routing again, and on F6's route it was
ended by the out-of-memory killer in its first round beside a sign-off run
(run E5, record R18), and with 228 changed nets it still held 8,217 markers
after four rounds (run E7, record R19). The stage therefore repairs by
threshold flavour swaps only, which keep every wire, and is on for both
levels (`ECO_LEVELS`). A hold stage after it (`flow/eco_hold.tcl`) adds delay
buffers where swaps cannot help. On F8's route its 158 buffers and their
re-route grew to 4,859 markers in the first round, and the router stopped four
times with DRT-1231 at scan enable pins beside the new buffers (run E15,
record R21). The stage now also re-routes those neighbours, which has not
run, and `HOLD_ECO_LEVELS` is empty, so it only reports hold at SS, TT and FF.
Until commit
a903947 the timing views of both levels were written without wire parasitics,
so the partition's view gave core_clk 151 to 199 ps of clock tree path against
242 to 450 ps on its wires, and the top balanced its registers to that. On the
corrected views the final top's flat core_clk skew fell from 399.4 to 211.1 ps
at SS (runs K5 and K8), most of it the partition's own, and scheduled sinks
miss their offsets by more than 15 ps in 429 cases of a sink at one corner.
The square partition makes the top 0.56:1 and leaves its core 26.7% full
(run K20). CI took 1,331 s on the last landing, over its 20-minute
aim, and the partition's global placement, its longest step, fell from 14 to 9
minutes with the smaller partition (runs F9 and F10). On the indexed reads the partition's global placement ends its
routability rounds after the first, which took 3.6 minutes on the old RTL
(runs P1 and G1), and `make -j3 ci` in a clean checkout took 1,171 s without
the package installation (run CI1).
Every known miss stands in `signoff/pending` with
its figure, and `doc/design_review.rst` lists every review finding with its
state.

The four-state reset check runs in Icarus, which rejects a few SystemVerilog
constructs of the issue, version-table and send units. Those modules are
simulated from Yosys's plain Verilog of them, and the script lists the
rejected lines on every run.

In the top's draw on the final RTL (run B24) general mutants 0, 2, 9 and 12 and
control mutants 97 and 105 survive, 26 of 30 and 18 of 20 caught. All but
mutant 9 are the mutations that survived as 0, 1, 8, 98 and 107 in run B10,
renumbered by the new RTL. Mutant 0 marks a snooped line stale even when its recorded
version equals the broadcast one. That cannot happen with the documented
latencies: a line's recorded version includes a snoop only if its issue or
recall wrote the bank after that snoop, and its result then reaches the line
table no earlier than the snoop's broadcast is compared, where a recall result
clears the mark (reasoning only, not proved by a tool). Mutant 2 changes which
payload bank the first line of a waiting split prefers, which the interface
leaves free (read tags and timing differ, every checked figure is the same).
Mutant 12 writes a free entry's allocation fields half a cycle early behind
its valid flag. Mutant 97 changes an entry's known flag on a recall result,
which reached an entry that is not known only through the recall race that
the same probe found and that is now mended (record R20), and mutant 105
leaves one flop out of reset that the reset recomputes from cleared state on
its second edge. A scratch bench that hashed every top-level output on both
edges of every clock over all twelve runs saw no difference for the same
mutations in run B10. Mutants 0, 2, 12, 97 and 105 are the survivors 0, 2,
12, 97 and 106 of runs B17, B22 and B23. Mutant 9 is new with the send unit's
head order (record R26): it drops the order terms of fresh lines noticed one
to three cycles before their request, which the line table never raises
before four cycles, so by reasoning no input reaches them (not proved by a
tool). In run B13 control mutant 98 also survived: it inverts
the fresh-slot compare of one port for the slot written in the cycle before,
so that port's requests go first after any fill of its own. The latency run's
section 7, with each port in turn idle beside three ports whose own fills land
while they send, catches it for every port (record R23).

The protocol models (`make model`) are described in the specification, section
Models. They run outside CI.

The partition's draw on the final RTL (run S36) catches 25 of 30 general
mutants, one short of the bar, and 17 of 20 control mutants. The draw moved
with the line table's clock gates (27 of 30 and 18 of 20 on F9, run S35). The
general survivors were judged unobservable at the pins by reasoning, and none
was proved. Mutant 0 also loads set and way from a recall result, which looks
up the way that its line still references. Mutant 11 holds one entry's first
flag at 1, which the framer reads only outside a frame, where no mid-frame
line arrives now that frames are not cut. Mutant 14 holds one bit of an
entry's version, which only feeds the version-inequality term of the top's
survivor 0. Mutant 19 lets the descriptor queue take a seventeenth announce,
which needs an announce without a credit. Mutant 28 compares the last
broadcast again in every cycle, which changes no entry that its first compare
did not. The version field is therefore read by no output at all (pending row
`line_table_version_unused`). In the partition's draw on the one-hot reads mutants 0, 9, 19, 91 and 105
survived. A scratch bench that traced every top-level output on both edges of
every clock, over all twelve runs from all-ones and all-zeros starts, saw no
difference for any of them (record R11). On the indexed reads
(run S21) the same mutations survive as mutants 0, 9, 17 and 91, and the
command proves mutant 105 (on the head copy's valid flag) equivalent.
The scratch trace was not repeated on the new RTL.
