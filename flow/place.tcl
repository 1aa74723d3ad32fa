set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/4_1_global.odb
set block [ord::get_db_block]

# LIBRARIES AT SS
source $platform/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {$level eq "carbon_txe"} {
  read_liberty $::env(PARTITION_VIEWS)/txe_port_SS.lib
}

# CONSTRAINTS AND PARASITICS
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
if {$level eq "txe_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# FANOUT LIMIT
set_max_fanout 24 [current_design]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)x1_ASAP7} $master -> kind]} {
    dict set ties $master [expr {$kind eq "LO" ? "L" : "H"}]
  }
}
dict for {master pin} $ties {
  repair_tie_fanout -separation 2 */$master/$pin
}
detailed_placement

# SETUP REPAIR AT SS
# Repair runs on placement parasitics before the tree, so hold is left to the clock tree stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 80
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt

proc slack_by_clock {path_delay} {
  set result {}
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $result $name]} {
      dict set result $name [list $slack 0.0 0]
    }
    lassign [dict get $result $name] worst total count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
    dict set result $name [list [expr {min($worst, $slack)}] $total $count]
  }
  return $result
}

set setup [slack_by_clock max]
set hold [slack_by_clock min]

# STATIC IR ESTIMATE
# At SS with the default activity, fed over the level's own supply pins. SRAMs draw the figures that
# the IR target assumes, and each partition draws the power that its own placement reported.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set macro_mw [dict create fakeram7_256x256 8.0 fakeregfile_128x64 3.0]
set partition_report [file dirname $build]/txe_port/reports/4_place.rpt
set partition_mw 0.0
if {$level eq "carbon_txe"} {
  set source [open $partition_report]
  regexp {power ([0-9.]+) mW} [read $source] -> partition_mw
  close $source
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  } elseif {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  }
}
set drops {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type FULL
  set ir_log [utl::teeStringEnd]
  regexp {Total power\s*:\s*(\S+)} $ir_log -> power
  regexp {Worstcase IR drop\s*:\s*(\S+)} $ir_log -> drop
  lappend drops [format "%s %.2f%%" $net [expr {100.0 * $drop / $supply}]]
}

# AREA AND UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[regexp {^fake} [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $partition_area)}]

write_db $build/4_place.odb

# CONGESTION ESTIMATE
# A few rip-up rounds are enough to rank congestion, and a full run takes about 20 minutes here.
set_global_routing_layer_adjustment [expr {$level eq "txe_port" ? "M2-M5" : "M2-M7"}] 0.25
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 3 -verbose
set route_log [utl::teeStringEnd]
set overflow "unknown"
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

# SUMMARY
set summary [open $reports/4_place.rpt w]
puts $summary "level $level, placement at SS"
puts $summary [format "%-12s %10s %10s %10s %10s %8s" clock setup_wns setup_tns hold_wns hold_tns failing]
foreach clock [lsort [dict keys $setup]] {
  lassign [dict get $setup $clock] setup_wns setup_tns setup_count
  lassign [expr {[dict exists $hold $clock] ? [dict get $hold $clock] : {0 0 0}}] hold_wns hold_tns hold_count
  puts $summary [format "%-12s %10.1f %10.1f %10.1f %10.1f %4d/%-4d" $clock \
    $setup_wns $setup_tns $hold_wns $hold_tns $setup_count $hold_count]
}
puts $summary "slack in ps (worst, total negative); failing endpoints setup/hold"
puts $summary [format "cell area %.1f um2, SRAM area %.1f um2, partition area %.1f um2" $cell_area $sram_area $partition_area]
puts $summary [format "utilization %.1f%% of the core outside partitions" $utilization]
puts $summary "global route overflow $overflow"
puts $summary [format "static IR estimate %s at power %.1f mW" [join $drops ", "] [expr {$power * 1e3}]]
close $summary
puts [exec cat $reports/4_place.rpt]
