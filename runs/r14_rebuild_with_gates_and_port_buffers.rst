R14 Rebuild with direct-drive clock gates and port buffers
==========================================================

Both levels were rebuilt from the partition's clock stage with the change of
record R13 (each gate drives its registers, no tree under it) and with a
buffer at every switching port. The partition's placement and scan database
are F2's, unchanged. Run F3 is the partition from its clock stage to GDS and
views (8 threads), TF3 the top from global placement to GDS and views (6
threads), both at commit bd782a8. S10 and S11 are the sign-off runs on their
final files, and K3 the project's checks.

Port buffers
------------

The partition's run S2 and the top's run S9 both failed the port item of
sign-off's electrical check::

    port_buffers fail 9 ports meet logic with no buffer or pad between: ck_ready, dq_valid, ...
    port_buffers fail 560 ports meet logic with no buffer or pad between

The clock stage now puts a BUFx2 at the pin of every port that placement
repair left without one (``flow/cts.tcl``): 591 in the partition and 1,223 at
the top. At the top, 556 of them sat on nets that meet only a partition pin.
The partitions abut the core's east edge, so these buffers were legalised west
of the partitions, and the first top clock stage of TF3 read::

     402.01  439.20 ^ u_port0/mac_data[0] (txe_port)
      99.33  538.53 ^ port_buffer_59533394/Y (BUFx12f_ASAP7_75t_SL)
      84.10  622.63 ^ mac0_data[0] (out)
             -72.63   slack (VIOLATED)

Each partition buffers its own pins, so ``flow/cts_top.tcl`` takes those 556
out again, and port_clk0 setup after the stage went from -72.6 to +130.7 ps.
The partition's electrical check in S10 no longer lists port buffers. The
top's check in S11 still lists 555 ports, the MAC outputs and the other nets
that meet only a partition pin, because it sees the partition's pin and not
the buffer inside it. Those buffers need rows of their own between each
partition and the die's east edge, which the floorplan does not have yet.

Partition, run F3
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - F2 (R11, R12)
     - X4 (R13, scratch)
     - F3
   * - hold buffers after the clock stage
     - 9,790
     - 7,567
     - 7,232
   * - setup at SS / hold at FF after the stage (ps)
     - -17.4 / -4.4
     - -19.9 / -6.7
     - +11.7 / -6.7
   * - core_clk insertion / skew at SS after the stage (ps)
     - 376.6 / 71.8
     - 385.7 / 103.9
     - 385.7 / 103.9
   * - global route wire, usage, time
     - 968,050 um, 58.1%, 23.5 min
     - 868,605 um, 52.5%, 5.9 min
     - 874,464 um, 52.8%, 8.2 min
   * - router markers after rounds 0 to 3
     - 126,724, 84,197, 85,126, 57,414
     - 87,253, 52,372
     - 88,516, 52,324, 51,974, 27,220
   * - extracted setup at SS (ps, endpoints)
     - -964.0 (4,655)
     - 
     - -175.7 (879)
   * - extracted hold at SS / FF (ps)
     - -445.0 / -424.4
     - 
     - -99.2 / -94.2

The detailed route took 2 h 20 min at 8 threads beside the top's runs, and it
still stops with markers left. The global route's layers are unevenly used::

    M2              486797        310986           63.88%
    M3              717488        441545           61.54%
    M4              570544        315147           55.24%
    M5              532630        151165           28.38%

A scratch global route (run Y1) with 45% of M2 and M3 held back and none of M5
did not move the demand up: M2's demand of about 311,000 stayed above its
302,941 tracks, and the route still had overflow after 20 extra rounds (85
minutes on one thread), when it was stopped. The horizontal M2 wiring near
the pins, not the layer choice, is what fills the partition.

Scan hold buffers
-----------------

The hold buffers on SI pins were sorted by how the two registers of the link
are clocked (F3's clock-stage database):

.. list-table::
   :header-rows: 1

   * - scan link
     - links
     - with hold buffers
   * - both registers on one clock net
     - 4,922
     - 0
   * - free registers on two leaves
     - 1,593
     - 6
   * - registers of two different gates
     - 10,916
     - 4,879
   * - free register to gated register, or back
     - 496
     - 386

Links between registers of two gates carry nearly all of them. The chain runs
are sorted by falling clock arrival, so the skew alone would not fail them.
The 5% derates count against the clock paths below the point where the two
gates' feeds part, and that uncommon part eats the 7 ps or so of SI margin.
Keeping a run of links on one gate's registers would remove them, but the
gates' groups overlap, since all entries span the same columns (record R13,
run X1).

