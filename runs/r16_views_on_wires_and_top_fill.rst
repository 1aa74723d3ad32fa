R16 Timing views on extracted wires, and decaps in the top's empty rows
=======================================================================

This record covers the cause of the short partition clock latency that record
R15 found in the partition's Liberty view (run V0), the views written again
with it fixed (run V1, commit a903947), the fill of the top's empty rows
(run FX1, commit 3fb16d4), the top's layout checks that run S15 had not
reached on TF4's files (run S16), flat timing and the scan flush on TF4's
files (runs K6 and K7), and the top rebuilt from global placement on the new
views (run TF5).

Partition views timed without wires, runs V0 and V1
---------------------------------------------------

The final partition view gave ``core_clk`` a clock tree path of 151.4 to
199.5 ps at SS, while ``scripts/clock_check.py`` put the partition's flops
309 to 517 ps behind the pin (run K5). Run V0 loaded the partition's final
database as ``flow/abstract.tcl`` does, with ``extract_parasitics`` in the
session, and timed one line-table register. Every wire delay was zero, and
the clock gate's output saw only pin load::

    6.2   35.8   35.3 1147.8 ^ u_line_table.g_entry[93].u_gate.u_icg_copy2/GCLK (ICGx3_ASAP7_75t_R)
          35.8    0.0 1147.8 ^ u_line_table.g_entry[93].slot[5]_reg/CLK (SDFHx1_ASAP7_75t_L)

The same path after ``read_spef`` of the SPEF that the session had written::

   67.0  367.7  114.1 1307.9 ^ u_line_table.g_entry[93].u_gate.u_icg_copy2/GCLK (ICGx3_ASAP7_75t_R)
         495.7  111.3 1419.2 ^ u_line_table.g_entry[93].slot[5]_reg/CLK (SDFHx1_ASAP7_75t_L)

Extraction fills the database only. Timing uses the wires once the SPEF is
read, so every view of both levels since the first had been written from pin
loads alone. ``flow/abstract.tcl`` now writes the SPEF in each corner's
session and reads it back before ``write_timing_model``. Run V1 wrote the
partition's views again on F4's database (nothing else was rerun). With the
SPEF loaded, OpenSTA puts the partition's ``core_clk`` registers 242 to 450 ps
behind the pin at SS.

.. list-table::
   :header-rows: 1

   * - partition view figure
     - before (F4)
     - after (V1)
   * - ``core_clk`` clock tree path at SS, min to max (ps)
     - 151.4 to 230.8
     - 234.5 to 457.1
   * - ``core_clk`` clock tree path at FF, max (ps)
     - 122.5
     - 312.3
   * - ``port_clk`` clock tree path at SS, max (ps)
     - 88.0
     - 119.6
   * - largest clock-to-output at SS (``ir_slot[7]``, ps)
     - 451.8
     - 725.7
   * - largest hold arc at FF (``dq_line[32]``, ps)
     - 54.5
     - 117.5

The MAC outputs, which leave from registers beside their pins, did not move.
The top's sign-off timing reads these views, so every top slack figure before
run TF5 rests on views that were too fast at the partition's pins. The top's
clock stage balanced its registers against the short clock tree path, which
is the ``partition_view_clock_latency`` row of record R15.

The gate output above carries 67 fF, and its wire adds 111 ps. The clock
slew of the partition's gated registers is its own open item
(``txe_port:clocks``) and was not worked on here.

Fillers in the top's empty rows, run FX1
----------------------------------------

Sign-off's drc check was ended by the out-of-memory killer on TF4's files
(run S14). The top's final DEF holds 2,711,208 components, and 2,637,534 of
them are fillers: the core starts at 25.8% utilization, and the two fillers
of the kit are one and two sites wide. The partition, at 58%, holds 252,291.

The finish stage now puts ten-site decaps (``DECAPx10_ASAP7_75t_R``, 1.188 um)
in the middle of every gap in a row that has room for one with 0.5 um to
spare on each side, before the fillers. They sit on the rails like any cell,
carry no signal pin, and stay clear of the routed pins around them, since
the top routes signals from M2 up. Run FX1 ran the new stage on a copy of
TF4's routed database (2 threads, about a minute):

