source flow/handoff/sdc_reader.tcl

# HAND-OFF FILES
# The revision's folder alone gives the netlists, the parasitics and the
# constraints. The Liberty files are the kit's, as flow/checks/load.tcl finds
# them.
foreach name {REVISION MODE CORNER REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff timing: $name is not set"
    exit 1
  }
}
set revision $::env(REVISION)
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "pangolin"}]
set levels [expr {$level eq "pangolin" ? {pangolin analyzer capture} : [list $level]}]
foreach name $levels {
  set ::env(NETLIST_$name) $revision/$name/$name.v
  set ::env(SPEF_$name) $revision/$name/$name.spef
}
set ::env(LEVEL) $level
set ::env(SDC_FILE) $revision/$level/${level}_$::env(MODE)_$::env(CORNER).sdc
set ::env(ESTIMATE_PARASITICS) 0
# The hand-off SDC holds its period as a figure.
unset -nocomplain ::env(ECO_PERIOD)
set readback "handoff timing $::env(MODE) $::env(CORNER)"

# FLAT TIMING
# flat_timing.tcl ends its session with exit. Here that exit only ends the
# script, so that the reference pins can still be read in the same session.
rename exit session_exit
proc exit {{code 0}} {
  return -code error -errorcode [list FLAT_EXIT $code] "flat timing ended with status $code"
}
set code [catch {source flow/checks/flat_timing.tcl} message options]
rename exit {}
rename session_exit exit
if {!$code || [lindex [dict get $options -errorcode] 0] ne "FLAT_EXIT"} {
  puts "$readback: flat_timing.tcl stopped: $message"
  puts "FAIL $readback"
  exit 1
}
if {![info exists failures] || ![info exists summary]} {
  puts "FAIL $readback: the hand-off could not be loaded"
  exit 1
}

# A slack below zero is a figure of the block, which the comparison with our
# own flat check judges. Every other failure means that the hand-off did not
# load or time as a whole.
set problems [lsearch -all -inline -not -regexp $failures {^(setup|hold) WNS -[0-9.]+ ps$}]

# LIBERTY FILES
foreach library [get_libs *] {
  set file [file normalize [get_property $library filename]]
  if {[string first [file normalize $::env(FLOW_HOME)/platforms/asap7]/ $file] != 0} {
    lappend problems "Liberty file $file is not the kit's"
  }
}

# REFERENCE PINS
# Each port budget of the SDC counts from a register clock pin of the top.
# Its clock arrival is read here with the SDC's derates: early for the hold
# margins of the Liberty model, late as well for the comparison. Pins that
# FLAT_REFERENCES names (clock and pin, from our own flat check's log) are
# read alike.
if {[catch {read_handoff_sdc $::env(SDC_FILE)} constraints]} {
  lappend problems "the SDC cannot be read: $constraints"
  set constraints [dict create input {}]
}
set references {}
dict for {port clocks} [dict get $constraints input] {
  dict for {clock budget} $clocks {
    foreach pin [dict get $budget reference] {
      dict set references $clock $pin handoff
    }
  }
}
if {![dict size $references]} {
  lappend problems "the SDC names no reference pin"
}
if {[info exists ::env(FLAT_REFERENCES)]} {
  foreach {clock pin} $::env(FLAT_REFERENCES) {
    if {![dict exists $references $clock $pin]} {
      dict set references $clock $pin flat
    }
  }
}
set arrivals [open $::env(REPORTS)/reference_$::env(MODE)_$::env(CORNER).txt w]
dict for {clock pins} $references {
  dict for {pin source} $pins {
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
      lappend problems "reference pin $pin is not in the netlist"
      continue
    }
    set early [get_property $object arrival_min_rise]
    set late [get_property $object arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      lappend problems "reference pin $pin has no arrival of $clock"
      continue
    }
    set line [format "reference %s %s early %.3f late %.3f" $clock $pin $early $late]
    if {$source eq "handoff"} {
      puts $arrivals $line
    }
    puts "$line ($source)"
  }
}
close $arrivals

# VERDICT
foreach problem $problems {
  puts "$readback: $problem"
}
if {[llength $problems]} {
  puts "FAIL $readback"
  exit 1
}
puts "PASS $readback"
exit 0
