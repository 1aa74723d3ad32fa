set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file normalize [info script]]]
set reports $build/reports
file mkdir $reports

# HOLD BUFFERS ON THE ROUTED DATABASE
# The flavour swaps of the ECO stage cannot mend a hold miss whose path already runs through the
# slowest flavour. On the partition these were scan links (QN straight to SI, or through one RVT
# hold buffer) whose capturing flop is clocked some 70 ps after the launching one at FF. This stage
# puts delay buffers in front of each endpoint that misses hold at any corner, legalises only the
# new buffers, and routes the changed nets again on the routed database.
read_db $build/6_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LIBRARIES AT SS, TT AND FF
source $platform/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner variable} {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
if {$level eq "carbon_txe"} {
  foreach {corner view} {slow SS typical TT fast FF} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/txe_port_$view.lib
  }
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set top_layer [expr {$level eq "txe_port" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# EXTRACTED PARASITICS
# As in the ECO stage, a session of its own extracts a copy of the database (extraction drops the
# router's patches from the wires it reads), and this one reads the SPEF. The kit has one set of
# extraction rules, so every corner reads the same file.
proc extract {path} {
  set copy [file rootname $path].odb
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$path openroad -threads $::env(THREADS) -exit -no_init \
    $::flow/extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow typical fast} {
    read_spef -corner $corner $path
  }
}
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/6_3_eco.spef
}

proc worst_slack {corner path_delay} {
  set worst 1e9
  set failing 0
  foreach path [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  return [list $worst $failing]
}
proc timing_line {when} {
  set fields {}
  foreach {corner path_delay} {slow max slow min typical min fast min} {
    lassign [worst_slack $corner $path_delay] worst failing
    lappend fields [format "%s %s %.1f ps (%d)" $corner [expr {$path_delay eq "max" ? "setup" : "hold"}] $worst $failing]
  }
  return "eco_hold: $::level $when: [join $fields {, }]"
}
set before [timing_line "after the ECO stage"]
puts $before

# ENDPOINTS
# An endpoint is buffered when its hold slack at any corner is under the margin. Each buffer is
# counted at 10 ps at FF (the flow's hold buffers, BUFx2 RVT, gave 22 ps on a scan link of run S29),
# and the endpoint must keep its setup slack over the guard with 40 ps at SS for each buffer.
set margin 4.0
set per_buffer 10.0
set setup_guard 20.0
set setup_per_buffer 40.0
set buffer_cell BUFx2_ASAP7_75t_R
set endpoints {}
foreach corner {slow typical fast} {
  foreach path [find_timing_paths -scenes $corner -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
      dict set endpoints $name $slack
    }
  }
}
proc pin_of {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Only the levels in HOLD_ECO_LEVELS take buffers. The others keep the ECO stage's database, and
# the stage reports their hold at the three corners.
if {!($level in $::env(HOLD_ECO_LEVELS))} {
  set endpoints {}
}
set hold_list [open $build/6_4_hold_buffers.txt w]
puts $hold_list "# endpoint, worst hold slack (ps) at SS, TT or FF before, setup slack (ps) at SS before, buffers added"
set skipped {}
set changed_nets {}
set buffers 0
set edits {}
dict for {name slack} $endpoints {
  set pin [pin_of $name]
  if {[llength $pin] != 1} {
    error "eco_hold: endpoint $name is not one pin"
  }
  set count [expr {int(ceil(($margin - $slack) / $per_buffer))}]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $setup_guard + $count * $setup_per_buffer} {
    lappend skipped $name
    puts $hold_list [format "%s %.1f %s skipped: too little setup slack" $name $slack $setup]
    continue
  }
  lappend edits [list $name $slack $setup $count]
}

if {[llength $edits]} {
  # The incremental router keeps the other nets' wires and routes only the nets that change.
  global_route -start_incremental
  foreach edit $edits {
    lassign $edit name slack setup count
    set iterm [sta::sta_to_db_pin [pin_of $name]]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      # With one load pin the command takes the net from the pin and names the new net itself, so
      # the changed nets are read from the new buffer's pins.
      set inserted [insert_buffer -load_pins [pin_of $name] -buffer_cell $buffer_cell -location $location \
        -buffer_name eco_hold_$buffers -net_name eco_hold_net_$buffers]
      set buffer [sta::sta_to_db_inst $inserted]
      if {$buffer eq "NULL" || ![string match eco_hold_* [$buffer getName]]} {
        error "eco_hold: buffer eco_hold_$buffers not found after insertion at $name"
      }
      foreach buffer_iterm [$buffer getITerms] {
        set net [$buffer_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed_nets [$net getName] 1
        }
      }
      incr buffers
    }
    puts $hold_list [format "%s %.1f %.1f %d" $name $slack $setup $count]
  }

  # Only the new buffers move: every other placed cell is locked while the placer legalises them,
  # and the stage fails if any other cell moved.
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A site of padding on each side keeps the new buffers from abutting the flops whose pins they
  # would otherwise crowd: without it the router found no access point on a neighbour's pin
  # (DRT-1231, run E15).
  set_placement_padding -instances [get_cells eco_hold_*] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_hold_* $name] && [dict get $locations $name] ne [$inst getLocation]} {
      error "eco_hold: $name moved in the legalisation"
    }
  }
  check_placement -verbose
  global_connect

  # The kept wires around a new buffer left pins of its neighbours without an access point
  # (DRT-1231 on the scan enable pins of three line-table flops in turn, run E15), so the nets of
  # every cell that the buffer abuts within two sites are routed again too.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {2 * $site_width}]
  set by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry [dict get $by_row [$box yMin]] {
      lassign $entry x_min x_max other
      if {$other eq $inst || $x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} {
        continue
      }
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed_nets [$net getName] 1
        }
      }
    }
  }
  puts "eco_hold: $neighbours neighbours of the new buffers, [dict size $changed_nets] nets to route again"

  # The nets whose pins changed lose their wires, and the incremental global route gives them new
  # guides before the detailed router runs.
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_hold: net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # The router can still stop with DRT-1231 on a pin of a net that the stage did not touch, when
  # that pin has no access point beside the kept wires. The wires of every net on that pin's cell
  # are then removed as well, and the route starts again on their guides.
  set log $reports/6_4_route.log
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      tee -file $log [list detailed_route \
        -output_drc $reports/6_4_route_drc.rpt \
        -or_seed 1 \
        -droute_end_iter $::env(ROUTE_ROUNDS) \
        -verbose 1]
    } message]
    if {!$failed} {
      break
    }
    set source [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $source]]
    close $source
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 6} {
      error "eco_hold: detailed route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "eco_hold: no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          puts "eco_hold: wires of [$net getName] removed for $pin"
        }
      }
    }
  }
}
close $hold_list

set violations "no"
if {[llength $edits] && [file exists $reports/6_4_route_drc.rpt]} {
  set source [open $reports/6_4_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $source]]
  close $source
}
check_antennas -report_file $reports/6_4_antennas.rpt

write_db $build/6_4_hold.odb
if {[llength $edits]} {
  extract $build/6_4_hold.spef
} else {
  file copy -force $build/6_3_eco.spef $build/6_4_hold.spef
}
set after [timing_line "after [llength $edits] endpoints took $buffers buffers"]

# REPORTS
puts $before
puts $after
foreach corner {slow typical fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_4_hold_$corner.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_4_setup_slow.rpt
set summary [open $reports/6_4_hold.rpt w]
puts $summary "$before\n$after\nslack in ps (failing endpoints), extracted parasitics, margin $margin ps"
puts $summary "endpoints skipped for setup: [llength $skipped]"
if {[llength $edits]} {
  puts $summary "router violations after the stage: $violations"
} else {
  puts $summary "no net routed again"
}
close $summary
puts "eco_hold: $level [llength $skipped] endpoints skipped, [llength $edits] buffered"
