Clocking
========

Carbon-TXE has six clocks. ``core_clk`` clocks the top and the core side of
every partition, each ``port_clkN`` the FIFO read side and framer of partition
``u_portN``, and ``ring_clk`` the ring node at the top. The trees are built by
``flow/cts.tcl`` after placement, from the scan-stitched database where it
exists, with clock wires estimated on M5. The partition trees use ``BUFx12``
and the top's trees ``BUFx12`` and ``BUFx16f``, all in the flops' own LVT
flavour, so that they track each other across corners.

Trees as built
--------------

Partition
~~~~~~~~~

Every line-table entry, announce-queue entry and FIFO word has its own clock
gate, and synthesis spreads an entry's registers over most of the partition's
width. A gated tree below one gate then arrived up to 270 ps after the free
flops. Before the tree is built, each gate is therefore copied, one copy for
each group of at most 12 registers within 20 um, and each copy is placed at
its group's centre and drives it without a tree. The copies share the enable
and test enable of the gate they come from. Every gate is an ``ICGx5`` in the
flops' flavour, which drives such a group at about 30 ps of slew. The
partition's 417 gates become 3,437 (run F10). Groups of 20 registers cut by count alone
spanned up to 67 um, and their ``ICGx3`` gates gave 222 ps of clock slew at
TT (run S21, record R18).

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

The top's registers hang on one tap from the trunk stage nearest their
centre. Below the tap the tree builder sees only the free registers and the
inputs of the branches described below. Offered ``BUFx12`` and ``BUFx16f``
with up to 100 um between buffers, the tree builder takes ``BUFx16f`` at every
level and keeps the register tree at four levels. With ``BUFx12`` alone it had
seven, and the top's registers arrived about 60 ps later at SS. The tree
builder takes the branch inputs as macro sinks and gives them a shallow tree of
their own, in clusters of up to four within 30 um, so that every branch starts
next to a tree net.

On the tall strip west of the square partitions, four levels leave each last
branch point wired straight to up to 20 leaf buffers over up to 200 um. Every
leaf buffer that drives only registers is therefore moved onto a tree net like
a branch, within 20 ps of the register mean. A gate copy that still lands more
than 15 ps early gets ``BUFx4`` pads in front of its clock pin, one per 20 ps
at SS, because no later net lies within its reach.

The tree builder also leaves nets wider than its cluster diameter, at every
level. Every leaf net, and every net with more than 8 loads just above the
leaves, is therefore cut into parts within 50 um, leaves first. Its buffer
moves to the first part's centre, and each other part gets a copy of the
buffer on the same input. When the leaves alone were cut, their copies joined
the level above, and one net there came to drive 28 loads over 92 x 117 um.
Cut further up, the copies of a level-1 buffer hung on long wires from the
root, so the levels above keep the tree builder's nets. No branch joins a net
later where it would make more than 8 loads spread over more than 50 um.

Branches
~~~~~~~~

Every clock gate copy and every scheduled group is built as a branch: one
driver placed among its sinks, whose input alone joins the tree.

===================  =========================================  =====
Branch               Driver and its place                       Count
===================  =========================================  =====
Send clock gate      ``ICGx4`` copy, centre of 16 registers     128
SRAM clock pin       buffer outside the macro, beside the pin   24
Late loop flops      buffer, centre of up to 20 flops in 20 um  43
===================  =========================================  =====

Branch buffers start as ``BUFx12``.

Each send-beat gate (``u_send``) clocks 256 registers spread over up to 130 um,
and a tree of its own put them up to 200 ps off the rest. The gate is therefore
copied once for every 16 registers, each copy is placed at its group's centre
and drives it without a tree. By its table, ``ICGx4`` in the flops' flavour
drives 16 registers (7 fF of clock pins) and their wire at about 40 ps of slew
at SS. The copies share the enable and
test enable of the gate they come from.

The payload rows lie at the north and south edges of the die, beyond the
register tree, whose nearest nets there arrive too late for an early sink. The
two clock pins of each facing pair of payload macros share a channel, and each
of the four channels gets a feeder: a chain of ``BUFx16f`` that starts beside
the tap and has one buffer every 80 um up to a point between the two pins'
buffers. A feeder stage that falls inside a macro moves out by the macro's
nearest edge, since the trunk's rule of moving east took one stage 66 um off
its line. Its nets count as tree nets for the placement below.

A branch input adds about 2 fF to a tree net, against 25 fF for an SRAM clock
pin, so a branch can be moved between tree nets without upsetting the others.
After the tree is built, fourteen rounds place the branches:

* A round measures every branch at SS and FF. Its error is the largest
  distance of any of its sinks from the target.
* Branches are taken worst first. One that misses by more than its tolerance
  (15 ps for a gate, 5 ps for a scheduled group) moves to the tree net whose
  arrival, plus 0.3 ps per um of stub and the delay measured below the branch,
  comes closest to its target at both corners. A net on which the branch has
  already been measured is judged by that measurement instead, because the
  model missed by 10 ps on long feeder nets and some gates went back and
  forth between two nets.
