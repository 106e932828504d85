source flow/checks/load.tcl

# CLOCKED REGISTERS
# Every edge-triggered register must see its active clock edge arrive at its
# clock pin, in shift too, where scan_en opens every clock gate. A register
# that sees none is left out of every setup and hold check of the mode. The
# pin's clocks property names the clock even where a constant stops it at a
# gate, and a gate whose SE is held at 1 still passes the inactive edge, so
# the arrivals of the active edge are read.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc arriving_clocks {pin} {
  set clocks {}
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [[$paths next] tag] -> clock]} {
      dict set clocks $clock 1
    }
  }
  $paths finish
  return [dict keys $clocks]
}

sta::redirect_string_begin
report_wns
sta::redirect_string_end
set total 0
set unclocked {}
set counts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr total
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {![string match u_analyzer_* $owner] && $owner ne "u_capture"} {
    set owner $level
  }
  set clocks [arriving_clocks $pin]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict incr counts "$owner $clock"
  }
}

# VERDICT
dict for {key count} $counts {
  puts "$level $mode $corner: $key $count registers clocked"
}
puts "$level $mode $corner: [expr {$total - [llength $unclocked]}] of $total registers clocked"
if {$total == 0} {
  lappend failures "no register found"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
}
foreach failure $failures {
  puts "$level $mode $corner: $failure"
}
if {[llength $failures]} {
  puts "FAIL register clocks $level $mode $corner"
  exit 1
}
puts "PASS register clocks $level $mode $corner"
exit 0
