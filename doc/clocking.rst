Clocking
========

Carbon-TXE has six clocks. ``core_clk`` clocks the top and the core side of
every partition, each ``port_clkN`` the FIFO read side and framer of partition
``u_portN``, and ``ring_clk`` the ring node at the top. The trees are built by
``flow/cts.tcl`` after placement, from the scan-stitched database where it
exists, with clock wires estimated on M5. The partition trees and the top's
register tree use ``BUFx12`` in the flops' own LVT flavour, so that they track
each other across corners.

Trees as built
--------------

Partition
~~~~~~~~~

Every line-table entry, announce-queue entry and FIFO word has its own clock
gate, and synthesis spreads an entry's registers over most of the partition's
width. A gated tree below one gate then arrived up to 270 ps after the free
flops. Before the tree is built, each gate whose registers number more than 20
is therefore copied, one copy for each group of up to 20 registers sorted by
position, and each copy is placed at its group's centre. The copies share the
enable and test enable of the gate they come from. The partition's 161 gates
become 669.

Both clocks then get the stock tree, with sink clusters of up to 24 registers
within 40 um. The tree builder treats the gates as sinks with a latency of
their own and balances them against the free registers.

Top
~~~

The partitions' flops sit about 270 to 330 ps at SS behind their clock pins,
and the top's registers must meet them within the 100 ps skew limit while the
latest of both stays under 590 ps. The trunk to the partition pins is therefore
kept as short as the placement estimate allows, and the top's registers are
delayed to the partitions, not the other way round.

``core_clk`` runs as a designed trunk of ``BUFx16f`` buffers:

* one buffer at the west pin and one for every 110 um of spine up to the
  partition column, which is about where a stage's wire delay equals its
  buffer's,
* a spine buffer in front of the column at the mean height of the four
  partition pins,
* one buffer midway between each pair of partitions, which drives both pins,
  so that every partition is reached through the same stages and wire lengths.

Trunk nets carry a non-default rule of double width and spacing, so that the
router can put them on the upper layers at a lower resistance than the
placement estimate assumes.

The top's registers hang on one tap from the trunk stage nearest their centre.
Each send-beat clock gate (``u_send``) drives 256 registers, which lie far from
the gate. Their own tree put them up to 200 ps off the rest, so each gate is
copied once for every 32 registers, with the copy placed among them, as in the
partition. The register tree below the tap, the gated nets and ``ring_clk``
are then built as named clock nets, with sink clusters of up to 30 registers
within 50 um.

The tree builder hangs the gates on a shallow tree of their own. After the tree
is built, each gate's clock pin is moved to the register tree net that brings
its registers to the mean arrival of the others. The SRAM clock pins and the
late loop flops are taken off the clock before the tree is built and placed on
the tree afterwards by the skew schedule.

Balance buffers then go ahead of the tap until the mean arrival of the top's
registers meets the partitions' flops. The partitions' flops are taken to sit
behind their pins by the midpoint of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``core_clk`` in the partition's timing views,
which must therefore be written from the partition after its tree is built.
Each balance buffer adds about 22 ps at SS and 13 ps at FF. The trunk is mostly
wire and slows less from FF to SS than the partition's own tree, so the two
gaps cannot both be closed. Buffers are added while the larger gap shrinks.

``port_clkN`` runs from its east pin straight to its partition, whose own tree
gives the insertion.

Skew schedule
-------------

=============  ====================================================  =========  ======  ======
Group          Sinks                                                 Placement  SS, ps  FF, ps
=============  ====================================================  =========  ======  ======
vtab read      ``u_vtab.g_bank[*].u_bank.u_sram.u_macro/rclk``       early      -25     -14
vtab write     ``u_vtab.g_bank[*].u_bank.u_sram.u_macro/wclk``       late       25      14
vtab loop      ``u_vtab.g_bank[*].u_bank.write_*_reg/CLK``           late       25      14
vtab loop      ``u_vtab.g_bank[*].u_bank.last_row[*]_reg/CLK``       late       25      14
payload        ``u_payload.g_bank[*].u_*.u_macro/clk``               early      -28     -16
=============  ====================================================  =========  ======  ======

Offsets are measured from the mean clock arrival of the top's own unscheduled
registers at the same corner. Every scheduled sink must land within 15 ps of
its value at SS and at FF.

The values come from the top's placed timing with ideal clocks, at SS for setup
and FF for hold (``4_place.odb``, placement parasitics):

