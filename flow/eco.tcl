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
set swaps 0
if {$level in $::env(ECO_LEVELS)} {
  # FLAVOUR SWAPS
  # The repair only swaps cells between the kit's three threshold flavours, which share every pin
  # shape, so every wire stays and the route needs no new round. Repairs that resized or added
  # cells left their detailed route thousands of markers from clean after four rounds, even with
  # 228 changed nets (runs E5 to E7).
  proc footprint {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
    return $name
  }
  proc flavour_swap {inst step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
      return 0
    }
    set index [expr {[lsearch {R L SL} $flavour] + $step}]
    if {$index < 0 || $index > 2} {
      return 0
    }
    set master [[ord::get_db] findMaster $base[lindex {R L SL} $index]]
    if {$master eq "NULL"} {
      return 0
    }
    $inst swapMaster $master
    return 1
  }
  proc sta_inst {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set masters_before {}
  set footprints_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set footprints_before [$inst getName] [footprint $inst]
  }

  # The resizer's swaps call the global router, which must hold the design first, or the swap
  # crashes in its callback.
  if {$level eq "txe_port"} {
    set_global_routing_layer_adjustment M2-M5 0.15
  } else {
    set_global_routing_layer_adjustment M2-M7 0.25
  }
  global_route -congestion_iterations 100 -allow_congestion
  global_route -start_incremental

  # SETUP
  # The last-gasp phase sizes cells up, which would move pins.
  repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin 0

  # SLEW
  # The driver of a pin over its slew limit takes the next faster flavour.
  proc slew_violators {path} {
    report_check_types -max_slew -violators > $path
    set pins {}
    set source [open $path]
    foreach line [split [read $source] "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        lappend pins $pin
      } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
        close $source
        error "eco: unparsed slew report line: $line"
      }
    }
    close $source
    return $pins
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    foreach name [slew_violators $reports/6_3_slew_pass$pass.rpt] {
      set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
      foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta_inst $pin]
        dict set drivers [$inst getName] $inst
      }
    }
    set faster 0
    dict for {name inst} $drivers {
      incr faster [flavour_swap $inst 1]
    }
    incr swaps $faster
    puts "eco: slew pass $pass, [dict size $drivers] drivers, $faster faster"
    if {!$faster} {
      break
    }
  }

  # HOLD
  # A cell on a failing hold path at SS or FF, the launching register included, takes the next
  # slower flavour, and keeps it only while every one of its pins has 20 ps of setup slack. Path
  # objects do not survive a swap, so each pass collects its cells first.
  proc setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set slack [get_property [get_pins [pin_name $iterm]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }
  set tried {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    set cells {}
    foreach scene {slow fast} {
      foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output"} {
            set inst [sta_inst $pin]
            if {![dict exists $tried [$inst getName]]} {
              dict set cells [$inst getName] $inst
            }
          }
        }
      }
    }
    set slower 0
    dict for {name inst} $cells {
      dict set tried $name 1
      if {[flavour_swap $inst -1]} {
        if {[setup_slack $inst] < 20.0} {
          flavour_swap $inst 1
        } else {
          dict unset tried $name
          incr slower
        }
      }
    }
    incr swaps $slower
    puts "eco: hold pass $pass, [dict size $cells] cells, $slower slower"
    if {!$slower} {
      break
    }
  }

  set swap_list $build/6_3_eco_swaps.txt
  set out [open $swap_list w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $footprints_before $name] ne [footprint $inst]} {
      error "eco: $name changed from [dict get $footprints_before $name] to [[$inst getMaster] getName]"
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      puts $out "$name [[$inst getMaster] getName]"
    }
  }
  close $out
  puts "eco: [llength [$block getInsts]] cells, none added or resized, $swaps flavour swaps after the setup repair"

  # ROUTED DATABASE WITH THE SWAPS
  # The database of this session, where the resizer needs the global router, came out with no
  # wires on 739 nets around the swapped cells (run E11). A session of its own therefore makes the
  # same swaps on the routed database, where a swap keeps every wire, and extracts that. This one
  # only reads the SPEF.
  exec env ECO_ROUTED_DB=$build/6_2_route.odb ECO_SWAPS=$swap_list ECO_DB=$build/6_3_eco.odb \
    openroad -threads $::env(THREADS) -exit -no_init $::flow/eco_swaps.tcl >@ stdout 2>@ stderr
  exec env EXTRACT_DB=$build/6_3_eco.odb EXTRACT_SPEF=$build/6_3_eco.spef openroad -threads $::env(THREADS) \
    -exit -no_init $::flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_3_eco.spef
  }

  # TIMING AFTER THE ECO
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
puts $summary "$before\n$after\nslack in ps (failing endpoints), extracted parasitics, $swaps flavour swaps after the setup repair"
close $summary

if {!($level in $::env(ECO_LEVELS))} {
  write_db $build/6_3_eco.odb
}
