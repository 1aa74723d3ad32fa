# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name port_clk0 -period 10000 [get_ports port_clk0]
create_clock -name port_clk1 -period 10000 [get_ports port_clk1]
create_clock -name port_clk2 -period 10000 [get_ports port_clk2]
create_clock -name port_clk3 -period 10000 [get_ports port_clk3]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk port_clk*}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship a typical view only, which every corner reads.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# MODE
# Sign-off holds scan_en high in this mode. The flow leaves it free, as in functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
foreach port {0 1 2 3} {
  set port_outside($port) [at_mean_arrival port_clk$port]
}

# Shift keeps the functional budget of every pin.
proc budget {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# DESCRIPTORS (core_clk, west)
budget $core_outside 550 {dsc_valid dsc_data*} {dsc_ready dsc_credit*}

# LINK (core_clk, west)
budget $core_outside 400 {lnk_rd_ready} {lnk_rd_valid lnk_rd_addr* lnk_rd_tag*}
budget $core_outside 400 {lnk_fill_valid lnk_fill_tag* lnk_fill_data*} {lnk_fill_credit}
budget $core_outside 400 {lnk_snp_valid lnk_snp_addr*} {lnk_snp_ready lnk_snp_ack}

# MAC STREAMS (port_clk0 to port_clk3, east)
foreach port {0 1 2 3} {
  budget $port_outside($port) 700 {} mac${port}_*
}

# REGISTER RING (ring_clk, north)
budget $ring_outside 2000 {rng_in_valid rng_in_data*} {rng_out_valid rng_out_data*}

# RESETS
# Each raw reset is asynchronous to every clock and enters the first flop of a two-flop synchronizer
# in every clock that uses it. The input delay only gives those flops a clocked start. The
# maximum delay of one core period then bounds the path in its place, with no hold check.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n ring_rst_n port_rst_n*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n port_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n port_rst_n*}]

# SCAN
# Bits 4N to 4N+2 are the core_clk chains of partition N and bit 4N+3 its port_clk chain. Bits 16
# to 19 are the top's core_clk chains and bit 20 its ring_clk chain. Scan pins take 650 ps outside.
foreach port {0 1 2 3} {
  set first [expr {4 * $port}]
  set chains [list scan_in\[$first\] scan_in\[[expr {$first + 1}]\] scan_in\[[expr {$first + 2}]\]]
  set outputs [string map {scan_in scan_out} $chains]
  budget $core_outside 650 $chains $outputs
  budget $port_outside($port) 650 scan_in\[[expr {$first + 3}]\] scan_out\[[expr {$first + 3}]\]
}
budget $core_outside 650 {scan_in[16] scan_in[17] scan_in[18] scan_in[19]} {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
budget $ring_outside 650 {scan_in[20]} {scan_out[20]}
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The free scan_en of the flow drives every scan flop and clock gate, in all clock domains, but
  # changes only between shift and capture, so it is given one shift period to settle.
  budget $core_outside 650 scan_en {}
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
}

# CLOCK CROSSINGS
# The same wires carry the crossings in both modes, so they keep their functional bounds.
# core_clk and ring_clk are asynchronous. Each crossing of the ring node is a toggle handshake
# through a two-flop synchronizer, and the counter snapshot is held while its request crosses,
# so every path between the two clocks is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, and the bounds above keep every crossing timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
