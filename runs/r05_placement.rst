R05 Placement of both levels at 1.0 GHz
=======================================

Run P2 took both levels from the RTL of commit 4b669ed through synthesis,
scan swap, floorplan, power grid, global placement, repair and detailed
placement, with the flow scripts of commit 62bb362 at 8 threads
(``make -j2 place-txe_port place-carbon_txe THREADS=8``). The top read the
partition through its placed abstract (LEF and SS Liberty). Slack is at SS with
5% derates and ideal clocks.

The trial run P1 (scripts of commit 3f4951c, netlists of the first synthesis)
had missed setup at both levels::

    txe_port    core_clk  -194.9 ps  (u_line_table.bound_count to head_set_q)
    carbon_txe  core_clk  -259.4 ps  (version-table macro to u_vtab.is_version)

The top's worst path went away with the extra result register of commit
303c5f0. The partition's went away with setup repair at placement, which the
placement stage gained in commit b96ee9d (``repair_timing -setup`` on
placement parasitics, then legalization).

.. list-table::
   :header-rows: 1

   * - figure
     - txe_port P1
     - txe_port P2
     - carbon_txe P1
     - carbon_txe P2
   * - core_clk WNS (ps)
     - -194.9
     - +36.3
     - -259.4
     - +12.5
   * - port clock WNS (ps)
     - +188.5
     - +246.3
     - +287.5
     - +270.0
   * - ring_clk WNS (ps)
     - 
     - 
     - +400.6
     - +442.1
   * - cell area (um2)
     - 10,463.9
     - 11,478.4
     - 6,079.1
     - 6,171.1
   * - starting utilization
     - 58.0%
     - 58.0%
     - 44.3%
     - 41.4%
   * - die (um)
     - 231.1 x 75.6
     - 239.7 x 82.1
     - 421.3 x 332.6
     - 429.9 x 358.6
   * - overflow (3-round estimate)
     - 20,528
     - 32,611
     - 0
     - 0
   * - static IR estimate (SS, default activity)
     - 0.18%
     - 0.15%
     - 1.68%
     - 1.87%

Hold is not judged before the clock tree. The negative hold figures in the
reports (about -9 ps) are flop-to-flop paths with ideal clocks.

What failed or went unchecked
-----------------------------

- The partition's congestion estimate grew to 32,611 overflow, almost all on
  M2 and M4. The partition has only those two horizontal layers, and the line
  table's read selects and the deeper FIFO raise the demand there. Detailed
  routing was not attempted. This is the first problem for the routing pass.
- The top's starting utilization is 41.4% against 52%. The partition is about
  twice its planned area, so four of them in the east column set the die
  height, and the 1.25:1 outline then leaves the top's own region too large.
  Meeting 52% at this partition size needs a die of about 1.8:1, which breaks
  the outline target instead.
- The IR figures are OpenROAD estimates at SS with default activity, with each
  SRAM at the specification's power and the partition at its own placement
  estimate. They are not the sign-off figures, which need the workload's
  activity and extracted parasitics.
- The 24 top endpoints without arcs (record R04) were listed, not timed.
