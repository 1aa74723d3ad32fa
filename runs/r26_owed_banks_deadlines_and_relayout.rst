R26 Owed payload banks, fresh sends by deadline, and both levels laid out again
================================================================================

Two faults of the payload bank's turns were found with legal input at the
pins on the RTL of commit fa4a9ff. In the first, a frame already on the MAC
was cut: its next line's send lost bank 0 in turn to held fills and to other
ports' fresh sends until the port FIFO ran dry, and the frame ended with an
``eop`` and ``err`` beat after its first two lines. In the second, a head line
lost its own bank cycle and its second line's bank cycle to two other ports'
fresh sends and missed the fill-to-MAC bound. Both are mended in the send unit
(commits cb10685 to 9fd991f), and both levels were laid out again on the
mended RTL, the partition to GDS and the top as far as this record says.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - defect
     - cause
     - mend
   * - A frame on the MAC is cut while fills and fresh sends crowd its bank
     - A send that lost its bank to a fill had the first claim for one cycle
       only (``send_lost``). When another port's fresh send took that cycle,
       no fill had taken the bank, the claim lapsed, and the next fill took
       the cycle after. Nothing bounded the wait while both kept coming
     - A head request that loses its bank to a fill is owed the bank until it
       is granted (``head_owed``). Owed requests go after fresh ones and
       before fills, so a send waits for a fill once at most, and fresh sends
       need written fills, so they dry up while an owed request holds the
       fills back
   * - A head line loses two bank cycles to two other ports' fresh sends
     - Fresh requests of one bank were taken round robin, whatever the age
       of the fills that made them fresh, and the Fill to MAC path leaves a
       head line one spare core cycle for its own send and its second line's
       send together
     - Fresh requests are served earliest deadline first, the lower port on a
       tie. A fresh line is due six cycles after its notice and a second line
       two cycles after the line it follows. Each request keeps its due time
       as a count of the cycles left, and the order of the four heads is
       decided when a head is loaded and kept in six flops

The payload buffer lost its ``send_lost`` flop. A fill takes its bank unless
a fresh or an owed request wants it, and the next pick avoids the banks of
owed requests and of requests that lose to a fill in the current cycle. The
specification (Units, Fill to MAC, Send and issue rates) and the interface
(Fills and credits, and the rows for a fill and a send and for two ports'
sends on one payload bank) describe the four classes.

Four ports whose head fills reach one bank in four cycles in a row, with
their second lines on that bank too, still need eight reads in seven cycles,
so one line is read a cycle late and its head line leaves by 21.18 ns in the
worst phase. This follows from the Fill to MAC arithmetic, no test reaches
it, and it stays open (pending row ``fill_to_fifo_bank_conflict``).

Tests
-----

``fill_early`` section 7 builds the first fault: ports 1 to 3 each hold
one-line frames on bank 0, a turn stream fills them in turn whenever the link
holds a credit, and port 0's four-line frame, whose third line is on bank 0,
gets its completing fill after a set count of the stream's fills. The link
model steers the stream and the slipped fill with two new knobs, and the
bench checks the planned banks and the gap of every trial. ``latency``
section 9 builds the second: ports 0, 2 and 3 each send a two-line frame
whose lines meet on banks 2 and 3, with port 3's head fill two cycles before
port 0's and port 2's three cycles after it, at 40 ps steps of the port
clocks' phase.

.. list-table::
   :header-rows: 1

   * - section
     - commit fa4a9ff
     - commit 9fd991f (run B24)
   * - fill_early section 7
     - 9 of 24 trials cut port 0's frame (third-line fill after 6 to 15
       stream fills), ``port 0: frame 274 ended with err at beat 9``
     - 0 of 24
   * - latency section 9
     - 16 of 48 rounds over 20.24 ns, the latest 20.667 ns; in sign-off's
       run the error limit stops it after 24 rounds
     - 0 of 144 head lines over, the latest 19.680 ns
   * - fill-to-MAC margin, latency run
     - 613 ps over 142 head-fill frames (run B23, without section 9)
     - 560 ps over 286
   * - fill stream, fill_early run
     - 480 fills in 480 cycles
     - 480 fills in 480 cycles

The link model's prompt-credit check expected a kept fill's credit two
cycles after the fill whenever the fill in the cycle before was on another
bank. With owed banks, a fill may take its bank from the sends of up to four
ports, which then go ahead of a later fill on that bank one after another,
and the check failed in the latency run on the mended RTL
(``kept fill of port 1 slot 49 on payload bank 1 gave no credit two cycles
later``). It now excuses a fill on the same bank in any of the four cycles
before. A payload buffer that yields every sixteenth fill write still fails
it. It judged 93 of the latency run's 1,920 kept fills, so it is a weak check
of the credit timing.

