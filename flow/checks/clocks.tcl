source flow/checks/load.tcl

set skew_limit 60.0                     ;# ps, registers of one clock at the slow corner
set mean_limit 20.0                     ;# ps, mean of aclk against clk at the top

# ARRIVALS
# The OCV derates are taken off, so that the figures are the tree's own
# delays. At the top, the partitions' registers are reached through the top's
# tree and are measured with its own.
unset_timing_derate
set arrivals {}
set unclocked {}

proc record {clock group pin} {
  global arrivals unclocked
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    lappend unclocked [get_full_name $pin]
    return
  }
  dict lappend arrivals [list [get_full_name $clock] $group] $time
}

set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fake* [get_property [$pin instance] ref_name]]} {
      continue
    }
    dict set clocked [get_full_name $pin] 1
    record $clock registers $pin
    if {$level eq "pangolin"} {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {![string match u_analyzer_* $owner] && $owner ne "u_capture"} {
        set owner pangolin
      }
      record $clock "registers in $owner" $pin
    }
  }
}

foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]] && ![string match fake* [get_property [$pin instance] ref_name]]} {
    lappend unclocked [get_full_name $pin]
  }
}

foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $cell]/CLK]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
  }
  foreach clock $clocks {
    record $clock "clock gates" $pin
  }
}

foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
    }
    foreach clock $clocks {
      record $clock "SRAM clock pins" $pin
    }
  }
}

# CLOCK CELLS WITHOUT LOAD
# A buffer, inverter or gate on a clock network must drive some pin; one
# that drives nothing only burns clock power. The tree builder's dummy loads
# (clkload*) are the exception, since their output is left open by design to
# balance a net's load. They are counted apart.
proc drives_load {pin} {
  set loaded 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
      break
    }
  }
  $iterator finish
  return $loaded
}
set loadless {}
set dummy_loads 0
set clock_cells 0
foreach pattern {BUF* INV* HB* ICG*} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clocked 0
    foreach pin $inputs {
      if {[llength [get_property $pin clocks]]} {
        set clocked 1
      }
    }
    if {!$clocked} {
      continue
    }
    incr clock_cells
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set open 1
    foreach pin $outputs {
      if {[$pin net] ne "NULL"} {
        set open 0
      }
    }
    if {[string match clkload* [get_name $cell]] && $open} {
      incr dummy_loads
      continue
    }
    foreach pin $outputs {
      if {![drives_load $pin]} {
        lappend loadless [get_full_name $cell]
      }
    }
  }
}
puts [format "%s %-7s clock cells %d, dummy loads %d, without load %d%s" $level $corner $clock_cells $dummy_loads [llength $loadless] \
  [expr {[llength $loadless] ? ": [join [lsort $loadless] {, }]" : ""}]]
if {$clock_cells == 0} {
  lappend failures "no clock buffer, inverter or gate found"
}
if {[llength $loadless]} {
  lappend failures "[llength $loadless] clock cells drive no load, first [lindex [lsort $loadless] 0]"
}

# FIGURES
set means {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {![dict exists $arrivals [list $clock registers]]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set owners {}
  foreach key [dict keys $arrivals] {
    if {[lindex $key 0] eq $clock && [string match "registers in *" [lindex $key 1]]} {
      lappend owners [lindex $key 1]
    }
  }
  foreach group [list registers {*}[lsort $owners] "clock gates" "SRAM clock pins"] {
    if {![dict exists $arrivals [list $clock $group]]} {
      continue
    }
    set values [lsort -real [dict get $arrivals [list $clock $group]]]
    set minimum [lindex $values 0]
    set maximum [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$maximum - $minimum}]
    puts [format "%s %-7s %-5s %-24s %6d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
      $level $corner $clock $group [llength $values] $minimum $mean $maximum $skew]
    if {$group eq "registers"} {
      dict set means $clock $mean
      if {$corner eq "slow" && $skew > $skew_limit} {
        lappend failures [format "%s register skew %.1f ps is over %.1f ps" $clock $skew $skew_limit]
      }
    }
  }
}

if {$level eq "pangolin"} {
  if {![dict exists $means clk] || ![dict exists $means aclk]} {
    lappend failures "clk or aclk has no registers to compare"
  } else {
    set difference [expr {[dict get $means aclk] - [dict get $means clk]}]
    puts [format "%s %-7s aclk mean minus clk mean %.1f ps" $level $corner $difference]
    if {abs($difference) > $mean_limit} {
      lappend failures [format "aclk mean is %.1f ps from clk mean, over %.1f ps" $difference $mean_limit]
    }
  }
}

if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins have no clock or no arrival, first [lindex $unclocked 0]"
}

# VERDICT
foreach failure $failures {
  puts "$level $corner: $failure"
}
set label "clocks $level $corner[expr {$estimate ? { (estimate)} : {}}]"
if {[llength $failures]} {
  puts "FAIL $label"
  exit 1
}
puts "PASS $label"
exit 0
