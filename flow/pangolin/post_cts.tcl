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

# CLOCK GATES
balance_clock_sinks clk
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

# DELAY AHEAD OF A BRANCH
# Buffers go in one at a time ahead of the load pins until the branch's mean
# arrival comes within 8 ps of the target.
proc block_arrival {pin insertion} {
  set master [[[$pin getInst] getMaster] getName]
  expr {[clock_arrival $pin] + [dict get $insertion $master]}
}

proc delay_branch {name loads measure target} {
  set count 0
  lassign [[lindex $loads 0] getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  while {[set mean [{*}$measure]] < $target - 8.0} {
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
    incr count
    if {$count > 40} {
      error "delay_branch: $name still [expr {$target - $mean}] ps early after 40 buffers"
    }
  }
  puts [format "post_cts: branch %s at %.1f ps after %d delay buffers, target %.1f ps" $name $mean $count $target]
}

# TAPS AND PARTITIONS
# Every tap's registers and every partition's registers (its clk pin on the
# spine plus its insertion delay) are brought to the latest of them, by delay
# buffers ahead of each tap and of each partition's clk pin.
estimate_parasitics -placement
set means {}
foreach name {north channel_1 channel_2 south} {
  dict set means $name [sink_mean [$block findNet clk_tap_$name] $insertion]
  puts [format "post_cts: tap %s mean arrival %.1f ps" $name [dict get $means $name]]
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
foreach name {north channel_1 channel_2 south} {
  set tap [$block findInst clk_tap_buffer_$name]
  delay_branch $name [list [$tap findITerm A]] [list sink_mean [$block findNet clk_tap_$name] $insertion] $target
}
dict for {name pin} $partitions {
  delay_branch $name [list $pin] [list block_arrival $pin $insertion] $target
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

# TIMING REPAIR
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF NEW CELLS
global_connect