Timing of the new logic
-----------------------

Run TF19 took the top through placement on views written from F13's clock
stage (a separate folder, 4 threads), to judge the new logic before the
partition was finished. At commit cb10685 the owed marks, taken after the
grant, reached the payload's next pick::

   Startpoint: u_send.head_blocked[3]_reg
   Endpoint: u_payload.pick_tag[6]_reg
         -97.07   slack (VIOLATED)

Commit 38cbb2f takes the claim from the owed flops and from the requests that
lose to a fill in the cycle, without the grant. Its placement left the send
unit's new flops at -25.9 ps (``head_due``, from a partition's ``sr_slot``)
and -25.6 ps (``head_before``, from the queue counts through the grant), and
a payload macro's chip enable at -30.4 ps. Commit 9fd991f forms each count's
next value ahead of its load select and the head order for each pair of
grants, selected by the grants last, and takes a bank's chip enable from its
fill offer and its send requests, which always make an access, ahead of the
grant. Run TF20, the top on F13's final views, meets setup after placement.

.. list-table::
   :header-rows: 1

   * - top after placement, SS
     - TF19 at cb10685
     - TF19 at 38cbb2f
     - TF20 at 9fd991f
   * - core_clk setup
     - -97.1 ps (78 endpoints)
     - -31.2 ps (177), worst a version-table release queue
     - +10.3 ps
   * - cells at synthesis (logic)
     - 57,769 (52,611)
     - not recorded
     - 58,306 (52,940)

The partition, laid out again
-----------------------------

The partition's RTL is unchanged by these mends, but the machine was new and
no earlier build was left, so run F13 rebuilt it from a clean checkout with
F12's inputs at 8 threads. It repeats F12 exactly: 73,347 cells, a clean
route after round 16 in 1 hour 18 minutes (F12 took 2 hours 31 minutes beside
a top run), 1,237,134 vias, and after the flavour-swap ECO setup +0.7 ps at SS
and hold -4.6 ps at FF on 16 scan links::

   eco_hold: txe_port after the ECO stage: slow setup 0.7 ps (0), slow hold 1.1 ps (0), typical hold -0.6 ps (2), fast hold -4.6 ps (16)

Run K28 measured F13's GDS over the whole die with ``make
check-metal-gaps-txe_port``::

   metal_gaps: build/txe_port/7_final.gds, die 147.7 x 144.7 um, 2 threads, 135 s
   metal_gaps: FIGURE metal_gap_markers 0
   metal_gaps: PASS

The first attempt showed that the make target could never pass: its template
wrote the shell's status variable with one level of escaping, make expanded
it twice, and the recipe ended in ``exit tatus``. Run K27 of record R25 had run
the script directly. Commit 67dfae8 escapes it for the template.

A make of the check with the default thread count also restarted the
partition's detailed route, since the route's stamp holds the thread count.
It was stopped before it wrote a database and the stamp was restored, but the
route log of F13 was overwritten, so the route figures above were read from
that log before, and it is not kept.

Run S43, the partition's full sign-off on F13's files, started before the
link model's change and read the old prompt-credit check against the mended
RTL, so its bench, coverage and gate-level simulation failed on that check
alone. Run S44 repeated it on commit 7dac53a::

   SIGNOFF OPEN txe_port (not signed off): 23 passed; open: mutants, slack, clocks; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - partition check
     - S40 (F12, record R25)
     - S44 (F13)
   * - drc, default windows
     - pass
     - pass, 45 of 225 windows, 29,586 markers in 10 rules that stock blocks break too
   * - routing, lvs, gatesim, equiv, rtl
     - pass (S42 for routing and lvs)
     - pass
   * - coverage
     - pass
     - 98.9% of lines, 99.4% of branches
   * - slack
     - hold -4.6 ps at FF (16)
     - hold -4.6 ps at FF (16), open
   * - clocks
     - slew 90.0 ps at TT (24 pins)
     - slew 90.0 ps at TT (24 pins), open
   * - mutants
     - not ended
     - 25 of 30 and 17 of 20, open
   * - verdict
     - not ended
     - SIGNOFF OPEN

The top
-------

