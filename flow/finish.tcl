set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/6_3_eco.odb
set block [ord::get_db_block]

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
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
