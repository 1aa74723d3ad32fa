set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/6_1_groute.odb

# DETAILED ROUTE
# The seed is fixed, and with the thread count pinned by the make rule the result repeats.
set top_layer [expr {$level eq "txe_port" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer
detailed_route \
  -output_drc $reports/6_2_route_drc.rpt \
  -output_maze $build/6_2_maze.log \
  -or_seed 1 \
  -droute_end_iter $::env(ROUTE_ROUNDS) \
  -drc_report_iter_step 1 \
  -verbose 1

# CHECKS
set violations 0
if {[file exists $reports/6_2_route_drc.rpt]} {
  set source [open $reports/6_2_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $source]]
  close $source
}
check_antennas -report_file $reports/6_2_antennas.rpt
puts "detail_route: $level $violations router violations"

write_db $build/6_2_route.odb
