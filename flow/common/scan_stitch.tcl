# SCAN CHAIN STITCHING
# The scan flops are split by location into four bands of equal count, west
# to east. Each chain runs down the west half of its band and back up the east
# half, so it starts and ends at the north edge beside the scan ports, which
# the pin placer puts there next. The SDFH cells have QN only, so every chain
# inverts at each stage. All flops run on clk, so no chain needs a lockup latch.
set block [ord::get_db_block]
set chains 4

proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} { expr {[centre $a x] - [centre $b x]} }
proc by_y {a b} { expr {[centre $a y] - [centre $b y]} }

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command by_x $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set down [lreverse [lsort -command by_y [lrange $band 0 [expr {$half - 1}]]]]
  set up [lsort -command by_y [lrange $band $half end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop [concat $down $up] {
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
    set ties {}
    set loads 0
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
  utl::info FLW 903 "Scan chain $chain holds [llength $band] flops."
}
