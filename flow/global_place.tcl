set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/3_pdn.odb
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
utl::teeStringBegin
read_sdc constraints/$level.func.sdc
set sdc_log [utl::teeStringEnd]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
if {$level eq "txe_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# GLOBAL PLACEMENT
# Scan enable and the resets reach every flop. Without a fanout limit, repair strings their buffers
# along the wire in one chain of some 60 stages, so it builds trees of at most 24 loads instead.
set_max_fanout 24 [current_design]
set margin [expr {$level eq "txe_port" ? $::env(PARTITION_DENSITY_MARGIN) : 0.10}]
set density [expr {min(0.92, [gpl::get_global_placement_uniform_density] + $margin)}]
puts "place: target density [format %.2f $density]"
# The partition has only M2 and M4 for horizontal wires, so placement weighs congestion too.
global_placement -timing_driven -routability_driven -density $density

# Buffers that timing-driven placement adds join the supplies through the grid's global connections.
global_connect

# CONSTRAINT AND SUPPLY GAPS
# The stage stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or a supply pin left off the grid, so that CI catches them before the long stages.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found} $sdc_log]

# The partition's timing view has no arcs on its reset inputs, which end at its own reset
# synchronizers and are timed inside it, and its scan outputs stay tied low until the chains are
# stitched. Those top-level endpoints are listed here and not counted.
set unconstrained 0
set excused {}
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> endpoint]} {
    set listing 0
    continue
  }
  if {$level eq "carbon_txe" && [regexp {^(u_port\d/(core|port)_rst_n|scan_out\[\d+\])$} $endpoint]} {
    lappend excused $endpoint
  } else {
    puts "global_place: unconstrained endpoint $endpoint"
    incr unconstrained
  }
}
if {[llength $excused] > 0} {
  puts "global_place: [llength $excused] partition reset and scan endpoints without arcs: [join $excused]"
}

set illegal_macros 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "global_place: macro [$inst getName] is not fixed"
    incr illegal_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "global_place: macro [$inst getName] lies outside the core"
    incr illegal_macros
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "global_place: supply pin [$inst getName]/[$mterm getName] has no net"
      incr open_supplies
    }
  }
}
# Cells are not on their rows until legalization, so the grid itself is checked here and every
# placed cell's connection to it after detailed placement.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    puts "global_place: supply net $name has no grid"
    incr open_supplies
  }
}

write_db $build/4_1_global.odb
puts "global_place: $unmatched constraints match nothing, $unconstrained unconstrained endpoints, $illegal_macros illegal macros, $open_supplies supply faults"
if {$unmatched > 0 || $unconstrained > 0 || $illegal_macros > 0 || $open_supplies > 0} {
  error "global_place: constraint, macro or supply faults found"
}
