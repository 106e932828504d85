# CLOSING ROUND: CLOCK BRANCHES ON EXTRACTED PARASITICS
# Sourced by eco/eco.tcl (ECO_CLOCK_TCL) inside its incremental session, once
# the start database's SPEF is read. post_cts.tcl brought the taps, the
# partitions and aclk to one mean arrival on placement estimates; routed and
# extracted, the taps of r12 spread from 614 to 743 ps at SS (the west
# strip's north tap 75 ps early, which failed the port register skew). Here
# every branch whose registers arrive more than 15 ps before the mean of all
# of them gets BUFx4 delay buffers ahead of its tap, branch buffer or aclk
# loads, measured on extracted parasitics for the old nets and placement
# estimates for the new ones. A late branch first gives back delay buffers
# of the clock step, if it has them (LATE BRANCHES below).
source flow/common/balance_clock.tcl
set block [ord::get_db_block]

# Registers below a net, through clock gates.
proc close_arrivals {net} {
  lassign [clock_tree_walk $net] - sinks
  set arrivals {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[clock_is_register $iterm]} {
      lappend arrivals [clock_arrival $iterm]
    } elseif {[string match ICG* [$master getName]]} {
      lappend arrivals {*}[close_arrivals [[[$iterm getInst] findITerm GCLK] getNet]]
    }
  }
  return $arrivals
}

# A partition's registers: its clk pin plus the insertion delay of its slow
# view (max_clock_tree_path).
proc close_insertion {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} {
      continue
    }
    set text [read [set channel [open $file]]]
    close $channel
    set pattern {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {[regexp $pattern $text -> value]} {
      return $value
    }
  }
  error "close_clock: no max_clock_tree_path for $master in SLOW_LIB_FILES"
}

# Each branch: name, its measure, its weight (registers) and the pins that
# a delay buffer goes ahead of.
proc close_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clk_tap_buffer_* $name]} {
      set net [[$inst findITerm Y] getNet]
      set count [llength [close_arrivals $net]]
      lappend branches [list $name [list clock_mean_of $net] $count [$inst findITerm A]]
    } elseif {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      set branch [[clock_net_driver [$pin getNet]] getInst]
      set insertion [close_insertion [[$inst getMaster] getName]]
      lappend branches [list $name [list close_block_arrival $pin $insertion] 0 [$branch findITerm A]]
    }
  }
  set aclk [$block findNet aclk]
  lappend branches [list aclk [list clock_mean_of $aclk] 0 [$aclk getITerms]]
  return $branches
}

proc clock_mean_of {net} {
  clock_mean [close_arrivals $net]
}

proc close_block_arrival {pin insertion} {
  expr {[clock_arrival $pin] + $insertion}
}

proc close_update {} {
  estimate_parasitics -placement
  read_start_parasitics
}

# The target is the mean over the top's own registers as routed. Late
# branches stay late, so the mean after balancing lies somewhat above it.
proc close_target {branches} {
  set sum 0.0
  set weight 0
  foreach branch $branches {
    lassign $branch name measure count
    if {$count == 0} continue
    set sum [expr {$sum + $count * [{*}$measure]}]
    incr weight $count
  }
  return [expr {$sum / $weight}]
}

# A delay buffer goes in by odb, beside the first load: the resizer's
# insert_buffer stops in the legalizer (SIGFPE) in this session.
proc close_insert {name loads location} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
}

