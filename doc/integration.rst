Carbon-TXE integration notes
============================

Carbon-TXE is delivered as one block, ``carbon_txe``, which contains four
copies of the hardened partition ``txe_port``. The chip sees only the top's
pins. The partition is built and signed off first, and the top reads it
through its abstract (LEF and Liberty). What the pins carry is specified in the
Carbon-TXE interface document. This note covers what chip integration needs
around it.

Pin sides
---------

The block is 330.5 x 591.8 um at placement run TP1, with the link on the west
edge and the MACs on the east. The top is not routed yet, and its outline
misses the specified 1.25:1 (run record R09), so the chip floorplan should not
be fixed to it yet.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - West
     - ``core_clk``, ``core_rst_n``, ``dsc_*``, ``lnk_rd_*``, ``lnk_fill_*``,
       ``lnk_snp_*``
     - M4, in the band between the payload rows. Fill data bytes 0 to 31 sit
       beside the north row and bytes 32 to 63 beside the south row
   * - East
     - ``macN_*``, ``port_clkN``, ``port_rst_nN`` for N = 0 to 3
     - M4, each port's pins in front of its partition, ``u_port0`` in the north
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``rng_in_*``, ``rng_out_*``
     - M5, over the first channel of the north payload row
   * - South
     - ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - M5, over the channel between the south payload row and the partitions

The top routes on M1 to M7 and the partitions on M1 to M5. The partitions'
supply pins are on M5, and the top's grid reaches them from M6. Each partition
has its core-side pins on its west edge and its MAC pins, ``port_clk`` and
``port_rst_n`` on its east edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 16 14 16

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Insertion limit
     - Skew limit
     - Source
   * - ``core_clk``
     - 1.000 ns
     - 30 / 10 ps
     - 590 ps
     - 100 ps
     - Link PLL
   * - ``port_clk0`` .. ``port_clk3``
     - 1.280 ns
     - 30 / 10 ps
     - 350 ps
     - 80 ps
     - Port SerDes
   * - ``ring_clk``
     - 5.000 ns
     - 150 / 10 ps
     -
     -
     - Ring

All clocks are asynchronous to each other, and each must be free-running
whenever its domain is out of reset. A port clock may also stop through a core
reset while its port reset is held; the port reset is then held for its own
minimum once the clock runs. The 590 ps limit on ``core_clk`` is there
so that the block balances with the link controller. Scheduled offsets on the
version-table banks and the payload macros will be published with the views as
the skew schedule, with an SS and an FF value for each (Carbon-TXE
specification, section Clocking). In shift mode every clock runs at 10 ns.

Port budgets
------------

External delays are taken from the mean clock arrival at the block's own
registers. The block registers every input in its first cycle and drives every
output from a flop, with one exception.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - External delay
     - Note
   * - ``lnk_*``
     - 400 ps
     - ``lnk_rd_ready`` goes through the read queue's select logic before a flop
   * - ``dsc_*``
     - 550 ps
     - The scheduler sits farther away
   * - ``macN_*``
     - 700 ps of 1.28 ns
     - From the port's own clock
   * - ``rng_*``
     - 2.0 ns
     -
   * - ``scan_in``, ``scan_out``
     - 650 ps
     - Each from the clock of its chain

Resets
------

Every reset pin is active low and may change at any time. Inside the block it
is asserted and released through two flops in each clock that uses it, so the
block reacts from the third edge of that clock after the pin changes.
The constraints bound every raw reset path to one core period and check no hold
on it.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Reset
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - 16 core cycles and 8 cycles of every running port clock
     - The core clock domain. The block then sweeps its version table for 128
       cycles with ``dsc_ready`` and ``lnk_snp_ready`` low
   * - ``port_rst_nN``
     - 8 cycles of ``port_clkN`` and 8 core cycles
     - Port N. The other ports keep line rate
   * - ``ring_rst_n``
     - 8 ring cycles
     - The ring node and SCRATCH. Counters keep counting

