R20 Defects found in verification, and the partition laid out again
=================================================================

Verification against the documents found six RTL defects, each with a failing
case from legal input at the pins, and one eased check in the bench. A probe
of the mutant survivors found a seventh, a recall race. This record gives each
cause and mend, the tests that now catch them (runs B8, B9 and B7), the models
and project checks run on the mended RTL (runs M3, K16, K17, S26 and S28), and
the partition's new layout on it (runs F7, E14 and K18). The top was not laid
out on the mended RTL. Runs TV1 and TV2 placed it on views written from F7's
global route in a scratch folder, as an estimate.

The eased check
---------------

The MAC monitor passed a committed frame that ended with ``err`` whenever its
case record carried an underrun flag, so the payload-bank stall section of
``fill_early`` passed while committed frames were cut. The flag is gone from
the case record, the reference model and the generator, and the monitor now
fails every committed frame that ends with ``err`` unless a core reset cut it
(a port reset cuts a frame without ``eop``). On the RTL before the mends the
section fails at once, with the frames of ports 1 and 3 cut after 73 of 256
beats.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - defect
     - cause
     - mend
   * - Fills on one payload bank cut a frame on the MAC
     - ``txe_send`` never granted a bank that the fill's pin register held, so
       a send waited as long as fills kept coming on its bank, and after about
       16 cycles the port FIFO ran dry inside the frame
     - A fill that meets a send or an older held fill waits in a queue of
       eight in arrival order. A fill takes its bank unless a send lost that
       bank in the last cycle. Notice and credit follow the bank write
   * - Snoops to one port's lines stop other ports
     - A snoop bumps a shared way for any tag of its set, and the partitions
       marked every line of the way stale. Lines that another port had placed
       in the shared way were recalled and made stale again before their
       refetch returned
     - The broadcast carries the snooped tag (``vw_tag``). A line is marked
       stale only when its own tag matches, and the other lines of the way
       take the way's new version, so no version can wrap unseen
   * - A snoop stream on one version bank holds every port to 83%
     - ``txe_issue`` offered only the head of one request queue, and a head
       whose bank the snoop held waited four cycles with every request
       behind it
     - ``txe_issue`` offers one request a cycle, chosen a cycle ahead among
       the recall and the four ports' queue heads, passing over a bank that
       the snoop has held for three cycles. Each request counts its losses to
       the snoop while it waits and is urgent at four, as before
   * - Counters cleared again and again in a ring reset
     - The ring reset reloaded the ring's clear toggle from the core's copy,
       while the core's copy followed the toggle, so a difference circulated
       for as long as the reset was held
     - The toggle has no reset and changes only on a CONTROL write. The
       core's copy follows it in every cycle, core reset included, and a
       clear is raised only out of core reset
   * - Port reset used as data in the partition
     - ``txe_reset_sync`` cleared both flops when its input fell, so the
       port's flush and everything it feeds saw the fall between edges
     - Both flops of every ``txe_reset_sync`` are plain flops. Assertion and
       release pass through both, so every flop of a domain sees a reset at
       one edge, and the pins react from the third edge after the fall
   * - Core reset used as data in the framer
     - The same synchronizer drove the framer's closing-beat select
     - The same mend

Tests
-----

Each case runs in one of the twelve existing bench runs, so that the bench
stays within its limit. Run B8 is the bench of commit 5781e3b on the RTL
before the mends (commit 0ec72fd), where every new section fails for the
reported reason:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - defect
     - bench section
     - B8, RTL before the mends
   * - payload bank, lost frame
     - ``fill_early`` section 4, fills of three ports' held reads on the bank
       of port 0's line 2 from its first beat, then 12 and 12 on two banks
     - ``port 0: frame 142 ended with err at beat 25 of 96 without a core
       reset``
   * - payload bank, head line
     - ``latency`` section 4, 16 fills on the head line's bank behind its
       completing fill
     - ``frame 1320 first beat left 4.507 ns after the fill bound of 10 core
       and 8 port cycles``
   * - shared way
     - ``recall_frame`` section 6, 128 undecided port-0 lines snooped in a
       quarter of the cycles while ports 2 and 3 stream
     - ``port 2: MAC valid in 0 of 938 port cycles of the window, below 99%``
   * - snoop stream on one bank
     - ``refcount`` section 9, a snoop every cycle to one version bank
     - ports at 79, 80, 78 and 84% of their cycles
   * - counter clear, power-up
     - ``ring_reset`` section 1, ring clock stopped through the core reset
     - ``fetch 0 plus recall 0 counts differ from 84 link reads``
   * - counter clear, ring reset
     - ``ring_reset`` section 5, ring reset 6 and 12 ns after the CONTROL
       write
     - ``ring read gave 0000, expected 0018``

