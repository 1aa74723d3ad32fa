set dbu [$block getDbUnitsPerMicron]

# TREE NETS
# Every clock net below a root that a buffer drives, with the buffer's centre and its input net.
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      lappend found [list $net [center $buffer] [[buffer_pin $buffer INPUT] getNet]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[buffer_pin [$iterm getInst] OUTPUT] getNet]
      }
    }
  }
  return $found
}

proc net_arrival {net} {
  return [arrival [pin_name [$net getFirstOutput]]]
}

# Mean arrival over a set of pins, in ps for each corner.
proc pins_arrival {iterms} {
  set sums {slow 0.0 fast 0.0}
  foreach iterm $iterms {
    dict for {corner value} [arrival [pin_name $iterm]] {
      dict set sums $corner [expr {[dict get $sums $corner] + $value}]
    }
  }
  return [dict map {corner total} $sums {expr {$total / [llength $iterms]}}]
}

# The tree net whose arrival plus the delay below it comes closest to a target at both corners,
# from arrivals taken beforehand. The delay was measured through a stub of a known length, and a
# stub's wire is taken as 0.3 ps an um. A far net also costs 0.2 ps an um for the load that it adds.
proc closest_net {arrivals point target delay length} {
  set best {}
  set best_cost inf
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {net entry} $arrivals {
    lassign $entry location times
    set stub [expr {double([distance $location $point]) / $dbu}]
    set cost [expr {0.2 * $stub}]
    dict for {corner value} $times {
      set through [expr {[dict get $delay $corner] + 0.3 * ($stub - $length)}]
      set cost [expr {max($cost, abs($value + $through - [dict get $target $corner]) + 0.2 * $stub)}]
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A buffer that would sit on a macro moves east past it, so that the legaliser need not.
proc clear_of_macros {point} {
  lassign $point x y
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x > [$box xMin] - $margin && $x < [$box xMax] + $margin
          && $y > [$box yMin] && $y < [$box yMax]} {
        set x [expr {[$box xMax] + $margin}]
        set moved 1
      }
    }
  }
  return [list $x $y]
}

# TOP SINKS
# SRAM clock pins and the late loop flops leave the clock net before the tree is built, so that
# the tree builder keeps them off a macro tree of their own. The partitions are fed by the trunk.
set core_net [[$block findBTerm core_clk] getNet]
set macro_pins {}
set late_pins {}
set partition_pins {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  set group [scheduled_group $schedule [pin_name $iterm]]
  if {[$master isBlock] && ![regexp {^fake} [$master getName]]} {
    lappend partition_pins $iterm
  } elseif {[regexp {^fake} [$master getName]]} {
    lappend macro_pins [list $iterm $group]
  } elseif {$group ne ""} {
    lappend late_pins [list $iterm $group]
  } else {
    continue
  }
  $iterm disconnect
}
set partition_pins [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 1] - [lindex [center $b] 1]}}}} $partition_pins]

# TRUNK
# From the west pin along the spine to the partition column, then split north and south to one
# buffer between each pair of partitions, so that every partition sees the same stages and wire.
# A stage covers up to 110 um, where the wire's delay about equals a buffer's.
set trunk_buffer BUFx16f_ASAP7_75t_$flop_vt
set port_point [center [$block findBTerm core_clk]]
set spine_y [lindex $port_point 1]
set column_x [expr {[tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex [center $pin] 0}]] - 4 * $dbu}]
set start_x [expr {[lindex $port_point 0] + 2 * $dbu}]
set stages [expr {int(ceil(($column_x - $start_x) / (110.0 * $dbu)))}]
set trunk_nets {}
set trunk [list [list $core_net $port_point]]
for {set stage 0} {$stage < $stages} {incr stage} {
  set point [clear_of_macros [list [expr {$start_x + $stage * ($column_x - $start_x) / $stages}] $spine_y]]
  set net [clock_net core_clk_trunk_$stage]
  clock_buffer core_clk_trunk_$stage $trunk_buffer $point [lindex $trunk end 0] $net
  lappend trunk [list $net $point]
  lappend trunk_nets $net
}