proc close_remove {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc close_delay {name loads measure target} {
  set count 0
  lassign [[lindex $loads 0] getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set mean [{*}$measure]
  set start $mean
  set step 20.0
  while {$mean < $target - 15.0 && $target - $mean > $step / 2} {
    # A later round adds to an earlier round's buffers, so the name takes the
    # first free index (round 2 of r14 stopped on a taken name).
    set index $count
    while {[[ord::get_db_block] findInst clk_close_${name}_$index] ne "NULL"} {
      incr index
    }
    set buffer_name clk_close_${name}_$index
    close_insert $buffer_name $loads $location
    close_update
    set previous $mean
    set mean [{*}$measure]
    # A tap's registers capture the block's inputs, whose budgets count from
    # the mean, and a branch is never brought back once late, so a buffer
    # that carries a tap more than 5 ps past the target comes out again. In
    # r20 one buffer took channel 1's tap from 19.4 ps early to 7.4 ps late:
    # the 512 stage-1 stimulus flops that it clocks then missed hold on their
    # inputs by 8.4 ps after the round's hold repair. A partition's branch
    # keeps its buffer: without it the analyzers at 18 ps early missed setup
    # from the scan inputs by 42.4 ps in flat timing.
    if {[string match clk_tap_buffer_* $name] && $mean > $target + 5.0} {
      close_remove $buffer_name
      close_update
      set mean $previous
      break
    }
    set loads [list [[[ord::get_db_block] findInst $buffer_name] findITerm A]]
    set step [expr {max(1.0, $mean - $previous)}]
    incr count
    if {$count > 12} {
      error "close_clock: $name still [expr {$target - $mean}] ps early after 12 buffers"
    }
  }
  puts [format "close_clock: %s from %.1f to %.1f ps with %d delay buffers, target %.1f ps" $name $start $mean $count $target]
}

# FAR REGISTERS ON A LEAF
# r22's west strip had a BUFx8 leaf (clkbuf_leaf_6_clk_tap_west_channel_2)
# with thirteen registers within 4 um of it and three more 25 to 62 um up
# the strip, whose clock pins sign-off found at up to 71.8 ps of transition
# at TT against 60 ps; r21 had a leaf buffer 81.6 um from all nine of its
# registers (124.1 ps). Here a buffer that drives registers, and at most
# dummy loads besides, gets a copy of itself on the same input net for its
# registers more than 30 um (x plus y) from it, placed at their centroid;
# where no register is near, the buffer itself moves onto them. Each register
# keeps the same number of buffers to the root, and the branches are
# balanced after this.
proc close_far_registers {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 30.0]
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set box [$buffer getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    set far {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set inst [$iterm getInst]
      if {![clock_is_register $iterm]} {
        # A dummy load: a buffer whose output drives nothing.
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" \
            && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 1)} {
          continue
        }
        set leaf 0
        break
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $iterm $x $y]
      } else {
        lappend near $iterm
      }
    }
    if {!$leaf || ![llength $far]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {round($sum_x / [llength $far] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $far] - [$master getHeight] / 2.0)}]
    if {![llength $near]} {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "close_clock: %s moved onto its %d registers" [$buffer getName] [llength $far]]
    } else {
      set name [$buffer getName]_far
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "close_clock: %s drives %d far registers of %s, %d stay" $name [llength $far] [$net getName] [llength $near]]
    }
    incr changed
  }
  puts "close_clock: $changed leaves with far registers"
  return $changed
}
if {[close_far_registers]} {
  close_update
}

# LATE BRANCHES
# A branch more than 15 ps after the target gives back the clock step's
# delay buffers (post_cts.tcl, clk_delay_*) that stand just ahead of it, one
# at a time while that brings it nearer the target. In r20 the south tap,
# balanced on placement estimates behind eight of them, was routed 64.5 ps
# after the target; its registers include the end flop of scan chain 20
# (u_readout_buffer.failed_q, to scan_out[20]), which the top's sign-off
# found 59.6 ps after the mean at SS against 52.1 ps of port register skew.
# Only a buffer whose output net carries nothing but the branch goes.
proc close_advance {name loads measure target} {
  set count 0
  set mean [{*}$measure]
  set start $mean
  set step 20.0
  while {$mean > $target + 15.0 && $mean - $target > $step / 2} {
    set net [[lindex $loads 0] getNet]
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || [llength $loads] != 1} {
      break
    }
    set inst [$driver getInst]
    if {![string match clk_delay_* [$inst getName]]} {
      break
    }
    set carried 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr carried
      }
    }
    if {$carried != 1 || [llength [$net getBTerms]]} {
      break
    }
    close_remove [$inst getName]
    close_update
    set previous $mean
    set mean [{*}$measure]
    set step [expr {max(1.0, $previous - $mean)}]
    incr count
  }
  puts [format "close_clock: %s from %.1f to %.1f ps with %d delay buffers removed, target %.1f ps" \
    $name $start $mean $count $target]
}

set branches [close_branches]
set target [close_target $branches]
puts [format "close_clock: target %.1f ps at the top's registers" $target]
foreach branch $branches {
  lassign $branch name measure count loads
  close_advance $name $loads $measure $target
}

# EARLY BRANCHES
# The target is taken again once the late branches have moved.
set branches [close_branches]
set target [close_target $branches]
puts [format "close_clock: target %.1f ps at the top's registers after the late branches" $target]
foreach branch $branches {
  lassign $branch name measure count loads
  close_delay $name $loads $measure $target
}
