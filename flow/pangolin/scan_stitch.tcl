# TOP SCAN CHAINS
# The top's own scan flops form chains 20 to 23 after global placement. The
# aclk flops form chain 23 alone, so no chain crosses between the clocks.
# The clk flops are split into three bands of equal count from south to
# north, and each chain is drawn by nearest neighbour from its scan_in pin.
# Synchronizer flops go second in their chain, so that no chain ends on a
# synchronizer's first stage.
#
# Every scan link longer than the repeater span then gets repeaters along an
# L-shaped path: the top's own links, and the partitions' chains from the
# east-edge ports through the port buffers to the partitions' north-edge
# pins. repair_design leaves such two-pin nets to one buffer at the driver
# (a 380 um scan_out net reached 1312 ps of slew after routing in a trial).
# The flow sources this script inside a procedure, so the values that the
# procedures below read are declared global.
global block dbu repeater_span repeater_master repeaters repeated_links partition_boxes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_span 60.0
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set repeaters 0
set repeated_links 0

# Partition outlines, over which no repeater should stand.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_partition {x y} {
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc term_xy {term} {
  if {[string match *dbBTerm* $term]} {
    return [lrange [$term getFirstPinLocation] 1 2]
  }
  return [lrange [$term getAvgXY] 1 2]
}

# Points at equal steps along the L path from a to b, bending where fewer of
# them fall over a partition (horizontal first on a tie).
proc repeater_points {a b count} {
  lassign $a ax ay
  lassign $b bx by
  set length [expr {abs($bx - $ax) + abs($by - $ay)}]
  set best {}
  set best_over inf
  foreach horizontal_first {1 0} {
    set points {}
    set over 0
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$length * $k / double($count + 1)}]
      if {$horizontal_first} {
        set first [expr {abs($bx - $ax)}]
        if {$along <= $first} {
          set point [list [expr {$ax + ($bx > $ax ? $along : -$along)}] $ay]
        } else {
          set rest [expr {$along - $first}]
          set point [list $bx [expr {$ay + ($by > $ay ? $rest : -$rest)}]]
        }
      } else {
        set first [expr {abs($by - $ay)}]
        if {$along <= $first} {
          set point [list $ax [expr {$ay + ($by > $ay ? $along : -$along)}]]
        } else {
          set rest [expr {$along - $first}]
          set point [list [expr {$ax + ($bx > $ax ? $rest : -$rest)}] $by]
        }
      }
      incr over [over_partition {*}$point]
      lappend points $point
    }
    if {$over < $best_over} {
      set best $points
      set best_over $over
    }
  }
  return $best
}

