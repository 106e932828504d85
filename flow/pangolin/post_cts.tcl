# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/common/balance_clock.tcl
set block [ord::get_db_block]

# PARTITION INSERTION DELAYS
# Each partition's slow view gives the late insertion delay of its registers
# as the clk pin's max_clock_tree_path, which stands for their arrival. The
# early one (min_clock_tree_path) is the SRAMs' clock pins, which are clocked
# ahead of the registers by design.
proc view_insertion {master} {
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
  error "no max_clock_tree_path for $master in SLOW_LIB_FILES"
}

set insertion {}
foreach master {analyzer capture} {
  dict set insertion $master [view_insertion $master]
  puts "post_cts: $master insertion delay [dict get $insertion $master] ps from its view"
}

# FAR LEAF DRIVERS
# The tree builder leaves some leaf buffers where its topology put them,
# away from their registers: in r21 the north tap's leaf for nine of the
# register bridge's edge registers, 11.4 um across, was driven by a BUFx8
# 81.6 um away, and its clock pins reached 124.1 ps of transition at TT
# against the 60 ps limit. A buffer that drives registers alone and stands
# more than 20 um (x plus y) from their centroid moves onto it; the longer
# wire is then on its input net, driven by the stronger buffer above it.
# The moves come before any balancing, which reads the arrivals they change.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![clock_is_register $iterm]} {
      set registers 0
      break
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {!$registers || !$sinks} {
    continue
  }
  set box [$buffer getBBox]
  set x [expr {$sum_x / $sinks - [$box getDX] / 2.0}]
  set y [expr {$sum_y / $sinks - [$box getDY] / 2.0}]
  set distance [ord::dbu_to_microns [expr {round(abs($x - [$box xMin]) + abs($y - [$box yMin]))}]]
  if {$distance <= 20.0} {
    continue
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s moved %.1f um onto its %d registers" [$buffer getName] $distance $sinks]
  incr moved
}
puts "post_cts: $moved far leaf drivers moved"
estimate_parasitics -placement

# CLOCK GATES
# Each gate is balanced within its own tap's tree, so that it stays beside
# its registers and never moves onto the spine or a partition branch.
set block [ord::get_db_block]
set tap_names {}
foreach inst [$block getInsts] {
  if {[string match clk_tap_buffer_* [$inst getName]]} {
    lappend tap_names [[[$inst findITerm Y] getNet] getName]
  }
}
foreach name [lsort $tap_names] {
  balance_clock_sinks $name
}
balance_clock_sinks aclk

# The mean arrival at the registers below a net, where a partition counts
# with its insertion delay added to its clk pin.
proc sink_mean {net insertion} {
  lassign [clock_tree_walk $net] - sinks
  set arrivals {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[clock_is_register $iterm]} {
      lappend arrivals [clock_arrival $iterm]
    } elseif {[$master isBlock]} {
      lappend arrivals [expr {[clock_arrival $iterm] + [dict get $insertion [$master getName]]}]
    } elseif {[string match ICG* [$master getName]]} {
      lassign [clock_tree_walk [[[$iterm getInst] findITerm GCLK] getNet]] - gated
      foreach sink $gated {
        if {[clock_is_register $sink]} {
          lappend arrivals [clock_arrival $sink]
        }
      }
    }
  }
  return [clock_mean $arrivals]
}

proc block_arrival {pin insertion} {
  set master [[[$pin getInst] getMaster] getName]
  expr {[clock_arrival $pin] + [dict get $insertion $master]}
}

# DELAY AHEAD OF A BRANCH
# Buffers go in one at a time ahead of the load pins while the branch's mean
# arrival lies more than half a buffer's delay before the target.
proc delay_branch {name loads measure target} {
  set count 0
  lassign [[lindex $loads 0] getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set step 20.0
  set mean [{*}$measure]
  while {$mean < $target - $step / 2} {
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set buffer_name clk_delay_${name}_$count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set inserted [[clock_net_driver [[lindex $loads 0] getNet]] getInst]
    set loads [list [$inserted findITerm A]]
    estimate_parasitics -placement
    set previous $mean
    set mean [{*}$measure]
    set step [expr {max(1.0, $mean - $previous)}]
    incr count
    if {$count > 40} {
      error "delay_branch: $name still [expr {$target - $mean}] ps early after 40 buffers"
    }
  }
  puts [format "post_cts: branch %s at %.1f ps after %d delay buffers, target %.1f ps" $name $mean $count $target]
}

# TAPS AND PARTITIONS
# Every tap's registers and every partition's registers (its clk pin plus its
# insertion delay) are brought to the latest of them, by delay buffers ahead
# of each tap and each partition branch buffer.
estimate_parasitics -placement
set means {}
foreach name $tap_names {
  dict set means $name [sink_mean [$block findNet $name] $insertion]
  puts [format "post_cts: %s mean arrival %.1f ps" $name [dict get $means $name]]
}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $insertion $master]} {
    set pin [$inst findITerm clk]
    dict set partitions [$inst getName] $pin
    set arrival [expr {[clock_arrival $pin] + [dict get $insertion $master]}]
    dict set means [$inst getName] $arrival
    puts [format "post_cts: %s registers at %.1f ps" [$inst getName] $arrival]
  }
}
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach name $tap_names {
  set tap [[clock_net_driver [$block findNet $name]] getInst]
  delay_branch $name [list [$tap findITerm A]] [list sink_mean [$block findNet $name] $insertion] $target
}
dict for {name pin} $partitions {
  set branch [[clock_net_driver [$pin getNet]] getInst]
  delay_branch $name [list [$branch findITerm A]] [list block_arrival $pin $insertion] $target
}

