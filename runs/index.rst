Carbon-TXE runs
===============

Each row is one run of the flow or the bench that decided something. Slack is
at SS with 5% derates on placement parasitics, before the clock tree (ideal
clocks) up to run P3 and with the built tree from run C1 on. Overflow is from
a three-round global route at an adjustment of 0.25, used as a congestion
estimate, unless the row says otherwise. Runs D1 and D2 are detailed routes
of the partition, and S1 is its first full sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - S1 (record R01)
     - 845c044 RTL, -G sizes
     - txe_port
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 8,774 (P = 128)
   * - P1 trial
     - partition RTL before 845c044, scripts of 3f4951c
     - txe_port
     - placement
     - -194.9
     - -9,613.7
     - -9.1
     - 20,528
     - not run
     - 10,463.9
   * - P1 trial
     - top RTL before 303c5f0, scripts of 3f4951c
     - carbon_txe
     - placement
     - -259.4
     - -8,382.0
     - -8.7
     - 0
     - not run
     - 6,079.1 (plus 24,591 SRAM)
   * - P2 (record R05)
     - 62bb362
     - txe_port
     - placement with setup repair
     - +36.3
     - 0
     - -9.1
     - 32,611
     - not run
     - 11,478.4
   * - P2 (record R05)
     - 62bb362
     - carbon_txe
     - placement with setup repair
     - +12.5
     - 0
     - -9.1
     - 0
     - not run
     - 6,171.1 (plus 24,591 SRAM)
   * - P3 (record R06)
     - eb45a57, 4 threads
     - txe_port
     - placement, 1.6:1 outline
     - +25.9
     - 0
     - -9.1
     - 5,874
     - not run
     - 11,378.8
   * - P3
     - eb45a57
     - carbon_txe
     - placement, against the P3 partition
     - +11.9
     - 0
     - -8.9
     - 0
     - not run
     - 6,467.7 (plus 24,591 SRAM)
   * - C1 (record R07)
     - eb45a57
     - txe_port
     - clock tree, 12 ps hold margin
     - +6.4
     - 0
     - -30.2 (1,061 endpoints, buffer limit)
     - not run
     - not run
     - 11,878 hold buffers
   * - C3 (record R07)
     - eb45a57 with the leaf scan order
     - txe_port
     - clock tree, global route
     - +6.4
     - 0
     - +0.3
     - 79,002; full route not converged
     - not run
     - 2,204 hold buffers
   * - C4 (record R07)
     - this commit
     - txe_port
     - clock tree, 5 ps hold margin
     - +6.4
     - 0
     - -1.3 at FF (4 endpoints)
     - 18,246
     - not run
     - 12,880 (10,772 hold buffers, 6.1%)
   * - T1 (record R08)
     - eb45a57
     - carbon_txe
     - clock tree, first trunk
     - +4.9
     - 
     - -271 (629 endpoints)
     - not run
     - not run
     - 
   * - T4 (record R08)
     - this commit
     - carbon_txe
     - clock tree, stopped in hold repair (RSZ-0060)
     - 
     - 
     - 
     - not run
     - not run
     - 
   * - T5 (record R08)
     - this commit
     - carbon_txe
     - clock tree with branches and feeders, repair done (P3 top, C4 partition views)
     - -267 on 18 scan-port endpoints
     - 
     - -1.2 at FF on one endpoint, 5,114 hold buffers
     - not run
     - not run
     - flat insertion 528/343 ps, skew 99.6/74.1 ps at SS/FF; 51 loop flops and 4 payload pins off their offsets
   * - C5 to C9, A10 (record R09)
     - 0634fb0
     - txe_port
     - clock tree and estimates at 1.6:1, 1.2:1 and 1:1 (scratch folders)
     - +5.0 (C9)
     - 
     - +1.8 at FF (C9)
     - 22,540 (C9); full route at 0.15 down to 6 after 50 rounds
     - not run
     - 9,569 hold buffers (C9)
   * - A10D05 (record R09)
     - 0634fb0
     - txe_port
     - placement (1:1, margin 0.05), scan, clock tree
     - -17.4 (12 endpoints)
     - 
     - -4.4 at FF (4 endpoints)
     - 12,571; full route at 0.15 reaches 0 in 47 rounds
     - not run
     - 58.0% start, 9,790 hold buffers
   * - L5
     - 93fb2c8
     - txe_port
     - sign-off equiv, structure and crossings on run A10D05's database (``-D stage=5_cts``)
     - 
     - 
     - 
     - 
     - 
     - pass (scan outputs not compared, as in L1)
   * - G3 (record R09)
     - this commit
     - txe_port
     - global route at 0.15, clock on M4 and M5, no repair
     - -914.4 on the guide estimate (wrong on gated clock nets)
     - 
     - -461.5 on the guide estimate
     - 0 (full route, 13.5 minutes)
     - not run
     - 968 mm of guides
   * - D1
     - this commit
     - txe_port
     - detailed route, 8 threads, running at this commit
     - 
     - 
     - 
     - 
     - 126,724, 84,197, 85,126, 57,414, 48,259, 43,397, 40,244 after rounds 0 to 6
     - 
   * - TP1, TC1 (record R08)
     - this commit
     - carbon_txe
     - placement and clock tree on the square partition's views
     - -281.0 (scan-port paths)
     - 
     - -4.2 at FF on three endpoints, 5,331 hold buffers
     - 0 at placement
     - not run
     - die 330.5 x 591.8 um, 27.5% starting utilization; top registers' skew 347.6 ps at SS
   * - E1, L1 (record R07)
     - this commit
     - txe_port
     - ``signoff --early`` and the logic groups on run C4's database
     - 
     - 
     - 
     - 
     - 
     - lock, placement, constrained, exceptions, sdc, equiv, structure and crossings pass
   * - E2, L2
     - this commit
     - carbon_txe
     - ``signoff --early`` and the logic groups on the stitched P3 database
     - 
     - 
     - 
     - 
     - 
     - lock, placement, constrained, exceptions, sdc, equiv, structure and crossings pass
   * - G1, L4
     - this commit
     - carbon_txe
     - sign-off size, gatesim and rtl on the stitched P3 database
     - 
     - 
     - 
     - 
     - 
     - size, gatesim (12 runs on the synthesized and the stitched netlist) and rtl pass
   * - G2, L3, Y1
     - this commit
     - txe_port
     - sign-off bench, gatesim, size, rtl, placement and grid on run C4's database
     - 
     - 
     - 
     - 
     - 
     - all pass; gatesim first failed to build, because the partition's bench list lacked three bench files
   * - X1
     - f02a1f0
     - carbon_txe
     - four-state reset check in Icarus (``make check-reset``)
     - 
     - 
     - 
     - 
     - 
     - pass; the bad case (a reset removed) fails with 424 unknown values
   * - F1
     - eb45a57
     - both
     - scan flush of the stitched P2 netlists
     - 
     - 
     - 
     - 
     - 
     - 4 and 21 chains pass; a cut chain fails
   * - B1 (record R02)
     - 845c044
     - carbon_txe
     - bench
     - 
     - 
     - 
     - 
     - 
     - 8 of 12 runs pass
   * - B2 (records R02, R03)
     - 4b669ed
     - carbon_txe
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, mutants 22 of 30
   * - B3
     - 26c7883
     - carbon_txe
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, mutants 27 of 30 and 16 of 20
   * - B4
     - 5322de1
     - carbon_txe
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, lines 100%, branches 99.7%, mutants 27 of 30 and 19 of 20
   * - B5
     - c1e84e7
     - carbon_txe
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, mutants 28 of 30 and 19 of 20 (survivors 1, 8, 106)
   * - D2 (record R10)
     - d629827
     - txe_port
     - rebuild to detailed route, 8 threads, stopped after round 3
     - 
     - 
     - 
     - 0 (global route identical to G3, 23.5 minutes)
     - 126,724, 84,197, 85,126, 57,414 after rounds 0 to 3
     - 12,844 (66.8% of the core after the tree)
   * - U1 (record R10)
     - d629827, 50% start in a scratch checkout
     - txe_port
     - detailed route, 4 threads, stopped in round 3
     - -179.9 on the guide estimate
     - 
     - -19.0 on the guide estimate
     - 0 (11 rounds, 3.5 minutes)
     - 80,098, 42,586, 43,172 after rounds 0 to 2
     - 12,870 (57.7%)
   * - S1
     - 61470ed
     - txe_port
     - full signoff run on D2's route before the ECO stage
     - -964.0 (4,655 endpoints)
     - -1,100,000
     - -445.0 at SS, -424.3 at FF
     - 
     - routing fails by rule; drc and lvs not run (no GDS)
     - 19 checks pass; routing, slack, clocks, electrical, mutants, record fail
   * - TP2
     - 0cbcec1 (scan pins at 0 ps in functional mode)
     - carbon_txe
     - placement on the partition's clock-stage views
     - +12.2
     - 0
     - -8.9 (before the tree)
     - 0 at placement
     - 
     - 6,818 cells, 27.5% utilization
   * - TC2 to TC4 (record R08)
     - d629827, scratch copy of TP2
     - carbon_txe
     - clock stage trials
     - +2.5 in TC4
     - 
     - -2.6 at FF in TC4
     - 
     - 
     - skew 121.7 / 104.5 ps (TC2) to 73.2 / 70.4 ps (TC4)
   * - TC5
     - 61470ed
     - carbon_txe
     - clock stage of TC4 in the flow
     - +4.8
     - 0
     - +11.0 at SS, -2.0 at FF (1 endpoint)
     - 
     - 
     - 5,717 hold buffers; flat insertion 546.1 / 364.2 ps, skew 72.3 / 69.0 ps, 56 sinks off the schedule
   * - GT1
     - 61470ed
     - carbon_txe
     - global route, clock on M4 to M7
     - -37.3 on the guide estimate
     - 
     - -42.6 at FF on the guide estimate
     - 0 (1.5 minutes)
     - 
     - 1,506 mm of guides, M3 31.9% the fullest layer
   * - M1
     - beae1e5
     - txe_port
     - bench, mutants, with the twelve runs of the top's bench
     - 
     - 
     - 
     - 
     - 
     - 26 of 30 and 15 of 20 (the partition's bench had named only the workload run)
   * - M2 (record R11)
     - c29f043
     - txe_port
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 and 18 of 20; survivors 0, 9, 19, 91 and 105 leave every top-level output unchanged over all twelve runs
   * - B6
     - c29f043
     - carbon_txe
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, coverage passes, mutants 28 of 30 and 19 of 20 (survivors 1, 8, 106)
   * - CI1 (record R11)
     - beae1e5, clean clone
     - both
     - make -j3 ci THREADS=8 beside the flows, at lower priority
     - 
     - 
     - 
     - 
     - 
     - passes in 1,788 s; partition global placement 18 minutes of it
   * - TP3
     - beae1e5 (scan pins at 100 ps)
     - carbon_txe
     - placement on the partition's clock-stage views
     - +11.3
     - 0
     - -8.9 (before the tree)
     - 0 at placement
     - 
     - 6,815 cells, 27.5% utilization
   * - TC6
     - beae1e5
     - carbon_txe
     - clock stage
     - +5.9
     - 0
     - +9.0 at SS, +0.4 at FF
     - 
     - 
     - 5,500 hold buffers; stage insertion 557.2 / 374.8 ps at SS / FF
   * - GT2
     - beae1e5
     - carbon_txe
     - global route
     - -65.3 on the guide estimate
     - 
     - -21.8 at FF on the guide estimate
     - 0
     - 
     - 
   * - E3 (record R11)
     - beae1e5
     - txe_port
     - ECO stage with repair on D2's route, 8 threads
     - -459.4 after repair, before routing
     - 
     - 
     - 5 rounds, 11,332 of 26,937 nets rerouted
     - 3,210,001 after round 0, then a crash
     - 4,720 hold buffers; 3,248 nets open
   * - PF1 (record R11)
     - 4a685da
     - txe_port
     - ECO stage without repair, fill, GDS, views
     - -964.0
     - 
     - -445.0 at SS, -424.3 at FF
     - 
     - 57,414 router markers kept
     - 12,776 (66.4% final, 58.0% start)
   * - S2 (record R11)
     - 4a685da
     - txe_port
     - full signoff run on the final files, recorded
     - -964.0 (4,655 endpoints)
     - -1,100,000
     - -445.0 at SS, -424.3 at FF
     - 
     - deck 17,037 beyond stock; routing check 102,905; LVS 620 shorts
     - 20 checks pass; routing, drc, lvs, slack, clocks, electrical open
   * - TD2
     - a3ed3e6
     - carbon_txe
     - detailed route, 6 threads
     - 
     - 
     - 
     - 
     - ended by the out-of-memory killer at 30% of round 0
     - 
   * - TD3
     - a3ed3e6
     - carbon_txe
     - detailed route, 6 threads, stopped in round 1
     - 
     - 
     - 
     - 
     - 13,578 after round 0 (40 minutes)
     - 
   * - TD4 (record R11)
     - a3ed3e6
     - carbon_txe
     - detailed route, round 0 only, 8 threads
     - 
     - 
     - 
     - 
     - 13,578 (M2 end-of-line keep-out 4,312, M2 shorts 889)
     - 
   * - TF1 (record R11)
     - 4a685da
     - carbon_txe
     - ECO stage without repair, fill, GDS, views
     - -183.3 (447 endpoints)
     - 
     - -62.7 at SS, -72.4 at FF (380 endpoints)
     - 
     - 13,578 router markers kept
     - 
   * - F2 (record R12)
     - aa0b90d
     - txe_port
     - rebuild from synthesis to GDS and views on a new machine, 8 threads
     - -964.0 (4,673 endpoints)
     - 
     - -445.0 at SS, -424.3 at FF
     - 0 (43 rounds)
     - 57,414 router markers after round 3, as D2
     - 12,776 (66.4% final, 58.0% start)
   * - GT3 (record R12)
     - aa0b90d
     - carbon_txe
     - global route after the clock stage's new net names, 6 threads
     - -65.3 on the guide estimate
     - 
     - -21.8 at FF on the guide estimate
     - 0
     - 
     - 
   * - TD5 (record R12)
     - aa0b90d
     - carbon_txe
     - detailed route, round 0 only, 6 threads, 49 minutes, peak 26.3 GB
     - 
     - 
     - 
     - 
     - 13,823
     - 
   * - TF2 (record R12)
     - aa0b90d
     - carbon_txe
     - ECO stage without repair, fill, GDS, views
     - -123.8 (309 endpoints)
     - 
     - -29.8 at SS, -38.0 at FF (329 endpoints)
     - 
     - 13,823 router markers kept
     - 5,500 hold buffers, 5.71% of cell area
   * - TE1 (record R12)
     - eco.tcl of cc4fb2c, scratch folder
     - carbon_txe
     - ECO stage with repair on TD5's route, 4 threads, stopped
     - 
     - 
     - 
     - 4,662 nets rerouted, 0 without a guide
     - 272,668 at 10% of round 0 (29.7 GB)
     - 89 slew and 198 hold buffers, 231 cells resized
   * - S4 (record R12)
     - aa0b90d
     - carbon_txe
     - sign-off function and logic groups before the partition's views existed
     - 
     - 
     - 
     - 
     - 
     - lock, design, bench, coverage, mutants pass; logic checks stopped on the missing partition Liberty
   * - S5 (record R12)
     - aa0b90d
     - txe_port
     - full signoff run on F2's final files, recorded
     - -964.0 (4,655 endpoints)
     - -1,100,000
     - -445.0 at SS, -424.3 at FF
     - 
     - deck as S2; LVS 620 shorts
     - as S2: 20 checks pass; routing, drc, lvs, slack, clocks, electrical open
   * - S6 (record R12)
     - aa0b90d
     - carbon_txe
     - full signoff run on TF2's final files with --record, ended before its end
     - 
     - 
     - 
     - 
     - 
     - ended by the out-of-memory killer after 52 minutes (15.1 GB); lock, size, design, bench, coverage, placement, mutants, constrained and sdc pass; structure, equiv, rtl and gatesim pass every item
   * - S7 (record R12)
     - aa0b90d
     - carbon_txe
     - the checks that S6 did not reach, recorded; not ended at landing
     - 
     - 
     - 
     - 
     - 
     - grid passed after 1,232 s; the rest had not reported
   * - K1 (record R12)
     - aa0b90d
     - both
     - the project's checks on F2's and TF2's final files
     - -964.0 flat (func, SS)
     - 
     - -445.0 at SS, -424.4 at FF flat (func)
     - 
     - 
     - cell mix, reset, power sources pass; utilization fails at the top; clocks and flat timing fail at both levels; partition scan flush passes, the top's had not ended
   * - P1 (record R13)
     - 7eaf02b
     - txe_port
     - global placement, timed
     - 
     - 
     - 
     - 
     - 
     - 18.6 minutes, 11 of them in the first timing-driven step
   * - P3 (record R13)
     - 7eaf02b, no timing-driven mode
     - txe_port
     - placement
     - +4.9
     - 0.0
     - -9.1
     - 18,809 (against 427)
     - 
     - dropped
   * - X1 (record R13)
     - 7eaf02b, scan order by leaf
     - txe_port
     - global route
     - 
     - 
     - 
     - 544 after 100 rounds
     - 
     - 2,857 hold buffers, chain links 106.6 mm; not adopted
   * - X2 (record R13)
     - 7eaf02b, gate groups of 8
     - txe_port
     - clock stage
     - -30.0
     - 
     - +2.9 at FF
     - 
     - 
     - 5,443 clock buffers; not adopted
   * - X4 (record R13)
     - gates drive their registers
     - txe_port
     - detailed route, rounds 0 and 1
     - -67.5 (guides)
     - 
     - -79.0 at SS (guides)
     - 0 in 13 rounds
     - 87,253 and 52,372 markers
     - 499 clock buffers, 7,567 hold buffers; adopted
   * - S8 (record R13)
     - 7eaf02b
     - carbon_txe
     - full sign-off on TF2's files
     - 
     - 
     - 
     - 
     - 
     - ended by the out-of-memory killer at 37.2 GB in drc; the checks before it pass
   * - S9 (record R13)
     - 7eaf02b
     - carbon_txe
     - the checks S8 left, without drc and grid
     - -123.8
     - -9,353
     - -38.0 at FF
     - 
     - 
     - slack, electrical and clocks open; ended by the out-of-memory killer at 36.5 GB
   * - K2 (record R13)
     - 7eaf02b
     - carbon_txe
     - scan flush on the final netlists
     - 
     - 
     - 
     - 
     - 
     - 21 chains pass
   * - F3 (record R14)
     - bd782a8
     - txe_port
     - clock stage to GDS and views, on F2's scan database
     - -175.7
     - -40,350
     - -99.2 at SS, -94.2 at FF
     - 0
     - 88,516, 52,324, 51,974 and 27,220 markers
     - 12,177; 591 port buffers, 7,232 hold buffers
   * - Y1 (record R14)
     - bd782a8
     - txe_port
     - global route with 45% of M2 and M3 held back, scratch
     - 
     - 
     - 
     - over 20 extra rounds, stopped
     - 
     - not adopted
   * - TF3 (record R14)
     - bd782a8
     - carbon_txe
     - global placement to GDS and views, on F3's clock-stage views
     - -80.2
     - 
     - -29.9 at SS, -34.1 at FF
     - 0
     - 14,378 markers
     - 7,020; 667 port buffers
   * - S10 (record R14)
     - bd782a8
     - txe_port
     - full sign-off on F3's files
     - -175.7
     - -40,350
     - -99.2
     - 
     - 14,609 deck
     - 20 checks pass; routing, drc, lvs, slack, clocks, electrical open
   * - K3 (record R14)
     - bd782a8
     - both
     - project checks on F3 and TF3
     - -175.7 flat
     - -170,304 flat
     - -104.2 flat at SS
     - 
     - 
     - flat timing fails; utilization and cell mix as in the README
   * - S11 (record R14)
     - bd782a8
     - carbon_txe
     - sign-off on TF3's files, every check but drc, routing and levels
     - -80.2
     - 
     - -39.7 at FF
     - 
     - not run
     - lvs 717 shorts, ir 9.17%, macros fails; routing and levels had not reported when the session ended
   * - S12 (record R15)
     - a124af2
     - carbon_txe
     - sign-off routing and levels on TF3's files
     - 
     - 
     - 
     - 
     - 53,173 rule violations (39,799 minimum area), 1,028 shorts
     - routing fails, levels open
   * - IR1 to IR9 (record R15)
     - a124af2
     - carbon_txe
     - scratch IR study on TF3's final database with S11's power
     - 
     - 
     - 
     - 
     - 
     - VDD drop 9.17% (old grid) to 1.84% (adopted grid), 0.91% at the specification's macro power
   * - F4 (record R15)
     - 755fe06
     - txe_port
     - ECO stage, fill, GDS and views again on F3's route, patches kept
     - -175.7
     - 
     - -99.2 at SS, -94.2 at FF
     - 0
     - 27,220 markers
     - 12,177
   * - DX1 (record R15)
     - 755fe06
     - txe_port
     - scratch: more router rounds on F3's routed database
     - 
     - 
     - 
     - 
     - 
     - stopped with DRT-1231 after guide processing
   * - S13 (record R15)
     - 755fe06
     - txe_port
     - full sign-off on F4's files
     - -175.7
     - -40,350
     - -99.2
     - 
     - 766 deck
     - 20 checks pass; routing (26,942 rule violations, 6,712 shorts), drc, lvs (529 shorts), slack, clocks, electrical open
   * - TF4 (record R15)
     - 755fe06
     - carbon_txe
     - floorplan to GDS and views, on F4's final views
     - -143.8
     - 
     - -54.8 at SS, -63.5 at FF
     - 0
     - 15,823 markers
     - 7,105; 1,230 port buffers
   * - K4 (record R15)
     - a124af2
     - carbon_txe
     - scan flush of TF3's netlists
     - 
     - 
     - 
     - 
     - 
     - 21 chains pass
   * - K5 (record R15)
     - 755fe06
     - both
     - clock check on F4 and TF4 (scripts/clock_check.py)
     - 
     - 
     - 
     - 
     - 
     - core_clk flat 760.4 / 518.4 ps insertion, 399.4 / 277.0 ps skew, 557 schedule misses; the bad case fails
   * - S14 (record R15)
     - 755fe06
     - carbon_txe
     - full sign-off on TF4's files, alone, -j 14
     - 
     - 
     - 
     - 
     - drc ended by the out-of-memory killer
     - 10 checks passed before drc stopped the run
   * - S15 (record R15)
     - 755fe06
     - carbon_txe
     - sign-off power, ir, macros, electrical, routing and lvs on TF4's files
     - 
     - 
     - 
     - 
     - 
     - macros passes; lvs 772 shorts, 0 opens
   * - S16 (record R16)
     - 755fe06
     - carbon_txe
     - sign-off power, ir and routing on TF4's files
     - 
     - 
     - 
     - 
     - 11,809 routing rule violations, 1,388 shorts
     - ir 2.21% on VDD
   * - K6 (record R16)
     - 8c75a80
     - both
     - flat timing on TF4's and F4's files (scripts/flat_timing.py)
     - -191.6
     - -219,310.4
     - -114.5 at FF
     - 
     - 
     - 
   * - V1 (record R16)
     - a903947
     - txe_port
     - views written again on F4's database with the SPEF read back
     - 
     - 
     - 
     - 
     - 
     - core_clk clock tree path 234.5 to 457.1 ps at SS
   * - FX1 (record R16)
     - 3fb16d4
     - carbon_txe
     - finish stage on a copy of TF4's routed database
     - 
     - 
     - 
     - 
     - 
     - 181,007 decaps and 646,457 fillers for 2,637,534 fillers
   * - MS1 (record R16)
     - 8c75a80
     - carbon_txe
     - mutant survivors 1, 8 and 106 traced over the twelve bench runs
     - 
     - 
     - 
     - 
     - 
     - no output differs for 8 and 106; 1 differs only in the free slot choice
   * - CG1 (record R16)
     - a903947, groups of 10 in a scratch copy
     - txe_port
     - clock stage and global route
     - -282.1 at global route
     - 
     - -157.9 at FF
     - 0
     - 
     - 4,333 hold buffers; not taken
   * - TF5 (record R16)
     - 3fb16d4
     - carbon_txe
     - global placement to GDS and views, on V1's views
     - -164.5
     - 
     - -38.7 at SS, -71.5 at FF
     - 0
     - 16,263 markers
     - 7,084; 180,924 decaps
   * - K7 (record R16)
     - 8c75a80
     - carbon_txe
     - scan flush of TF4's netlists
     - 
     - 
     - 
     - 
     - 
     - 21 chains pass
   * - K8 (record R16)
     - 3fb16d4
     - both
     - clock check on F4 and TF5 (scripts/clock_check.py)
     - 
     - 
     - 
     - 
     - 
     - core_clk flat 733.1 / 508.7 ps insertion, 211.1 / 157.4 ps skew, 429 schedule misses
   * - S17 (record R16)
     - 3fb16d4
     - carbon_txe
     - sign-off drc on TF5's files, -j 8
     - 
     - 
     - 
     - 
     - not ended at landing (190 of 408 windows in 42 minutes, 5.4 GB)
     - 
   * - S18 (record R16)
     - 3fb16d4
     - carbon_txe
     - sign-off corners, parasitics, slack and clocks on TF5's files
     - -164.5
     - -21,470
     - -71.5 at FF, -31.2 at SS
     - 
     - 
     - 
   * - K9 (record R16)
     - 3fb16d4
     - both
     - flat timing on TF5's and F4's files, functional mode only (ended by the landing)
     - -175.7
     - -181,782.1
     - -107.3 at SS, -94.2 at FF
     - 
     - 
     - 
   * - F5 (record R17)
     - 74d4366
     - txe_port
     - synthesis to GDS and views on indexed line-table reads, separate build folder
     - -106.7
     - 
     - -30.0 at SS, -22.1 at FF
     - 0
     - 58,930, 20,201, 18,223 and 4,144 markers
     - 12,500; 7,449 hold buffers; 142.7 x 142.6 um
   * - G1 (record R17)
     - 74d4366
     - txe_port
     - global placement timed line by line, 2 threads, scratch
     - 
     - 
     - 
     - 
     - 
     - 13.5 minutes, 8.6 of them in one-thread rebuffering
   * - S19 (record R17)
     - 76cbfd8
     - carbon_txe
     - full sign-off on TF5's files, -j 8
     - 
     - 
     - 
     - 
     - 
     - ended by the out-of-memory killer at 29.3 GB during ir; 12 checks had passed
   * - K10 (record R17)
     - 76cbfd8
     - both
     - flat timing on TF5's and F4's files, both modes
     - -175.7
     - -181,782.1
     - -107.3 at SS, -94.2 at FF
     - 
     - 
     - 
   * - K11 (record R17)
     - 76cbfd8
     - carbon_txe
     - scan flush of TF5's netlists
     - 
     - 
     - 
     - 
     - 
     - 21 chains pass (10,018 s)
   * - S20 (record R17)
     - 76cbfd8
     - carbon_txe
     - full sign-off on TF5's files, -j 8, 114 minutes
     - -164.5
     - -21,470
     - -71.5 at FF, -31.2 at SS
     - 
     - 1,610 deck, 12,276 routing rules, 1,391 shorts, 769 lvs shorts
     - SIGNOFF FAIL: 20 checks pass, record fails, 9 open
   * - K12 (record R17)
     - 74d4366
     - txe_port
     - project checks on F5's files
     - 
     - 
     - 
     - 
     - 
     - utilization 58.0% / 62.9%, SLVT 0.1%, hold buffers 4.34%, core_clk 459.6 ps and 145.3 ps at SS (miss), 4 chains flushed, four-state reset passes
   * - S21 (record R17)
     - 74d4366
     - txe_port
     - full sign-off on F5's files, -j 4, --record
     - -106.7
     - -2,857
     - -30.0 at SS, -22.1 at FF
     - 
     - 150 deck, 4,010 routing rules, 996 shorts, 241 lvs shorts
     - SIGNOFF OPEN: 20 checks pass, 6 open
   * - CI1 (record R17)
     - 1b54134
     - both
     - make -j3 ci THREADS=8 in a clean checkout, empty build folder
     - 
     - 
     - 
     - 
     - 
     - passes in 1,171 s; partition global placement 12.4 minutes, mutant draw 13.0
   * - E4 (record R17)
     - 2ea48e3
     - txe_port
     - ECO stage with repair on F5's route, scratch
     - 
     - 
     - 
     - 
     - 
     - 614 hold buffers and 77 slew buffers in; detailed route of 6,605 changed nets stopped by DRT-1231
   * - F6 (record R18)
     - e1ba8ba, RTL 74d4366
     - txe_port
     - clock stage to GDS and views: gates for at most 12 registers within 20 um, scan enable repaired after the tree, router to round 15, separate build folder
     - -120.3
     - 
     - +10.6 at SS, -6.1 at FF
     - 0
     - 72,722 after round 0, 7,097 after round 3, 181 after round 15
     - 13,361; 5,104 hold buffers; 2,831 clock gates
   * - E5 (record R18)
     - a7cf429
     - txe_port
     - ECO stage with repair on F6's route, separate build folder, ECO_ROUTE_ROUNDS 3
     - 
     - 
     - 
     - 
     - 18,736 markers at 70% of round 0
     - 4,123 changed nets, all guided; ended by the out-of-memory killer at 17.2 GB beside S23
   * - TF6 (record R18)
     - 295cde2
     - carbon_txe
     - synthesis to GDS and views on F5's views, leaf nets cut within 50 um
     - -201.4
     - 
     - -90.4 at SS, -92.0 at FF
     - 0
     - 16,271 after round 0
     - 7,198; 5,587 hold buffers; 337.2 x 600.5 um
   * - S22 (record R18)
     - b91c69b
     - carbon_txe
     - full sign-off on TF6's files, -j 6, --record
     - -201.4
     - 
     - -100.9 at SS, -102.5 at FF
     - 
     - 1,016 deck, 12,289 routing rules, 1,444 shorts, 718 lvs shorts
     - SIGNOFF FAIL: 20 checks pass, record fails on its stale pending row, 9 open
   * - S23 (record R18)
     - e1ba8ba
     - txe_port
     - full sign-off on F6's files, -j 6, --record
     - -120.4
     - 
     - -6.1 at FF
     - 
     - 2 deck, 181 routing rules, 41 shorts, 24 lvs shorts
     - SIGNOFF FAIL: 20 checks pass, clocks fails only on its stale pending row, 5 open
   * - K14 (record R18)
     - e1ba8ba
     - txe_port
     - utilization, cell mix, clock check and scan flush on F6's files
     - 
     - 
     - 
     - 
     - 
     - utilization 58.0% / 67.2%, SLVT 0.0%, hold buffers 2.78%, core_clk 371.5 ps and 89.7 ps at SS (pass); 4 chains flushed (3,867 s)
   * - TF7 (record R19)
     - uncommitted, between ed12ff5 and 6e00643
     - carbon_txe
     - floorplan to global route on F6's views: tree nets cut within 50 um at every level
     - -148.1 at global route
     - 
     - -14.3 at SS, -78.0 at FF
     - 0
     - 
     - 30 nets cut; 4,612 hold buffers
   * - TF8 (record R19)
     - uncommitted, between ed12ff5 and 6e00643
     - carbon_txe
     - clock stage to global route: TF7 with feeder stages leaving a macro by its nearest edge
     - -187.2 at global route
     - 
     - -13.2 at SS, -24.4 at FF
     - 0
     - 
     - 30 nets cut; 4,371 hold buffers
   * - TF9 (record R19)
     - 6e00643
     - carbon_txe
     - clock stage to GDS and views on F6's views: leaf nets and the nets just above them cut, router round 0 at 8 threads
     - -88.3 at global route, -115.6 extracted
     - 
     - -21.6 at SS, -25.2 at FF, extracted
     - 0
     - 16,323 after round 0
     - 7,158; 5,137 hold buffers (5.23%); SLVT 2.3% of 55,839; 337.2 x 600.5 um
   * - E6 (record R19)
     - 5afa4a0
     - txe_port
     - ECO stage with repair on F6's route, alone, 8 threads, 6 rounds, separate build folder
     - +0.3 after repair, before the route
     - 
     - 
     - 
     - 57,086, 34,151, 32,325 and 28,545 after rounds 0 to 3
     - 4,123 nets routed again; stopped in round 4
   * - E7 (record R19)
     - 35c3936
     - txe_port
     - as E6, with flavour swaps keeping their wires and only new or resized cells legalised
     - +0.3 after repair, before the route
     - 
     - 
     - 
     - 17,925 after round 0, 8,217 after round 4
     - 228 nets routed again; stopped in round 5
   * - E8 (record R19)
     - uncommitted
     - txe_port
     - ECO stage with flavour swaps only on F6's route, 4 threads, separate build folder
     - -0.3 (1 endpoint)
     - 
     - -29.5 at SS (2), -27.3 at FF (6)
     - 
     - 
     - 311 swaps in the setup repair, 30 for slew and hold; 14 slew pins left of 40; 739 nets without wires in the saved database
   * - E9 to E11 (record R19)
     - uncommitted
     - txe_port
     - as E8, with registers that feed a scan input kept at their flavour in the setup repair
     - -0.3 (1 endpoint)
     - 
     - -29.5 at SS (2), -27.3 at FF (6)
     - 
     - 
     - the same 311 setup swaps as E8; E9 and E10 stopped early, E10 on a name lookup error
   * - E12 (record R19)
     - uncommitted, as the committed stage with the kept registers
     - txe_port
     - ECO stage with flavour swaps made again on the routed database in a session of its own
     - +0.1 (0 endpoints)
     - 
     - +10.6 at SS, -4.3 at FF (3)
     - 
     - 
     - 340 flavour swaps; 14 slew pins left of 40; SPEF of all 80,442 nets
   * - E13 (record R19)
     - 1e64dc8
     - txe_port
     - the committed flavour-swap ECO stage on F6's route, separate build folder
     - +0.1 (0 endpoints)
     - 
     - +10.6 at SS, -4.3 at FF (3)
     - 
     - 
     - the same 340 swaps as E12
   * - S25 (record R19)
     - 1e64dc8
     - txe_port
     - sign-off slack and electrical only, on E12's files after the finish stage, separate build folder
     - +0.1
     - 
     - -4.3 at FF (3)
     - 
     - 
     - SIGNOFF PARTIAL: slack open on FF hold, 14 slew pins at each corner
   * - S24 (record R19)
     - 35c3936
     - carbon_txe
     - full sign-off on TF9's files, -j 8, --record
     - -115.6
     - 
     - -40.4 at SS, -26.9 at FF
     - 
     - 
     - see record R19
   * - K15 (record R19)
     - 35c3936
     - both
     - flat timing and clock check on TF9's and F6's files
     - -120.3 flat
     - -37,321.3
     - -15.4 at SS, -50.5 at FF, flat
     - 
     - 
     - core_clk 600.5 / 409.8 ps insertion, 159.9 / 122.2 ps skew at SS / FF; 351 schedule misses
   * - B8 (record R20)
     - 5781e3b bench on the RTL of 0ec72fd
     - carbon_txe
     - bench with the new sections, before the mends
     - 
     - 
     - 
     - 
     - 
     - 8 of 12 runs fail, each new section for its reported reason
   * - B7 (record R20)
     - 3240510
     - carbon_txe
     - bench on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass; fill 100, snoop 100, port 98%, fill-to-MAC margin 560 ps
   * - M3 (record R20)
     - 8dfc950
     - both
     - protocol models with the tag-filtered version write
     - 
     - 
     - 
     - 
     - 
     - message 111 s, message_frames 35 s, pipeline 118 s, all pass
   * - K16 (record R20)
     - 3240510
     - carbon_txe
     - four-state reset check
     - 
     - 
     - 
     - 
     - 
     - pass, 1,829 samples; the bad case fails
   * - K17 (record R20)
     - 3240510
     - carbon_txe
     - reset edge check
     - 
     - 
     - 
     - 
     - 
     - pass, 70 drops and two forced splits; the bad case fails
   * - S26 (record R20)
     - 7287f2e
     - carbon_txe
     - sign-off lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - coverage 99.5% lines, 99.8% branches; mutants 26 of 30, 17 of 20
   * - S27 (record R20)
     - 0e03e44
     - carbon_txe
     - mutant draw after two new abort sections
     - 
     - 
     - 
     - 
     - 
     - 27 of 30, 18 of 20; survivors 1, 8, 11, 98, 107
   * - B9 (record R20)
     - 63aa8cb
     - carbon_txe
     - bench with the recall race section, before its fix
     - 
     - 
     - 
     - 
     - 
     - abort fails on four read tags reused while outstanding, the other 11 runs pass
   * - S28 (record R20)
     - 3240510
     - carbon_txe
     - sign-off lock, design, bench, coverage, mutants on the final RTL of this record
     - 
     - 
     - 
     - 
     - 
     - coverage 99.5% lines, 99.8% branches; mutants 27 of 30, 18 of 20; survivors 1, 8, 11, 98, 107
   * - F7 (record R20)
     - c0607f7
     - txe_port
     - synthesis to GDS on the mended RTL (without the recall race fix), 8 threads, 15 router rounds
     - -39.3 at global route, -126.4 extracted
     - 
     - -12.9 at FF, global route; -24.0 at FF (196), extracted
     - 0
     - 73 after round 15
     - 10,792.9 at synthesis; 147.3 x 144.7 um; 4,597 hold buffers (2.41%); SLVT 0.3% of 84,949
   * - E14 (record R20)
     - c0607f7
     - txe_port
     - F7's ECO stage, flavour swaps on the routed database
     - +0.3
     - 
     - -0.0 at SS (1), -14.9 at FF (50)
     - 
     - 
     - 394 swaps, none added or resized
   * - TV1 (record R20)
     - afc2129
     - carbon_txe
     - scratch: synthesis to global route on partition views written from F7's global route
     - -66.0 placed, -182.7 at global route
     - 
     - -24.1 at SS, -38.7 at FF, global route
     - 0
     - 
     - 49,382 cells at synthesis; 341.8 x 609.1 um, 26.8% start
   * - TV2 (record R20)
     - 3240510
     - carbon_txe
     - as TV1, with the bank choice from one-hot bank registers
     - -10.9 placed, -87.7 at global route
     - 
     - -7.7 at SS, -23.8 at FF, global route
     - 0
     - 
     - 49,209 cells at synthesis; 6,436 hold buffers
   * - K18 (record R20)
     - c0607f7
     - txe_port
     - utilization, cell mix and scan flush on F7's final files
     - 
     - 
     - 
     - 
     - 
     - pass: start 58.0%, final 66.7%; SLVT 0.3%, hold buffers 2.41%; 4 chains flushed in 1,768 s; the scan flush's bad case was not run again
   * - S29 (record R20)
     - c0607f7 files, 7ece730 configuration
     - txe_port
     - sign-off slack, electrical and clocks on F7's final files, separate folder
     - passes
     - 
     - -14.9 at FF (46), -3.1 at TT (3), -0.04 at SS (1)
     - 
     - 
     - clocks and every electrical item pass; electrical failed only on its pending row, now removed
   * - F8 (records R20, R21)
     - 1167631 RTL, flow of 882dd19
     - txe_port
     - synthesis to GDS and views on the final RTL, 8 threads, 15 router rounds
     - -28.3 at global route, -97.9 extracted
     - 
     - -1.7 at FF, global route; -9.8 at FF (18), extracted
     - 0
     - 25 after round 15
     - 75,153 cells, 10,804.3 at synthesis; 4,421 hold buffers
   * - E17 (record R21)
     - 882dd19
     - txe_port
     - F8's ECO stage, flavour swaps on the routed database
     - +0.4
     - 
     - -0.8 at SS (1), -5.6 at TT (1), -9.8 at FF (4)
     - 
     - 
     - 134 swaps, none added or resized
   * - E15 (record R21)
     - hold stage before 882dd19
     - txe_port
     - hold stage on F8's ECO database: 158 delay buffers, routed again among the kept wires
     - 
     - 
     - 
     - 
     - 2,510 after round 5 of the fourth attempt; stopped on DRT-1231 four times
     - stage left off
   * - K19 (record R21)
     - 882dd19
     - txe_port
     - utilization, cell mix, clock check and scan flush on F8's final files
     - 
     - 
     - 
     - 
     - 
     - pass: start 58.0%, final 66.9%; SLVT 0.2%, hold buffers 2.31%; core_clk 384.6 / 218.9 ps insertion, 93.6 / 56.8 ps skew at SS / FF; 4 chains flushed in 2,089 s; bad cases of utilization, cell mix and the scan flush (chain 1 cut) fail
   * - S30 (record R21)
     - F8's files, configuration of 244fec3
     - txe_port
     - full sign-off run
     - -0.48 (1)
     - 
     - -0.8 at SS (1), -5.6 at TT (1), -9.8 at FF (4)
     - 
     - 11 beyond stock; routing 22 and 6 shorts; lvs 3 shorts
     - SIGNOFF FAIL: 22 passed; record failed; routing, drc, lvs, slack open
   * - S31 (record R21)
     - F8's files, configuration of 244fec3
     - txe_port
     - full sign-off run again with --record
     - -0.48 (1)
     - 
     - -0.8 at SS (1), -5.6 at TT (1), -9.8 at FF (4)
     - 
     - as S30
     - SIGNOFF OPEN: 22 passed; routing, drc, lvs, slack open; figures written to runs/signoff.csv
   * - TF10 (record R21)
     - 882dd19, on F8's views
     - carbon_txe
     - synthesis to GDS on the mended RTL, 8 threads, router round 0
     - -14.4 placed, -120.0 at global route, -109.9 extracted
     - 
     - -31.4 at FF, global route; -52.5 at FF (455), extracted
     - 0
     - 22,654 after round 0
     - 49,209 cells, 6,748.9 at synthesis; 341.9 x 609.1 um; 6,021 hold buffers
   * - E18 (record R21)
     - 882dd19
     - carbon_txe
     - TF10's ECO stage, flavour swaps on the routed database
     - -14.2 (4)
     - 
     - -26.2 at SS (19), -37.8 at TT (32), -50.2 at FF (188)
     - 
     - 
     - 1,234 swaps, none added or resized
   * - K20 (record R21)
     - 882dd19
     - carbon_txe
     - utilization and cell mix on TF10's final files
     - 
     - 
     - 
     - 
     - 
     - cell mix passes: SLVT 3.2% of 66,498, hold buffers 4.61%; utilization fails as listed: start 26.7%, final 28.4%, 0.56:1; bad cases fail
   * - S32 (record R21)
     - TF10's files, configuration of 244fec3
     - carbon_txe
     - sign-off timing group on TF10's final files, separate folder
     - -14.2 (4)
     - 
     - -27.7 at SS (8), -36.2 at TT (18), -48.0 at FF (170)
     - 
     - 
     - SIGNOFF PARTIAL: slack, clocks, electrical open; 114 slew pins at SS
   * - S33 (record R21)
     - TF10's files, configuration of 244fec3
     - carbon_txe
     - sign-off logic, layout, lvs and levels on TF10's final files, separate folder
     - 
     - 
     - 
     - 
     - routing 17,479 and 2,020 shorts; lvs 1,031 shorts, one VDD to VSS
     - SIGNOFF PARTIAL: 9 passed; routing, ir (2.05% on VDD), lvs, levels open
   * - K21 (record R21)
     - 882dd19
     - both
     - flat timing and the flat clock check on TF10's and F8's final files
     - -39.3 flat (TNS -4,134.9)
     - 
     - -1.4 at SS, -32.4 at FF flat
     - 
     - 
     - both fail as listed: core_clk 657.9 / 445.5 ps insertion, 166.2 / 125.8 ps skew, 511 schedule misses; both bad cases fail
   * - B10 (record R22)
     - 38d163c
     - carbon_txe
     - sign-off lock, design, bench, coverage and mutant groups on the final RTL
     - 
     - 
     - 
     - 
     - 
     - all five pass: twelve runs in 42 s, fill stream 480 fills in 480 cycles (528 on db3955c's parent), aliased line at 100%, 99.5% of lines and 99.8% of branches, mutants 27 of 30 and 18 of 20
   * - B11 (record R22)
     - 0676036
     - carbon_txe
     - bench with shorter waits; mutant and coverage groups at both levels
     - 
     - 
     - 
     - 
     - 
     - twelve runs in 28.5 to 35.3 s (38.5 to 42.8 s before); mutants 27 of 30 and 18 of 20 at both levels, same verdicts; coverage 99.5% and 99.8% at the top, 98.9% and 99.4% in the partition
   * - F9 (record R22)
     - db3955c
     - txe_port
     - full flow to GDS on the RTL with the line-address broadcast
     - -47.0 at global route
     - 
     - -12.2 at FF at global route
     - 0
     - 221 router markers after round 15 (2 h 43 min)
     - 11,354.5 at synthesis (79,247 cells, 72,318 logic); 14,376.4 final; die 149.6 x 149.0 um
   * - E19 (record R22)
     - db3955c
     - txe_port
     - F9's ECO stage, flavour swaps on the routed database
     - -121.8 (1,421) routed, 0.0 after
     - 
     - -12.8 at FF (124) routed, -8.1 at FF (28) after
     - 
     - 
     - 517 swaps, none added or resized
   * - S34 (record R22)
     - 5cdfcd9
     - carbon_txe
     - sign-off lock, design and gatesim groups, separate folder
     - 
     - 
     - 
     - 
     - 
     - the twelve runs pass on the synthesized netlists of both levels from three random starts and all ones; the final-netlist half could not build on TF10's netlist, which has the old partition pins
   * - S35 (record R22)
     - F9's files, configuration of 5cdfcd9
     - txe_port
     - full sign-off run with --record
     - -1.6 (2)
     - 
     - -1.1 at TT (1), -5.9 at FF (22)
     - 
     - 15 beyond stock; routing 216 and 53 shorts; lvs 32 shorts
     - SIGNOFF FAIL: 19 passed; size (72,318 cells against 72,000), clocks, electrical failed; routing, drc, lvs, slack open; IR 0.16% / 0.22%, power 27.06 mW, gatesim, rtl, mutants and coverage pass
   * - K22 (record R22)
     - 5cdfcd9
     - txe_port
     - utilization, cell mix, clock check and scan flush on F9's final files
     - 
     - 
     - 
     - 
     - 
     - start 58.0%, final 65.9%; SLVT 0.5% of 88,376, hold buffers 1.98%; clock check fails on core_clk skew 110.4 ps at SS (insertion 392.5 / 233.8 ps); 4 chains flushed in 1,866 s; bad cases of utilization, cell mix and the scan flush (chain 1 cut) fail
   * - TF11 (record R22)
     - d449a2d
     - carbon_txe
     - top on F9's views, stopped in the global route stage's hold repair after 48 minutes
     - -3.4 placed, -11.6 after the clock stage
     - 
     - -1.8 at FF after the clock stage (7,201 hold buffers); -25.1 on the guides before repair
     - 0 at global route
     - not routed
     - 7,743 at synthesis (50,663 cells); die 344.1 x 626.4 um, start 26.2%
   * - B12 (record R23)
     - 2b6533d
     - carbon_txe
     - sign-off lock, design and bench groups with the new fill and latency sections
     - 
     - 
     - 
     - 
     - 
     - all pass; fill-to-MAC margin 560 ps in the latency run (133 ps with only the head line fresh, commit e80ed16) and 613 ps in fill_early; 480 fills in 480 cycles
   * - B13 (record R23)
     - d91764f
     - carbon_txe
     - sign-off lock, design, bench, coverage and mutant groups
     - 
     - 
     - 
     - 
     - 
     - all pass: 99.5% of lines, 99.8% of branches, mutants 27 of 30 and 17 of 20; new control survivor 98 (the fresh-slot compare inverted at age 0)
   * - B15 (record R23)
     - f62baa6
     - carbon_txe
     - sign-off lock, design, bench, coverage and mutant groups with the section for survivor 98
     - 
     - 
     - 
     - 
     - 
     - all pass: 99.5% and 99.8%, mutants 27 of 30 and 18 of 20 (survivors 0, 1, 11, 97, 106); the twelve runs took 69 to 76 s together on the loaded machine
   * - TV3 (record R23)
     - e80ed16
     - carbon_txe
     - scratch top on F10's floorplan LEF and F9's timing views, stopped in its global route
     - -32.3 placed, -65.3 after the clock stage (u_payload.g_bank[2].u_low.u_macro/ce_in)
     - 
     - 
     - global route still in its extra overflow rounds after 23 minutes, stopped
     - not routed
     - 
   * - F10 (record R23)
     - e80ed16
     - txe_port
     - full flow to GDS with the line table's clock gates
     - -24.0 at global route
     - 
     - -9.5 at FF at global route
     - 0
     - 0 router markers after round 13 (1 h 27 min)
     - 10,817.9 at synthesis (73,249 cells, 67,055 logic); die 147.6 x 144.7 um
   * - E20 (record R23)
     - e80ed16
     - txe_port
     - F10's ECO stage, flavour swaps on the routed database
     - -91.9 (333) routed, +0.3 after
     - 
     - -7.9 at FF (45) routed, -7.3 at FF (9) after
     - 
     - 
     - 217 swaps, none added or resized
   * - S36 (record R23)
     - F10's files, configuration of 39091cc
     - txe_port
     - full sign-off run with --record
     - +0.3
     - 
     - -6.9 at SS (4), -5.0 at TT (4), -7.3 at FF (9)
     - 
     - drc, routing and lvs pass
     - SIGNOFF FAIL: 18 passed; mutants failed (25 of 30); size (67,055 cells), routing, drc and lvs failed only on their F9 pending rows; slack, clocks (clock-pin slew 106.9 ps at TT on 20 pins) and electrical (4 pins up to 361.9 ps at SS) open; IR 0.20% / 0.17%, power 23.92 mW
   * - K23 (record R23)
     - 12a0381
     - txe_port
     - utilization, cell mix, clock check and scan flush on F10's final files
     - 
     - 
     - 
     - 
     - 
     - start 58.0%, final 67.3%; SLVT 0.3% of 83,569, hold buffers 2.14%; clock check passes, core_clk 386.3 / 219.4 ps insertion and 77.1 / 44.3 ps skew at SS / FF; 4 chains flushed in 1,766 s; the bad cases fail
   * - K24 (record R23)
     - 12a0381
     - both
     - four-state reset and reset edges on the final RTL
     - 
     - 
     - 
     - 
     - 
     - both pass (1,829 samples; 70 drops and two forced splits) and both bad cases fail
   * - B16 (record R23)
     - e2f7742
     - carbon_txe
     - sign-off lock, design and bench groups after the payload offers were retimed
     - 
     - 
     - 
     - 
     - 
     - all pass, and the fill_early, latency and workload logs are line for line those of B15
   * - B17 (record R23)
     - b2364fe
     - carbon_txe
     - sign-off lock, design, bench, coverage and mutant groups on the retimed payload
     - 
     - 
     - 
     - 
     - 
     - all pass: 99.5% and 99.8%, mutants 27 of 30 and 18 of 20 (survivors 0, 2, 12, 97, 106)
   * - E21 (record R23)
     - 12a0381, HOLD_ECO_LEVELS = txe_port
     - txe_port
     - hold stage on F10's ECO database, separate folder
     - 
     - 
     - -7.3 at FF (9) before
     - 
     - DRT-1231 three times (g_entry[106].line[26]_reg/D, g_entry[12].u_gate.u_icg_copy1/CLK, g_entry[114].version[9]_reg/SE)
     - 1,417 nets routed again, 262 neighbours; stopped after 78 minutes in its fourth attempt
   * - TF12 (record R23)
     - f62baa6
     - carbon_txe
     - top on F10's views, stopped in its global route
     - -145.1 after the clock stage (278 endpoints, u_payload.pick_tag[9]_reg to a payload macro's addr_in)
     - 
     - 
     - stopped after 42 extra overflow rounds
     - not routed
     - 8,222 at synthesis (55,509 cells, 50,493 logic); die 342.1 x 609.1 um, start 27.3%
   * - TF13 (record R23)
     - e2f7742
     - carbon_txe
     - top on F10's views with the retimed payload offers, stopped in round 0 of its detailed route
     - +10.4 placed, -23.6 after the clock stage, -351.1 at global route (u_payload.offer_pin_reg to a payload macro's wd_in)
     - 
     - -83.8 at FF at global route
     - 0 at global route after 13 extra rounds
     - not routed
     - 8,320 at synthesis (56,494 cells, 51,380 logic); die 342.1 x 609.1 um, start 27.4%
   * - TF14 (record R23)
     - d8eecff with a per-row copy of the pin fill's select (not kept)
     - carbon_txe
     - top on F10's views, stopped after its global route
     - +10.4 placed, -22.1 after the clock stage, -942.4 at global route (u_payload.pick[3]_reg to a payload macro)
     - 
     - -128.2 at FF at global route
     - 0 at global route
     - not routed
     - 55,739 cells at synthesis (50,689 logic)
   * - S37 (record R23)
     - e2f7742
     - carbon_txe
     - sign-off lock, design and gatesim on TF13's synthesized netlist, separate folder
     - 
     - 
     - 
     - 
     - 
     - twelve runs pass from three random starts and all ones; the final-netlist half could not run without a final top
   * - B19 (record R24)
     - a8306e7 (RTL of 959e652)
     - carbon_txe
     - bench with latency section 8 on the RTL before the mends
     - 
     - 
     - 
     - 
     - 
     - fails: 13 of 28 section 8 frames over the fill bound, worst head line 21.387 ns (pair pattern)
   * - B20 (record R24)
     - a8306e7 with the RTL of fe42536
     - carbon_txe
     - bench with the framer's mend alone, separate folder
     - 
     - 
     - 
     - 
     - 
     - fails: the pair pattern's frame 1566, head line 20.427 ns
   * - B21 (record R24)
     - 35367d4
     - carbon_txe
     - sign-off lock, design and bench
     - 
     - 
     - 
     - 
     - 
     - pass; fill-to-MAC margin 613 ps, worst head line 19.63 ns over 142 head-fill frames
   * - B22 (record R24)
     - 35367d4
     - carbon_txe
     - sign-off lock, design, bench, coverage and mutants at -j 3
     - 
     - 
     - 
     - 
     - 
     - pass; 99.5% lines, 99.8% branches; mutants 27 of 30 and 18 of 20 (survivors 0, 2, 12, 97, 106)

Runs TP2, TC5 and GT1 gave the top's scan pins no time outside in functional
mode. Sign-off's sdc check requires a budget above zero, so the SDC now gives
them 100 ps, and the flow places the top again from global placement.

The port clocks had positive setup slack in every placed run (P2: +246.3 ps
in the partition). The records in this folder are numbered R01 to R24, and
each title names its subject.
