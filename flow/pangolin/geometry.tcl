# PARTITION OUTLINES
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set analyzer_master [$db findMaster analyzer]
set capture_master [$db findMaster capture]
set analyzer_width [expr {double([$analyzer_master getWidth]) / $dbu}]
set analyzer_height [expr {double([$analyzer_master getHeight]) / $dbu}]
set capture_width [expr {double([$capture_master getWidth]) / $dbu}]
set capture_height [expr {double([$capture_master getHeight]) / $dbu}]

# Partition origins sit on a grid that keeps their M1 to M5 pins on the top's
# tracks and their rows on the top's rows.
set x_grid 0.432
set y_grid 2.16

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# STRIPS, BANDS AND CHANNELS
set west_strip 8.0       ;# sample input registers
set east_strip 5.0       ;# east output registers and port buffers
set south_band 12.0      ;# readout row buffer and stim_out buffers
set channel 12.0         ;# channel 1, channel 2 and vc, at most
set north_band_min 12.0  ;# AXI slave, register bus root and reset synchronizers
set core_margin 1.08

# COLUMNS
set column_0 [snap_up $west_strip $x_grid]
set column_1 [snap_down [expr {$column_0 + $analyzer_width + $channel}] $x_grid]
set vc_left [expr {$column_0 + $analyzer_width}]
set vc_right $column_1

# The outline is 1:2, so the north band takes what the stack leaves.
set die_width [snap_up [expr {$column_1 + $analyzer_width + $east_strip}] $x_grid]
set die_height [snap_up [expr {2 * $die_width}] $y_grid]

# ROWS, SOUTH TO NORTH
set capture_y [snap_up $south_band $y_grid]
set row_1 [snap_down [expr {$capture_y + $capture_height + $channel}] $y_grid]
set row_0 [snap_down [expr {$row_1 + $analyzer_height + $channel}] $y_grid]
set channel_2 [list [expr {$capture_y + $capture_height}] $row_1]
set channel_1 [list [expr {$row_1 + $analyzer_height}] $row_0]
set north_band [list [expr {$row_0 + $analyzer_height}] $die_height]
set south_band_span [list 0 $capture_y]
if {[lindex $north_band 1] - [lindex $north_band 0] < $north_band_min} {
    error "north band is [expr {[lindex $north_band 1] - [lindex $north_band 0]}] um, under $north_band_min um"
}
if {$column_0 + $capture_width + $east_strip > $die_width} {
    error "capture does not fit beside the west strip"
}

# The capture's six ring macros (84 um tall) stand on its core's south edge,
# so the ring row spans its lowest 86 um.
set ring_row [list $capture_y [expr {$capture_y + 86.0}]]

# PARTITION PLACES
set partition_places [dict create \
    u_analyzer_0 [list $column_0 $row_0] \
    u_analyzer_1 [list $column_1 $row_0] \
    u_analyzer_2 [list $column_0 $row_1] \
    u_analyzer_3 [list $column_1 $row_1] \
    u_capture [list $column_0 $capture_y]]