Run TF20 took the top of commit 9fd991f on F13's final views from
synthesis in the build folder at 8 threads. Global route, at the adjustment
of 0.15 (commit e51d8e7), ended with no overflow in 7 minutes. The same
database of commit 51c004f (run TF17's clock stage) had overflowed by 632 at
the payload macros' pin edges after three rounds at the platform's 0.25 (run
TG1) and cleared in eleven extra rounds at 0.15 (run TG2), both in an earlier
session whose logs were not kept.

.. list-table::
   :header-rows: 1

   * - top, TF20
     - setup at SS
     - hold at FF
   * - placement
     - +10.3 ps
     - 
   * - clock stage
     - -73.1 ps (24 endpoints), the send unit's grant to a north payload
       macro's address
     - -23.7 ps
   * - global route
     - -264.2 ps, the held fills' pick to bank 3's low macro's write data
     - -33.0 ps

``runs/carbon_txe_place.png`` (``flow/picture.py``) is TF20's clock-stage
database: the payload rows north and south, the version-table banks in the
middle band, the four partitions in the east column, and the top's cells
between them.

The path at global route is TF15's (record R24): a pick select flop, its
buffers across the die, the write data multiplexer, and an AO21x1 of
384.7 ps on the wire to the macro::

   Startpoint: u_payload.pick_select_low[5]_reg
   Endpoint: u_payload.g_bank[3].u_low.u_macro
    384.74 1659.46 ^ _081644_/Y (AO21x1_ASAP7_75t_R)
           -264.21   slack (VIOLATED)

Detailed routing started on this guide, with timing not met, because the
route itself is what the layout rules ask for, the top had never been routed
past round 0, and the session's time allowed one route. Its rounds so far::

   [INFO DRT-0199]   Number of violations = 27894.
   [INFO DRT-0199]   Number of violations = 3593.
   [INFO DRT-0199]   Number of violations = 2098.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 22.
   ...
   [INFO DRT-0199]   Number of violations = 6.
   detail_route: carbon_txe 6 router violations

Rounds 0 and 1 took about 30 minutes each at 8 threads and the later rounds
mostly one to two minutes, and the 64 rounds took about 1 hour 50 minutes. From round 31
the same six markers stayed, all of them ``Rect Only`` on M5, on the clock
trunk's net at two jogs of its wide wire::

   violation type: Rect Only
   	srcs: net:core_clk_trunk_1_net
   	bbox = (111.4080, 315.3440) - (111.4320, 315.3710) on Layer M5

A bent M5 shape breaks the kit's rule that M5 may not bend, so the top's
route is not clean. By reasoning the jogs come from the trunk's non-default
wide rule meeting the M5 grid, which the router cannot straighten on its own;
this was not examined further. The route's 22,654 markers of TF10, on M2 and
M3 above all, are gone: with rounds beyond 0 the top's own area routes clean
but for these six.

The flavour-swap ECO then ran on the extracted route, and fill, GDS and the
top's views followed, so TF20 is the top's first finished layout on the
mended RTL::

   eco: carbon_txe routed: slow setup -200.8 ps (430), slow hold -57.2 ps (71), fast hold -59.8 ps (1020)
   eco: 2130 flavour swaps on 6_2_route.odb
   eco_hold: carbon_txe after the ECO stage: slow setup -62.3 ps (57), slow hold -38.2 ps (10), typical hold -34.2 ps (21), fast hold -40.7 ps (320)

The hold stage that adds delay buffers is off (``HOLD_ECO_LEVELS``), so setup
-62.3 ps at SS and hold -40.7 ps at FF stay open on the top's final files.

``runs/carbon_txe_route.png`` is TF20's GDS. Run K30 measured it over the
whole die::

   metal_gaps: build/carbon_txe/7_final.gds, die 342.3 x 609.1 um, 6 threads, 320 s
   metal_gaps: M5 bends 2
   metal_gaps:   at (111.420, 315.048) um
   metal_gaps:   at (165.612, 312.967) um

These are the router's six markers, and nothing else: the M1 and M2 spacing,
M2 corner and M3 width faults that the GDS of commit 51c004f held in the
top's own area (record R25) are gone with the router's later rounds. The two
bends stay open. Sign-off's timing group on TF20's files (run S45) was
started at the end of the session and had not ended when this was written;
sign-off's drc, lvs and routing checks have not run on TF20's files.

Not run
-------

Run K29 passed the four-state reset and reset-edge checks on the RTL of this
record, and the partition's utilization and cell mix on F13's files, each
with its bad case failing. Not run: the top's full sign-off, flat timing, the
top's clock check and scan flush, the top's synthesized netlist in
gate-level simulation, and the partition's clock check and scan flush on
F13's files, which repeat F11's and F12's. The four-port pile-up on one bank
is reasoned, not simulated.
