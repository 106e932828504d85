# OUTLINE
# The flow reads the die and core areas after this hook, so they are set
# here from the partitions' outlines.
source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "pangolin: die %.3f x %.3f um, north band %.3f um" $die_width $die_height [expr {[lindex $north_band 1] - [lindex $north_band 0]}]]
set pocket_width [expr {$column_1 + $analyzer_width - $column_0 - $capture_width}]
puts [format "pangolin: pocket east of the capture %.3f x %.3f um" $pocket_width $capture_height]
