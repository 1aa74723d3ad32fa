set dbu [$block getDbUnitsPerMicron]

# TREE WALK
# Every net of the register tree below a root, walking through the tree's buffers but not into
# a branch (a gate copy or a scheduled group, whose driver is named core_clk_branch_*).
proc tree_nets {root} {
  set found [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
          && ![string match core_clk_branch_* [$inst getName]]} {
        set output [[buffer_pin $inst OUTPUT] getNet]
        lappend found $output
        lappend pending $output
      }
    }
  }
  return $found
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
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

# A point just outside the macro edge nearest to one of its pins, inside the core, on a row.
proc beside_macro {iterm} {
  set box [[$iterm getInst] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [center $iterm] x y
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * $margin}]
  } else {
    set x [expr {[$box xMax] + $margin}]
  }
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - 2 * $margin)}]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [list $x [expr {$y / $row_height * $row_height}]]
}

# Register clock arrivals in ps at each corner, by plain pin name.
proc register_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set found [plain_name [get_full_name $pin]] [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
    }
  }
  return $found
}

# Mean, earliest and latest arrival over a branch's sinks, in ps for each corner. Macro clock
# pins are not registers.
proc sinks_arrival {iterms registers} {
  set values {}
  foreach iterm $iterms {
    set name [plain_name [pin_name $iterm]]
    set times [expr {[dict exists $registers $name] ? [dict get $registers $name] : [arrival [pin_name $iterm]]}]
    if {![dict exists $times slow]} {
      error "cts: no clock arrival at [pin_name $iterm]"
    }
    dict for {corner value} $times {
      dict lappend values $corner $value
    }
  }
  set mean [dict map {corner list} $values {expr {[tcl::mathop::+ {*}$list] / [llength $list]}}]
  set low [dict map {corner list} $values {tcl::mathfunc::min {*}$list}]
  set high [dict map {corner list} $values {tcl::mathfunc::max {*}$list}]
  return [list $mean $low $high]
}

proc schedule_target {schedule group reference} {
  if {$group eq ""} {
    return $reference
  }
  set entry [lsearch -inline -index 0 $schedule $group]
  return [dict create slow [expr {[dict get $reference slow] + [lindex $entry 3]}] \
    fast [expr {[dict get $reference fast] + [lindex $entry 4]}]]
}

# TOP SINKS
# SRAM clock pins and the late loop flops leave the clock net here and get branches of their
# own below. The partitions are fed by the trunk.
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
# A point inside a macro moves out by its east edge, or for a feeder by the nearest edge inside
# the core. Moved east, one feeder stage in the payload row went 66 um off its line and its net
# took 288 um of guides, and the payload branch buffer behind it took 148 ps at FF (run TF7).
proc clear_of_macros {point {side east}} {
  lassign $point x y
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x > [$box xMin] - $margin && $x < [$box xMax] + $margin
          && $y > [$box yMin] && $y < [$box yMax]} {
        set exits [dict create \
          east [list [expr {[$box xMax] + $margin}] $y] west [list [expr {[$box xMin] - $margin}] $y] \
          north [list $x [expr {[$box yMax] + $margin}]] south [list $x [expr {[$box yMin] - $margin}]]]
        if {$side eq "nearest"} {
          set core [[ord::get_db_block] getCoreArea]
          set inside {}
          dict for {name exit} $exits {
            lassign $exit exit_x exit_y
            if {$exit_x > [$core xMin] && $exit_x < [$core xMax] && $exit_y > [$core yMin] && $exit_y < [$core yMax]} {
              lappend inside [list $name [distance $exit [list $x $y]]]
            }
          }
          set side [lindex [lsort -real -index 1 $inside] 0 0]
        }
        lassign [dict get $exits $side] x y
        set moved 1
      }
    }
  }
  return [list $x $y]
}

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
  set net [clock_net core_clk_trunk_${stage}_net]
  clock_buffer core_clk_trunk_$stage $trunk_buffer $point [lindex $trunk end 0] $net
  lappend trunk [list $net $point]
  lappend trunk_nets $net
}

