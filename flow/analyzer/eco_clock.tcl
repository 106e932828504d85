# 1.0 GHZ ROUND: THE CODE MAP'S SRAM CLOCK BUFFERS ON RAILS OF THEIR OWN
# Sourced by eco/eco.tcl (ECO_CLOCK_TCL) inside the analyzer's 1.0 GHz
# round, once the fillers are out. The code map's register file takes its
# write and read clocks from two BUFx4, clksram_0 and clksram_1, which the
# base places in rows 387 (MX) and 386 (R0), side by side by the macro's
# clock pins on its west edge. Both draw from the one VDD rail between those
# rows and from the via stack that joins it to the M5 strap at x = 84 um. At
# 1.0 GHz sign-off read 0.821% of VDD drop at clksram_0 against 0.8% (r24;
# 0.788% at 960 MHz in the base). clksram_1 moves two rows down, into row
# 384 of the same orientation, whose VDD rail (y = 105.03 um) and via stack
# serve no other switching clock driver; its input and output nets are
# routed again. The move is listed under [frozen] except in
# signoff/analyzer_eco.toml.
set eco_clock_block [ord::get_db_block]
set eco_clock_inst [$eco_clock_block findInst clksram_1]
if {$eco_clock_inst eq "NULL"} {
  error "eco_clock: no clksram_1"
}
set eco_clock_master [$eco_clock_inst getMaster]
lassign [$eco_clock_inst getLocation] eco_clock_x eco_clock_y
set eco_clock_width [$eco_clock_master getWidth]

# The rows two below and two above share the start row's orientation; the
# nearest free gap wide enough, on the sites, is taken.
proc eco_clock_gap {block row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set busy {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      lappend busy [list [$ibox xMin] [$ibox xMax]]
    }
  }
  set best ""
  set distance -1
  set origin [$box xMin]
  for {set offset 0} {$offset * $site < 12000} {incr offset} {
    foreach sign {1 -1} {
      set left [expr {$origin + (($x - $origin) / $site + $sign * $offset) * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} { continue }
      set free 1
      foreach span $busy {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set free 0
          break
        }
      }
      if {$free} {
        return $left
      }
    }
  }
  return ""
}

set eco_clock_target ""
foreach eco_clock_dy {-540 540} {
  set eco_clock_row ""
  foreach row [$eco_clock_block getRows] {
    if {[lindex [$row getOrigin] 1] == $eco_clock_y + $eco_clock_dy} {
      set eco_clock_row $row
    }
  }
  if {$eco_clock_row eq "" || [$eco_clock_row getOrient] ne [$eco_clock_inst getOrient]} {
    continue
  }
  set eco_clock_left [eco_clock_gap $eco_clock_block $eco_clock_row $eco_clock_x $eco_clock_width]
  if {$eco_clock_left ne ""} {
    set eco_clock_target [list $eco_clock_left [expr {$eco_clock_y + $eco_clock_dy}]]
    break
  }
}
if {$eco_clock_target eq ""} {
  error "eco_clock: no free place for clksram_1 two rows from ($eco_clock_x, $eco_clock_y)"
}
$eco_clock_inst setLocation {*}$eco_clock_target
$eco_clock_inst setPlacementStatus PLACED
estimate_parasitics -placement
read_start_parasitics
puts [format "eco_clock: clksram_1 moved from (%.3f, %.3f) to (%.3f, %.3f) um" \
  [expr {$eco_clock_x / 1000.0}] [expr {$eco_clock_y / 1000.0}] \
  [expr {[lindex $eco_clock_target 0] / 1000.0}] [expr {[lindex $eco_clock_target 1] / 1000.0}]]
