# CLOCK SINK BALANCING
# The tree builder puts clock gates on one level of the tree whatever the
# size of the branch below them, so a gated register can arrive 100 ps after
# the free ones. After the tree is built, each clock gate and SRAM clock
# buffer is moved to the tree net whose arrival, plus the delay below the
# pin and an estimate of the new wire's delay, best meets the registers' mean
# arrival. A move also costs 0.05 ps per um and 4 ps for each pin already
# moved onto the net, and a net takes at most two moved pins in a pass. In
# the capture, 58 gates piled onto two early nets delayed them by 130 ps.

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# LEFTOVER BUFFERS
# A sink moved off a net can leave the buffers that fed only it without any
# load (three leaf buffers in the analyzer, four of the tree builder's delay
# buffers in the capture and two buffers at the top, r19). They go, up the
# chain, as far as a net that still has a load.
proc clock_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [clock_net_driver $net]
    if {$loads || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  if {$removed} {
    utl::info FLW 907 "Clock tree: $removed buffers without load removed."
  }
  return $removed
}

proc clock_sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm} {
  return [get_property [clock_sta_pin $iterm] arrival_max_rise]
}

proc clock_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_is_register {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[string match *DFF* $master] || [string match SDF* $master]}
}

# Tree buffers are walked through. Clock gates and the SRAM clock buffers
# are sinks that can move.
proc clock_tree_walk {root} {
  set nets {}
  set sinks {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && ![string match clksram* [$inst getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  return [list $nets $sinks]
}

# Each candidate net is reached at its driver and at the tree buffers that
# it feeds, so a spine counts as near every tap along it.
proc clock_candidates {nets} {
  set candidates {}
  foreach net $nets {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} {
      set time 0.0
      set points [list [lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2]]
    } else {
      set time [get_property [clock_sta_pin $driver] arrival_max_rise]
      set points [list [[$driver getInst] getLocation]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend points [$inst getLocation]
      }
    }
    lappend candidates [list $net $time $points]
  }
  return $candidates
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own beside it, joined to the
# nearest tree net, so that its long pin wire loads no leaf of the tree.
proc clock_buffer_srams {root_name pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [clock_tree_walk [$block findNet $root_name]] nets
  set candidates [clock_candidates $nets]
  set count 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - px py
    set buffer [odb::dbInst_create $block $master "clksram_$count"]
    set output [odb::dbNet_create $block "clksram_net_$count"]
    $output setSigType CLOCK
    # The buffer stands 4 um out from the SRAM's pin edge. At the pin itself
    # it was legalized onto the ends of the rails that stop at the halo,
    # where its current gave the partition's worst drop.
    set sram_box [[$iterm getInst] getBBox]
    set offset [expr {4 * [$block getDbUnitsPerMicron]}]
    if {abs($px - [$sram_box xMin]) < abs($px - [$sram_box xMax])} {
      set px [expr {[$sram_box xMin] - $offset}]
    } else {
      set px [expr {[$sram_box xMax] + $offset}]
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    set best NULL
    set best_distance inf
    foreach candidate $candidates {
      lassign $candidate net time points
      foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    [$buffer findITerm A] connect $best
    incr count
  }
  puts "clock_buffer_srams: $count SRAM clock pins buffered"
}

# sram_early: how much earlier than the registers an SRAM is clocked. The
# SRAMs need about 50 ps of hold at their inputs at every corner, and an
# earlier clock gives it without hold buffers. blocks: {master insertion}
# of hardened blocks, whose clock pins move like the gates' with their own
# insertion delay below them.
proc balance_clock_sinks {root_name {sram_early 0.0} {verbose 0} {blocks {}}} {
  # Wire delay beyond 20 um, at the slow corner, in ps per um.
  set wire_delay 0.3
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set units [$block getDbUnitsPerMicron]
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    lassign [clock_tree_walk $root] nets sinks

    set registers {}
    set free {}
    set below {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[clock_is_register $iterm]} {
        lappend registers [clock_arrival $iterm]
        lappend free [clock_arrival $iterm]
        continue
      }
      if {[dict exists $blocks $master]} {
        dict set below $iterm [dict get $blocks $master]
        continue
      }
      if {[string match clksram* [$inst getName]]} {
        set delay 0.0
        foreach pin [[[$inst findITerm Y] getNet] getITerms] {
          if {[$pin isInputSignal]} {
            set delay [expr {[clock_arrival $pin] - [clock_arrival $iterm]}]
          }
        }
        dict set below $iterm [expr {$delay + $sram_early}]
        continue
      }
      if {![string match ICG* $master]} {
        continue
      }
      # Gated registers count toward the mean through their gates.
      lassign [clock_tree_walk [[$inst findITerm GCLK] getNet]] - gated
      set arrivals {}
      foreach sink $gated {
        if {[clock_is_register $sink]} {
          lappend arrivals [clock_arrival $sink]
        }
      }
      if {[llength $arrivals]} {
        dict set below $iterm [expr {[clock_mean $arrivals] - [clock_arrival $iterm]}]
        lappend registers {*}$arrivals
      }
    }
    # The target is set once, on the first pass, by the registers that no
    # gate drives. A target taken again from every register drifted 18 ps
    # later in the second pass, as the moved gates raised the mean.
    if {$pass == 1} {
      set target [clock_mean [expr {[llength $free] ? $free : $registers}]]
    }
    set candidates [clock_candidates $nets]

    set moved 0
    set added {}
    set vacated {}
    dict for {iterm delay} $below {
      set want [expr {$target - $delay}]
      lassign [$iterm getAvgXY] - px py
      set current [$iterm getNet]
      set best $current
      set best_cost inf
      set current_cost inf
      foreach candidate $candidates {
        lassign $candidate net time points
        set distance inf
        foreach point $points {
          lassign $point x y
          set distance [expr {min($distance, (abs($x - $px) + abs($y - $py)) / double($units))}]
        }
        set load [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
        if {$load >= 2} {
          continue
        }
        set wire [expr {$wire_delay * max(0.0, $distance - 20.0)}]
        set error [expr {abs($time + $wire - $want)}]
        set cost [expr {$error + 0.05 * $distance + 4.0 * $load}]
        if {$net eq $current} {
          set current_cost [expr {$error + 0.05 * $distance}]
        }
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_error $error
        }
      }
      if {$verbose} {
        puts [format "balance_clock_sinks: %s want %.1f, on %s (cost %.1f), best %s (cost %.1f)" \
          [[$iterm getInst] getName] $want [$current getName] $current_cost [$best getName] $best_cost]
      }
      if {$best ne $current && $best_cost < $current_cost - 5.0} {
        $iterm disconnect
        $iterm connect $best
        lappend vacated [$current getName]
        dict incr added $best
        incr moved
      }
    }
    # The nets left behind are pruned once the pass is over, since the
    # candidates above may still name them.
    foreach name [lsort -unique $vacated] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        clock_prune $net
      }
    }
    puts [format "balance_clock_sinks: pass %d, target %.1f ps, %d of %d gates and SRAM buffers moved" \
      $pass $target $moved [dict size $below]]
  }
}

