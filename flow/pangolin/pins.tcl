source [file join [file dirname [info script]] geometry.tcl]

# Put a pin on the die edge at the track of its layer nearest to the position along that edge.
proc edge_pin {name layer_name edge along} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set track [expr {($origin + round(($along * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
    set die [$block getDieArea]
    set length 0.3
    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
        west  { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
        east  { set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $track]; set size [list $length $width] }
        north { set location [list $track [expr {double([$die yMax]) / $dbu - $length / 2}]]; set size [list $width $length] }
        south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# WEST: SAMPLES
# Each converter's 105 pins stand beside its analyzer, converters 0 and 1 in
# the upper row and 2 and 3 in the lower one, in converter order from north
# to south. Within a converter the phases run in order, each sample with its
# over-range bit, and smp_valid last.
set sample_pitch 0.48
foreach converter {0 1 2 3} {
    set row [expr {$converter < 2 ? $row_0 : $row_1}]
    set half_top [expr {$converter % 2 == 0 ? $row + $analyzer_height : $row + $analyzer_height / 2}]
    set names {}
    for {set phase 0} {$phase < 8} {incr phase} {
        for {set bit 0} {$bit < 12} {incr bit} {
            lappend names "smp_data\[[expr {96 * $converter + 12 * $phase + $bit}]\]"
        }
        lappend names "smp_ovr\[[expr {8 * $converter + $phase}]\]"
    }
    lappend names "smp_valid\[$converter\]"
    set start [expr {$half_top - ($analyzer_height / 2 - [llength $names] * $sample_pitch) / 2}]
    foreach name $names {
        edge_pin $name M4 west $start
        set start [expr {$start - $sample_pitch}]
    }
}

# NORTH: CLOCKS AND RESETS
# The clock tree starts above vc and runs its trunk down vc, so the clock
# and reset pins sit over that channel on M5, below the stimulus pins on M7.
set vc_middle [expr {($vc_left + $vc_right) / 2}]
edge_pin rst_n M5 north [expr {$vc_middle - 3.0}]
edge_pin clk M5 north [expr {$vc_middle - 1.0}]
edge_pin aclk M5 north [expr {$vc_middle + 1.0}]
edge_pin aresetn M5 north [expr {$vc_middle + 3.0}]

# NORTH: AXI4-LITE SLAVE
# The east half of the north edge, channel by channel, clear of the
# stimulus pins, which take about 36 um either side of the middle and are
# placed with their flops after the power grid.
set block [ord::get_db_block]
set axi_names {}
foreach channel_prefix {aw w b ar r} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match "s_axi_${channel_prefix}*" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    lappend axi_names {*}[lsort -dictionary $found]
}
set axi_first [expr {$die_width / 2 + 36.0}]
set axi_pitch [expr {($die_width - 3.0 - $axi_first) / [llength $axi_names]}]
foreach name $axi_names {
    edge_pin $name M5 north $axi_first
    set axi_first [expr {$axi_first + $axi_pitch}]
}

# EAST: TIMEBASE AND CROSS-TRIGGER
# Beside the capture's east end, where the sequencer and its outputs are.
set east_pitch 1.44
set timebase_top [expr {$capture_y + $capture_height / 2 + 6.0}]
foreach name {tb_trig tb_evt[0] tb_evt[1] tb_evt[2] tb_evt[3] tb_irq xtrig_in} {
    edge_pin $name M4 east $timebase_top
    set timebase_top [expr {$timebase_top - $east_pitch}]
}

# EAST: SCAN
# The enables feed every scan flop and clock gate, so they enter at the
# middle of the east edge, in channel 1. Each chain's input and output sit
# together beside the partition that holds the chain: chains 0 to 7 by the
# upper analyzers, 8 to 15 by the lower ones, and the capture's and the
# top's own above the timebase pins.
set channel_1_middle [expr {([lindex $channel_1 0] + [lindex $channel_1 1]) / 2}]
edge_pin scan_en M4 east [expr {$channel_1_middle + 0.48}]
edge_pin scan_mode M4 east [expr {$channel_1_middle - 0.48}]

set capture_top [expr {$capture_y + $capture_height}]
foreach {first last top bottom} [list \
        0 7 [expr {$row_0 + $analyzer_height}] $row_0 \
        8 15 [expr {$row_1 + $analyzer_height}] $row_1 \
        16 23 $capture_top [expr {$capture_y + $capture_height / 2 + 10.0}]] {
    set count [expr {2 * ($last - $first + 1)}]
    set pitch [expr {($top - $bottom) / $count}]
    set along [expr {$top - $pitch / 2}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            edge_pin $name M4 east $along
            set along [expr {$along - $pitch}]
        }
    }
}