The two reset defects cannot show in a zero-delay simulation at the pins, and
the bench may not reach inside the design. ``tests/reset_edge_tb.sv`` (target
``check-reset-edge``) does: it drops each reset at five offsets inside cycles
of every clock that it reaches, 70 drops in traffic, and fails any change of a
synchronized reset, or of a signal that one drives as data, that is not at a
rising edge of its own clock. Two more runs hold the fall from one group of
flops for one edge, which is the split that the asynchronous assertion allowed.
Its bad case builds it against a copy of the old synchronizer
(``tests/cases/txe_reset_sync_async.sv``)::

   reset_edge: RESULT fail 949 changes off a clock edge, 0 MAC stream errors and 0 quiet synchronizers in 70 drops
   reset_edge: RESULT fail flush split with the fall held from one group, 1 MAC stream errors
   reset_edge: RESULT fail framer split with the fall held from one group, 1 MAC stream errors

On the old synchronizer the flush split applied five commits to new
descriptors (``frames of 12 20 beats after the flush, expected one frame of
20 beats``), and the framer split ended a frame without ``err`` after 54 of 96
beats. On the mended RTL (run K17, commit 3240510) all three pass::

   reset_edge: RESULT pass 70 drops, and every synchronized reset and its data loads changed only at an edge of their clock
   reset_edge: RESULT pass flush split with the fall held from one group, 0 MAC stream errors
   reset_edge: RESULT pass framer split with the fall held from one group, 0 MAC stream errors

The synchronizer's new assertion moves every reset's effect at the pins two
edges later: outputs are low from the third edge of their clock after the
fall, or the fourth in the synchronizer's setup window. The bench's reset
checks now start at the fifth sampled edge. Releases are unchanged.

A recall race
-------------

