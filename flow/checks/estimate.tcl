# NETLIST AND PARASITICS BEFORE ROUTING
# The netlist leaves out the physical-only cells, as the flow's final netlist
# does, and placement parasitics stand in for the extracted SPEF. The checks
# read these only when ESTIMATE_PARASITICS is set.
source flow/checks/libraries.tcl

foreach name {LEVEL ODB NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "FAIL no database at $::env(ODB)"
  exit 1
}

foreach file [corner_libraries $::env(LEVEL) slow] {
  read_liberty $file
}
read_db $::env(ODB)

file mkdir [file dirname $::env(NETLIST)] [file dirname $::env(SPEF)]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(NETLIST) -remove_cells $physical

source flow/common/set_rc.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "wrote $::env(NETLIST) and $::env(SPEF) from $::env(ODB)"