* Stubs longer than 40 um, or than 1.3 times the shortest, are refused, and a
  net takes or gives up at most one branch a round. Several branches joining
  one net at once slowed it by more than this model allows, and the placement
  did not settle.
* Before the fourth and the ninth round, branches still more than twice their
  tolerance off are grouped within 40 um, and each group gets a feeder to its
  centre, since no tree net of the right arrival lies within their reach.
* Before the fifth round, every scheduled branch still off its target takes
  whichever of ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12`` and ``BUFx16f``
  brings it closest, since a tree level is about 30 ps at SS, twice the
  schedule's tolerance.

Balance buffers then go ahead of the tap, or ahead of the partition spine
where the top's registers are the later side, until the mean arrival of the
top's registers meets the partitions' flops. The partitions' flops are taken
to sit behind their pins by the midpoint of the ``min_clock_tree_path`` and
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

Each scheduled sink is placed as a branch, as described under Branches.

Checking
--------

``scripts/clock_check.py`` measures every register's clock arrival at SS and
FF on a database with the tree, as the mean of early and late arrival, which is
the measure that the port budgets use. It takes placement parasitics, or a SPEF
for each corner once the level is routed. Insertion and skew are held to the
limits of the Carbon-TXE integration notes, section Clocks, and every scheduled
sink to the table above. The earliest and the latest sink of each clock are
named at each corner, since they show which branch sets the skew.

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

Figures on placement parasitics after repair, in ps, from runs A10D05
(partition) and TC5 (top, on the square partition). The top is counted flat,
with the partitions' registers included:

=============  ============  ==============  ==============  =======  =======
Level          Clock         Insertion, SS   Insertion, FF   Skew SS  Skew FF
=============  ============  ==============  ==============  =======  =======
txe_port       ``core_clk``  373             210             69       39
txe_port       ``port_clk``  154             87              10       10
carbon_txe     ``core_clk``  546             364             72.3     69.0
=============  ============  ==============  ==============  =======  =======

The partition figures include the 39 ps (SS) of the driving cell that its
constraints put on the clock pin. Counted from the pin, its ``core_clk``
registers sit 268 to 328 ps behind it at SS and 157 to 190 ps at FF. At the
top, the trunk reaches the partition pins at about 196 ps at SS and 128 ps at
FF, and four balance buffers ahead of the tap bring the mean of the top's
registers to 7 ps after the partitions' flops at SS and 12 ps after them at
FF. The earliest and the latest sink at both corners are gated send registers
of port 3 (``u_send.g_port[3].high_half``), whose gate copies lie at the south
edge, below most of the register tree.

In run TC5, 56 scheduled sinks land more than 15 ps off the schedule: loop
and write flops of bank 3 up to 44.1 ps late at SS against 25 ps, loop flops
of banks 0, 1 and 4 at 7 to 10 ps, the read clocks of banks 0 and 1 at +15.5
and +30.4 ps against -25 ps, and the payload clocks of ``g_bank[0].u_low`` and
``g_bank[2].u_high``. The table below is from run T5, on the earlier 1.6:1
partition. Scheduled offsets, in ps from the mean of the top's unscheduled
registers:

==========  =====  ==============  ========  ==============  ========  ======
Group       Sinks  SS              SS sched  FF              FF sched  Misses
==========  =====  ==============  ========  ==============  ========  ======
vtab read   8      -27.3 to -16.3  -25       -16.7 to -9.3   -14       0
vtab write  8      22.9 to 28.0    25        9.1 to 22.1     14        0
vtab loop   689    7.4 to 40.4     25        0.9 to 32.3     14        51
payload     8      -52.0 to 0.0    -28       -36.9 to 8.1    -16       4
==========  =====  ==============  ========  ==============  ========  ======

The top does not yet pass:

* The loop misses are flops of banks 0, 4 and 5 (23, 9 and 17) and two of
  bank 1, up to 15 ps (SS) and 18 ps (FF) past the offset. Bank 0's loop
  flops span 77 um from west to east, against about 20 um in the other banks.
  The cause in banks 4 and 5 has not been found.
* The two payload macros of the north-west channel (``g_bank[0]`` and
  ``g_bank[1]``, ``u_low``) land 21 to 25 ps late. Their channel lies about
  280 um from the tap, farther than any register, and no feeder from the tap
  reaches it early enough. The south-east pair (``g_bank[2]`` and
  ``g_bank[3]``, ``u_high``) lands up to 24 ps early.
* Hold after repair is met at SS (8.3 ps) and misses by 1.2 ps at FF on one
  endpoint, from ``scan_in[19]`` into a send register of port 3. Repair
  inserted 5,114 hold buffers, 5.6% of the standard-cell area.
* Setup at SS misses by up to 267 ps on 18 endpoints. In the same tree with
  the earlier scan order, every failing path ran between a scan port and the
  partitions' scan pins (``u_port0`` to ``u_port2``) or the last flop of one
  of the top's chains, and no path between registers failed.

The tree builder adds 249 ``BUFx16f`` (``ring_clk`` included), the 30 feeders
109 more, and the branches 67 buffers. The schedule's values were not derived
again on the scan-stitched placement.
