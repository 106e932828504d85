lassign $argv readback_dir flat_dir
set runs [lrange $argv 2 end]
if {![llength $runs]} {
  puts "usage: tclsh compare_timing.tcl READBACK_DIR FLAT_DIR RUN..."
  exit 2
}

proc log_lines {path} {
  if {[catch {open $path} stream]} {
    return {}
  }
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

# The summary line of flat_timing.tcl, as {setup WNS hold WNS}.
proc figures {lines mode corner} {
  set found {}
  foreach line $lines {
    if {[regexp "^$mode +$corner +(.*)$" $line -> fields]} {
      foreach {all kind value} [regexp -all -inline {(setup|hold)\s+WNS\s+(\S+) ps} $fields] {
        if {[string is double -strict $value]} {
          dict set found $kind $value
        }
      }
    }
  }
  return $found
}

# TOLERANCE
# Both sessions load the same netlists and SPEF and the same constraints,
# once as written figures and once as Tcl. Paths between registers therefore
# time alike, and the figures differ by the rounding of both logs to 0.1 ps.
# A port path counts from its budget's reference pin. Where the two sessions
# chose different pins, every port path's slack moves by the difference of
# their arrivals, early or late, so that difference is added.
set rounding 0.1
set failed 0
puts [format "%-13s %-5s %10s %10s %7s %9s" run check hand-off flat diff tolerance]
foreach run $runs {
  lassign [split $run -] mode corner
  set readback [log_lines $readback_dir/$run.log]
  set flat [log_lines $flat_dir/$run.log]
  set ours [figures $readback $mode $corner]
  set theirs [figures $flat $mode $corner]

  set shift 0.0
  set pins {}
  foreach line $readback {
    if {[regexp {^reference (\S+) (\S+) early (\S+) late (\S+) \((handoff|flat)\)$} $line -> clock pin early late source]} {
      dict set pins $clock $source [list $pin $early $late]
    }
  }
  set notes {}
  foreach line $flat {
    if {![regexp {^port reference (\S+) \S+: .*, (\S+) at \S+ ps off$} $line -> clock pin]} {
      continue
    }
    if {![dict exists $pins $clock handoff]} {
      lappend notes "the hand-off session read no reference pin of $clock"
      continue
    }
    lassign [dict get $pins $clock handoff] handoff_pin handoff_early handoff_late
    if {$pin eq $handoff_pin} {
      continue
    }
    if {![dict exists $pins $clock flat] || [lindex [dict get $pins $clock flat] 0] ne $pin} {
      lappend notes "no arrival of the flat check's reference $pin in the hand-off session"
      continue
    }
    lassign [dict get $pins $clock flat] flat_pin flat_early flat_late
    set shift [expr {max($shift, abs($handoff_early - $flat_early), abs($handoff_late - $flat_late))}]
    puts [format "%-13s %s reference: hand-off %s, flat %s, %.3f ps apart" $run $clock $handoff_pin $pin \
      [expr {max(abs($handoff_early - $flat_early), abs($handoff_late - $flat_late))}]]
  }
  if {![llength [lsearch -all -regexp $flat {^port reference }]]} {
    lappend notes "the flat check's log names no reference pin"
  }
  set tolerance [expr {$rounding + $shift}]

  foreach kind {setup hold} {
    set a [expr {[dict exists $ours $kind] ? [dict get $ours $kind] : "-"}]
    set b [expr {[dict exists $theirs $kind] ? [dict get $theirs $kind] : "-"}]
    if {$a eq "-" || $b eq "-"} {
      puts [format "%-13s %-5s %10s %10s %7s %9.2f  FAIL no figure" $run $kind $a $b - $tolerance]
      set failed 1
      continue
    }
    set diff [expr {$a - $b}]
    set verdict [expr {abs($diff) <= $tolerance + 1e-9 ? "" : "  FAIL"}]
    if {$verdict ne ""} {
      set failed 1
    }
    set below [expr {$a < 0 ? "  (below zero, as in the flat check)" : ""}]
    if {$a < 0 && $b >= 0} {
      set below "  (below zero)"
    }
    puts [format "%-13s %-5s %+10.1f %+10.1f %+7.1f %9.2f%s%s" $run $kind $a $b $diff $tolerance $verdict $below]
  }
  foreach note $notes {
    puts "$run: FAIL $note"
    set failed 1
  }
}
if {$failed} {
  puts "FAIL handoff timing against the flat check ($flat_dir)"
  exit 1
}
puts "PASS handoff timing against the flat check ($flat_dir)"