# LEAF BALANCING
# After the gates are placed, the registers of every leaf net whose mean
# arrival lies more than spread ps before the latest leaf's get BUFx4 delay
# buffers ahead of them. The large gated branches (the ring data and held
# timestamps, 240 to 390 registers under one gate) stay 50 to 80 ps behind
# the free registers whatever net their gate takes, so the early leaves are
# brought toward them instead.
proc clock_pins_mean {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [clock_arrival $iterm]
  }
  return [clock_mean $arrivals]
}

proc clock_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lassign [clock_tree_walk $net] nets sinks
      foreach inst_net $nets {
        set registers {}
        foreach iterm [$inst_net getITerms] {
          if {[$iterm isInputSignal] && [clock_is_register $iterm]} {
            lappend registers $iterm
          }
        }
        if {[llength $registers]} {
          lappend leaves [list $inst_net $registers]
        }
      }
      foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set front $next
  }
  return $leaves
}

proc balance_clock_leaves {root_name spread} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set leaves [clock_leaves [$block findNet $root_name]]
  set latest -inf
  foreach leaf $leaves {
    set latest [expr {max($latest, [clock_pins_mean [lindex $leaf 1]])}]
  }
  set target [expr {$latest - $spread}]
  set delayed 0
  set buffers 0
  foreach leaf $leaves {
    lassign $leaf net registers
    set mean [clock_pins_mean $registers]
    if {$mean >= $target} {
      continue
    }
    set loads $registers
    set step 20.0
    set count 0
    while {$mean < $target - $step / 2 && $count < 10} {
      set pins {}
      foreach iterm $loads {
        lappend pins [clock_sta_pin $iterm]
      }
      lassign [[lindex $loads 0] getAvgXY] - x y
      set name clk_leaf_delay_${delayed}_$count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      set inserted [[clock_net_driver [[lindex $loads 0] getNet]] getInst]
      set loads [list [$inserted findITerm A]]
      set previous $mean
      set mean [clock_pins_mean $registers]
      set step [expr {max(1.0, $mean - $previous)}]
      incr count
      incr buffers
    }
    incr delayed
  }
  puts [format "balance_clock_leaves: latest leaf %.1f ps, %d of %d leaves delayed by %d buffers toward %.1f ps" \
    $latest $delayed [llength $leaves] $buffers $target]
}
