set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file normalize [info script]]]
set reports $build/reports
file mkdir $reports

set source $build/4_2_scan.odb
if {![file exists $source]} {
  set source $build/4_place.odb
}
read_db $source
set block [ord::get_db_block]
puts "cts: $level from [file tail $source]"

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
  set partition_dir $::env(PARTITION_VIEWS)
  read_liberty -corner slow $partition_dir/txe_port_SS.lib
  read_liberty -corner fast $partition_dir/txe_port_FF.lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 0
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
# The platform's clock wire is 51 ohm/um. Clock nets are routed on M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
if {$level eq "txe_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
set_max_fanout 24 [current_design]
estimate_parasitics -placement

# SKEW SCHEDULE
# The schedule table of the clocking notes names each scheduled sink group by a pin pattern, in
# which only * is a wildcard, and gives its placement (early or late) and offsets at SS and FF.
proc read_schedule {path} {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set start [lsearch -regexp $lines {^Skew schedule$}]
  set rules {}
  for {set index $start} {$index < [llength $lines] && [llength $rules] < 3} {incr index} {
    if {[regexp {^=+( +=+)+$} [lindex $lines $index]]} {
      lappend rules $index
    }
  }
  if {$start < 0 || [llength $rules] < 3} {
    error "cts: no skew schedule table in $path"
  }
  set spans {}
  foreach column [regexp -all -inline -indices {=+} [lindex $lines [lindex $rules 0]]] {
    lappend spans [lindex $column 0]
  }
  set schedule {}
  foreach line [lrange $lines [expr {[lindex $rules 1] + 1}] [expr {[lindex $rules 2] - 1}]] {
    set cells {}
    foreach first $spans next [concat [lrange $spans 1 end] 100000] {
      lappend cells [string trim [string range $line $first [expr {$next - 1}]]]
    }
    lassign $cells group pattern placement slow fast
    set expression ^[string map {* .*} [regsub -all {[][().\\^$+?{}|]} [string trim $pattern `] {\\&}]]\$
    lappend schedule [list $group $expression $placement $slow $fast]
  }
  return $schedule
}

proc scheduled_group {schedule pin_name} {
  set name [string map {\\ {}} $pin_name]
  foreach entry $schedule {
    if {[regexp [lindex $entry 1] $name]} {
      return [lindex $entry 0]
    }
  }
  return ""
}

# The partition has no scheduled sinks, so only the top reads the table.
set schedule {}
if {$level eq "carbon_txe"} {
  set schedule [read_schedule [file dirname $flow]/doc/clocking.rst]
}

# CLOCK BUFFERS
# One flavour for every clock cell, the flops' own, so that the tree tracks the flops across corners.
set flop_vt L
foreach inst [$block getInsts] {
  if {[regexp {^S?DFF?H.*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop_vt]} {
    break
  }
}
set clock_buffer BUFx12_ASAP7_75t_$flop_vt
set late_buffer BUFx4_ASAP7_75t_$flop_vt

source $flow/clock_tree.tcl

# PORT BUFFERS
# Every switching port meets a buffer at its pin. Placement repair has already buffered some of
# them, so only the others get one here, ahead of the tree, whose legalisation then places them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_ports [get_full_name $clock_source]
  }
}
set port_buffer BUFx2_ASAP7_75t_$flop_vt
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [expr {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  } else {
    set driver [$net getFirstOutput]
    set buffered [expr {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]}]
  }
  if {$buffered} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  incr port_buffers
}
puts "cts: $port_buffers port buffers"

if {$level eq "txe_port"} {
  # CLOCK GATES
  # A line-table entry's flops are spread over most of the block's width, and its gated tree then
  # arrived up to 270 ps after the free flops. A tree under each gated net put some 1,150 BUFx12
  # on the same spots, because all entries span the same bit columns (up to 97% of a 14 um tile
  # after the stage, run F2), and the detailed route did not converge there. So each gate is
  # copied for every group of nearby registers and drives it directly, and the tree builder gets
  # only the root nets. Groups of 20 spanned up to 67 um and reached 222 ps of clock slew at TT
  # on an ICGx3 (run S21). A group of at most 12 within 20 um loads an ICGx5 with about 17 fF,
  # which its table puts at about 30 ps at the gate.
  set copies [split_clock_gates [[$block findBTerm core_clk] getNet] 12 [expr {20 * [$block getDbUnitsPerMicron]}]]
  puts "cts: $copies clock gate copies"
  set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_$flop_vt]
  set sized 0
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr sized
    }
  }
  puts "cts: $sized clock gates as [$gate_master getName]"

  # The copies share their gate's enable and scan enable, which then need buffering again. Two
  # copies can start on one spot, and the tree builder then drops one of the two clock pins
  # (CTS-0179), so they are legalised ahead of the tree.
  estimate_parasitics -placement
  repair_design
  detailed_placement

  set root_nets {}
  foreach port {core_clk port_clk} {
    lappend root_nets [[[$block findBTerm $port] getNet] getName]
  }

  # PARTITION TREES
  clock_tree_synthesis \
    -clk_nets $root_nets \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 20 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
  set_propagated_clock [all_clocks]
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "cts: the tree builder left [$inst getName] off the tree"
      }
    }
  }
  estimate_parasitics -placement
} else {
  source $flow/cts_top.tcl
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

proc tree_figures {schedule} {
  set figures {}
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[scheduled_group $schedule [get_full_name $pin]] ne ""} {
        continue
      }
      dict for {corner seconds} $corners {
        set values [expr {[dict exists $times $clock $corner] ? [dict get $times $clock $corner] : {}}]
        dict set times $clock $corner [linsert $values end [expr {$seconds * 1e12}]]
      }
    }
  }
  dict for {clock corners} $times {
    dict for {corner values} $corners {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict set figures $clock $corner [list $high [expr {$high - $low}] [llength $values]]
    }
  }
  return $figures
}

# SCAN ORDER FOR HOLD
# SI has little hold slack (QN reaches it in about 30 ps at FF, against 10 ps of uncertainty and a
# positive hold time), so a link fails wherever the next flop is clocked later than its
# predecessor. Each run of consecutive flops in the location order is therefore put in falling
# order of its FF clock arrival, and only the links between runs and between flops on far
# branches of the tree, where 5% OCV counts against the uncommon part of both clock paths, still
# need hold buffers. A walk down the tree instead would join flops on one leaf, but the line
# table's gated leaves are so sparse that the links grew from 22 to 111 mm. The chain's last
# flop stays last, since it was chosen so that no chain ends on a synchronizer's first stage.
set chains_file $build/4_2_scan.chains.txt
if {[file tail $source] eq "4_2_scan.odb" && [file exists $chains_file]} {
  set scan_run 16
  set arrival_fast {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrival_fast [file dirname [string map {\\ {}} [get_full_name $pin]]] [dict get $corners fast]
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      dict set flops [string map {\\ {}} [$inst getName]] $inst
    }
  }

  set source_file [open $chains_file]
  set chain_lines [split [read $source_file] "\n"]
  close $source_file
  set chain_clock {}
  set chain_order {}
  foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> bit clock length]} {
      dict set chain_clock $bit $clock
    } elseif {[regexp {^(\d+) (\d+) (\S+) [01]$} $line -> bit position name]} {
      dict lappend chain_order $bit [dict get $flops $name]
    }
  }

  set sorted 0
  set kept 0
  set listing [list "# scan chains of $level, written by flow/cts.tcl" "# chain clock length"]
  set entries {}
  dict for {bit order} $chain_order {
    set previous [[[lindex $order 0] findITerm SI] getNet]
    set new_order {}
    set body [lrange $order 0 end-1]
    for {set start 0} {$start < [llength $body]} {incr start $scan_run} {
      set run [lrange $body $start [expr {$start + $scan_run - 1}]]
      set direct 1
      foreach earlier [lrange $run 0 end-1] later [lrange $run 1 end] {
        if {[[$later findITerm SI] getNet] ne [[$earlier findITerm QN] getNet]} {
          set direct 0
        }
      }
      # A run with a buffered link keeps its order, so that no buffer is left without a load.
      if {$direct} {
        set keyed [lmap inst $run {list [dict get $arrival_fast [string map {\\ {}} [$inst getName]]] $inst}]
        set run [lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]
        incr sorted
      } else {
        incr kept
      }
      lappend new_order {*}$run
    }
    lappend new_order [lindex $order end]

    foreach inst $new_order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
    }
    lappend listing "chain $bit [dict get $chain_clock $bit] [llength $new_order]"
    set position 0
    foreach inst $new_order {
      lappend entries "$bit $position [string map {\\ {}} [$inst getName]] [expr {($position + 1) % 2}]"
      incr position
    }
  }
  set target [open $build/5_cts.chains.txt w]
  puts $target [join [concat $listing [list "# chain position instance inverted"] $entries] "\n"]
  close $target
  puts "cts: scan runs of $scan_run in falling clock arrival: $sorted sorted, $kept kept with a buffered link"
  estimate_parasitics -placement
}

set before [tree_figures $schedule]

# HOLD AND SETUP REPAIR
# Flat timing reads hold inside the partition 4 to 6 ps worse than the partition alone, so the
# partition keeps that much margin. A wider margin buffers nearly every scan link, since SI has a
# negative hold time and QN reaches it with about 17 ps at FF against 10 ps of uncertainty.
set hold_margin [expr {$level eq "txe_port" ? 5 : 6}]
set cells_before [llength [$block getInsts]]
if {$level eq "txe_port"} {
  # Scan enable reaches every flop and gate through fanout buffers that placement repair built.
  # Their slew read 375 ps here, 427 ps at global route and 509 ps extracted, against a limit of
  # 320 ps (run F5), so the nets are repaired again with the moved and resized loads and a margin.
  repair_design -slew_margin 30
  set cells_before [llength [$block getInsts]]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization 85
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
repair_timing -setup -setup_margin 5 -max_utilization 85
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb

# REPORTS
report_clock_skew -setup > $reports/5_cts_skew.rpt
report_clock_latency >> $reports/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt

proc slack_by_clock {path_delay scene} {
  set result {}
  foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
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

set figures [tree_figures $schedule]
set setup [slack_by_clock max slow]
set hold_slow [slack_by_clock min slow]
set hold_fast [slack_by_clock min fast]

set summary [open $reports/5_cts.rpt w]
puts $summary "level $level, clock tree on placement parasitics"
puts $summary [format "%-10s %7s %7s %7s %7s %7s %9s %9s %9s %8s" clock ins_SS ins_FF skew_SS skew_FF sinks \
  setup_SS hold_SS hold_FF failing]
foreach clock [lsort [dict keys $setup]] {
  set tree {- - - - -}
  if {[dict exists $figures $clock]} {
    lassign [dict get $figures $clock slow] insertion_slow skew_slow sinks
    lassign [dict get $figures $clock fast] insertion_fast skew_fast
    set tree [list [format %.1f $insertion_slow] [format %.1f $insertion_fast] [format %.1f $skew_slow] \
      [format %.1f $skew_fast] $sinks]
  }
  lassign [dict get $setup $clock] setup_wns setup_tns setup_count
  set hold_wns {}
  set hold_count 0
  foreach hold [list $hold_slow $hold_fast] {
    lassign [expr {[dict exists $hold $clock] ? [dict get $hold $clock] : {0 0 0}}] wns tns count
    lappend hold_wns [format %.1f $wns]
    incr hold_count $count
  }
  puts $summary [format "%-10s %7s %7s %7s %7s %7s %9.1f %9s %9s %4d/%-4d" $clock {*}$tree \
    $setup_wns {*}$hold_wns $setup_count $hold_count]
}
puts $summary "insertion and skew in ps over each clock's unscheduled registers, before repair:"
dict for {clock corners} $before {
  puts $summary [format "  %-10s SS %.1f / %.1f, FF %.1f / %.1f" $clock {*}[lrange [dict get $corners slow] 0 1] \
    {*}[lrange [dict get $corners fast] 0 1]]
}
puts $summary "slack in ps (worst); failing endpoints setup at SS / hold at SS and FF"
puts $summary "hold buffers $hold_buffers at a margin of $hold_margin ps"
close $summary
puts [exec cat $reports/5_cts.rpt]
