# POWER FEED POINTS
# The chip's bumps stand 50 um apart for each rail, VDD at (25 + 50i, 25 + 50j)
# and VSS at (50 + 50i, 50 + 50j), each over an M9 strap of its own net. A
# 16 um bump touches its strap along its whole width, so each bump is given
# as five points 4 um apart on that strap. Sign-off reads the list as
# power.sources.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set bump_pitch 50.0
set bump_points {-8 -4 0 4 8}

set lines {"# Written by flow/pangolin/feeds.tcl from the top's M9 straps." "\[power\]"}
foreach {net_name first} {VDD 25.0 VSS 50.0} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {double([$box yMin]) / $dbu}]
            set top [expr {double([$box yMax]) / $dbu}]
            for {set y $first} {$y + 8 <= $top} {set y [expr {$y + $bump_pitch}]} {
                if {$y - 8 < $bottom} continue
                foreach offset $bump_points {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
                }
            }
        }
    }
    lappend lines "sources.$net_name = \[" "    [join $points ",\n    "]," "\]"
    puts "pangolin: [expr {[llength $points] / [llength $bump_points]}] $net_name bumps"
}

set feed_file [open [file join $::env(WORK_HOME) power_sources.toml] w]
puts $feed_file [join $lines "\n"]
close $feed_file