set middle_y [expr {[tcl::mathop::+ {*}[lmap pin $partition_pins {lindex [center $pin] 1}]] / [llength $partition_pins]}]
set spine [clock_net core_clk_spine]
clock_buffer core_clk_spine $trunk_buffer [list $column_x $middle_y] [lindex $trunk end 0] $spine
lappend trunk_nets $spine
foreach {lower upper} $partition_pins {
  set y [expr {([lindex [center $lower] 1] + [lindex [center $upper] 1]) / 2}]
  set pair [[$lower getInst] getName]_[[$upper getInst] getName]
  set feed [clock_net core_clk_feed_$pair]
  clock_buffer core_clk_feed_$pair $trunk_buffer [list $column_x $y] $spine $feed
  $lower connect $feed
  $upper connect $feed
  lappend trunk_nets $feed
}

# The trunk runs on wide wires at double width and spacing.
create_ndr -name core_clk_trunk -spacing *2 -width *2
foreach net $trunk_nets {
  assign_ndr -ndr core_clk_trunk -net [$net getName]
}

# REGISTER TAP
# The top's own registers hang on one tap from the trunk stage nearest their centre.
set registers [clock_net core_clk_registers]
set register_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "core_clk_trunk_0"} {
    lappend register_pins $iterm
  }
}
move_pins $register_pins $registers
set register_point [centroid $register_pins]
set tap_stage [lindex [lsort -real -index 1 [lmap entry [lrange $trunk 1 end] {
  list [lindex $entry 0] [distance [lindex $entry 1] $register_point]}]] 0 0]
set tap_point [lindex [lsearch -inline -index 0 $trunk $tap_stage] 1]
clock_buffer core_clk_tap $clock_buffer [list [expr {[lindex $tap_point 0] + 2 * $dbu}] [lindex $tap_point 1]] \
  $tap_stage $registers

# CLOCK GATES
# A send gate's 256 registers lie far from the gate, and its own tree put them up to 200 ps off
# the others. Each gate is copied for every 32 nearby registers, and each copy is placed among
# them. The copies share the enable, which then needs buffering again.
set copies [split_clock_gates $registers 32]
puts "cts: $copies clock gate copies"
estimate_parasitics -placement
repair_design

