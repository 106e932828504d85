source flow/checks/load.tcl

set prefix $::env(REPORTS)/flat_${mode}_$corner
file mkdir $::env(REPORTS)

# CONSTRAINT CHECKS
# The reset pins carry only a set_max_delay, which check_setup reports as a
# missing input delay and an unconstrained endpoint. Such an item is accepted
# when a timed setup path still starts or ends there. Every other item fails.
check_setup -verbose > $prefix.check_setup
set stream [open $prefix.check_setup]
set lines [split [string trim [read $stream]] \n]
close $stream
set bounded {}
set problems {}
set kind ""
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || $kind eq ""} {
    dict lappend problems "unread line" $line
    continue
  }
  set pin [sta::find_pin $name]
  set ends {}
  if {$pin ne "NULL" && [string match "input port* missing set_input_delay" $kind]} {
    set ends [find_timing_paths -from $pin -path_delay max]
  } elseif {$pin ne "NULL" && [string match "unconstrained endpoint*" $kind]} {
    set ends [find_timing_paths -to $pin -path_delay max]
  }
  if {[llength $ends] && abs([[lindex $ends 0] slack]) < 1e-6} {
    lappend bounded $name
  } else {
    dict lappend problems $kind $name
  }
}
dict for {kind names} $problems {
  lappend failures "check_setup: [llength $names] $kind, first [lindex $names 0] ($prefix.check_setup)"
}

# ANNOTATION
# Tie cells whose output is left open and the tree's dummy loads drive no
# pin, so they carry no parasitics and are not counted.
report_parasitic_annotation -report_unannotated > $prefix.annotation
set stream [open $prefix.annotation]
set lines [split [string trim [read $stream]] \n]
close $stream
set counts 0
set unannotated {}
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr counts
    continue
  }
  if {![regexp {^\s*(\S+)$} $line -> name]} {
    lappend failures "annotation report: $line"
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend failures "annotation report names no pin: $name"
    continue
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  if {$loads} {
    lappend unannotated $name
  }
}
if {$counts != 2} {
  lappend failures "the annotation report has no driver counts ($prefix.annotation)"
}
if {[llength $unannotated] && !$estimate} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# SLACK
set checks {max min}
set fields {}
foreach check $checks {
  set kind [dict get {max setup min hold} $check]
  set worst [worst_slack -$check]
  set total [total_negative_slack -$check]
  if {abs($worst) > 1e6} {
    lappend failures "no $kind path is timed"
    lappend fields [format "%-5s WNS %8s ps TNS %10s ps" $kind - -]
    continue
  }
  if {$worst < 0} {
    lappend failures [format "%s WNS %.1f ps" $kind $worst]
  }
  lappend fields [format "%-5s WNS %8.1f ps TNS %10.1f ps" $kind $worst $total]
}
set summary [format "%-5s %-7s %s" $mode $corner [join $fields "   "]]

# PATH REPORT
set stream [open $prefix.rpt w]
puts $stream "pangolin flat, $mode at $corner, [expr {$estimate ? {estimated} : {extracted}}] parasitics"
puts $stream "parasitics: [join $sources {, }]"
puts $stream "timed by set_max_delay alone: [expr {[llength $bounded] ? [join [lsort -unique $bounded] {, }] : {none}}]"
puts $stream "loaded drivers without parasitics: [llength $unannotated]"
puts $stream "$summary\n"
close $stream
foreach check $checks {
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 >> $prefix.rpt
}

# VERDICT
puts $summary
foreach failure $failures {
  puts "$mode $corner: $failure"
}
if {$estimate} {
  puts "$mode $corner: note: estimated parasitics, [llength $unannotated] loaded drivers without them"
}
set label "flat timing $mode $corner[expr {$estimate ? { (estimate)} : {}}]"
if {[llength $failures]} {
  puts "FAIL $label"
  exit 1
}
puts "PASS $label"
exit 0
