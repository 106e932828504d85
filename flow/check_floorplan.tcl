# TARGETS
# Utilization counts cells, taps and macros over the core and applies to the
# routed partition.
set targets {
  analyzer {
    utilization 53
    macros {fakeram7_64x256 1 fakeregfile_64x64 1}
    sides {
      left {smp_data* smp_ovr* smp_valid}
      top {clk rst_n sync_start reg_* scan_*}
      bottom {evt_* tone_*}
    }
  }
  capture {
    utilization 52
    macros {fakeram_256x128 6 fakeram_256x64 1}
    ring fakeram_256x128
    sides {
      left {smp_data* smp_valid*}
      top {clk rst_n reg_* evt_* tone_* scan_*}
      right {xtrig_in tb_*}
      bottom {ring_rd_*}
    }
  }
}
set scan_excluded {}                    ;# the partitions' scan plan excludes no flop
set top_layer M5
set channel_per_macro 8.0               ;# about 10 um of pin channel for each macro

set passed 0
set failed 0

proc result {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $what"
  } else {
    incr failed
    puts "FAIL $what"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  if {![regexp {^M([0-9])$} $name -> number]} {
    return 99
  }
  return $number
}

# INPUTS
foreach name {LEVEL ODB DESIGN_CONFIG} {
  if {![info exists ::env($name)]} {
    result 0 "$name is set"
    finish
  }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  result 0 "targets exist for level $level"
  finish
}
set target [dict get $targets $level]
foreach file [list $::env(ODB) $::env(DESIGN_CONFIG)] {
  if {![file readable $file]} {
    result 0 "$file is readable"
    finish
  }
}

# FLOW SETTINGS
# The flow itself says what it uses, platform defaults included.
set names {MAX_ROUTING_LAYER MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DIE_AREA CORE_AREA}
if {[catch {exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$::env(DESIGN_CONFIG) \
    {*}[lmap name $names {string cat print- $name}] 2>@1} output]} {
  result 0 "the flow prints its settings: $output"
  finish
}
foreach line [split $output \n] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    result 0 "setting $name is defined"
    finish
  }
}
result [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER is $top_layer ([dict get $settings MAX_ROUTING_LAYER])"
foreach name {MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  set layers [dict get $settings $name]
  set highest [tcl::mathfunc::max {*}[lmap layer $layers {layer_number $layer}]]
  result [expr {$highest <= [layer_number $top_layer]}] "$name stays at or below $top_layer ($layers)"
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach {name rect} [list DIE_AREA $die CORE_AREA $core] {
  set built [lmap corner [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {microns $corner}]
  set planned [dict get $settings $name]
  set matches [expr {[llength $planned] == 4}]
  foreach a $built b $planned {
    if {$matches && abs($a - $b) > 0.01} {
      set matches 0
    }
  }
  result $matches "the database has the $name of the settings ($built against $planned)"
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "every cell is placed ($unplaced unplaced)"

# UTILIZATION
# Before the tree, the figure is projected as the outline was sized: five
# hold buffers on each macro input, and 10% more cell area for the tree and
# repair. With the tree built it is taken as it stands.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree 0
foreach inst $cells {
  if {[string match clkbuf* [$inst getName]]} {
    set tree 1
    break
  }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set macro_inputs 0
foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr macro_inputs
    }
  }
}
set goal [dict get $target utilization]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$routed} {
  result [expr {abs($utilization - $goal) <= 2}] \
    "routed utilization [format %.1f $utilization]% is within 2 points of $goal%"
} elseif {$tree} {
  result [expr {$utilization >= $goal - 4 && $utilization <= $goal + 2}] \
    "utilization with the tree [format %.1f $utilization]% against $goal% (4 points under to 2 over)"
} else {
  set projected [expr {100.0 * (1.10 * ($cell_area + 5 * $macro_inputs * $buffer_area) + $macro_area) / $core_area}]
  result [expr {$utilization < $goal && $projected >= $goal - 4 && $projected <= $goal + 2}] \
    "placed utilization [format %.1f $utilization]%, projected [format %.1f $projected]% against $goal% (4 points under to 2 over)"
}

# MACROS
set expected [dict get $target macros]
dict for {name count} $expected {
  set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $name]]
  result [expr {$found == $count}] "$count of $name ($found)"
}
result [expr {[llength $macros] == [tcl::mathop::+ {*}[dict values $expected]]}] "no other macros ([llength $macros] in all)"

# The pin edge is the side of the macro that its signal pins lie on.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {left 0 right 0 bottom 0 top 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    dict incr sums left [expr {$x - [$box xMin] < [$box getDX] / 10}]
    dict incr sums right [expr {[$box xMax] - $x < [$box getDX] / 10}]
    dict incr sums bottom [expr {$y - [$box yMin] < [$box getDY] / 10}]
    dict incr sums top [expr {[$box yMax] - $y < [$box getDY] / 10}]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Free width in front of an edge of a box: up to the core edge or the nearest