# TREES
# Named nets get a tree each. Gated nets are named too, since left out they get none. Large
# clusters keep the register tree shallow.
set gates {}
foreach iterm [$registers getITerms] {
  if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  }
}
set roots [list [$registers getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach gate $gates {
  lappend roots [[[buffer_pin [$gate getInst] OUTPUT] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets [join $roots] \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set nets [tree_nets $registers]

# GATED BRANCHES AND SCHEDULED SINKS
# A gate's own tree puts its registers off the others, and the tree builder hangs the gates on a
# shallow tree of their own. Each gate's clock pin moves to the register tree net that brings its
# registers to the mean of the rest. Each scheduled pin likewise moves to the net that brings it to
# the mean plus its offset. Early pins connect to such a net directly. Late pins go in groups of up
# to 20 pins within 20 um behind a buffer of their own. Later rounds correct for the stubs' wire.
proc schedule_target {schedule group reference} {
  set entry [lsearch -inline -index 0 $schedule $group]
  return [dict create slow [expr {[dict get $reference slow] + [lindex $entry 3]}] \
    fast [expr {[dict get $reference fast] + [lindex $entry 4]}]]
}

set leaves [tree_leaves $registers]
set groups {}
foreach gate $gates {
  set gated {}
  set output [[buffer_pin [$gate getInst] OUTPUT] getNet]
  foreach net [concat [list $output] [lmap entry [tree_nets $output] {lindex $entry 0}]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend gated $iterm
      }
    }
  }
  lappend groups [list "" $gate $gated]
}

foreach entry $macro_pins {
  lassign $entry iterm group
  move_pins [list $iterm] [lindex [nearest_leaf $leaves [center $iterm]] 0]
  if {$group ne "" && [lindex [lsearch -inline -index 0 $schedule $group] 2] eq "early"} {
    lappend groups [list $group $iterm [list $iterm]]
  } elseif {$group ne ""} {
    lappend late_pins [list $iterm $group]
  }
}

set index 0
foreach group [lsort -unique [lmap entry $late_pins {lindex $entry 1}]] {
  set pending {}
  foreach entry $late_pins {
    if {[lindex $entry 1] eq $group} {
      lappend pending [lindex $entry 0]
    }
  }
  while {[llength $pending]} {
    set first [lindex [lsort -integer -index 1 [lmap iterm $pending {list $iterm [lindex [center $iterm] 0]}]] 0 0]
    set ranked [lsort -integer -index 1 [lmap iterm $pending {list $iterm [distance [center $first] [center $iterm]]}]]
    set sinks {}
    set pending {}
    foreach item $ranked {
      if {[llength $sinks] < 20 && [lindex $item 1] <= 20 * $dbu} {
        lappend sinks [lindex $item 0]
      } else {
        lappend pending [lindex $item 0]
      }
    }
    set point [centroid $sinks]
    set net [clock_net core_clk_late_$index]
    set buffer [clock_buffer core_clk_late_$index $clock_buffer $point [lindex [nearest_leaf $leaves $point] 0] $net]
    move_pins $sinks $net
    lappend groups [list $group [buffer_pin $buffer INPUT] $sinks]
    incr index
  }
}
puts "cts: [llength $gates] gates, $index late sink groups"

# Each round measures every group first and then moves them all, so that timing is updated once.
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $nets {
    lassign $entry net location
    dict set arrivals $net [list $location [net_arrival $net]]
  }
  set reference [register_mean core_clk $schedule]
  set moves {}
  foreach entry $groups {
    lassign $entry group input pins
    set target $reference
    if {$group ne ""} {
      set target [schedule_target $schedule $group $reference]
    }
    set delay [pins_arrival $pins]
    dict for {corner value} [net_arrival [$input getNet]] {
      dict set delay $corner [expr {[dict get $delay $corner] - $value}]
    }
    set length [expr {double([distance [center [[[$input getNet] getFirstOutput] getInst]] [center $input]]) / $dbu}]
    lappend moves [list $input [closest_net $arrivals [center $input] $target $delay $length]]
  }
  foreach move $moves {
    lassign $move input net
    if {$net ne [$input getNet]} {
      move_pins [list $input] $net
    }
  }
}
estimate_parasitics -placement

set reference [register_mean core_clk $schedule]
foreach entry $groups {
  lassign $entry group input pins
  set found [pins_arrival $pins]
  if {$group eq ""} {
    set label [[$input getInst] getName]
    set target $reference
  } else {
    set label "$group [[$input getInst] getName]"
    set target [schedule_target $schedule $group $reference]
  }
  puts [format "cts: %s %+.1f ps from its target at SS, %+.1f ps at FF" $label \
    [expr {[dict get $found slow] - [dict get $target slow]}] [expr {[dict get $found fast] - [dict get $target fast]}]]
}

# PARTITION BALANCE
# The partitions' flops sit their view's clock insertion behind their pins. Buffers go ahead of
# the register tap or the partition spine, whichever side is early, while the larger of the two
# gaps at SS and FF shrinks.
set partition_latency [dict create \
  slow [view_latency $partition_dir/txe_port_SS.lib core_clk] \
  fast [view_latency $partition_dir/txe_port_FF.lib core_clk]]
set pads 0
set last_worst inf
while {$pads < 24} {
  estimate_parasitics -placement
  set register_arrival [register_mean core_clk $schedule]
  set pins [pins_arrival $partition_pins]
  set gap [dict map {corner value} $register_arrival {
    expr {$value - [dict get $pins $corner] - [dict get $partition_latency $corner]}
  }]
  puts [format "cts: registers minus partition flops %.1f ps at SS, %.1f ps at FF" [dict get $gap slow] [dict get $gap fast]]
  set worst [expr {max(abs([dict get $gap slow]), abs([dict get $gap fast]))}]

  # The last buffer is taken out by hand. remove_buffers with a name that matches nothing strips
  # every buffer in the design, clock trees included.
  if {$worst >= $last_worst} {
    set input [[buffer_pin $last_pad INPUT] getNet]
    set output [[buffer_pin $last_pad OUTPUT] getNet]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $last_pad
    odb::dbNet_destroy $output
    incr pads -1
    break
  }
  if {$worst < 8.0} {
    break
  }
  if {[dict get $gap slow] + [dict get $gap fast] > 0} {
    set load [[$block findInst core_clk_spine] findITerm A]
  } else {
    set load [[$block findInst core_clk_tap] findITerm A]
  }
  set driver [[[$load getNet] getFirstOutput] getInst]
  insert_buffer -net [get_nets [[$load getNet] getName]] -load_pins [get_pins [pin_name $load]] -buffer_cell $clock_buffer \
    -location [lmap value [center $driver] {expr {double($value) / $dbu}}] \
    -buffer_name core_clk_pad_$pads -net_name core_clk_pad_$pads
  set last_pad [[[$load getNet] getFirstOutput] getInst]
  set last_worst $worst
  incr pads
}
puts "cts: $pads balance buffers"