# ACLK
# The aclk branch is brought to the clk registers' mean arrival, so that the
# paths between the clocks see only the trees' mismatch.
set aclk_net [$block findNet aclk]
set aclk_loads {}
foreach iterm [$aclk_net getITerms] {
  lappend aclk_loads $iterm
}
delay_branch aclk $aclk_loads [list sink_mean $aclk_net $insertion] $target

# EARLY CLOCK GATES
# A gate whose registers still arrive more than 12 ps early, with no later
# net near it to move to, gets delay buffers ahead of its clock pin.
proc gated_mean {icg} {
  lassign [clock_tree_walk [[$icg findITerm GCLK] getNet]] - gated
  set arrivals {}
  foreach sink $gated {
    if {[clock_is_register $sink]} {
      lappend arrivals [clock_arrival $sink]
    }
  }
  return [clock_mean $arrivals]
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[gated_mean $inst] < $target - 12.0} {
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    delay_branch $name [list [$inst findITerm CLK]] [list gated_mean $inst] $target
  }
}

# EARLY LEAVES
# Registers on a leaf net of a tap's tree that arrive more than 15 ps early
# on average (the readout buffer's control registers sat 100 ps ahead of its
# gated slices) get delay buffers ahead of them. A clock gate on the same
# net stays where it is.
proc pins_mean {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [clock_arrival $iterm]
  }
  return [clock_mean $arrivals]
}

foreach name $tap_names {
  lassign [clock_tree_walk [$block findNet $name]] nets
  foreach net $nets {
    set driver [[clock_net_driver $net] getInst]
    if {![string match clkbuf* [$driver getName]]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_is_register $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] && [pins_mean $registers] < $target - 15.0} {
      delay_branch [$driver getName] $registers [list pins_mean $registers] $target
    }
  }
}

# LATE CLOCK GATES
# A gate whose registers still arrive more than 12 ps late moves up its
# tap's delay chain, whose nets lie at the tap and arrive earlier than the
# tap's own tree. The readout row gate, with two levels below it for ten
# registers, was 60 ps late on its tap net.
proc chain_nets {net} {
  set nets {}
  while {1} {
    set driver [[clock_net_driver $net] getInst]
    set input [[$driver findITerm A] getNet]
    if {![string match clk_delay_* [[[clock_net_driver $input] getInst] getName]]} {
      return $nets
    }
    lappend nets $input
    set net $input
  }
}

set vacated {}
foreach name $tap_names {
  set tap_net [$block findNet $name]
  lassign [clock_tree_walk $tap_net] nets sinks
  set candidates [clock_candidates [concat $nets [chain_nets $tap_net]]]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set mean [gated_mean $inst]
    if {$mean < $target + 12.0} {
      continue
    }
    set want [expr {$target - ($mean - [clock_arrival $iterm])}]
    set best [$iterm getNet]
    set best_error [expr {$mean - $target}]
    foreach candidate $candidates {
      lassign $candidate net time
      if {abs($time - $want) < $best_error} {
        set best $net
        set best_error [expr {abs($time - $want)}]
      }
    }
    if {$best ne [$iterm getNet]} {
      lappend vacated [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $best
      estimate_parasitics -placement
      puts [format "post_cts: gate %s from %.1f ps to %.1f ps" [$inst getName] $mean [gated_mean $inst]]
    }
  }
}

# A moved gate can leave its early delay buffers without load, and the
# candidates above may name their nets, so they are pruned at the end.
foreach name [lsort -unique $vacated] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    clock_prune $net
  }
}
estimate_parasitics -placement

# TIMING REPAIR
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
