set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/6_4_hold.odb
set block [ord::get_db_block]

# DECAPS IN WIDE GAPS
# The top's core is mostly empty, and two-site fillers there ran to 2.6 million instances, more
# than the layout checks can hold in memory. Ten-site decaps take the middle of each wide gap,
# 0.5 um clear of every cell, so that no routed pin or its via is near them.
set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
set decap_width [$decap getWidth]
set margin [ord::microns_to_dbu 0.5]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

set decaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y [$box yMin]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  lappend spans [list [$box xMax] [$box xMax]]
  set edge [$box xMin]
  foreach span $spans {
    set start [expr {$edge + $margin}]
    set start [expr {[$box xMin] + ($start - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    set end [expr {min([lindex $span 0], [$box xMax]) - $margin}]
    for {set x $start} {$x + $decap_width <= $end} {incr x $decap_width} {
      set inst [odb::dbInst_create $block $decap DECAP_[incr decaps]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    set edge [expr {max($edge, [lindex $span 1])}]
  }
}
puts "finish: $decaps decaps in wide gaps"

# FILL
# The filler placer needs fillers of every threshold flavour that borders a gap.
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set flavours [dict keys $flavours]
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
puts "finish: $level filled with $fillers"
