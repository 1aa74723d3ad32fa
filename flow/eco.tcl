set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file normalize [info script]]]
set reports $build/reports
file mkdir $reports

read_db $build/6_2_route.odb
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
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the wires it reads, which left some 35,000 minimum
# area violations on M2 in the top's final database (run S12). So a session of its own extracts
# a copy of the database, and this one only reads the SPEF. The kit has one set of extraction
# rules, so both corners read the same parasitics.
proc extract {path} {
  set copy [file rootname $path].odb
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$path openroad -threads $::env(THREADS) -exit -no_init \
    $::flow/extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $path
  }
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
  foreach {corner path_delay} {slow max slow min fast min} {
    lassign [worst_slack $corner $path_delay] worst failing
    lappend fields [format "%s %s %.1f ps (%d)" $corner [expr {$path_delay eq "max" ? "setup" : "hold"}] $worst $failing]
  }
  return "eco: $::level $when: [join $fields {, }]"
}

extract $build/6_3_routed.spef
set before [timing_line "routed"]
puts $before

# Only the levels in ECO_LEVELS are repaired. The others keep their routed database, and the
# stage reports the timing of its extraction.
set rerouted 0
if {$level in $::env(ECO_LEVELS)} {
  # CONNECTIONS BEFORE REPAIR
  # A net whose pins change or move loses its wires and is routed again. Every other wire stays.
  # The kit's three flavours of a cell differ only in their threshold implant layers, so a
  # flavour swap keeps its wires. In run E6 it did not, and 200 swaps among 242 resized cells
  # helped to make 4,123 nets to route again.
  proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
  }
  proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set list {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[footprint $inst]"
      }
      dict set pins [$net getName] [lsort $list]
    }
    return $pins
  }
  set pins_before [net_pins]
  set footprints_before {}
  foreach inst [$block getInsts] {
    dict set footprints_before [$inst getName] [footprint $inst]
  }

  # GLOBAL ROUTE OF THE ROUTED DATABASE
  # A new session's global router holds no routes, so its incremental pass knew neither the other
  # nets' usage nor every changed net, and gave guides to only 11,332 of 26,937 rerouted nets (run
  # record First full pass to GDS). It routes the whole database first, as the global route stage
  # does, and the detailed wires stay as they are.
  if {$level eq "txe_port"} {
    set_global_routing_layer_adjustment M2-M5 0.15
  } else {
    set_global_routing_layer_adjustment M2-M7 0.25
  }
  global_route -congestion_iterations 100 -allow_congestion -verbose

  # REPAIR ON EXTRACTED PARASITICS
  # New and resized cells are placed among cells held in place, so only they move.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -max_utilization 90
  repair_timing -hold -hold_margin 2 -max_utilization 90
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  # Only new and resized cells are legalised. With every cell on a changed net free to move,
  # the legaliser moved their neighbours too, and each move cost another net its wires (run E6).
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints_before $name] || [dict get $footprints_before $name] ne [footprint $inst]} {
      dict set changed_insts $name 1
    }
  }
  puts "eco: [dict size $changed_insts] new or resized cells"
  foreach inst $held {
    if {![dict exists $changed_insts [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect

  set rerouted_nets {}
  dict for {name list} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted_nets $net
    }
  }
  set rerouted [llength $rerouted_nets]
  puts "eco: $rerouted nets to route again"
  # The routed wires stay where they are, so rip-up rounds cannot clear congestion left by a dirty
  # route. A few rounds are enough for the changed nets, and what remains goes to the detailed router.
  global_route -end_incremental -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $reports/6_3_congestion.rpt
  set unguided 0
  foreach net $rerouted_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "eco: $unguided of $rerouted rerouted nets without a guide"

  # DETAILED ROUTE OF THE CHANGES
  # The router can stop with DRT-1231 on a pin of a net that the repair did not touch, because
  # that pin has no access point beside the kept wires (run E4). The wires of every net on that
  # pin's cell are then removed as well, and the route starts again on their guides.
  set log $reports/6_3_eco_route.log
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      tee -file $log [list detailed_route \
        -output_drc $reports/6_3_eco_drc.rpt \
        -or_seed 1 \
        -droute_end_iter $::env(ECO_ROUTE_ROUNDS) \
        -verbose 1]
    } message]
    if {!$failed} {
      break
    }
    set source [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $source]]
    close $source
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 4} {
      error "eco: detailed route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          puts "eco: wires of [$net getName] removed for $pin"
        }
      }
    }
  }

  # TIMING AFTER THE ECO
  extract $build/6_3_eco.spef
  set after [timing_line "after the ECO"]
} else {
  set after "eco: $level not repaired"
}

# REPORTS
puts $before
puts $after
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_3_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_3_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_drv.rpt
set summary [open $reports/6_3_eco.rpt w]
puts $summary "$before\n$after\nslack in ps (failing endpoints), extracted parasitics, $rerouted nets routed again"
close $summary

write_db $build/6_3_eco.odb