While the survivors of the mutant draw were examined (run S27), a probe found
one more defect. The recall scan copies an entry in one cycle and launches
its recall in the next from that copy. When the walker retired the copied
entry in between (an aborted, filled, stale one-line frame whose abort came
in the cycle of the scan's fetch), the recall went out for a free entry, and
a new line that had taken the slot saw its read tag reused while the recall's
read was outstanding. The ``abort`` run's section 8 sweeps the abort over
three core cycles behind a snoop, and on the RTL before the fix::

   BENCH FAIL 14312.500 ns: read tag 000 reused while its read is outstanding
   BENCH FAIL 14582.500 ns: read tag 003 reused while its read is outstanding
   BENCH FAIL 14856.500 ns: read tag 000 reused while its read is outstanding
   BENCH FAIL 15125.500 ns: read tag 001 reused while its read is outstanding

The line table now drops the copy when the walker retires the fetched entry in
the cycle of its read (commit 1167631), and all twelve runs pass. The
partition's layout F7 was started before this fix, so it lacks that one flop
input and a 7-bit compare.

Mutant survivors
----------------

The first draw on the mended RTL (run S26) caught 26 of 30 and 17 of 20.
Two new ``abort`` sections catch mutants 24 (a free entry's valid flag stuck
at 1, which a frame search starting on every free entry exposes) and 90 (the
decision register stuck above entry 101, which 144 stored decisions on every
port expose), giving 27 of 30 and 18 of 20 (run S27), and the same on the final RTL of
this record (run S28, commit 3240510). Survivors 1, 8, 11, 98 and 107 are
explained in the README. Mutant 98 reached a not-known entry only
through the recall race above.

Models and checks
-----------------

The message model's version write now carries the snooped address, and only
that address's lines in a bumped way are marked stale. The pipeline model's
broadcast carries the tag, and other lines of the way take the new version.
Both pass (run M3: message 111 s, message_frames 35 s, pipeline 118 s). The
pipeline model's two lines never share a way, so the version rule for other
tags rests on reasoning and on the bench's shared-way section, not on a model.
The four-state reset check needed one change: Icarus rejects the new send
unit's arbitration only once the first rejected files are translated, so the
script now translates until Icarus takes the design. It passes (run K16) and
its bad case fails.

The flow's constraint check stopped the partition's first placement on the
mended RTL with 13 unconstrained endpoints::

   global_place: unconstrained endpoint u_core_reset.stage1_reg/D
   global_place: unconstrained endpoint vw_tag_q[0]_reg/D
   global_place: 0 constraints match nothing, 13 unconstrained endpoints, 0 illegal macros, 0 supply faults

The raw resets now end on the D pins of plain flops, so each gets a zero input
delay on ``core_clk`` under its existing one-period maximum delay, and
``vw_tag`` joined the west input budget (commit c0607f7).

The partition laid out again, run F7
------------------------------------

Run F7 built the partition from synthesis to GDS at commit c0607f7, with the
flow and settings of F6, at 8 threads. Its RTL has every mend except the
recall race's fix (commit 1167631, one more input of a flop and a 7-bit
compare in the line table). The tag compare and version update add 128 9-bit
compares and 12-bit load selects.

.. list-table::
   :header-rows: 1

   * - partition
     - F6 (RTL before the mends)
     - F7 (mended RTL)
   * - cells at synthesis
     - 69,642
     - 75,076 (17,709 flops)
   * - cell area at synthesis
     - 10,239.8 um2
     - 10,792.9 um2
   * - die
     - 142.7 x 142.6 um
     - 147.3 x 144.7 um
   * - setup / hold at FF, global route
     - -33.5 / -2.0 ps
     - -39.3 / -12.9 ps
   * - router markers after rounds 0, 3 and 15
     - 72,722, 7,097 and 181
     - 71,453, 6,817 and 73
   * - extracted setup, SS hold, FF hold (endpoints)
     - -120.3 (190), +10.6, -6.1 (27)
     - -126.4 (365), -6.4 (5), -24.0 (196)
   * - after the flavour-swap ECO (run E14)
     - +0.1, +10.6, -4.3 (3), run E12 in a separate folder
     - +0.3 (0), -0.0 (1), -14.9 (50), 394 swaps
   * - final utilization, SLVT, hold buffers
     - 67.2%, 0.0%, 2.78%
     - 66.7%, 0.3% of 84,949 cells, 2.41% (4,597)

The route took 1 hour 51 minutes against 3 hours 5 minutes for F6, and the
markers fell every round::

   71453 27388 25947 6817 3032 1959 1232 998 673 492 364 228 150 139 101 73

The ECO stage's own lines::

   eco: txe_port routed: slow setup -126.4 ps (365), slow hold -6.4 ps (5), fast hold -24.0 ps (196)
   eco: 87348 cells, none added or resized, 188 flavour swaps after the setup repair
   eco: 394 flavour swaps on 6_2_route.odb
   eco: txe_port after the ECO: slow setup 0.3 ps (0), slow hold -0.0 ps (1), fast hold -14.9 ps (50)