=====================================================  ===========  ========
Paths                                                  Check        Slack, ps
=====================================================  ===========  ========
register file read data to its write data              setup SS     11.9
register file read data to ``last_row``                setup SS     15.3
read clock to unscheduled registers                    setup SS     159
write stage and ``last_row`` to unscheduled registers  setup SS     229
write stage to register file write data                setup SS     30.3
read stage to write stage                              hold FF      26.0
fill registers to payload macro inputs                 hold FF      -8.0
``fill_valid`` to payload macro address                setup SS     16.5
payload macro read data to send registers              setup SS     37.3
=====================================================  ===========  ========

The version loop is the first two rows. Moving the read clock early and the
write clock and the loop flops late gives it the sum of the two offsets, and
costs only paths that have plenty (rows three and four). Row five is not
affected, because both of its ends move together. The late offset is bounded by
hold into the write stage from the unscheduled read stage: 14 ps at FF leaves
12 ps there, above the top's hold repair margin of 6 ps, so these paths need no
buffers. A clock buffer is about 1.8 times slower at SS than at FF, which makes
the same offset 25 ps at SS. The read clock is taken early by as much. The loop
then has about 62 ps of setup slack at SS, close to the top's other tight paths
(rows eight and nine).

The payload macros need 8 ps more hold at FF on their data inputs, plus the
6 ps margin, so they are taken 16 ps early at FF, which is 28 ps at SS. The
address path from ``fill_valid`` then lacks about 12 ps at SS, which setup
repair must recover by buffering that net. The payload's read paths gain the
same 28 ps.

Each scheduled pin is placed on the register tree after the tree is built. An
early pin is connected to the tree net whose arrival best meets its target at
both corners. Late pins are grouped, up to 20 pins within 20 um, and each group
is put behind its own ``BUFx12``, whose input goes on the tree net that brings
the group to its target. Four rounds measure each pin's or group's delay below
its net and correct for it, taking a stub's wire as 0.3 ps per um. A net
farther away also costs 0.2 ps per um in the choice, for the load that the stub
adds to it.

Checking
--------

``scripts/clock_check.py`` measures every register's clock arrival at SS and
FF on a database with the tree, as the mean of early and late arrival, which is
the measure that the port budgets use. It takes placement parasitics, or a SPEF
for each corner once the level is routed. Insertion and skew are held to the
limits of the Carbon-TXE integration notes, section Clocks, and every scheduled
sink to the table above.

At the top, the partitions' registers are counted flat. The partition's own run
of the script (``--write``) records, for each of its clocks, the earliest and
latest register arrival counted from its clock pin. The delay of the driving
cell that the partition's constraints put on the pin is left out (the arrival
at the cells behind the pin less the wire's Elmore delay), because at the top a
trunk buffer drives the pin. The top's run (``--partition``) adds these
figures to the arrival at each partition's clock pin. We take them from the
partition's own run, not from its timing view, because the view gives only one
arc each for the shortest and the longest path.

The script exits non-zero on any miss, on a missing or unreadable input, or
when ``openroad`` fails. ``--bad-case`` moves the first schedule entry by 50 ps
and must fail.

Status
------

Figures on placement parasitics after repair, in ps:

===========  ============  ==============  ==============  =======  =======
Level        Clock         Insertion, SS   Insertion, FF   Skew SS  Skew FF
===========  ============  ==============  ==============  =======  =======
txe_port     ``core_clk``  367             205             60       34
txe_port     ``port_clk``  246             140             15       14
===========  ============  ==============  ==============  =======  =======

The partition figures include the 39 ps (SS) of the driving cell that its
constraints put on the clock pin. Counted from the pin, its ``core_clk``
registers sit 268 to 328 ps behind it at SS and 157 to 190 ps at FF.

The top does not yet pass. The trunk reaches the partition pins at about
232 ps at SS and 166 ps at FF, so the partitions' latest flops sit at about
560 ps at SS. Four balance buffers bring the mean of the top's registers to
within 7 ps of the partitions' flops at both corners. The placement of the
gate copies and scheduled pins on the tree does not converge. Gated groups
stay up to 200 ps off the mean, the payload macros up to 340 ps late at SS, and
late groups scatter from -60 to +100 ps around their targets. Hold repair then
stops at its buffer limit (RSZ-0060, 11,662 buffers for 3,967 endpoints).
