source flow/common/macros.tcl

# SRAM PLACEMENT
# The ring's six macros stand in a row on the south edge, east of a column
# that holds the sample input registers. The two banks of a slice face each
# other across one channel, 10 um for each macro, which holds the slice's
# write data, read multiplexer and hold buffers. Neighbouring pairs stand back
# to back. The event log stands in the north-east corner with its pins facing
# west, towards the sequencer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set west_column 12.0
set channel 20.0

foreach macro [srams_of fakeram_256x128] {
  if {![regexp {g_bank\W*(\d+)\W.*g_slice\W*(\d+)} [$macro getName] -> bank slice]} {
    utl::error FLW 911 "[$macro getName] names no bank and slice."
  }
  dict set ring $slice $bank $macro
}

set x [expr {$core_left + $west_column}]
foreach slice [lsort -integer [dict keys $ring]] {
  set outer [dict get $ring $slice 0]
  place_sram $outer $x $core_bottom MY
  reserve_hold_room $outer
  set x [expr {[ord::dbu_to_microns [[$outer getBBox] xMax]] + $channel}]
  set inner [dict get $ring $slice 1]
  place_sram $inner $x $core_bottom R0
  reserve_hold_room $inner
  set x [expr {[ord::dbu_to_microns [[$inner getBBox] xMax]] + $site_width}]
}

set log [srams_of fakeram_256x64]
set log_width [ord::dbu_to_microns [[$log getMaster] getWidth]]
set log_height [ord::dbu_to_microns [[$log getMaster] getHeight]]
place_sram $log [expr {$core_right - $log_width}] [expr {$core_top - $log_height}] R0
reserve_hold_room $log
