# HAND-OFF CONSTRAINTS
# Writes one mode's constraints of a level as plain SDC, resolved on its
# final database: the mode's file under constraints/ is read with the
# extracted parasitics and propagated clocks, so that the port budgets that
# count from the mean clock arrival are written as figures. The ECO revision
# sets ECO_PERIOD, which the functional files read as eco_period. One mode a
# session, since a second read_sdc would add to the first.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
if {[info exists ::env(ECO_PERIOD)] && $::env(ECO_PERIOD) ne ""} {
  set eco_period $::env(ECO_PERIOD)
}
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
# Without the tree flag the budgets counted from the ideal clock edge, 145
# to 250 ps ahead of the registers' clock, in every hand-off SDC up to r19.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  puts "handoff_sdc: no clock in constraints/${design}_$mode.sdc"
  exit 1
}
write_sdc -no_timestamp $::env(OUT)

# The top's constraints also serve the whole block loaded flat, where the
# SRAMs come in by their typical-only views and take twice the usual derate,
# as in the partitions' own constraints.
if {$design eq "pangolin"} {
  set stream [open $::env(OUT) a]
  puts $stream "set_timing_derate -cell_delay -early 0.90 \[get_lib_cells {*/fakeram* */fakeregfile*}\]"
  puts $stream "set_timing_derate -cell_delay -late 1.10 \[get_lib_cells {*/fakeram* */fakeregfile*}\]"
  close $stream
}
puts "handoff_sdc: wrote $::env(OUT)"
