R10 Partition detailed route
============================

The flow's detailed route of the partition (run D1, record R09) removed under
10% of its violations a round from the fifth round on. This session rebuilt
the partition from the netlist on a new machine (run D2, commit d629827,
8 threads). Placement, clock stage and global route came out identical to run
A10D05 and G3: 9,790 hold buffers, zero overflow, 968,050 um of guides. The
router then had the same counts as in D1 after its first two rounds.

What the router reports
-----------------------

The router now writes its violation report after every round. After the
second round of D2::

    [INFO DRT-0199]   Number of violations = 84197.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   3397      0   2179      0
    EOL                  0   2615      0   2811      0   2259      0    457
    Metal Spacing      562   1899      0   6841      0   2982      0    455
    Short                0   6868    648   5736    194   7389    196    554
    eolKeepOut           0  10389      0   8874      0  13649      0   2055

Nearly every marker lies between two signal nets, 7% of them with a clock
net, and under 2% touch a cell's pin. They are spread over M2, M3 and M4 alike,
so this is not pin access on M2, the suspect of record R09. Counted in 14 um
squares, the markers gather in the northern half and the east centre of the
block, with up to 3,000 in one square against under 200 along the west edge
and in the south-west. The partition is 66.8% full after the clock stage
(77,829 cells, 12,844 um2 in 19,237 um2 of core), on four signal layers.

Lower density
-------------

Run U1 is the same netlist and flow at a starting utilization of 50% in place
of the specification's 58% (die 150.8 x 151.2 um), in a scratch checkout. After
its clock stage it is 57.7% full with 9,758 hold buffers. Its global route
reached zero overflow in 11 rounds and 3.5 minutes (against 43 rounds and 23.5
minutes), with usage M2 61.6%, M3 57.8%, M4 51.0%, M5 25.6%, and its guide
estimate read setup -179.9 ps and hold -19.0 ps at SS (against -914.4 and
-461.5 ps).

.. list-table::
   :header-rows: 1

   * - after round
     - D2, 58% start (violations)
     - U1, 50% start (violations)
   * - 0
     - 126,724 (22 min)
     - 80,098 (about 30 min at 4 threads)
   * - 1
     - 84,197 (27 min)
     - 42,586
   * - 2
     - 85,126
     - 43,172
   * - 3
     - 57,414 (53 min, with other runs beside it)
     - stopped in this round to free the cores

Both runs follow the same pattern, with little gain in the third round, and
the lower density leaves about half as many markers from the second round on.
Neither is on course to finish clean within the time of a session: at 20 to
50 minutes a round, the dozens of rounds that the router would need do not
fit. U1 was stopped, and D2 was stopped by its round limit.

Decision
--------

The flow now stops the router after round 3 (``ROUTE_ROUNDS``, counted from
0) and the ECO stage's route after its first round, so that the ECO stage,
fill, GDS, the hand-off views and a full ``signoff`` run can be reached on the
routed database, however dirty. D2's database holds 57,414 router markers
(38,425 entries in the router's last report, which merges some). The
partition's route is listed in ``signoff/pending`` with these figures.

The specification's 58% start, with the clock tree and hold buffers that bring
the block to 66.8%, does not route on M2 to M5 in this flow. Three outlines at
58% have now failed (records R06, R09 and this one), and the lower density
roughly halves the markers but has not been routed to the end either. We
have not changed the starting utilization. The next step is a full route of
U1's density to see whether it converges, against the cost of the 58% target
and a taller column at the top, and a placement that spreads the northern and
east-centre hot spots.

What was not checked: the markers of U1 by kind and place, and whether more
rounds at either density converge.

First sign-off run
------------------

Run S1 is ``signoff run signoff/txe_port.toml -D stage=6_2_route`` on D2's
database (commit 61470ed), before the ECO stage, fill and GDS. It took 26
minutes. Lock, placement, size, structure, design, grid, bench, crossings,
coverage, equivalence, parasitics, corners, gate-level simulation, rtl, power,
exceptions, constrained, sdc and ir pass. drc and lvs could not run, since
there was no GDS, and the rest fail::

    FAIL  slack        21 of 36 items passed
      fail setup/func/SS: -0.96396 ns, u_line_table.read_select_q[5]_reg/QN to
           u_line_table.head_line_q[34]_reg/D; 4655 of 36537 endpoints miss
      fail hold/func/FF: -0.42433 ns, ... g_entry[66].line[6]_reg/QN to
           ... g_entry[111].line[6]_reg/SI; 1871 of 36527 endpoints miss
      fail pulse_width/func/SS: -0.76804 ns, u_line_table.g_entry[111].line[6]_reg/CLK
    FAIL  clocks       slew/func/TT: 1249.8 ps (at most 60); 696 of 17940 pins over
    FAIL  electrical   slew/func/SS: 2147 pins over; capacitance 79.92 fF (at most 46.08)
    FAIL  mutants      all: 70 % (at least 85), control: 50 % (at least 70)
    ERROR record       runs/signoff.csv has no row for txe_port

The worst setup path shows what the dirty route does to timing: the
``read_select_q[5]`` flop drives 79.9 fF with 1.03 ns of slew, and two ``OR4x1``
gates after it take 238 and 572 ps on nets of 62.3 and 10.0 fF. The same path
had 17 ps of slack to spare at placement. Up to 1.25 ns of clock slew on line
table flops behind a gate copy points at clock nets left open or detoured by
the router. We have not read these nets' wires.

The partition's own mutant draw had not run before: CI runs the top's draw
only, where 28 of 30 and 19 of 20 are caught. Through the four partitions the
top bench catches 21 of the partition's 30 general and 10 of its 20 control
mutants. The survivors were not examined in this run.

ECO stage on the dirty route
----------------------------

Run E2 is the flow's ECO stage on D2's database (8 threads). On its own
extraction it read the same timing as S1::

    eco: txe_port routed: slow setup -964.0 ps (4673), slow hold -445.0 ps (403),
         fast hold -424.3 ps (1873)

``repair_design`` fixed 312 slew and 3 capacitance misses with 139 buffers and
32 resizes, setup repair took the worst slack to -459.4 ps (2,447 endpoints,
3,983 cells resized, 2,593 of them to a faster flavour), and hold repair
inserted 4,720 buffers (+2.7% of cell area), all on the parasitics of the
dirty route. 26,937 nets were then queued to route again, and the incremental
global route of those nets had run for over 40 minutes when this record was
written, as in record R09. Fill, GDS and the final views follow the stage, so
no GDS exists yet.
