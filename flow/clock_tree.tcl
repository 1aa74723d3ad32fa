# GEOMETRY
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CLOCK CELLS AND NETS
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master location input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      INPUT {$iterm connect $input}
      OUTPUT {$iterm connect $output}
    }
  }
  return $inst
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
}

# ARRIVALS
# Mean of early and late clock arrival at a pin, in ps, for each corner: the measure that the
# port budgets use.
proc arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set result {}
  dict for {clock corners} $found {
    dict for {corner seconds} $corners {
      dict set result $corner [expr {$seconds * 1e12}]
    }
  }
  return $result
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Mean arrival over a clock's registers, leaving out the scheduled ones.
proc register_mean {clock schedule} {
  sta::worst_slack_cmd max
  set sums {}
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[scheduled_group $schedule [get_full_name $pin]] ne ""} {
      continue
    }
    incr count
    dict for {corner seconds} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds * 1e12}]
    }
  }
  return [dict map {corner total} $sums {expr {$total / $count}}]
}

# TREE WALK
# Leaf nets drive registers. Each leaf comes with its buffer and the net one level above it.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[buffer_pin $inst OUTPUT] getNet]
      } else {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      lappend leaves [list $net $buffer [[buffer_pin $buffer INPUT] getNet] [center $buffer]]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves point} {
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    set gap [distance [lindex $leaf 3] $point]
    if {$gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  return $best
}

# PARTITION LATENCY
# The timing view gives the partition's own clock insertion as clock tree path arcs on its clock
# pin. Its flops are taken to sit midway between the shortest and the longest.
proc view_latency {path pin} {
  set source [open $path]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set section [string range $text $start $end]
  set times {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\(.([-0-9.]+)}]
    if {$start < 0 || ![regexp $pattern [regsub -all {\s*:\s*} $section {}] -> value]} {
      error "cts: no $kind clock tree path on $pin in $path"
    }
    lappend times $value
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# CLOCK GATE SPLITTING
# A gate whose registers are spread over the block is copied, one copy for each group of nearby
# registers, so that every gated net stays local and the gates can be balanced as ordinary sinks.
# Cuts sinks {x y pin} into the given number of compact groups, always across the longer side.
proc bisect {sinks parts} {
  if {$parts < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $sinks] * double($low_parts) / $parts))}]
  return [concat [bisect [lrange $sinks 0 [expr {$cut - 1}]] $low_parts] \
    [bisect [lrange $sinks $cut end] [expr {$parts - $low_parts}]]]
}

# Halves a group along its longer side until no group is wider or taller than the diameter.
proc within_diameter {sinks diameter} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $sinks] < 2 || $span <= $diameter} {
    return [list $sinks]
  }
  set groups {}
  foreach half [bisect $sinks 2] {
    lappend groups {*}[within_diameter $half $diameter]
  }
  return $groups
}

# The diameter is in database units.
proc split_clock_gates {clock_net group_size {diameter inf}} {
  set block [ord::get_db_block]
  set copies 0
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      continue
    }
    set output [buffer_pin $gate OUTPUT]
    set gated [$output getNet]
    set sinks {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks [list {*}[center $load] $load]
      }
    }
    set groups {}
    foreach group [bisect $sinks [expr {int(ceil([llength $sinks] / double($group_size)))}]] {
      lappend groups {*}[within_diameter $group $diameter]
    }
    set count [llength $groups]
    if {$count < 2} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $groups $index]
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      if {$index == 0} {
        $gate setLocation {*}$location
        continue
      }
      set name [$gate getName]_copy$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      $copy setLocation {*}$location
      $copy setPlacementStatus PLACED
      set net [clock_net [$gated getName]_copy$index]
      foreach pin [$gate getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$pin getNet] eq "NULL"} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$copy findITerm [$mterm getName]] connect $net
        } else {
          [$copy findITerm [$mterm getName]] connect [$pin getNet]
        }
      }
      foreach sink $group {
        set load [lindex $sink 2]
        $load disconnect
        $load connect $net
      }
      incr copies
    }
  }
  return $copies
}