# macro that overlaps the strip in front of it.
proc free_width {box side macros core} {
  switch $side {
    left { set free [expr {[$box xMin] - [$core xMin]}] }
    right { set free [expr {[$core xMax] - [$box xMax]}] }
    bottom { set free [expr {[$box yMin] - [$core yMin]}] }
    top { set free [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$near xMin] == [$box xMin] && [$near yMin] == [$box yMin]} continue
    if {$side in {left right}} {
      if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
      if {$side eq "left" && [$near xMax] <= [$box xMin]} {
        set free [expr {min($free, [$box xMin] - [$near xMax])}]
      }
      if {$side eq "right" && [$near xMin] >= [$box xMax]} {
        set free [expr {min($free, [$near xMin] - [$box xMax])}]
      }
    } else {
      if {[$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} continue
      if {$side eq "bottom" && [$near yMax] <= [$box yMin]} {
        set free [expr {min($free, [$box yMin] - [$near yMax])}]
      }
      if {$side eq "top" && [$near yMin] >= [$box yMax]} {
        set free [expr {min($free, [$near yMin] - [$box yMax])}]
      }
    }
  }
  return [microns $free]
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name lies inside the core"
  set side [pin_side $inst]
  set free [free_width $box $side $macros $core]
  result [expr {$free >= $channel_per_macro}] \
    "$name faces its pins ($side, [$inst getOrient]) into [format %.1f $free] um of logic"
}

# KEEP-OUTS
# No row and no cell comes nearer a macro than the row halo.
set halo_x_dbu [ord::microns_to_dbu $halo_x]
set halo_y_dbu [ord::microns_to_dbu $halo_y]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x_dbu + 1}]
  set y0 [expr {[$box yMin] - $halo_y_dbu + 1}]
  set x1 [expr {[$box xMax] + $halo_x_dbu - 1}]
  set y1 [expr {[$box yMax] + $halo_y_dbu - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr intrusions
    }
  }
  foreach cell $cells {
    set area [$cell getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr intrusions
    }
  }
}
result [expr {$intrusions == 0}] "rows and cells keep $halo_x x $halo_y um from every macro ($intrusions intrusions)"

# RING ROW
if {[dict exists $target ring]} {
  set ring {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq [dict get $target ring]} {
      lappend ring $inst
    }
  }
  set bottoms [lsort -unique [lmap inst $ring {[$inst getBBox] yMin}]]
  result [expr {[llength $bottoms] == 1 && [microns [expr {[lindex $bottoms 0] - [$core yMin]}]] < 1.0}] \
    "the ring macros stand in one row on the south edge"
  set ring [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ring]
  for {set index 0} {$index + 1 < [llength $ring]} {incr index} {
    set west [lindex $ring $index]
    set east [lindex $ring [expr {$index + 1}]]
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set users [expr {([pin_side $west] eq "right") + ([pin_side $east] eq "left")}]
    if {$users > 0} {
      result [expr {$gap >= $users * $channel_per_macro}] \
        "channel of [format %.1f $gap] um serves $users ring macros"
    }
  }
}

# PIN SIDES
proc edge_of {bterm die} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
      lappend edges [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    }
  }
  return [lsort -unique $edges]
}

set misplaced {}
set unmatched {}
set signal_pins 0
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        lappend high_pins $name
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set wanted ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  set edges [edge_of $bterm $die]
  if {$edges ne $wanted} {
    lappend misplaced "$name on $edges"
  }
}
result [expr {![llength $unmatched]}] "every port has a planned side ([lrange $unmatched 0 5])"
result [expr {![llength $misplaced]}] "$signal_pins ports lie on their planned sides ([lrange $misplaced 0 5])"
result [expr {![llength $high_pins]}] "no pin above $top_layer ([lrange $high_pins 0 5])"

# SUPPLY
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 "supply net $net_name exists"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  result [expr {[lsort -unique $layers] eq $top_layer}] "$net_name pins are on $top_layer ([lsort -unique $layers])"
  set grid_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
  set grid_layers [lsort -unique $grid_layers]
  set highest [tcl::mathfunc::max 0 {*}[lmap layer $grid_layers {layer_number $layer}]]
  result [expr {[llength $grid_layers] && $highest <= [layer_number $top_layer]}] "$net_name grid stays at or below $top_layer ($grid_layers)"
}

# SCAN
set scan_enable [$block findNet scan_en]
set plain {}
set scan_flops 0
set loose {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set input [[$inst findITerm SI] getNet]
    if {$enable ne $scan_enable || $input eq "NULL"} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name] && [$inst getName] ni $scan_excluded} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
result [expr {$scan_flops > 0 && ![llength $plain]}] "every flop is a scan flop ($scan_flops scan, [llength $plain] plain: [lrange $plain 0 3])"
result [expr {![llength $loose]}] "every scan flop has SE on scan_en and SI driven ([llength $loose] not: [lrange $loose 0 3])"

# CHAINS
# A chain is traced from its scan input through buffers and inverters to the
# next SI pin, and so on until a scan output is reached.
proc next_link {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {none {}}
}

set stitched {}
set lengths {}
set ends {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set end none
  while {$net ne "NULL"} {
    lassign [next_link $net] kind object
    if {$kind eq "flop"} {
      if {[info exists on_chain($object)]} {
        set end loop
        break
      }
      set on_chain($object) 1
      lappend stitched $object
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set end $object
      break
    }
  }
  if {$length > 0} {
    lappend lengths $length
    lappend ends "[$bterm getName] -> $end"
  }
}
if {![llength $lengths]} {
  puts "NOTE chains are not stitched yet"
} else {
  set complete 1
  foreach pair $ends {
    regexp {scan_in\[(\d+)\] -> (.*)$} $pair -> index end
    if {$end ne "scan_out\[$index\]"} {
      set complete 0
    }
  }
  result [expr {[llength $lengths] == 4 && $complete}] "4 chains run from scan_in to scan_out ($ends)"
  result [expr {[llength $stitched] == $scan_flops}] "every scan flop is on a chain ([llength $stitched] of $scan_flops)"
  result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "the chains are balanced ($lengths)"
}

finish