.. list-table::
   :header-rows: 1

   * - top final database
     - TF4
     - FX1
   * - decaps
     - 0
     - 181,007
   * - fillers
     - 2,637,534
     - 646,457
   * - database size
     - 729 MB
     - 327 MB (with 1 um to spare: 159,954 decaps, 888,444 fillers, 376 MB)

``check_placement`` passed. FX1's files were not streamed or checked.

Top layout checks on TF4's files, run S16
-----------------------------------------

Run S16 is ``signoff run signoff/carbon_txe.toml --only power,ir,routing`` on
TF4's files (8 cores), which run S15 had not finished::

    PASS  power        8 of 8 items passed, 1625 s
    OPEN  ir           1 of 2 items passed, 7043 s
          fail drop/VDD: 2.2073 % (at most 2), 15.5 mV at core_clk_tap (105.138, 302.13)

VSS reads 12.7 mV (1.82%) at the same place. The grid study of record R15 had
put the rebuilt grid at 1.84% on TF3's placement (run IR9). The worst point
is the trunk tap of ``core_clk`` in the middle band, beside the version-table
banks, which draw about 8.5 mW each in the kit's Liberty against the
specification's 3 mW. The drop was not analysed further.

The routing check took 139 minutes::

    OPEN  routing      4 of 46 items passed, 8356 s

It counts 11,809 rule violations and 1,388 shorts, with 0 of 60,422 signal
nets open. Minimum area is down to one violation (39,799 on TF3's files in
run S12), since the ECO stage no longer writes an extracted database (record
R15). The largest classes are end-of-line keep-out on M2 (4,575), metal
spacing on M3 (952), shorts on M2 (897) and end-of-line spacing on M2 (790),
from the top's one router round (15,823 markers).

Flat timing on TF4's files, run K6
----------------------------------

``make check-flat-timing`` on copies of TF4's netlist and SPEF, with F4's
partition netlist and SPEF, two threads (about 20 minutes)::

    flat_timing: func   SS     core_clk       -191.6  -219310.4     -110.4   -56972.2
    flat_timing: func   FF     core_clk         67.7        0.0     -114.5  -141151.8
    flat_timing: FAIL worst setup -191.6 ps (core_clk, func, SS), worst hold -114.5 ps (core_clk, func, FF); ...

The port clocks pass, and ``ring_clk`` misses hold by 5.2 ps at FF. 133
drivers are unannotated in each session (137 in run K3), not examined. The
bad case (12 delay cells in front of one register) fails as before. On TF3's
files (run K3) the check read -175.7 and -94.2 ps. The script does not print
the worst paths, and they were not looked up.

The top from global placement on the new views, run TF5
-------------------------------------------------------

The new partition views change the input of the top's global placement, so
``make`` took the top from there to GDS and views with the new finish stage
(6 threads, commit 3fb16d4). The first attempt was ended by the
out-of-memory killer 15 minutes into detailed routing (24.0 GiB), with run
S16's routing check and the scan flush beside it on the machine. It was
started again from the global route's database, alone apart from the scan
flush and run CG1, and reached 28.5 GiB.

.. list-table::
   :header-rows: 1

   * - top figure
     - TF4 (views without wires)
     - TF5
   * - clock stage: core_clk registers minus partition flops at SS, FF (ps)
     - balanced to the view's 199.5 ps
     - -22.7, -27.2
   * - hold buffers
     - 5,642
     - 5,246 (5.40% of cell area)
   * - global route: overflow, wire length (um)
     - 0, 1,558,330
     - 0, 1,558,394
   * - router markers after round 0
     - 15,823
     - 16,263
   * - extracted setup at SS, no repair (ps, endpoints)
     - -143.8 (607)
     - -164.5 (654)
   * - extracted hold at SS and FF, no repair (ps)
     - -54.8, -63.5
     - -38.7 (53), -71.5 (709)
   * - components in the final DEF
     - 2,711,208
     - 902,350 (180,924 decaps, 648,111 fillers)
   * - final database, GDS
     - 729 MB, 447 MB
     - 326 MB, 318 MB
   * - utilization start, final (scripts/utilization.py)
     - 25.8%, 27.2%
     - 25.8%, 27.1%
   * - SLVT share (scripts/cell_mix.py)
     - 1.8% of 56,003
     - 1.6% of 55,644

