read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]

# Names keep their escaped brackets, so a line is split on its one space and not read as a list.
set source [open $::env(ECO_SWAPS)]
set count 0
foreach line [split [read $source] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line " "]
  if {[llength $fields] != 2} {
    error "eco: unparsed swap line: $line"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $source
puts "eco: $count flavour swaps on [file tail $::env(ECO_ROUTED_DB)]"

write_db $::env(ECO_DB)
