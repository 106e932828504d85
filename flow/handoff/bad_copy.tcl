lassign $argv action source target extra
if {$target eq ""} {
  puts "usage: tclsh bad_copy.tcl move-pin|swap-chains|raise-hold|bad-line SOURCE TARGET \[ARRIVALS\]"
  exit 2
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

proc write_lines {path lines} {
  set stream [open $path w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

set lines [read_lines $source]
switch -- $action {
  move-pin {
    # The first signal pin's first shape moves 0.2 um along its die edge.
    set height ""
    foreach line $lines {
      regexp {^\s*SIZE \S+ BY (\S+) ;} $line -> height
    }
    set pin ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^\s*PIN (\S+)} $line -> name] && $name ni {VDD VSS}} {
        set pin $name
      }
      if {$pin ne "" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> lead x1 y1 x2 y2 tail]} {
        if {$y1 == 0 || $y2 == $height} {
          set moved [format "%s%.4f %s %.4f %s%s" $lead [expr {$x1 + 0.2}] $y1 [expr {$x2 + 0.2}] $y2 $tail]
        } else {
          set moved [format "%s%s %.4f %s %.4f%s" $lead $x1 [expr {$y1 + 0.2}] $x2 [expr {$y2 + 0.2}] $tail]
        }
        lset lines $index $moved
        puts "moved pin $pin: \"[string trim $line]\" to \"[string trim $moved]\""
        break
      }
    }
    if {$pin eq "" || $height eq ""} {
      puts "no SIZE or no signal pin in $source"
      exit 1
    }
  }
  swap-chains {
    # The entries of the first two chains of different length change places.
    set entries [lsearch -all -regexp $lines {^chain }]
    set first [lindex $entries 0]
    set second ""
    foreach index [lrange $entries 1 end] {
      if {[lindex [lindex $lines $index] 2] ne [lindex [lindex $lines $first] 2]} {
        set second $index
        break
      }
    }
    if {$second eq ""} {
      puts "no two chains of different length in $source"
      exit 1
    }
    set line [lindex $lines $first]
    lset lines $first [lindex $lines $second]
    lset lines $second $line
    puts "swapped \"[lindex $lines $second]\" and \"[lindex $lines $first]\""
  }
  raise-hold {
    # The first hold arc's values become 50 ps more than the latest reference
    # arrival of the session.
    set latest ""
    foreach line [read_lines $extra] {
      if {[regexp {^reference \S+ \S+ early (\S+) late} $line -> early]} {
        set latest [expr {$latest eq "" ? $early : max($latest, $early)}]
      }
    }
    if {$latest eq ""} {
      puts "no reference arrival in $extra"
      exit 1
    }
    set value [format %.5f [expr {$latest + 50}]]
    set pin ""
    set in_arc 0
    set depth 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> pin
      if {!$in_arc && [string match "*timing_type : hold_*" $line]} {
        set in_arc 1
        set arc_pin $pin
        continue
      }
      if {$in_arc} {
        if {[regexp {^(\s*values\s*\().*(\);\s*)$} $line -> lead tail]} {
          lset lines $index "$lead\"$value\"$tail"
        }
        incr depth [expr {[string match "*\{" [string trim $line]] - ([string trim $line] eq "\}")}]
        if {$depth < 0} {
          break
        }
      }
    }
    if {!$in_arc} {
      puts "no hold arc in $source"
      exit 1
    }
    puts "hold arc of $arc_pin raised to $value ps"
  }
  bad-line {
    lappend lines "set_input_delay_budget 0.0 \[get_ports {smp_valid\[0\]}\]"
    puts "appended an unknown command"
  }
  default {
    puts "unknown action $action"
    exit 2
  }
}
file mkdir [file dirname $target]
write_lines $target $lines
