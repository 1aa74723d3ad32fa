R01 Partition sizing by LINES_PER_PORT
======================================

We synthesized ``txe_port`` with ``flow/synth.tcl`` (Yosys, ASAP7 SS, ABC delay
target 760 ps, LVT/RVT/SLVT mix) at three values of ``LINES_PER_PORT``. The
RTL was the partition as of the commit that adds it, with the parameter set
on the command line (``read_slang -G``). Cells are mapped cells before scan
swap, placement and repair.

.. list-table::
   :header-rows: 1

   * - LINES_PER_PORT
     - cells
     - logic cells (no buffers, ties)
     - flops
     - cell area (um2)
   * - 96
     - 44,905
     - 41,329
     - not recorded
     - not recorded
   * - 128
     - 55,801
     - 51,237
     - 15,310
     - 8,774
   * - 192
     - 78,120
     - 71,656
     - not recorded
     - not recorded

The specification estimated 24,000 cells per partition. Every value in the
accepted range is far above it, because the line table holds about 80 bits per
entry (10,240 flops at 128 entries) and needs several 128-way read selects
(issue, recall scan, head and send pointers) and a version compare per entry.

The nearest value to the estimate is 96, but we keep 128. A frame is sent only
once all its lines are filled and checked (specification, section Frame
binding), so a frame of F lines leaves P - F lines to hide memory latency. At
491 ns a port needs 96 lines in flight, so 1,518-byte frames (24 lines) need
P of at least 120. At P = 96 the port would fall below line rate for every frame
longer than 64 bytes at the low end of the latency range. Nothing was padded or
cut to move the count.

The top synthesized at 40,615 cells (36,759 logic cells) against an estimate of
19,000. Most of the difference is the payload read crossbar and beat registers
(about 9,900 cells before mapping) and the version table's two loop copies per
bank (about 10,000 before mapping).
