yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $build/lib

# DESIGN FILES
set design designs/$level.json
set files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design]
foreach file $files {
  if {![file readable $file]} {
    error "synth: $design lists $file, which does not exist"
  }
}

# LIBRARIES
proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc plain_copy {path build} {
  set name [file tail $path]
  if {[file extension $name] ne ".gz"} {
    return $path
  }
  set target $build/lib/[file rootname $name]
  exec gzip -dc $path > $target
  return $target
}

set flop_vt [lindex $::env(SYNTH_VT) 0]
set flop_tag [vt_tag $flop_vt]
set cell_libs {}
foreach path $::env(SYNTH_LIB_FILES) {
  lappend cell_libs [plain_copy $path $build]
}
set flop_lib [lsearch -inline -glob $cell_libs *SEQ_${flop_vt}_*]

foreach lib $cell_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty -lib -setattr blackbox $lib_dir/$macro.lib
}

# MAPPING LIBRARIES
# Copies for ABC only, with each flavour's area scaled by its weight. Reports use the kit's areas.
set weights [dict create]
foreach pair $::env(SYNTH_VT_WEIGHT) {
  lassign [split $pair =] vt weight
  dict set weights $vt $weight
}
set map_libs {}
foreach lib $cell_libs {
  if {[string match *SEQ_* $lib]} {
    continue
  }
  regexp {_(L|R|SL)VT_} [file tail $lib] -> tag
  set weight [dict get $weights ${tag}VT]
  set source [open $lib]
  set text [read $source]
  close $source
  set scaled {}
  set start 0
  foreach {match value} [regexp -all -inline -indices {area\s*:\s*([0-9.]+)} $text] {
    lassign $value first last
    append scaled [string range $text $start [expr {$first - 1}]]
    append scaled [format %.5f [expr {[string range $text $first $last] * $weight}]]
    set start [expr {$last + 1}]
  }
  append scaled [string range $text $start end]
  set target $build/lib/map_[file tail $lib]
  set sink [open $target w]
  puts -nonewline $sink $scaled
  close $sink
  lappend map_libs $target
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
# The partition is hardened apart, so the top sees it as a black box with its RTL ports.
set elaborate [list --top $level --keep-hierarchy]
if {$level eq "carbon_txe"} {
  lappend elaborate --blackboxed-module txe_port
}
read_slang {*}$elaborate {*}$files
hierarchy -check -top $level

# Only the reset synchronizer may hold a flop with an asynchronous reset, since no scan flop has one.
select -assert-none */t:\$adff */t:\$adffe %u */t:\$aldff %u */t:\$aldffe %u */t:\$dffsr %u */t:\$dffsre %u txe_reset_sync*/* %d

# REGISTER NAMES
# A register's own wire is marked before flattening, so that it names the net (and, below, the flop)
# rather than a port of the module that the register feeds.
setattr -set register_output 1 t:\$*dff* %co:+\[Q\] w:* %i

# GENERIC SYNTHESIS
synth -top $level -flatten -nofsm -noabc -run :fine
synth -top $level -flatten -nofsm -noabc -run fine:check
opt_clean -purge

# Flops take the name of the bit that they drive, which the crossings in the constraints name.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints [open $build/lib/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set map_args {}
foreach lib $map_libs {
  lappend map_args -liberty $lib
}
abc -D $::env(SYNTH_DELAY_PS) -constr $build/lib/abc.constr {*}$map_args {*}$dont_use
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_tag H -locell TIELOx1_ASAP7_75t_$flop_tag L
insbuf -buf BUFx2_ASAP7_75t_$flop_tag A Y
check -assert -mapped

# NETLIST
# The partition's instances keep their default parameters, which the netlist readers can't take on a
# black box, so they are dropped.
if {$level eq "carbon_txe"} {
  set dump [tee -q -s result.string dump t:txe_port]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    paramap -remove $name t:txe_port
  }
}
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# REPORT
proc count {pattern} {
  set found [tee -q -s result.string select -count $pattern]
  regexp {(\d+) objects} $found -> number
  return $number
}

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
tee -q -o $build/1_synth_stat.txt stat -top $level {*}$lib_args
set stat [tee -q -s result.string stat -top $level {*}$lib_args]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat -> area

set cells [count t:*_ASAP7_75t_*]
set buffers [count t:BUF*_ASAP7_75t_*]
set ties [count t:TIE*_ASAP7_75t_*]
set flops [expr {[count t:DFF*_ASAP7_75t_*] + [count t:SDF*_ASAP7_75t_*]}]
set gates [count t:ICG*_ASAP7_75t_*]
set slvt [count t:*_ASAP7_75t_SL]
set lvt [count t:*_ASAP7_75t_L]
set rvt [count t:*_ASAP7_75t_R]
set logic [expr {$cells - $buffers - $ties}]
set slvt_share [expr {100.0 * $slvt / $cells}]

set summary [open $build/1_synth_stat.txt a]
puts $summary ""
puts $summary "SUMMARY $level at SS, ABC target $::env(SYNTH_DELAY_PS) ps"
puts $summary [format "%-28s %10d" "cells" $cells]
puts $summary [format "%-28s %10d" "logic cells (no buffers, ties)" $logic]
puts $summary [format "%-28s %10d" "flops" $flops]
puts $summary [format "%-28s %10d" "clock gates" $gates]
puts $summary [format "%-28s %10d" "buffers" $buffers]
puts $summary [format "%-28s %10d" "ties" $ties]
puts $summary [format "%-28s %10.1f" "cell area um2" $area]
puts $summary [format "%-28s %10.1f" "LVT percent" [expr {100.0 * $lvt / $cells}]]
puts $summary [format "%-28s %10.1f" "RVT percent" [expr {100.0 * $rvt / $cells}]]
puts $summary [format "%-28s %10.1f" "SLVT percent" $slvt_share]
close $summary
log "synth: $level $cells cells, $logic logic, $flops flops, area $area um2, SLVT [format %.1f $slvt_share]%"

if {$slvt_share > $::env(SYNTH_SLVT_MAX_PERCENT)} {
  error "synth: SLVT is [format %.1f $slvt_share]% of the cells, over $::env(SYNTH_SLVT_MAX_PERCENT)%"
}
