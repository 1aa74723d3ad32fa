set level $::env(LEVEL)
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "txe_port"} {
  # PARTITION GRID
  # Supply pins stay on M5, so the top reaches them from M6 anywhere over the block.
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
} else {
  # TOP GRID
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
  # M6 and M7 carry the bumps' current across the die, so their straps are as wide as the deck
  # allows below 0.64 um and repeat every 2.7 um. At 0.288 and 0.544 um every 5.4 and 10.8 um the
  # final top dropped 9.17% at a version-table bank (run S11, record R15).
  add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 1.5
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Default V6 arrays stand 34 nm apart, below the 45 nm that the DRC deck wants.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # SRAM GRID
  # Supply rails of the SRAMs run on M4, so M5 straps over each macro carry them up to M6.
  set srams {}
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^fake(ram|regfile)} $master]} {
      lappend srams $master
      set keepout [ord::dbu_to_microns [expr {-[[$inst getHalo] xMin]}]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend partitions $master
    }
  }
  set halo [lrepeat 4 $keepout]
  define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
    -halo $halo -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.488 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  # PARTITION JOINS
  define_pdn_grid -name partition -macro -cells [lsort -unique $partitions] -voltage_domains CORE \
    -halo $halo
  add_pdn_connect -grid partition -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
