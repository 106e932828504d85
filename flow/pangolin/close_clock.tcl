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
