set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# LIBRARIES AT SS AND FF
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {$level eq "carbon_txe"} {
  read_liberty -corner slow $::env(CHECK_PARTITION_DIR)/txe_port_SS.lib
  read_liberty -corner fast $::env(CHECK_PARTITION_DIR)/txe_port_FF.lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF_SLOW)]} {
  read_spef -corner slow $::env(CHECK_SPEF_SLOW)
  read_spef -corner fast $::env(CHECK_SPEF_FAST)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc emit {output kind clock pin corners} {
  puts $output [format "%s %s %s %.3f %.3f" $kind $clock [get_full_name $pin] \
    [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
}

proc pin_arrivals {pin} {
  return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}

set output [open $::env(CHECK_OUT) w]

# REGISTERS
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    emit $output register $clock $pin $corners
  }
}

# MACRO AND PARTITION CLOCK PINS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind [expr {[regexp {^fake} [$master getName]] ? "macro" : "partition"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![regexp {clk} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict for {clock corners} [pin_arrivals $pin] {
      emit $output $kind $clock $pin $corners
    }
  }
}

# CLOCK ROOTS
# Each cell input behind a clock port, with the port's driving cell delay: the arrival less the
# wire's own Elmore delay. A partition's latency is counted from its pin without that cell, since
# at the top a trunk buffer drives the pin.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set wire [sta::find_elmore $port $pin rise max]
      if {$wire eq ""} {
        error "no Elmore delay from [get_full_name $port] to [get_full_name $pin]"
      }
      dict for {name corners} [pin_arrivals $pin] {
        emit $output root $name $pin [dict map {corner seconds} $corners {expr {$seconds - $wire}}]
      }
    }
  }
}
close $output
