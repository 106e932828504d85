source [file join [file dirname [info script]] sdc_reader.tcl]

lassign $argv model lef sdc arrivals report
if {$report eq ""} {
  puts "usage: tclsh liberty_hold.tcl MODEL LEF SDC ARRIVALS REPORT"
  exit 2
}
set label "handoff liberty hold [file rootname [file tail $model]]"

proc stop {message} {
  global label
  puts $message
  puts "FAIL $label"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} stream]} {
    stop "cannot read $path"
  }
  set text [read $stream]
  close $stream
  return $text
}

# MODEL HOLD ARCS
# The model is read line by line as write_timing_model writes it: one group
# header, attribute or closing brace a line. A line of any other form stops
# the check. Each input pin gets the largest hold constraint of its arcs,
# rise and fall, for each clock and edge. The tables are scalar or are read
# whole.
set lines [split [string map [list "\\\n" " "] [read_text $model]] \n]
set stack {}
set time_unit ""
set holds {}
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^(\w+)\s*\(([^()]*)\)\s*\{$} $line -> type name]} {
    lappend stack [dict create type $type name [string trim $name { "}] attributes {} values {}]
    continue
  }
  if {$line eq "\}"} {
    if {![llength $stack]} {
      stop "$model line $line_number: unbalanced brace"
    }
    set group [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set type [dict get $group type]
    if {$type in {rise_constraint fall_constraint} && [llength $stack]} {
      set parent [lindex $stack end]
      dict lappend parent values {*}[dict get $group values]
      lset stack end $parent
    }
    if {$type eq "timing"} {
      set attributes [dict get $group attributes]
      set kind [expr {[dict exists $attributes timing_type] ? [dict get $attributes timing_type] : ""}]
      if {$kind ni {hold_rising hold_falling}} {
        continue
      }
      set owner [lindex $stack end]
      if {[dict get $owner type] ne "pin"} {
        stop "$model line $line_number: a hold arc in a [dict get $owner type] group is not read"
      }
      if {![dict exists $attributes related_pin] || ![llength [dict get $group values]]} {
        stop "$model line $line_number: a hold arc without a related pin or values"
      }
      set pin [dict get $owner name]
      set clock [string trim [dict get $attributes related_pin] {"}]
      set worst [tcl::mathfunc::max {*}[dict get $group values]]
      if {![dict exists $holds $pin [list $clock $kind]] || $worst > [dict get $holds $pin [list $clock $kind]]} {
        dict set holds $pin [list $clock $kind] $worst
      }
    }
    continue
  }
  if {![llength $stack]} {
    stop "$model line $line_number: a statement outside the library group: $line"
  }
  set group [lindex $stack end]
  if {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> name value]} {
    dict set group attributes $name $value
    if {$name eq "time_unit"} {
      set time_unit [string trim $value {"}]
    }
  } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
    if {$name eq "values"} {
      foreach number [split [string map {\" "" " " ""} $value] ,] {
        if {![string is double -strict $number]} {
          stop "$model line $line_number: unreadable value $number"
        }
        dict lappend group values $number
      }
    }
  } else {
    stop "$model line $line_number: unread line: $line"
  }
  lset stack end $group
}
if {[llength $stack]} {
  stop "$model: [llength $stack] groups are not closed"
}
if {$time_unit ne "1ps"} {
  stop "$model: time unit $time_unit, 1ps expected"
}
if {![dict size $holds]} {
  stop "$model: no hold arc"
}

# PIN SIDES
# Each pin's side is the die edge that its first port shape touches.
set tokens [regexp -all -inline {[^\s;]+|;} [regsub -all {#[^\n]*} [read_text $lef] " "]]
set width ""
set origin {0 0}
set sides {}
for {set index 0} {$index < [llength $tokens]} {incr index} {
  set token [lindex $tokens $index]
  if {$token eq "SIZE"} {
    lassign [lrange $tokens $index+1 $index+3] width by height
  } elseif {$token eq "ORIGIN"} {
    set origin [lrange $tokens $index+1 $index+2]
  } elseif {$token eq "PIN"} {
    set pin [lindex $tokens $index+1]
    set rect [lsearch -exact -start $index $tokens RECT]
    if {$rect < 0} {
      stop "$lef: pin $pin has no RECT"
    }
    lassign [lrange $tokens $rect+1 $rect+4] x1 y1 x2 y2
    if {$x1 eq "MASK"} {
      lassign [lrange $tokens $rect+3 $rect+6] x1 y1 x2 y2
    }
    dict set sides $pin [list $x1 $y1 $x2 $y2]
  }
}
if {$width eq "" || ![dict size $sides]} {
  stop "$lef: no SIZE or no pins"
}
lassign $origin origin_x origin_y
proc side {rect} {
  global width height origin_x origin_y
  lassign $rect x1 y1 x2 y2
  set x1 [expr {$x1 + $origin_x}]
  set x2 [expr {$x2 + $origin_x}]
  set y1 [expr {$y1 + $origin_y}]
  set y2 [expr {$y2 + $origin_y}]
  set touching {}
  foreach {name touches} [list west [expr {abs($x1) < 1e-3}] east [expr {abs($x2 - $width) < 1e-3}] \
    south [expr {abs($y1) < 1e-3}] north [expr {abs($y2 - $height) < 1e-3}]] {
    if {$touches} {
      lappend touching $name
    }
  }
  return $touching
}

# REFERENCE ARRIVALS
# Written by the timing read-back's session at the same corner.
set arrival {}
foreach line [split [string trim [read_text $arrivals]] \n] {
  if {![regexp {^reference (\S+) (\S+) early (\S+) late (\S+)$} $line -> clock pin early late]
      || ![string is double -strict $early]} {
    stop "$arrivals: unread line: $line"
  }
  dict set arrival $clock $pin $early
}

if {[catch {read_handoff_sdc $sdc} constraints]} {
  stop "the SDC cannot be read: $constraints"
}
set inputs [dict get $constraints input]
set exempt [dict get $constraints hold_exempt]

# MARGINS
set problems {}
set rows {}
dict for {pin clocks} $holds {
  if {![dict exists $sides $pin]} {
    lappend problems "$pin has a hold arc but no LEF pin"
    continue
  }
  set edge [side [dict get $sides $pin]]
  if {[llength $edge] != 1} {
    lappend problems "$pin touches [expr {[llength $edge] ? [join $edge { and }] : {no}}] die edge"
    continue
  }
  dict for {arc value} $clocks {
    lassign $arc clock kind
    if {[dict exists $exempt $pin]} {
      lappend rows [list $edge $pin $clock $value "" "" exempt $kind]
      continue
    }
    if {![dict exists $inputs $pin $clock]} {
      lappend problems "$pin has a hold arc to $clock but no minimum input delay on $clock in the SDC"
      continue
    }
    set budget [dict get $inputs $pin $clock]
    set reference [dict get $budget reference]
    if {[llength $reference] != 1} {
      lappend problems "$pin: the SDC gives [llength $reference] reference pins"
      continue
    }
    set reference [lindex $reference 0]
    if {![dict exists $arrival $clock $reference]} {
      lappend problems "$pin: no arrival of $clock at its reference $reference from the session"
      continue
    }
    # A falling-edge arc holds against the falling edge before the launching
    # rising edge, half a period earlier for a symmetric clock.
    set edge_time 0.0
    if {$kind eq "hold_falling"} {
      if {![dict exists $constraints clocks $clock]} {
        lappend problems "$pin: no clock $clock in the SDC"
        continue
      }
      set waveform [dict get $constraints clocks $clock]
      set edge_time [expr {[dict get $waveform fall] - [dict get $waveform period]}]
    }
    set early [expr {[dict get $arrival $clock $reference] + [dict get $budget delay]}]
    set margin [expr {$early - $edge_time - $value}]
    lappend rows [list $edge $pin $clock $value $early $margin [expr {$margin < 0 ? "miss" : ""}] $kind]
  }
}

# REPORT
# Every port to the report file, each edge's summary and every miss to the
# log.
set stream [open $report w]
puts $stream [format "%-6s %-24s %-5s %9s %13s %10s" edge port clock "hold ps" "reference ps" "margin ps"]
set misses 0
foreach edge {west north south east} {
  set edge_rows [lsort -real -index 5 [lsearch -all -inline -index 0 -exact [lsearch -all -inline -not -index 6 -exact $rows exempt] $edge]]
  set edge_exempt [lsearch -all -inline -index 6 -exact [lsearch -all -inline -index 0 -exact $rows $edge] exempt]
  foreach row [concat $edge_rows $edge_exempt] {
    lassign $row side pin clock value early margin note kind
    set falling [expr {$kind eq "hold_falling" ? " falling edge" : ""}]
    if {$note eq "exempt"} {
      puts $stream [format "%-6s %-24s %-5s %9.1f %13s %10s  no hold check in the SDC%s" $side $pin $clock $value - - $falling]
    } else {
      puts $stream [format "%-6s %-24s %-5s %9.1f %13.1f %+10.1f %s%s" $side $pin $clock $value $early $margin $note $falling]
    }
  }
  if {![llength $edge_rows]} {
    puts [format "%-5s no port with a hold arc%s" $edge [expr {[llength $edge_exempt] ? ", [llength $edge_exempt] exempt" : ""}]]
    continue
  }
  lassign [lindex $edge_rows 0] side pin clock value early margin
  set edge_misses [llength [lsearch -all -index 6 -exact $edge_rows miss]]
  incr misses $edge_misses
  puts [format "%-5s %4d ports, worst %-22s hold %7.1f ps, reference %7.1f ps, margin %+7.1f ps, %d misses%s" \
    $edge [llength $edge_rows] $pin $value $early $margin $edge_misses \
    [expr {[llength $edge_exempt] ? ", [llength $edge_exempt] exempt" : ""}]]
  foreach row [lsearch -all -inline -index 6 -exact $edge_rows miss] {
    lassign $row side pin clock value early margin
    puts [format "      miss %-22s %-4s hold %7.1f ps, reference %7.1f ps, margin %+7.1f ps" $pin $clock $value $early $margin]
  }
}
close $stream

foreach problem [lrange $problems 0 19] {
  puts "problem: $problem"
}
if {[llength $problems] > 20} {
  puts "problem: [expr {[llength $problems] - 20}] more"
}
if {$misses || [llength $problems]} {
  puts "FAIL $label: $misses misses, [llength $problems] problems ($report)"
  exit 1
}
puts "PASS $label ($report)"
