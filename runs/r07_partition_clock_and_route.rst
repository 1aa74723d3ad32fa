R07 Partition clock tree, scan links and the first routing attempts
===================================================================

Runs C1 to C4 built the partition's clock tree on the placed database of run
P3 (outline 1.6:1, record R06) after scan stitching, with ``flow/cts.tcl`` at
8 threads. Figures are on placement parasitics. Insertion counts from the
clock port, the port's driving cell included.

Hold margin
-----------

Run C1 repaired hold with a 12 ps margin and stopped at the buffer limit of
``repair_timing`` (20% of the instances)::

    [INFO RSZ-0032] Inserted 11878 hold buffers.
    core_clk  367.1  205.1  59.7  33.7  17762  6.4  -30.2  -24.8  0/1061

11,488 of the buffers drove an SI pin. SDFHx1 has a hold time of about -3 ps
on SI and QN reaches the next flop with about 17 ps at FF, so against the
10 ps hold uncertainty nearly every scan link had less than 12 ps of slack.
Run C2 used 5 ps, the difference that flat timing shows inside a partition.
It left four endpoints at FF (-1.3 ps) with 10,772 buffers, of which 8,313
drive an SI pin and 2,072 another hold buffer: neighbouring flops on different
clock-gate branches differ by up to 60 ps.

Scan order by clock leaf
------------------------

Run C3 dealt each chain's flops again after the tree, a whole leaf at a time,
so that most links join two flops on one leaf buffer. Hold buffers fell to
2,204 and hold was met at both corners, but a leaf's flops lie among those of
other leaves, so the scan links grew from 23.4 mm to 146 mm and the placed
wire length by 13%. The partition then did not route:

.. list-table::
   :header-rows: 1

   * - global route of run C3
     - M2
     - M3
     - M4
     - M5
     - overflow
   * - three rounds, adjustment 0.25
     - 92.6%
     - 86.7%
     - 87.0%
     - 70.8%
     - 79,002
   * - three rounds, adjustment 0.15
     - 81.9%
     - 78.0%
     - 76.3%
     - 58.0%
     - 20,960
   * - full stage, adjustment 0.25
     - 
     - 
     - 
     - 
     - not converged after 300 rounds, stopped

The same placement before the tree had 5,874 in three rounds at 0.25. We took
the leaf order out again (run C4 keeps the chains by location) and accept the
hold buffers, which stay under the 10% area target. Run C4's tree reads 18,246
overflow in three rounds at 0.25 (M2 83.6%, M3 79.0%, M4 74.8%, M5 57.0%),
a quarter of run C3's but three times the placed estimate, so C4 was not taken
into the full global route either. The 1.2:1 placement of record R06, taken
through the same scan and clock stages in a scratch folder, read 34,006 after
its tree (M3 and M5 now overflowing too), so a squarer outline does not help
once the tree is in. A full global route of the
placed database before the tree (run G0, 50 rounds at 0.25) was stopped after
28 rounds to free the machine for C2.

Lower utilization
-----------------

A placement of the same netlist at 52% starting utilization in place of 58%
(4 threads, scratch folder) gave 5,427 overflow in three rounds against 5,874.
The overflow is local, at the line table's control logic, and not a matter of
total area, so the partition stays at 58%.

Sign-off on the tree
--------------------

The sign-off command's early groups pass on run C4's database (run E1:
placement taps, constrained endpoints, exceptions and SDC at 73,636 timed
endpoints), and so do its logic groups, judged on the same database with
``-D stage=5_cts`` (run L1): equivalence with the synthesized netlist in
functional mode (scan outputs not compared), structure, and the partition's
clock crossings once its four ``[[crossing]]`` entries were written (5,794
crossings were unlisted before them).

State
-----

Detailed routing was not started on any run, because no global route came
close to zero overflow. The partition's routing is the blocking item of the
flow. The fix that the congestion reports point to is in the RTL: fewer
full-width match and select vectors between the 128 line-table entries and
their control logic, or a line table split into banks with their own control
next to them.
