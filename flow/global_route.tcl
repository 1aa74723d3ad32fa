set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/5_cts.odb
set block [ord::get_db_block]

# LIBRARIES AT SS AND FF
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {$level eq "carbon_txe"} {
  read_liberty -corner slow $::env(PARTITION_VIEWS)/txe_port_SS.lib
  read_liberty -corner fast $::env(PARTITION_VIEWS)/txe_port_FF.lib
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 24 [current_design]
if {$level eq "txe_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set adjusted M2-M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set adjusted M2-M7
}

# GLOBAL ROUTE
# The stage fails on any overflow left after the rip-up rounds, so detailed routing never starts
# on a congested guide. The guides leave 15% of each layer to the detailed router in place of the
# platform's 25%. At 25% the square partition still overflowed after 50 rounds (run record Partition
# routing), and the top on the final RTL overflowed by 632 at the payload macros' pin edges after
# three rounds (run TG1), where 15% cleared in eleven (run TG2).
set_global_routing_layer_adjustment $adjusted 0.15
global_route -congestion_iterations 100 \
  -congestion_report_file $reports/6_1_congestion.rpt \
  -verbose

# Timing, slew and capacitance are repaired after detailed routing on extracted parasitics
# (flow/eco.tcl). The guide-based estimate put 200 to 420 ps on gated clock nets of about 90 um in
# the partition and asked for hold buffers that the routed clock does not need, and after a slew
# repair of 184 nets the incremental route ran for over half an hour (run record Partition routing).
global_connect

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_1_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_1_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_drv.rpt
proc worst_slack {corner path_delay} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 100 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
foreach corner {slow fast} {
  puts [format "global_route: %s %s setup wns %.1f ps, hold wns %.1f ps" $level $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}

write_db $build/6_1_groute.odb
