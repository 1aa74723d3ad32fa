Carbon-TXE runs
===============

Each row is one run of the flow or the bench that decided something. Slack is
at SS with 5% derates, before the clock tree (ideal clocks), on placement
parasitics. Overflow is from a three-round global route used as a congestion
estimate, not a routing attempt. DRC is not reached yet at either level.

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

The port clocks had positive setup slack in every placed run (P2: +246.3 ps
in the partition). Records: ``r01_partition_sizing.rst``,
``r02_bench_frame_cuts.rst``, ``r03_snoop_acceptance.rst``,
``r04_global_place_checks.rst``, ``r05_placement.rst``.