set middle_y [expr {[tcl::mathop::+ {*}[lmap pin $partition_pins {lindex [center $pin] 1}]] / [llength $partition_pins]}]
set spine [clock_net core_clk_spine_net]
clock_buffer core_clk_spine $trunk_buffer [list $column_x $middle_y] [lindex $trunk end 0] $spine
lappend trunk_nets $spine
foreach {lower upper} $partition_pins {
  set y [expr {([lindex [center $lower] 1] + [lindex [center $upper] 1]) / 2}]
  set pair [[$lower getInst] getName]_[[$upper getInst] getName]
  set feed [clock_net core_clk_feed_${pair}_net]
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
# A send gate's 256 registers span up to 130 um. Each gate is copied for every 16 of them, and
# each copy is placed among its group and drives it without a tree, so that every gated group
# is one branch with a known delay. By its table, an ICGx4 drives 16 registers and their wire
# at about 40 ps of slew at SS. The copies share the enable, which then needs buffering again.
set copies [split_clock_gates $registers 16]
puts "cts: $copies clock gate copies"
set gate_master ICGx4_ASAP7_75t_$flop_vt
set gates {}
foreach iterm [$registers getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
    lappend gates $inst
  }
}
estimate_parasitics -placement
repair_design

# BRANCHES
# Every gate copy and every scheduled group becomes one branch: a driver near its sinks whose
# input alone joins the register tree. An input adds about 2 fF to a tree net, against 25 fF for
# an SRAM clock pin, so branches can be moved between tree nets without upsetting each other.
# A branch is {group input sinks}, where an empty group is aimed at the register mean.
set branches {}
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  lappend branches [list "" [$gate findITerm CLK] $sinks]
}

# The read and write clock pins of a bank lie 0.14 um apart. The tree builder drops one of two
# sinks at the same place, so the second buffer of a pair goes eight rows lower.
set index 0
set taken {}
foreach entry $macro_pins {
  lassign $entry iterm group
  set point [beside_macro $iterm]
  while {[lsearch -exact $taken $point] >= 0} {
    set point [list [lindex $point 0] [expr {[lindex $point 1] - 8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]]
  }
  lappend taken $point
  set net [clock_net core_clk_branch_${index}_net]
  set buffer [clock_buffer core_clk_branch_$index $clock_buffer $point $registers $net]
  $iterm connect $net
  lappend branches [list $group [buffer_pin $buffer INPUT] [list $iterm]]
  incr index
}

# Late registers go in groups of up to 20 pins within 20 um.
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
    set net [clock_net core_clk_branch_${index}_net]
    set buffer [clock_buffer core_clk_branch_$index $clock_buffer [centroid $sinks] $registers $net]
    move_pins $sinks $net
    lappend branches [list $group [buffer_pin $buffer INPUT] $sinks]
    incr index
  }
}
puts "cts: [llength $gates] gate branches, $index scheduled branches"

# TREES
# Only the free registers, the branch inputs and ring_clk get a tree, so that the tree reaches
# every branch. The tree builder takes the branch inputs as macro sinks, clustered here within
# 30 um so that each starts next to a tree net. With BUFx16f allowed and 100 um between buffers
# the register tree has four levels, where BUFx12 alone took seven.
clock_tree_synthesis \
  -clk_nets [list [$registers getName] [[[$block findBTerm ring_clk] getNet] getName]] \
  -root_buf $trunk_buffer \
  -buf_list [list $clock_buffer $trunk_buffer] \
  -distance_between_buffers 100 \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
foreach branch $branches {
  if {[[lindex $branch 1] getNet] eq "NULL"} {
    error "cts: the tree builder left [pin_name [lindex $branch 1]] unconnected"
  }
}

# WIDE NETS
# The tree builder left nets wider than its cluster diameter at every level. One leaf BUFx16f
# drove 17 registers over 98 um, and its farthest ones saw 242 ps of clock slew at TT and launched
# the worst setup path 172 ps late (run S20). With only the leaves cut, their copies joined the
# level above, where one net came to drive 28 loads over 92 x 117 um (run TF6). Every leaf net,
# and every net with more than 8 loads just above the leaves, is therefore cut into parts within
# 50 um, leaves first. Its buffer moves to the first part's centre, and each other part gets a
# copy of it on the same input. Cut further up, the copies of a level-1 buffer hung on long wires
# from the root, and one of them took 135 ps at SS (run TF8), so the levels above keep their nets.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set split_nets 0
foreach net [lreverse [tree_nets $registers]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]] || [string match core_clk_* [$buffer getName]]} {
    continue
  }
  set sinks {}
  set above_leaves 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[center $iterm] $iterm]
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match core_clk_* [$inst getName]]
          || ![leaf_net [[buffer_pin $inst OUTPUT] getNet]]} {
        set above_leaves 0
      }
    }
  }
  if {![leaf_net $net] && !($above_leaves && [llength $sinks] > 8)} {
    continue
  }
  set groups [within_diameter $sinks [expr {50 * $dbu}]]
  if {[llength $groups] < 2} {
    continue
  }
  set input_net [[buffer_pin $buffer INPUT] getNet]
  set master [[$buffer getMaster] getName]
  set index 0
  foreach group $groups {
    set iterms [lmap sink $group {lindex $sink 2}]
    if {$index == 0} {
      $buffer setLocation {*}[centroid $iterms]
    } else {
      set part [clock_net [$net getName]_part$index]
      clock_buffer [$buffer getName]_part$index $master [centroid $iterms] $input_net $part
      move_pins $iterms $part
    }
    incr index
  }
  incr split_nets
}
estimate_parasitics -placement
puts "cts: $split_nets tree nets split within 50 um"

