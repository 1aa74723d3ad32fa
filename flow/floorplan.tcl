set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file normalize [info script]]]

proc run_python {script source target} {
  exec openroad -python -exit -no_init $script $source $target >@ stdout 2>@ stderr
}

# LIBRARIES
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
if {$level eq "carbon_txe"} {
  read_lef $::env(PARTITION_VIEWS)/txe_port.lef
}

# NETLIST
read_verilog $build/1_synth.v
link_design $level
write_db $build/2_1_link.odb

# SCAN FLOPS, OUTLINE, MACROS AND PINS
run_python $flow/scan_swap.py $build/2_1_link.odb $build/2_2_scan.odb
run_python $flow/floorplan.py $build/2_2_scan.odb $build/2_3_macros.odb

# The Python steps work on their own copies, so the session starts again from their result.
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $build/2_3_macros.odb

# TAPS
set block [ord::get_db_block]
set keepout 0
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set keepout [expr {max($keepout, [ord::dbu_to_microns [expr {-[$halo xMin]}]])}]
  }
}

set flop_vt R
foreach inst [$block getInsts] {
  if {[regexp {^S?DFF?H.*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop_vt]} {
    break
  }
}
set tap TAPCELL_ASAP7_75t_$flop_vt

tapcell \
  -distance 25 \
  -tapcell_master $tap \
  -endcap_master $tap \
  -halo_width_x $keepout \
  -halo_width_y $keepout
puts "floorplan: taps $tap, row keep-out $keepout um around blocks"

write_db $build/2_floorplan.odb