The worst setup path now runs from ``u_send.granted_bank[2]_reg`` to
``u_send.g_port[1].high_half[176]_reg`` through eight placement buffers
(about 600 ps of buffered wire), and its launch clock arrives 172 ps after
its capture clock, which sits behind a clock gate copy
(``runs/excerpts/tf5_carbon_txe_setup_worst.txt``). The worst hold path at FF
ends on a payload macro's data pin. Nothing was repaired after routing,
since the ECO stage is still off.

Clock check on TF5's files, run K8
----------------------------------

``make check-clocks`` on TF5's final files with each level's SPEF:

.. list-table::
   :header-rows: 1

   * - flat core_clk
     - TF4 (run K5)
     - TF5 (run K8)
   * - insertion at SS, FF (ps)
     - 760.4, 518.4
     - 733.1, 508.7
   * - skew at SS, FF (ps)
     - 399.4, 277.0
     - 211.1, 157.4
   * - scheduled sinks off by more than 15 ps (sink and corner)
     - 557
     - 429

The first sinks at SS are now u_port0's flops (522.0 ps) and the last
u_port2's (733.1 ps), so the skew left is mostly the partition's own
(207.8 ps at SS alone, ``partition_clock_tree``). The port clocks and
``ring_clk`` stay within their limits. The bad case fails as it must.

Top sign-off on TF5's files, runs S17 and S18
---------------------------------------------

Run S17 is ``signoff run signoff/carbon_txe.toml --only drc`` on TF5's files
(8 cores), with a sampler of its memory every 10 s. Its own process held
5.3 GB while it held the GDS to the database and cut the 408 windows (11 to
18 MB each, against 16 to 18 MB in S14), and the machine kept 39 GB free
with the windows running. In S14 the same process had reached 43.1 GiB.
S17 had finished 99 of its windows after 27 minutes and 190 after 42, still
at 5.4 GB, and had not ended when this record was written. Run S18 is ``--only corners,parasitics,slack,clocks``
on the same files (3 cores)::

    PASS  parasitics   3 of 3 items passed, 878 s
    OPEN  slack        35 of 42 items passed, 880 s
          fail setup/func/SS: -0.1645 ns (at least 0), u_send.granted_bank[2]_reg/QN to u_send.g_port[1].high_half[176]_reg/D; 659 of 17588 endpoints miss
          fail hold/func/FF: -0.071547 ns (at least 0), u_payload.fill_data[170]_reg/QN to u_payload.g_bank[1].u_low.u_macro/wd_in[170]; 518 of 17575 endpoints miss
    PASS  corners      11 of 11 items passed, 881 s

Hold misses by 31.2 ps at SS (29 endpoints) and 49.6 ps at TT (227), and shift
mode reads the same. Sign-off agrees with the flow's own extracted report to
the picosecond. Its clocks check had not reported at the time of writing.

Flat timing on TF5's files, run K9
----------------------------------

``make check-flat-timing`` on TF5's final files with F4's partition (two
threads) had timed the functional mode when the session landed, and the
landing ended it before shift mode and the bad case::

    flat_timing: slack func SS core_clk -175.7 -181782.1 -107.3 -20597.1
    flat_timing: slack func FF core_clk 117.9 0.0 -94.2 -75193.8

Setup and FF hold equal the partition's own figures on its dirty route
(-175.7 and -94.2 ps, run S13), so on these files the top and its boundary
no longer set the flat worst case. 123 drivers were unannotated. The check
gave no verdict, and the pending row keeps K6's figures.