# REGISTER LEAVES
# On the strip west of the partition column (190 x 590 um) the tree builder stops at four levels
# and wires each last branch point straight to up to 20 leaf buffers over 100 to 200 um. The
# leaf inputs then spread over 80 ps below branch points that agree within 25 ps. Every leaf
# buffer that drives only registers is therefore placed as a branch too. A leaf joins only nets
# above the leaves, so that no leaf comes to drive another, or itself.
set found [register_arrivals]
set leaf_nets {}
foreach leaf [tree_leaves $registers] {
  lassign $leaf net buffer
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $found [plain_name [pin_name $iterm]]]} {
      lappend sinks $iterm
    } else {
      incr others
    }
  }
  if {[llength $sinks] && !$others && ![string match core_clk_branch_* [$buffer getName]]} {
    dict set leaf_nets [$net getName] 1
    lappend branches [list "" [buffer_pin $buffer INPUT] $sinks]
  }
}
puts "cts: [dict size $leaf_nets] register leaves placed as branches"

# FEEDERS
# A chain of BUFx16f from the register tap, the first beside the tap and then one every 80 um,
# ending at a point. Its nets are tree nets like any other, which nearby branches can join.
proc build_feeder {name end registers buffer} {
  set block [ord::get_db_block]
  set start [center [$block findInst core_clk_tap]]
  set stages [expr {max(1, int(ceil([distance $start $end] / (80.0 * [$block getDbUnitsPerMicron]))))}]
  set net $registers
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set point [list [expr {[lindex $start 0] + $stage * ([lindex $end 0] - [lindex $start 0]) / $stages}] \
      [expr {[lindex $start 1] + $stage * ([lindex $end 1] - [lindex $start 1]) / $stages}]]
    set next [clock_net core_clk_${name}_${stage}_net]
    clock_buffer core_clk_${name}_$stage $buffer [clear_of_macros $point nearest] $net $next
    set net $next
  }
}

