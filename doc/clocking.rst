Clocking
========

Carbon-TXE has six clocks. ``core_clk`` clocks the top and the core side of
every partition, each ``port_clkN`` the FIFO read side and framer of partition
``u_portN``, and ``ring_clk`` the ring node at the top. The trees are built by
``flow/cts.tcl`` after placement, from the scan-stitched database where it
exists, with one buffer cell (``BUFx12`` in the flops' own LVT flavour) and
clock wires estimated on M5. This note gives the trees as built, the skew
schedule, and how both are checked.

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

``core_clk`` runs as a designed trunk:

* a buffer every 90 um along the spine, from the west pin to the repeater
  column in front of the partitions,
* from the trunk's end, one buffer midway between each pair of partitions and
  one in front of each partition's clock pin, so that every partition is reached
  through the same stages and wire lengths,
* one tap from the trunk stage nearest the centre of the top's registers, which
  feeds the top's register tree,
* balance buffers ahead of the tap, which delay the top's registers until they
  meet the partitions' flops.

The partitions' flops sit behind their clock pins by the clock insertion that
the partition's timing views give (the mean of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``core_clk``). Balance buffers are added while
they reduce the larger of the two gaps at SS and FF. A buffer adds about 22 ps
at SS and 13 ps at FF, while the partition's own tree grows less from FF to SS,
so the gap cannot be closed at both corners at once.

The SRAM clock pins and the late loop flops are taken off the clock before the
tree is built, so that the tree builder does not put them on a macro tree of
their own. The register tree below the tap, the eight gated send-beat nets and
``ring_clk`` are then built as named clock nets. Afterwards every SRAM clock pin
is connected to the tree by its place in the skew schedule.

``port_clkN`` runs from its east pin straight to its partition, whose own tree
gives the insertion.

Skew schedule
-------------

The version-table loop (register file read, tag compare, way select, write
data at the next write edge) had 12 ps of setup slack at SS with ideal clocks.
The read clock is taken early and the write clock late, and the flops that
close the loop (write stage, ``last_row``) move with the write clock, so that
paths from them into the write port keep their timing. The payload SRAMs get an
early clock, since their 50 ps input hold at FF is longer than the
clock-to-output of the fill registers that feed them.

Each offset is one leaf stage of the tree. A ``BUFx12`` stage with a leaf's
load of about 20 registers takes about 30 ps at SS and 16 ps at FF, against
22 ps and 13 ps with a light load. The loop therefore gains about 70 ps at SS
and 38 ps at FF between read and write.

Offsets are measured from the mean clock arrival of the top's own unscheduled
registers at the same corner. An early sink is connected to the net one level
above the leaf buffer nearest its pin. Late sinks are grouped, up to 20 nearby
pins, and each group is put behind its own buffer with ``insert_buffer
-load_pins`` on the nearest leaf net. Every scheduled sink must land within
15 ps of its value at SS and at FF.

=============  ====================================================  =========  ======  ======
Group          Sinks                                                 Placement  SS, ps  FF, ps
=============  ====================================================  =========  ======  ======
vtab read      ``u_vtab.g_bank[*].u_bank.u_sram.u_macro/rclk``       early      -25     -14
vtab write     ``u_vtab.g_bank[*].u_bank.u_sram.u_macro/wclk``       late       25      14
vtab loop      ``u_vtab.g_bank[*].u_bank.write_*_reg/CLK``           late       25      14
vtab loop      ``u_vtab.g_bank[*].u_bank.last_row[*]_reg/CLK``       late       25      14
payload        ``u_payload.g_bank[*].u_*.u_macro/clk``               early      -28     -16
=============  ====================================================  =========  ======  ======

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
latest register arrival counted from the first cell behind its clock pin. The
top's run (``--partition``) adds these to the arrival at each partition's clock
pin. We take the figures from the partition's own run, not from its timing
view, because the view gives only one arc each for the shortest and the
longest path, and because its run measures the same way as the top's. The pin's
slew at the top differs from the partition's own driver, which moves the first
stage by a few ps.

The script exits non-zero on any miss, on a missing or unreadable input, or
when ``openroad`` fails. ``--bad-case`` moves the first schedule entry by 50 ps
and must fail.

Status
------

Figures on placement parasitics after repair, in ps:

===========  ============  ==============  ==============  =======  =======
Level        Clock         Insertion, SS   Insertion, FF   Skew SS  Skew FF
===========  ============  ==============  ==============  =======  =======
txe_port     ``core_clk``  433             244             71       43
txe_port     ``port_clk``  166             91              6        5
carbon_txe   ``core_clk``  867             598             301      265
carbon_txe   ``ring_clk``  197             110             25       15
===========  ============  ==============  ==============  =======  =======

The partition meets its own limits. The partition insertion includes the
driving cell that its constraints put on the clock pin.

The top does not. The trunk reaches the partition pins at 267 ps at SS, the
partitions' flops sit about 350 ps further in, and seven balance buffers then
move the top's registers to the same point. The fill registers
(``u_payload.fill_data``) arrive about 250 ps after the rest of the top's
registers, and the scheduled sinks spread over 200 ps, so no offset is met.
The register tree below the tap has to be made shallower and the fill registers'
branch found before the schedule can be judged.
