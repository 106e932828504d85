# TOP SCAN CHAINS
# The top's own scan flops form chains 20 to 23 after global placement. The
# aclk flops form chain 23 alone, so no chain crosses between the clocks.
# The clk flops are split into three bands of equal count from south to
# north, and each chain is drawn by nearest neighbour from its scan_in pin.
# Synchronizer flops go second in their chain, so that no chain ends on a
# synchronizer's first stage.
set block [ord::get_db_block]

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
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low; its tie cell goes once the port is moved.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 904 "Scan chain $chain holds [llength $order] flops."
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