# The payload rows lie at the die's north and south edges, beyond the register tree, whose
# nearest nets there arrive too late for an early sink. The two clock pins of each facing pair
# of macros share a channel, and each channel gets a feeder that ends between their buffers.
set channels {}
foreach branch $branches {
  lassign $branch group input sinks
  if {$group ne "" && [regexp {256x256} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    lassign [center [$input getInst]] x y
    set side [expr {$y > [lindex [center [$block findBTerm core_clk]] 1] ? "north" : "south"}]
    dict lappend channels ${side}_[expr {int($x / (60 * $dbu))}] [$input getInst]
  }
}
dict for {channel buffers} $channels {
  build_feeder reach_$channel [centroid $buffers] $registers $trunk_buffer
}

# The new buffers are legalised before they are measured. Left to the stage's later legalisation,
# some moved by up to 18 um and their sinks shifted by 20 ps after the placement had settled.
detailed_placement

# BRANCH PLACEMENT
# Candidates are the tree's buffer pins and register clock pins, each with its arrival. A
# branch input that joins a candidate's net is taken to arrive 0.3 ps per um of distance after
# the candidate, which covers the stub and the load it adds. Stubs over 40 um, or over 1.3 times
# the shortest, are refused, since a long stub's load moves every other sink of its net. Each
# round measures every branch, by its sink farthest from the target, and then moves the worst
# first. A net takes or gives up at most one branch a round, because several branches joining
# one net in the same round slowed it by more than the model allows and never settled.
# A branch moves only when it misses by more than its tolerance (15 ps for a gate, 5 ps for a
# scheduled group) and the prediction beats its measured error by 4 ps. A net that a branch has
# already been measured on is judged by that measurement, not by the model, since the model
# missed by 10 ps on long feeder nets and some gates went back and forth between two nets.
proc measure_branches {branches schedule} {
  set registers_found [register_arrivals]
  set reference [register_mean core_clk $schedule]
  set measured {}
  foreach branch $branches {
    lassign $branch group input sinks
    set target [schedule_target $schedule $group $reference]
    lassign [sinks_arrival $sinks $registers_found] found low high
    set at_input [arrival [pin_name $input]]
    if {![dict exists $at_input slow]} {
      error "cts: no clock arrival at [pin_name $input]"
    }
    set delay [dict map {corner value} $found {expr {$value - [dict get $at_input $corner]}}]
    set error 0.0
    set half {}
    foreach corner {slow fast} {
      set aim [dict get $target $corner]
      set error [expr {max($error, abs([dict get $low $corner] - $aim), abs([dict get $high $corner] - $aim))}]
      dict set half $corner [expr {([dict get $high $corner] - [dict get $low $corner]) / 2}]
    }
    set early [expr {[dict get $target slow] - [dict get $found slow]}]
    lappend measured [list $branch $target $delay $error $half $early]
  }
  return [list $registers_found $measured]
}

# No branch joins a net where it would make more than 8 loads spread over more than 50 um,
# which is where the tree's wide nets came from (run TF6).
proc joins_within {points point} {
  if {[llength $points] < 8} {
    return 1
  }
  set all [list {*}$points $point]
  set xs [lmap item $all {lindex $item 0}]
  set ys [lmap item $all {lindex $item 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  return [expr {$span <= 50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set branch_masters [lmap size {4 6f 8 12 16f} {string cat BUFx$size _ASAP7_75t_ $flop_vt}]
set stub_delay 0.3
set stub_limit [expr {40 * $dbu}]
set visited {}
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  # FAR BRANCHES
  # A branch still more than twice its tolerance off after three rounds, or after eight, has no
  # tree net of the right arrival within reach. Such branches are grouped within 40 um and each
  # group gets a feeder to its centre.
  # A feeder arrives ahead of the register tree, so it cannot help a gate that is early. In the
  # south, where the gates hold most registers, the only nets within reach were the branch tree's,
  # two levels short of the register tree, and the feeders', and gates stayed up to 49 ps early.
  # Such a gate gets BUFx4 pads in front of its clock pin instead, one for every 20 ps at SS.
  if {$round in {4 9}} {
    estimate_parasitics -placement
    set far {}
    set updated {}
    set gate_pads 0
    foreach entry [lindex [measure_branches $branches $schedule] 1] {
      lassign $entry branch target delay error half early
      lassign $branch group input sinks
      if {[dict exists $leaf_nets [[[lindex $sinks 0] getNet] getName]]} {
        lappend updated $branch
        continue
      }
      if {$group eq "" && $early > 15.0} {
        set place [center [$input getInst]]
        set net [$input getNet]
        $input disconnect
        for {set step [expr {int(round($early / 20.0))}]} {$step > 0} {incr step -1} {
          set name core_clk_branch_pad_${round}_[llength $updated]_$step
          set next [clock_net ${name}_net]
          set pad [clock_buffer $name $late_buffer $place $net $next]
          set net $next
          incr gate_pads
          if {![info exists first_pad]} {
            set first_pad $pad
          }
        }
        $input connect $net
        set branch [list $group [buffer_pin $first_pad INPUT] $sinks]
        unset first_pad
      } elseif {$error > ($group eq "" ? 30.0 : 10.0)} {
        lappend far [$input getInst]
      }
      lappend updated $branch
    }
    set branches $updated
    puts "cts: $gate_pads pads ahead of early gates"
    set feeders 0
    while {[llength $far]} {
      set first [lindex $far 0]
      set group {}
      set rest {}
      foreach inst $far {
        if {[distance [center $first] [center $inst]] <= 40 * $dbu} {
          lappend group $inst
        } else {
          lappend rest $inst
        }
      }
      build_feeder far_${round}_$feeders [centroid $group] $registers $trunk_buffer
      set far $rest
      incr feeders
    }
    puts "cts: $feeders feeders for far branches"
    detailed_placement
  }

  # BUFFER SIZES
  # A tree level is about 30 ps at SS, twice the schedule's tolerance. After four rounds, each
  # scheduled branch still off its target takes the buffer size that brings it closest, every
  # size being tried on all such branches at once.
  if {$round == 5} {
    estimate_parasitics -placement
    set sizes {}
    foreach entry [lindex [measure_branches $branches $schedule] 1] {
      lassign $entry branch target delay error
      set inst [[lindex $branch 1] getInst]
      if {[lindex $branch 0] ne "" && $error > 6.0} {
        dict set sizes [$inst getName] [list [[$inst getMaster] getName] $error]
      }
    }
    foreach master $branch_masters {
      dict for {name choice} $sizes {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      foreach entry [lindex [measure_branches $branches $schedule] 1] {
        lassign $entry branch target delay error
        set name [[[lindex $branch 1] getInst] getName]
        if {[dict exists $sizes $name] && $error < [lindex [dict get $sizes $name] 1]} {
          dict set sizes $name [list $master $error]
        }
      }
    }
    dict for {name choice} $sizes {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
    }
  }

  estimate_parasitics -placement
  lassign [measure_branches $branches $schedule] registers_found measured

  set candidates {}
  set extents {}
  foreach net [tree_nets $registers] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      dict lappend extents [$net getName] [center $iterm]
      set inst [$iterm getInst]
      set name [plain_name [pin_name $iterm]]
      if {[dict exists $registers_found $name]} {
        set times [dict get $registers_found $name]
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match core_clk_branch_* [$inst getName]]} {
        set times [arrival [pin_name $iterm]]
      } else {
        continue
      }
      if {[dict exists $times slow]} {
        lappend candidates [list $net [center $iterm] [dict get $times slow] [dict get $times fast]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set times [arrival [pin_name $driver]]
      if {[dict exists $times slow]} {
        lappend candidates [list $net [center [$driver getInst]] [dict get $times slow] [dict get $times fast]]
      }
    }
  }

  foreach entry $measured {
    set input [lindex $entry 0 1]
    dict set visited "$input [$input getNet]" [lindex $entry 3]
  }

  set touched {}
  set moves 0
  set worst [tcl::mathfunc::max {*}[lmap entry $measured {lindex $entry 3}]]
  foreach entry [lsort -real -decreasing -index 3 $measured] {
    lassign $entry branch target delay error half
    lassign $branch group input sinks
    set leaf [dict exists $leaf_nets [[[lindex $sinks 0] getNet] getName]]
    set tolerance [expr {$leaf ? 20.0 : ($group eq "" ? 15.0 : 5.0)}]
    if {$error <= $tolerance || [dict exists $touched [$input getNet]]} {
      continue
    }
    set point [center $input]
    set nearest [tcl::mathfunc::min {*}[lmap candidate $candidates {distance [lindex $candidate 1] $point}]]
    set reach [expr {max($stub_limit, 1.3 * $nearest)}]
    set best {}
    set best_error inf
    foreach candidate $candidates {
      lassign $candidate net location slow fast
      set stub [distance $location $point]
      if {$stub > $reach || [dict exists $touched $net] || ($leaf && [dict exists $leaf_nets [$net getName]])
          || ([dict exists $extents [$net getName]] && ![joins_within [dict get $extents [$net getName]] $point])} {
        continue
      }
      set wire [expr {$stub_delay * $stub / $dbu}]
      if {[dict exists $visited "$input $net"]} {
        set predicted [dict get $visited "$input $net"]
      } else {
        set predicted [expr {max(abs($slow + $wire + [dict get $delay slow] - [dict get $target slow]) + [dict get $half slow],
                                 abs($fast + $wire + [dict get $delay fast] - [dict get $target fast]) + [dict get $half fast])}]
      }
      if {$predicted < $best_error} {
        set best $net
        set best_error $predicted
      }
    }
    if {$best ne "" && $best ne [$input getNet] && $best_error < $error - 4.0} {
      dict set touched [$input getNet] 1
      dict set touched $best 1
      move_pins [list $input] $best
      incr moves
    }
  }
  puts [format "cts: round %d, worst branch %.1f ps from its target, %d moves" $round $worst $moves]
}
estimate_parasitics -placement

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
  set found {slow 0.0 fast 0.0}
  foreach iterm $partition_pins {
    dict for {corner value} [arrival [pin_name $iterm]] {
      dict set found $corner [expr {[dict get $found $corner] + $value / [llength $partition_pins]}]
    }
  }
  set gap [dict map {corner value} $register_arrival {
    expr {$value - [dict get $found $corner] - [dict get $partition_latency $corner]}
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
    -buffer_name core_clk_pad_$pads -net_name core_clk_pad_net_$pads
  set last_pad [[[$load getNet] getFirstOutput] getInst]
  set last_worst $worst
  incr pads
}
puts "cts: $pads balance buffers"
detailed_placement

# BRANCH RESULT
estimate_parasitics -placement
set registers_found [register_arrivals]
set reference [register_mean core_clk $schedule]
foreach branch $branches {
  lassign $branch group input sinks
  set found [lindex [sinks_arrival $sinks $registers_found] 0]
  set target [schedule_target $schedule $group $reference]
  set label [expr {$group eq "" ? [[$input getInst] getName] : "$group [[$input getInst] getName]"}]
  puts [format "cts: %s %+.1f ps from its target at SS, %+.1f ps at FF" $label \
    [expr {[dict get $found slow] - [dict get $target slow]}] [expr {[dict get $found fast] - [dict get $target fast]}]]
}
