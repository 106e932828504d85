source flow/common/macros.tcl

# SRAM PLACEMENT
# Both macros stand against the east edge with their pin edge (west in R0)
# facing the logic. The coefficient table sits at mid height beside the
# correlator, and the code map above it, nearer the register bus.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set gap 8.0

set coef_table [srams_of fakeram7_64x256]
set coef_width [ord::dbu_to_microns [[$coef_table getMaster] getWidth]]
set coef_height [ord::dbu_to_microns [[$coef_table getMaster] getHeight]]
set coef_y [expr {$core_bottom + 0.40 * ($core_top - $core_bottom) - $coef_height / 2}]
place_sram $coef_table [expr {$core_right - $coef_width}] $coef_y R0
reserve_hold_room $coef_table

set code_map [srams_of fakeregfile_64x64]
set map_width [ord::dbu_to_microns [[$code_map getMaster] getWidth]]
place_sram $code_map [expr {$core_right - $map_width}] [expr {$coef_y + $coef_height + $gap}] R0
reserve_hold_room $code_map