Sign-off
--------

Run S10 is ``signoff run signoff/txe_port.toml --record`` on F3's files::

    SIGNOFF OPEN txe_port (not signed off): 20 passed; open: routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - S2 (F2)
     - S10 (F3)
   * - slack, setup at SS
     - -964 ps, 4,655 endpoints
     - -175.7 ps, 876 endpoints
   * - slack, hold at SS / FF
     - -445 / -424 ps
     - -99.2 / -94.2 ps, 314 / 1,367 endpoints
   * - electrical
     - 2,147 slew pins at SS, 3 capacitance, 9 ports without buffer
     - 1,735 slew pins at SS (up to 1.135 ns on gate SE pins)
   * - clocks, clock-pin slew at TT
     - 1,249.8 ps, 696 of 17,940 pins
     - 442.0 ps, 11,457 of 17,940 pins
   * - clocks, port skew
     - pass
     - 60.3 ps at SS, 256 of 528 port registers (limit 50)
   * - drc, deck violations beyond a stock block's
     - 17,037
     - 14,609
   * - lvs, shorts
     - 620
     - 547
   * - routing, shorts
     - 
     - 6,424

The clock-pin slew is the cost of the direct-drive gates. One ICGx3 now
drives up to 20 registers, and at TT its net reaches 442 ps on a route that
still holds 27,220 markers. Which part comes from the gate's load and which
from the detours of the dirty route was not separated. The port skew check
fails for the first time, on the send beat registers.

Run S11 is the top's run on TF3's files with every check except drc
(``--only`` with the rest, its own ``--out``), so that the drc windows, which
used up the machine's memory in S8, can run on their own afterwards. Its
function and logic checks, crossings, placement and grid pass. Its lvs check fails with 717 shorts,
one of them VDD to VSS, on the one-round route::

    FAIL  lvs          5 of 7 items passed, 3778 s
            fail shorts: 717 shorts: lnk_rd_tag[2] to the inside of u_vtab.u_snoop_queue.entry[41]_reg, ...

Its other open checks::

    OPEN  ir           fail drop/VDD: 9.1699 % (at most 2), 64.2 mV at u_vtab.g_bank[5].u_bank.u_sram.u_macro
    OPEN  electrical   fail slew/func/SS: 155 pins over; worst _39626_/B 0.4826 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.080157 ns, u_send.granted_bank[6]_reg/QN to u_send.g_port[3].beat[242]_reg/D
    OPEN  slack        fail hold/func/FF: -0.03968 ns, u_port2/ck_line[7] to u_recall.g_check[2].u_check_queue.entry[74]_reg/D

    OPEN  clocks       fail slew/func/TT: 98.378 ps (at most 60), u_vtab.g_bank[6].u_bank.read_tag[3]_reg/CLK; 55 of 6547 pins over
    FAIL  macros       fail lef/txe_port: 11 differences from the LEF that the layout was made with

Exceptions, constrained, sdc, parasitics, corners and power pass, and the
top's port skew now passes. The macros check compares the partition's final
LEF with the clock-stage LEF that the top's flow read, and they differ in the
obstructions on the threshold-voltage layers and six more items.

The top's static drop is judged for the first time on final files, and at
9.17% it is far above both the 2% share and the placement stage's 1.89%
estimate. Its cause near the version-table bank was not examined.

Project checks, run K3
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - K1 (F2, TF2)
     - K3 (F3, TF3)
   * - flat setup at SS / hold at SS and FF (ps)
     - -964.0 / -445.0, -424.4
     - -175.7 / -104.2, -94.2
   * - unannotated drivers a session
     - 54
     - 137
   * - partition core_clk insertion / skew at SS (ps)
     - 758.9 / 411.1
     - 517.0 / 207.8
   * - flat core_clk insertion / skew at SS (ps)
     - 933.8 / 504.4
     - 692.6 / 258.8
   * - schedule misses
     - 663 sinks
     - 495 cases of a sink at one corner
   * - partition scan flush
     - 4 chains pass
     - 4 chains pass, bad case fails
   * - cell mix, partition / top
     - SLVT 0.1% / 1.4%, hold 5.59% / 5.71%
     - SLVT 0.1% / 1.6%, hold 4.33% / 5.00%

The four-state reset check and the power-source check pass, and every bad
case fails. The top's utilization check fails as before (26.4% start, 0.56:1).

Not checked
-----------

The top's drc has no figure on TF3's files. The top's scan flush on TF3's
netlists, about three hours in Icarus, and S11's routing and levels checks were not in when
this record was written. The 137 unannotated drivers of the flat timing check
were not examined.
