set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)

proc result {args} {
  puts "flat_timing: [join $args]"
}

# LIBRARIES
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# NETLISTS
# The partition is read as a module, so the top links its netlist and never its timing view.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    lappend copies [get_full_name $cell]
  }
}
if {![llength $copies]} {
  error "no instance of $partition in $top"
}
result copies [lsort $copies]

# PARASITICS
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
  }
  # An input port that drives nothing (dropped reserved bits, unused scan inputs) has no wire to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing 0
  set floating 0
  set partial -1
  foreach line [split $report \n] {
    if {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
      break
    }
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet $name]
    if {[llength [get_ports -quiet $name]] && (![llength $net] || ![llength [get_pins -quiet -of_objects $net]])} {
      incr floating
    } else {
      incr missing
    }
  }
  result annotation unannotated $missing floating $floating partial $partial
} else {
  result NO_PARASITICS
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL_CLOCKS)}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARTITION CROSSINGS
# The top's SDC times each partition through its view, so the crossings between core_clk and
# port_clk inside a partition are bounded nowhere at the top. Each copy takes the exceptions of the
# partition's own SDC, with its port clock and its instance path put in.
set source [open $::env(FLAT_PARTITION_SDC)]
set exceptions [regexp -all -inline -line {^set_(?:max_delay|false_path)\s.*get_clocks.*$} [read $source]]
close $source
foreach copy $copies {
  if {![regexp {(\d+)$} $copy -> index]} {
    error "$copy has no port number"
  }
  foreach exception $exceptions {
    set mapped [string map [list {[get_clocks port_clk]} "\[get_clocks port_clk$index\]" \
      {[get_pins } "\[get_pins $copy/"] $exception]
    foreach {-> pattern} [regexp -all -inline {get_pins ([^\]]+)\]} $mapped] {
      if {![llength [get_pins -quiet $pattern]]} {
        error "no pin matches $pattern"
      }
    }
    eval $mapped
  }
}
result exceptions [llength $exceptions] per copy

# CLOCKS INSIDE THE PARTITIONS
# The top's SDC clocks each copy's port_clk pin from a top port, so every register of a copy must
# see core_clk or that copy's port clock through the hierarchy.
proc registers_by_owner {registers} {
  set counts {}
  foreach register $registers {
    if {[regexp {^([^/]+)/} [get_full_name $register] -> owner]} {
      dict incr counts $owner
    }
  }
  return $counts
}

set every [registers_by_owner [all_registers -cells]]
set core [registers_by_owner [all_registers -cells -clock [get_clocks core_clk]]]
foreach copy $copies {
  regexp {(\d+)$} $copy -> index
  set port [registers_by_owner [all_registers -cells -clock [get_clocks port_clk$index]]]
  set counts {}
  foreach owned [list $every $core $port] {
    lappend counts [expr {[dict exists $owned $copy] ? [dict get $owned $copy] : 0}]
  }
  lassign $counts total core_registers port_registers
  result clocks $copy core_clk $core_registers port_clk$index $port_registers \
    unclocked [expr {$total - $core_registers - $port_registers}]
}

# SLACK BY CLOCK
# The worst endpoints of every path group give each clock's worst slack, and every failing endpoint
# its total.
proc slack_by_clock {delay} {
  set worst {}
  set total {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set sum [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
    dict set total $name [expr {$sum + [get_property $path slack]}]
  }
  return [list $worst $total]
}

lassign [slack_by_clock max] setup_worst setup_total
lassign [slack_by_clock min] hold_worst hold_total
foreach clock [lsort [concat [dict keys $setup_worst] [dict keys $hold_worst]]] {
  if {[info exists done($clock)]} {
    continue
  }
  set done($clock) 1
  set values {}
  foreach {worst total} [list $setup_worst $setup_total $hold_worst $hold_total] {
    lappend values [expr {[dict exists $worst $clock] ? [format %.1f [dict get $worst $clock]] : "none"}]
    lappend values [format %.1f [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]]
  }
  result slack $mode $corner $clock {*}$values
}
result done $mode $corner
