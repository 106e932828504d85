# CAPTURE'S SAMPLE COPY
# The west registers hold the samples twice. The analyzers' copy stays free
# and settles beside its pins, while the capture's copy is held to the part
# of the west strip beside the capture, whose sample pins face it there. The
# region takes the outer 3 um of the strip only, because cells outside the
# group (the flops' output inverters, later the tree and repair buffers)
# cannot be legalized into it and need rows of their own beside it.
source [file join [file dirname [info script]] geometry.tcl]

set region_width 3.0
set block [ord::get_db_block]
set region [odb::dbRegion_create $block capture_copy]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {round($core_margin * $dbu)}] [expr {round($capture_y * $dbu)}] \
    [expr {round(($core_margin + $region_width) * $dbu)}] [expr {round(($capture_y + $capture_height) * $dbu)}]
set group [odb::dbGroup_create $region capture_copy]

set members 0
foreach inst [$block getInsts] {
    if {[regexp {^capture_(data|valid)_q} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "pangolin: $members registers of the capture's sample copy held beside the capture"
