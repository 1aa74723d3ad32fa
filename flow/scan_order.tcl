# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by location before the tree. Once the leaf nets exist, each chain visits
# every leaf's flops in one run, in the order in which the chain first reached that leaf, so that
# almost every link joins two flops on one leaf buffer. The first and last flop of a chain stay
# where they are, so its ports and its end away from a synchronizer's first stage do not change.

proc scan_sink {net} {
  # The SI pin on a net, looking through buffers that repair put between two flops.
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return "NULL"
}

proc order_scan_chains {block stitched listing} {
  set level [$block getName]
  set source [open $stitched]
  set clocks {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> bit clock length]} {
      dict set clocks $bit [list $clock $length]
    }
  }
  close $source
  set lines [list "# scan chains of $level, written by flow/scan_stitch.py and reordered by leaf in flow/scan_order.tcl" \
    "# chain clock length"]
  set positions {}
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set sink [scan_sink [$bterm getNet]]
    if {$sink eq "NULL"} {
      continue
    }
    set chain {}
    while {$sink ne "NULL" && [llength $chain] < 100000} {
      set inst [$sink getInst]
      lappend chain $inst
      set sink [scan_sink [[$inst findITerm QN] getNet]]
    }
    if {![dict exists $clocks $bit] || [lindex [dict get $clocks $bit] 1] != [llength $chain]} {
      error "scan_order: chain $bit has [llength $chain] flops, which $stitched does not list"
    }

    # leaves in the order the chain first reaches them
    set rank {}
    set keyed {}
    foreach inst [lrange $chain 1 end-1] {
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $rank $leaf]} {
        dict set rank $leaf [dict size $rank]
      }
      lappend keyed [list [dict get $rank $leaf] $inst]
    }
    set order [concat [list [lindex $chain 0]] \
      [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}] [list [lindex $chain end]]]

    set previous [[[lindex $order 0] findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }

    lappend lines "chain $bit [lindex [dict get $clocks $bit] 0] [llength $order]"
    set position 0
    foreach inst $order {
      lappend positions "$bit $position [string map {\\ {}} [$inst getName]] [expr {($position + 1) % 2}]"
      incr position
    }
    puts "scan_order: chain $bit, [llength $order] flops on [dict size $rank] leaves"
  }
  set handle [open $listing w]
  puts $handle [join [concat $lines [list "# chain position instance inverted"] $positions] "\n"]
  close $handle
  if {[dict size $clocks] != [llength [lsearch -all -regexp $lines {^chain }]]} {
    error "scan_order: $stitched lists [dict size $clocks] chains, the database has fewer"
  }
  puts "scan_order: $moved scan inputs moved"
}