FF hold after the ECO is worse than on F6's route, with 50 endpoints left at
up to -14.9 ps. A timing session on the ECO's database and SPEF at FF found
the twelve worst all on scan inputs. The worst runs from
``u_line_table.g_entry[61].line[14]_reg`` through one RVT hold buffer to
``g_entry[123].line[26]_reg/SI``, with the launch clock at 177.1 ps and the
capture clock at 251.3 ps. The buffer is already of the slowest flavour the
flow uses, so the flavour-swap ECO cannot mend these. The other 38 endpoints
were not examined. On F7's final files the
project's utilization and cell-mix checks pass, and the scan flush passes on
all four chains in 1,768 s of simulation (run K18). Sign-off's slack, electrical and clocks checks ran on F7's final files in a
separate folder (run S29). Setup passes at every corner, clocks pass, and
every electrical item passes, so the electrical pending row, which held F6's
slew misses, is removed. Hold misses by 14.9 ps at FF on 46 endpoints, 3.1 ps
at TT on 3 and 0.04 ps at SS on 1, in both modes::

   fail hold/func/FF: -0.01487 ns (at least 0), u_line_table.g_entry[61].line[14]_reg/QN to u_line_table.g_entry[123].line[26]_reg/SI; 46 of 38276 endpoints miss, by 0.22 ns in all
   PASS  clocks       16 of 16 items passed, 824 s

The rest of the partition's sign-off was not run on F7's files. Run F8
built the partition again on the final RTL, with the recall race's fix
(commit 1167631), and its route ends with 25 router markers after round 15::

   72943 27737 25088 5849 2740 1344 873 673 537 376 243 132 84 47 25 25

Its ECO, finish and sign-off had not run when this record was written.

The top on early views, run TV1
-------------------------------

The top cannot be laid out before the partition's final views exist. To see
the mended top's timing early, run TV1 wrote the partition's views from F7's
global route (``flow/abstract.tcl`` in a scratch checkout) and took the top
through global route on them. It is an estimate: the views carry placement
parasitics and F7's tree before routing, and the figures of TV1 and TV2 are
not the top's.

.. list-table::
   :header-rows: 1

   * - top
     - TF9 (RTL before the mends)
     - TV1 (mended RTL, early views)
   * - cells at synthesis
     - 41,160
     - 49,382 (10,810 flops)
   * - die
     - 337.2 x 600.5 um
     - 341.8 x 609.1 um
   * - setup at SS, global route
     - -88.3 ps
     - -182.7 ps
   * - hold at SS / FF, global route
     - -7.3 / -16.3 ps
     - -24.1 / -38.7 ps

The fill queue adds about 4,200 flops. The worst setup paths now run from the fill
queue's ``held_any`` flop through the fill-or-send choice and the send's bank
grant to the address pins of the payload macros, whose clocks are scheduled
early::

   Startpoint: u_payload.held_any_reg
   Endpoint: u_payload.g_bank[0].u_low.u_macro
     70.48  602.22 v u_payload.held_any_reg/QN (SDFHx1_ASAP7_75t_L)
    125.44 1416.76 v place26694/Y (BUFx16f_ASAP7_75t_SL)
    129.93 1546.69 v u_payload.g_bank[0].u_low.u_macro/addr_in[5] (fakeram7_256x256)
            -182.75   slack (VIOLATED)

The data path takes 945 ps, of which about 255 ps are the last two wire
stages to the macro, since each bank's low and high macros sit in the north
and south rows. The choice and the grant take nine gate levels and eight
buffers. Commit 3240510 takes both sides' bank choice from one-hot bank registers
(the fill's pin and head banks, and each port's head bank) and gives the
wide fill data select a one-hot source of its own, so ``held_any`` no longer
drives 512 select inputs on the way to the addresses. The bench's figures are
unchanged. Run TV2 repeated TV1 on the same views with it:

.. list-table::
   :header-rows: 1

   * - top, early views
     - TV1 (afc2129)
     - TV2 (3240510)
   * - core_clk setup at placement
     - -66.0 ps (4 endpoints)
     - -10.9 ps (1)
   * - setup at SS, global route
     - -182.7 ps
     - -87.7 ps
   * - hold at SS / FF, global route
     - -24.1 / -38.7 ps
     - -7.7 / -23.8 ps

TV2's worst path is the one that led TF9 (``u_send.granted_bank[0]_reg`` to
``u_send.g_port[0].high_half[12]_reg``), and TF9 had -88.3 ps at global route
on the RTL before the mends. The top still has to be laid out on the final
views of the partition.
