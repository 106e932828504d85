# LAST REPAIRS OF THE TOP: THRESHOLD SWAPS ON THE CLOSED DATABASE
# Run by the close target of flow/flow.mk (TRIM_TCL) on the last closing
# round's final database. Each swap keeps the cell's footprint and pins, so
# every wire stays; the flow's finishing step then extracts and merges again.
# The repairs answer misses that the top's own session does not see, since
# it reads the partitions through their timing models:
# - Flat timing (make -f flow/checks/checks.mk flat-timing, r24) missed func
#   setup at SS by 10.0 ps on u_analyzer_2's chain end to scan_out[11]. The
#   analyzer's BUFx2 output buffer drives 18.4 fF of the top's wire to
#   place11789, whose stage the model makes 22.5 ps faster than the flat
#   path. The top's buffers on that tail, and on scan_out[3]'s (u_analyzer_0,
#   +22.5 ps flat, the next lowest), take the SLVT flavour. Timed flat on the
#   swapped netlist before this stage was written: scan_out[11] +63.2 ps and
#   scan_out[3] +117.1 ps at SS; hold at both ports +156.9 ps or more at FF.
# - The hand-off read-back of the top's slow model (flow/handoff/liberty_hold.tcl,
#   r24) found stim_in[344] asking hold 0.4 ps past the reference register's
#   early clock arrival at SS: the port reaches stim_stage1_q[344] through its
#   input buffer alone. That buffer takes the RVT flavour: flat hold at SS
#   went from +33.4 to +52.2 ps, and setup stays at +245.6 ps.
set swaps {
  input794          BUFx2_ASAP7_75t_L    BUFx2_ASAP7_75t_R
  place11789        BUFx3_ASAP7_75t_L    BUFx3_ASAP7_75t_SL
  scan_repeater_94  BUFx4_ASAP7_75t_R    BUFx4_ASAP7_75t_SL
  wire8218          BUFx16f_ASAP7_75t_R  BUFx16f_ASAP7_75t_SL
  scan_repeater_92  BUFx4_ASAP7_75t_R    BUFx4_ASAP7_75t_SL
  place12048        BUFx3_ASAP7_75t_L    BUFx3_ASAP7_75t_SL
  scan_repeater_66  BUFx4_ASAP7_75t_R    BUFx4_ASAP7_75t_SL
  wire8213          BUFx16f_ASAP7_75t_R  BUFx16f_ASAP7_75t_SL
  scan_repeater_64  BUFx4_ASAP7_75t_R    BUFx4_ASAP7_75t_SL
  scan_repeater_65  BUFx4_ASAP7_75t_R    BUFx4_ASAP7_75t_SL
}

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(TRIM_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# A swap whose instance is missing, or whose cell is not the one named, stops
# the stage: the list belongs to the database that it was read on.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
foreach {name from to} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "trim: $name is [$master getName], not $from"
  }
  set new [$db findMaster $to]
  if {$new eq "NULL"} {
    error "trim: no cell $to"
  }
  if {[$master getWidth] != [$new getWidth] || [pin_shapes $master] ne [pin_shapes $new]} {
    error "trim: $to does not keep the footprint and pins of $from"
  }
  if {![$inst swapMaster $new]} {
    error "trim: $name did not become $to"
  }
  puts "trim: $name $from -> $to"
}
puts "trim: [expr {[llength $swaps] / 3}] threshold swaps"

# The flow's finishing step takes these as its route results.
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(TRIM_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