Scan flush of TF4's netlists, run K7
------------------------------------

``scripts/scan_flush.py`` on copies of TF4's netlist and chain listing, with
F4's partition netlist and chains, in Icarus (one thread, beside the other
runs)::

    scan_flush: simulated 11904 shift cycles at 100 MHz in 10076 s
    scan_flush: PASS carbon_txe, 21 chains

Mutant survivors 1, 8 and 106, run MS1
--------------------------------------

The top's mutant draw meets its bars (28 of 30 and 19 of 20, run S14) with
three survivors. Run MS1 rebuilt the mutated bench of S14 in a scratch folder
with a monitor bound in that prints every change of every top-level output,
and compared each survivor with the unmutated design over the twelve bench
runs at two seeds. No bench file was changed, because no test written from
the specification can fail on any of them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - finding
   * - 1
     - ``!split_loaded`` stuck at 0 in ``slot_bank`` of port 1's descriptor queue
     - Port 1's ``lnk_rd_tag`` differs in 11 of 12 runs (0x134 for 0x137 in
       ``workload`` at 453.5 ns), because the first line of some announces
       gets a slot in another payload bank. The interface fixes the tag as
       {port, slot} but leaves the choice of slot free, and every run passes
       with the same figures. The bank preference is stated only in the RTL.
   * - 8
     - the clock of one line-table entry's gate inverted (port 3, entry 109)
     - The entry's registers load at the falling edge inside the allocation
       cycle, from values that rising-edge registers hold for the whole
       cycle, and every reader qualifies the entry with its valid bit.
       Every output is equal over all runs and over a scratch case that
       takes the entry through empty, full, recall and abort.
   * - 106
     - ``head_copy_valid`` of port 1 loses its reset
     - A ``core_rst_n`` pulse gives at least two reset edges at the
       synchronizer, and the line count is 0 after the first, so the second
       clears the register anyway. Every output is equal over all runs and
       over a scratch case of a core reset at 12 offsets inside a port 1
       flush.

Mutant 1 can be caught only once the specification states which slot a new
line takes. That was not done, and the survivor stays listed.

Smaller clock-gate groups in the partition, run CG1
---------------------------------------------------

The gated clock nets of the partition's line table are long. On F4's final
database the 669 clock gates drive a median of 19 registers over a median
half-perimeter of 70 um (up to 134 um in a 140 um block), with a median of
131.5 um of routed wire (up to 280.7 um). Run CG1 split the gates into groups
of at most 10 registers in place of 20, in a scratch copy of the flow, and
ran the partition's clock stage and global route from its scan database
(4 threads):

.. list-table::
   :header-rows: 1

   * - partition figure
     - F3 (groups of 20)
     - CG1 (groups of 10)
   * - clock gates after the split
     - 669
     - 1,322
   * - core_clk insertion and skew at SS after the tree (ps)
     - 386.6, 105.6
     - 355.9, 95.6
   * - hold buffers at the clock stage
     - 7,232
     - 4,333
   * - M2 and M3 use in the global route
     - 63.9%, 61.5%
     - 65.1%, 62.5%
   * - global route wire length (um)
     - 874,464
     - 902,881
   * - setup at SS, hold at FF after global route (ps)
     - -83.3, -83.5
     - -282.1, -157.9

The tree gains a little and needs fewer hold buffers, but the global route is
longer and its timing much worse, so the change was not taken. The paths
behind the loss were not read.

Not run
-------

* The partition's finish stage was not run again with the decap step, so its
  final files are still F4's. The step finds few wide gaps at 58%, but the
  partition's next rebuild will carry whatever it places.
* TF5's netlists were not flushed, flat timing was not run on TF5's files,
  and sign-off's lvs, electrical, power, ir and routing checks were not run on
  them.
* The top's IR hot spot, the cause of the 172 ps of clock skew on TF5's worst
  setup path and the 133 unannotated drivers of flat timing were not examined.
