# PARTITIONS
# The four analyzers share one abstract and all stand in R0.
source [file join [file dirname [info script]] geometry.tcl]

dict for {name place} $partition_places {
    place_macro -macro_name $name -location $place -orientation R0
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# CHANNELS AS PLACED
proc edges {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

lassign [edges u_analyzer_0] upper_left upper_bottom upper_right upper_top
lassign [edges u_analyzer_1] east_left east_bottom east_right east_top
lassign [edges u_analyzer_2] lower_left lower_bottom lower_right lower_top
lassign [edges u_capture] capture_left capture_bottom capture_right capture_top
puts [format "pangolin: channel 1 %.3f um, channel 2 %.3f um, vc %.3f um" \
    [expr {$upper_bottom - $lower_top}] [expr {$lower_bottom - $capture_top}] [expr {$east_left - $upper_right}]]
puts [format "pangolin: west strip %.3f um, east strip %.3f um, north band %.3f um, south band %.3f um" \
    $upper_left [expr {$die_width - $east_right}] [expr {$die_height - $upper_top}] $capture_bottom]