The resets may be applied in any order and may overlap, each for at least its
own minimum length. The chip must keep these rules around them.

* ``core_rst_n`` is the reset of the whole NIC core clock domain. The link
  controller and the queue scheduler must be reset with it, so that no fill,
  snoop, record or credit from before the reset reaches the block after it. The
  link restarts with 8 fill credits and the scheduler with 16 announce credits
  per port.
* The MAC of port N should be reset with ``port_rst_nN``. The block drives all
  ``macN_`` outputs low from the third ``port_clkN`` edge of the reset, and a
  frame open at that time is cut without ``eop``.
* Every MAC must discard a frame that ends with ``macN_err``. A core reset
  closes an open frame that way.

Constraints
-----------

Each level has one SDC file per mode in ``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Mode
   * - ``carbon_txe.func.sdc``
     - Functional, clocks at their periods, ``scan_en`` held low in sign-off
   * - ``carbon_txe.shift.sdc``
     - Scan shift, every clock at 10 ns, ``scan_en`` held high in sign-off
   * - ``txe_port.func.sdc``
     - Partition, functional
   * - ``txe_port.shift.sdc``
     - Partition, scan shift

The files are arranged by clock and interface. They set 5% timing derates and
10% on the SRAM macros, whose views are typical only. Every crossing between
clocks is bounded with ``set_max_delay -ignore_clock_latency`` of one core
period and its hold check removed. The partition's FIFO pointer paths are
bounded to 0.5 ns. Shift mode keeps the functional I/O budgets and crossing
bounds, because the same wires carry them. The partition files budget 650 ps
outside every west-edge pin, which leaves 35% of the period to the partition's
side. Each file gets its ``scan_en`` case analysis only under sign-off, and the
flow leaves ``scan_en`` free so that placement and repair see the shift paths.
The top's scan pins take 650 ps outside in shift mode and 100 ps in functional
mode, enough for the chip's scan multiplexers beside the pins, because the
tester drives and samples them only while ``scan_en`` is high. The chip must
therefore not sample ``scan_out`` in functional mode.

Scan
----

Scan ports are declared in the RTL, and the chains are stitched in a later flow
stage, after the swap to scan flops. Until then ``scan_out`` is tied to 0,
``scan_in`` is unused and ``scan_en`` drives only the test enable of the clock
gates. Every chain stays within one clock domain and one level and shifts at
100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Top bits
     - Clock
     - Chain
   * - 4N to 4N+2
     - ``core_clk``
     - Core-side chains 0 to 2 of ``u_portN``
   * - 4N+3
     - ``port_clkN``
     - Port-side chain 3 of ``u_portN``
   * - 16 to 19
     - ``core_clk``
     - Top chains
   * - 20
     - ``ring_clk``
     - Top ring chain

Each partition has ``scan_in[3:0]`` and ``scan_out[3:0]`` with chains 0 to 2 on
``core_clk`` and chain 3 on ``port_clk``.

Power
-----

The block has one supply pair, VDD and VSS. The macros draw 8 mW per
``fakeram7_256x256`` and 3 mW per ``fakeregfile_128x64``. Static IR drop is
held to 2.0% of the rail at the top and 1.0% in each partition, so that the
block stays within 3% per rail.

Hand-off views
--------------

At the top-level integration drop the block hands over GDS, LEF, Liberty timing
views at SS, TT and FF, the netlist, SPEF, the SDC files of both modes, the
skew schedule and the run records. ``make handoff`` collects them for both
levels under ``build/handoff/`` from the final databases. The partition's own
abstract (LEF, and Liberty at SS, TT and FF, each corner written in a session of
its own and timed on the final route's extracted SPEF) is also what the top's
floorplan and timing read (``make abstract-txe_port``). Views written before
commit a903947 were timed without wire parasitics, and their clock tree paths
and clock-to-output arcs are too short. The design is not signed off, so these views come
from routes that still hold router markers.
