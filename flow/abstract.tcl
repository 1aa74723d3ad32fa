set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# SOURCE DATABASE
set views $build
set stages {}
foreach odb [glob -nocomplain $build/*.odb] {
  if {[regexp {^(\d+)_[a-z]+\.odb$} [file tail $odb] -> number]} {
    lappend stages [list $number $odb]
  }
}
set source [lindex [lsort -integer -index 0 $stages] end 1]
read_db $source
set block [ord::get_db_block]

# LEF VIEW
# The views of each corner come from a session of their own, because with several corners
# loaded the fast view takes the slow clock-to-output and hides hold misses at the top.
puts "abstract: $level from [file tail $source]"
write_abstract_lef -bloat_occupied_layers $views/$level.lef
if {![info exists ::env(ABSTRACT_CORNER)]} {
  foreach corner {SS TT FF} {
    set ::env(ABSTRACT_CORNER) $corner
    exec openroad -threads 4 -exit -no_init [info script] >@ stdout 2>@ stderr
  }
  exit
}

# LIBRARIES
set corner $::env(ABSTRACT_CORNER)
set libraries [dict create SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES]
source $platform/liberty_suppressions.tcl
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
if {$level eq "carbon_txe"} {
  read_liberty [file dirname $build]/txe_port/txe_port_$corner.lib
}

# CONSTRAINTS
set clock_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set clock_tree 1
    break
  }
}
set ::clock_tree_built $clock_tree

# The SDC leaves the clock ports without a driving cell when ABSTRACT_CORNER is set, because
# write_timing_model would count that cell into every arc (about 25 ps).
read_sdc constraints/$level.func.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $platform/setRC.tcl
# Clock nets are routed on M4 and M5, as the clock stage assumes.
set_wire_rc -clock -layer M5
if {[$block designIsRouted 0]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # Extraction fills the database only, so the timing view reads its SPEF back. The kit has one
  # set of extraction rules, so every corner writes the same file.
  write_spef $views/$level.spef
  read_spef $views/$level.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "abstract: $level $corner view written"