# Repeaters between a driver at a point, on net, and one of its loads.
proc repeat_link {net driver_xy load} {
  set load_xy [term_xy $load]
  set length [expr {abs([lindex $load_xy 0] - [lindex $driver_xy 0]) + abs([lindex $load_xy 1] - [lindex $driver_xy 1])}]
  set count [expr {int(ceil($length / ($::repeater_span * $::dbu))) - 1}]
  if {$count < 1} { return }
  # An output port keeps a net of its own name: the netlist writer takes a
  # net named as a port for that port's net, so the net that the port leaves
  # is renamed and the last repeater's net takes the port's name.
  set port_name {}
  if {[string match *dbBTerm* $load]} {
    set port_name [$load getName]
    if {[$net getName] eq $port_name} {
      $net rename "scan_port_driver_$::repeaters"
    }
  }
  set previous $net
  set points [repeater_points $driver_xy $load_xy $count]
  foreach point $points {
    set name "scan_repeater_$::repeaters"
    set inst [odb::dbInst_create $::block $::repeater_master $name]
    set half_width [expr {[$::repeater_master getWidth] / 2}]
    set half_height [expr {[$::repeater_master getHeight] / 2}]
    $inst setLocation [expr {round([lindex $point 0]) - $half_width}] [expr {round([lindex $point 1]) - $half_height}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set net_name "${name}_net"
    if {$port_name ne {} && $point eq [lindex $points end]} {
      set net_name $port_name
    }
    set next [odb::dbNet_create $::block $net_name]
    [$inst findITerm Y] connect $next
    set previous $next
    incr ::repeaters
  }
  $load disconnect
  $load connect $previous
  incr ::repeated_links
}

# The driver of a net: its input port or its output pin.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return {}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A net that no port and no input pin reads goes, with its driver when that
# is a tie cell or a buffer, and then the buffer's input net in turn: the
# RTL's tied scan_out and the port buffer that placement put on it.
proc prune {net} {
  if {[llength [$net getBTerms]]} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![is_buffer $inst]} { continue }
    if {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} { lappend inputs $input }
    }
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    prune $input
  }
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [[[[$driver getInst] findITerm CLK] getNet] getName]
    }
  }
  return [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_y {a b} {
  expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}

proc nearest_order {flops start} {
  set order {}
  set position $start
  set left $flops
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      lassign [centre $flop] x y
      set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set position [centre $flop]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc stitch {block chain flops} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set start [lrange [$scan_in getFirstPinLocation] 1 2]
  set synchronizers {}
  set others {}
  foreach flop $flops {
    if {[string match *u_sync* [$flop getName]]} {
      lappend synchronizers $flop
    } else {
      lappend others $flop
    }
  }
  set order [nearest_order $others $start]
  set order [linsert $order 1 {*}$synchronizers]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set driver $scan_in
  set links {}
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    lappend links [list $previous [term_xy $driver] $input]
    set driver [$flop findITerm QN]
    set previous [$driver getNet]
  }

  # The RTL ties scan_out low; its tie cell goes once the port is moved.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  lappend links [list $previous [term_xy $driver] $scan_out]
  if {$tied ne "NULL" && $tied ne $previous} {
    prune $tied
  }
  foreach link $links {
    repeat_link {*}$link
  }
  utl::info FLW 904 "Scan chain $chain holds [llength $order] flops."
}

# The partitions' chains: each net from a scan port through the port
# buffers to the partition's pin.
proc repeat_partition_chain {chain} {
  foreach direction {in out} {
    set port [$::block findBTerm "scan_${direction}\[$chain\]"]
    set nets [list [$port getNet]]
    set links {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set driver [net_driver $net]
      if {$driver eq ""} { error "scan_${direction}\[$chain\]: net [$net getName] has no driver" }
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lappend links [list $net [term_xy $driver] $iterm]
        set inst [$iterm getInst]
        if {$direction eq "in" && [is_buffer $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {$bterm ne $driver} { lappend links [list $net [term_xy $driver] $bterm] }
      }
      if {$direction eq "out" && [string match *dbITerm* $driver] && [is_buffer [$driver getInst]]} {
        lappend nets [[[$driver getInst] findITerm A] getNet]
      }
    }
    foreach link $links {
      repeat_link {*}$link
    }
  }
}

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_root [$inst findITerm CLK]] eq "aclk"} {
    lappend axi_flops $inst
  } else {
    lappend core_flops $inst
  }
}

set core_flops [lsort -command by_y $core_flops]
set count [llength $core_flops]
for {set band 0} {$band < 3} {incr band} {
  set flops [lrange $core_flops [expr {$band * $count / 3}] [expr {($band + 1) * $count / 3 - 1}]]
  stitch $block [expr {20 + $band}] $flops
}
stitch $block 23 $axi_flops

for {set chain 0} {$chain < 20} {incr chain} {
  repeat_partition_chain $chain
}
utl::info FLW 905 "Scan links over $repeater_span um: $repeated_links, with $repeaters repeaters."

# No net may carry a port's name but another net than that port's.
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    utl::error FLW 906 "Net [$named getName] is not the net of port [$bterm getName]."
  }
}
