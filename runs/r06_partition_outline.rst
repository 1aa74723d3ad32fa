R06 Partition outline against M2 and M4 congestion
===================================================

Run P2 placed the partition in a 3:1 outline (239.7 x 82.1 um), which lets
four partitions and three channels span the height of a 1.25:1 top. Its
three-round global route estimate left 32,611 overflow, all but 178 of it
horizontal, on M2 and M4, the only horizontal layers below M5::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2     430874    360995  83.78%     8 / 1 / 15023
    M4     510256    415092  81.35%     8 / 0 / 17440
    M5     473044    155482  32.87%     1 / 1 / 54

The congestion report placed 17,900 of the 22,900 horizontal overflow in a
40 um band between x = 120 and 160 um, where the line table's match and
select vectors from all 128 entries meet its control logic next to the FIFO.
The flux through that band is set by the partition's height, so we placed the
same netlist (scripts of commit 62bb362 with the outline taken from
``PARTITION_ASPECT``) at two more outlines, at 4 threads each, and judged them
by the same three-round estimate.

.. list-table::
   :header-rows: 1

   * - outline (width over height)
     - die (um)
     - M2 usage
     - M4 usage
     - overflow
     - core_clk WNS at placement (ps)
   * - 3.0 (run P2)
     - 239.7 x 82.1
     - 83.8%
     - 81.4%
     - 32,611
     - +36.3
   * - 2.0
     - 197.9 x 99.4
     - 81.8%
     - 81.3%
     - 35,482
     - +12.6
   * - 1.6
     - 178.5 x 110.2
     - 70.8%
     - 65.2%
     - 5,874
     - +25.9
   * - 1.2 (later, commit f02a1f0)
     - 154.4 x 127.4
     - 62.4%
     - 57.2%
     - 3,034
     - +28.7

At 2.0 the placer inflated cells by 17% for routability and packed the rest,
so the band stayed as crowded as before. At 1.6 it inflated them by 9% and the
horizontal demand fell by 16%. We kept 1.6 (``PARTITION_ASPECT`` in
``flow/settings.mk``) and took the 1.6 run's databases as run P3 of the
partition.

A later placement at 1.2:1 continued the trend (3,034 overflow). It was not
adopted: after its clock tree it read 34,006 against 18,246 at 1.6:1 (record
R07), and a 1.2:1 partition would make the top's column about 534 um tall.

The cost is at the top. The partition column is now 466.6 um tall, so the
top's core grows to fit it: die 368.8 x 470.9 um (aspect 0.78 against about
1.25) and a starting utilization of 32.6% against 52%. Both stand in
``signoff/pending``. A partition that meets 1.25:1 at the top needs fewer
horizontal wires at the line table's control logic, which is an RTL change
(fewer full-width match vectors) that was not made.
