# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name port_clk -period 10000 [get_ports port_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk port_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk port_clk}]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Sign-off holds scan_en high in this mode. The flow leaves it free, as in functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk port_clk}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set port_outside [at_mean_arrival port_clk]

# WEST EDGE (core_clk)
# The top drives and takes every west pin from its own flops across the spine, and the partition
# registers each pin next to it. Shift keeps the functional budgets of every pin.
proc west_inputs {ports} {
  set_input_delay {*}$::core_outside -max 650 [get_ports $ports]
  set_input_delay {*}$::core_outside -min 0 [get_ports $ports]
}

proc west_outputs {ports} {
  set_output_delay {*}$::core_outside -max 650 [get_ports $ports]
  set_output_delay {*}$::core_outside -min 0 [get_ports $ports]
}

# descriptors
west_inputs {dq_valid dq_kind* dq_line* dq_bytes_m1*}
west_outputs dcr_pulse

# line issue
west_outputs {ir_valid ir_slot* ir_line*}
west_inputs {ir_ready is_valid is_slot* is_set* is_way is_version* is_recall}

# fill notice and version broadcast
west_inputs {fn_valid fn_slot* vw_valid vw_set* vw_line* vw_way_mask* vw_version0* vw_version1*}

# recall
west_outputs {ck_valid ck_slot* ck_line* ck_set* ck_way}
west_inputs ck_ready

# send
west_outputs {sr_valid sr_slot*}
west_inputs {sr_ready sd_valid sd_data*}

# release and events
west_outputs {rl_valid rl_set* rl_way ev_frame ev_abort}
west_inputs rl_ready

# EAST EDGE (port_clk)
set_output_delay {*}$port_outside -max 700 [get_ports mac_*]
set_output_delay {*}$port_outside -min 0 [get_ports mac_*]

# RESETS
# Each raw reset is asynchronous to both clocks and enters the first flop of a two-flop synchronizer
# in every clock that uses it. The input delay only gives those flops a clocked start. The
# maximum delay of one core period then bounds the path in its place, with no hold check.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n port_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]

# SCAN
# Chains 0 to 2 run on core_clk and chain 3 on port_clk. Scan pins take the west budget.
west_inputs {scan_in[0] scan_in[1] scan_in[2]}
west_outputs {scan_out[0] scan_out[1] scan_out[2]}
set_input_delay {*}$port_outside -max 650 [get_ports {scan_in[3]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$port_outside -max 650 [get_ports {scan_out[3]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[3]}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The free scan_en of the flow drives every scan flop and clock gate but changes only between
  # shift and capture, so it is given one shift period to settle.
  west_inputs scan_en
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
}

# CLOCK CROSSINGS
# The same wires carry the crossings in both modes, so they keep their functional bounds.
# core_clk and port_clk are asynchronous. FIFO words from core_clk are read in port_clk only after
# their Gray pointer has passed a synchronizer, so the word paths are bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# Gray pointers are bounded to half a core period, so every bit of a pointer settles well inside
# one cycle of the synchronizer that samples it.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_fifo.u_write_sync.stage1*/D]
set_max_delay 500 -ignore_clock_latency -from [get_clocks port_clk] -to [get_pins u_fifo.u_read_sync.stage1*/D]
# Hold between asynchronous clocks has no meaning, and the bounds above keep every crossing timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
