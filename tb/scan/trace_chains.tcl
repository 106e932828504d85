lassign $argv top chains output
set netlists [lrange $argv 3 end]
if {$chains eq "" || $output eq "" || [llength $netlists] == 0} {
  puts "usage: tclsh trace_chains.tcl TOP CHAINS OUTPUT NETLIST..."
  exit 2
}

# NETLIST READER
# Reads the structural Verilog that OpenROAD and Yosys write. Anything else
# stops the trace with the file and statement, so no line is passed over.
proc fail_parse {message} {
  global file_name tokens position
  set near [join [lrange $tokens [expr {max(0, $position - 4)}] [expr {$position + 4}]] " "]
  puts "FAIL $file_name: $message near \"$near\""
  exit 1
}

proc peek {} {
  global tokens position
  return [lindex $tokens $position]
}

proc next_token {} {
  global tokens position
  if {$position >= [llength $tokens]} {
    fail_parse "unexpected end of file"
  }
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc expect {wanted} {
  set token [next_token]
  if {$token ne $wanted} {
    fail_parse "expected \"$wanted\", found \"$token\""
  }
}

proc identifier {} {
  set token [next_token]
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $token]} {
    fail_parse "expected a name, found \"$token\""
  }
  return $token
}

proc number {} {
  set token [next_token]
  if {![string is digit -strict $token]} {
    fail_parse "expected a number, found \"$token\""
  }
  return $token
}

proc optional_range {} {
  if {[peek] ne "\["} {
    return {}
  }
  expect "\["
  set msb [number]
  expect ":"
  set lsb [number]
  expect "\]"
  return [list $msb $lsb]
}

proc range_bits {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# An expression becomes its list of bit nets, most significant first.
proc expression {module} {
  global ranges
  set token [peek]
  if {$token eq "\{"} {
    expect "\{"
    set bits [expression $module]
    while {[peek] eq ","} {
      expect ","
      lappend bits {*}[expression $module]
    }
    expect "\}"
    return $bits
  }
  if {[regexp {^([0-9]+)'([bBhH])([0-9a-fA-FxXzZ_]+)$} $token -> width base value]} {
    next_token
    set value [string tolower [string map {_ ""} $value]]
    if {$base in {h H}} {
      set binary ""
      foreach digit [split $value ""] {
        if {$digit in {x z}} {
          append binary [string repeat $digit 4]
        } else {
          append binary [format %04b [scan $digit %x]]
        }
      }
      set value $binary
    }
    if {[string length $value] < $width} {
      set value [string repeat 0 [expr {$width - [string length $value]}]]$value
    }
    set bits {}
    foreach bit [split [string range $value end-[expr {$width - 1}] end] ""] {
      lappend bits "1'b$bit"
    }
    return $bits
  }
  set name [identifier]
  if {[peek] eq "\["} {
    expect "\["
    set msb [number]
    if {[peek] eq ":"} {
      expect ":"
      set lsb [number]
      expect "\]"
      return [range_bits $name $msb $lsb]
    }
    expect "\]"
    return [list "$name\[$msb\]"]
  }
  if {[info exists ranges($module,$name)]} {
    return [range_bits $name {*}$ranges($module,$name)]
  }
  return [list $name]
}

proc read_netlist {path} {
  global file_name tokens position modules ports ranges instances assigns

  set file_name $path
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[0-9]+|\S} $text]
  set position 0

  while {$position < [llength $tokens]} {
    expect module
    set module [identifier]
    if {$module in $modules} {
      fail_parse "module $module is defined twice"
    }
    lappend modules $module
    set ports($module) {}
    set instances($module) {}
    set assigns($module) {}
    if {[peek] eq "("} {
      expect "("
      while {[next_token] ne ")"} {}
    }
    expect ";"

    while {[set keyword [peek]] ne "endmodule"} {
      switch -- $keyword {
        input - output - inout - wire {
          next_token
          set range [optional_range]
          while 1 {
            set name [identifier]
            if {[llength $range]} {
              set ranges($module,$name) $range
            }
            if {$keyword ne "wire"} {
              lappend ports($module) $name $keyword
            }
            if {[next_token] eq ";"} {
              break
            }
          }
        }
        assign {
          next_token
          set left [expression $module]
          expect "="
          set right [expression $module]
          expect ";"
          if {[llength $left] != [llength $right]} {
            fail_parse "assign of [llength $right] bits to [llength $left]"
          }
          foreach target $left source $right {
            lappend assigns($module) $target $source
          }
        }
        default {
          set master [identifier]
          set name [identifier]
          expect "("
          set pins {}
          if {[peek] ne ")"} {
            while 1 {
              expect "."
              set pin [identifier]
              expect "("
              set bits {}
              if {[peek] ne ")"} {
                set bits [expression $module]
              }
              expect ")"
              dict set pins $pin $bits
              set token [next_token]
              if {$token eq ")"} {
                break
              }
              if {$token ne ","} {
                fail_parse "expected \",\" or \")\", found \"$token\""
              }
            }
          } else {
            expect ")"
          }
          expect ";"
          lappend instances($module) [list $master $name $pins]
        }
      }
    }
    expect endmodule
  }
}

set modules {}
foreach netlist $netlists {
  read_netlist $netlist
}
if {$top ni $modules} {
  puts "FAIL module $top is in none of the netlists"
  exit 1
}

# NET DRIVERS
# Only the cells that a chain may pass through count as drivers: scan flops,
# buffers, inverters, assigns and the ports of the netlist's own modules.
proc port_bits {module port} {
  global ranges
  if {[info exists ranges($module,$port)]} {
    return [range_bits $port {*}$ranges($module,$port)]
  }
  return [list $port]
}

proc index_module {module} {
  global ports instances assigns drivers pins_on modules
  foreach {port direction} $ports($module) {
    if {$direction eq "input"} {
      foreach bit [port_bits $module $port] {
        set drivers($module,$bit) [list port $bit]
      }
    }
  }
  foreach {target source} $assigns($module) {
    set drivers($module,$target) [list assign $source]
  }
  foreach instance $instances($module) {
    lassign $instance master name pins
    dict for {pin bits} $pins {
      foreach bit $bits {
        lappend pins_on($module,$bit) "$name/$pin"
      }
    }
    if {$master in $modules} {
      foreach {port direction} $ports($master) {
        if {$direction ne "output" || ![dict exists $pins $port]} {
          continue
        }
        set outer [dict get $pins $port]
        set inner_bits [port_bits $master $port]
        if {[llength $outer] != [llength $inner_bits]} {
          puts "FAIL $module/$name: port $port of $master has [llength $inner_bits] bits, [llength $outer] connected"
          exit 1
        }
        foreach bit $outer inner $inner_bits {
          set drivers($module,$bit) [list block $instance $inner]
        }
      }
    } elseif {[regexp {^SDF} $master]} {
      set drivers($module,[lindex [dict get $pins QN] 0]) [list flop $instance]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && ![dict exists $pins Y]} {
      # The clock tree's dummy loads have no output.
      continue
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set drivers($module,[lindex [dict get $pins Y] 0]) [list buffer $instance]
    } elseif {[regexp {^INV} $master]} {
      set drivers($module,[lindex [dict get $pins Y] 0]) [list inverter $instance]
    }
  }
}

foreach module $modules {
  index_module $module
}

# SEQUENTIAL CELLS
# Every flop and latch of the hierarchy under the top, by path.
proc collect_flops {module path} {
  global instances modules flops non_scan
  foreach instance $instances($module) {
    lassign $instance master name
    if {$master in $modules} {
      collect_flops $master "$path$name/"
    } elseif {[regexp {^SDF} $master]} {
      lappend flops "$path$name"
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend non_scan "$path$name"
    }
  }
}
set flops {}
set non_scan {}
collect_flops $top ""

# CHAIN TRACE
# Walks back from scan_out[k] to scan_in[k] of the top, into and out of the
# partition blocks, counting scan flops and inverters on the way.
proc pin_bit {instance pin} {
  set pins [lindex $instance 2]
  if {![dict exists $pins $pin]} {
    return ""
  }
  return [lindex [dict get $pins $pin] 0]
}

proc trace {top chain} {
  global drivers pins_on on_chain
  set module $top
  set path ""
  set stack {}
  set net "scan_out\[$chain\]"
  set length 0
  set inverters 0
  set steps 0

  while 1 {
    if {[incr steps] > 10000000} {
      return [list $length $inverters "loop through $path$net"]
    }
    if {![info exists drivers($module,$net)]} {
      set connected {}
      if {[info exists pins_on($module,$net)]} {
        set connected [join [lrange $pins_on($module,$net) 0 3] ", "]
      }
      return [list $length $inverters "net $path$net has no flop, buffer, inverter or port driving it (on: $connected)"]
    }
    set driver $drivers($module,$net)
    switch [lindex $driver 0] {
      flop {
        set instance [lindex $driver 1]
        set name "$path[lindex $instance 1]"
        if {[info exists on_chain($name)]} {
          return [list $length $inverters "$name is also on chain $on_chain($name)"]
        }
        set on_chain($name) $chain
        incr length
        set net [pin_bit $instance SI]
      }
      buffer {
        set net [pin_bit [lindex $driver 1] A]
      }
      inverter {
        incr inverters
        set net [pin_bit [lindex $driver 1] A]
      }
      assign {
        set net [lindex $driver 1]
      }
      block {
        lassign $driver kind instance inner
        lappend stack [list $module $path $instance]
        set module [lindex $instance 0]
        set path "$path[lindex $instance 1]/"
        set net $inner
      }
      port {
        if {[llength $stack] == 0} {
          if {$net ne "scan_in\[$chain\]"} {
            return [list $length $inverters "chain starts at port $net"]
          }
          return [list $length $inverters ""]
        }
        lassign [lindex $stack end] module path instance
        set stack [lrange $stack 0 end-1]
        regexp {^([^\[]+)} $net -> port
        set inner_bits [port_bits [lindex $instance 0] $port]
        set outer_bits [dict get [lindex $instance 2] $port]
        set net [lindex $outer_bits [lsearch -exact $inner_bits $net]]
      }
    }
    if {$net eq ""} {
      return [list $length $inverters "an unconnected SI or A pin in $path"]
    }
  }
}

set channel [open $output w]
set traced_total 0
set broken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace $top $chain] length inverters problem
  if {$problem eq ""} {
    incr traced_total $length
    puts $channel "chain $chain $length [expr {($length + $inverters) % 2}]"
    puts [format "%-9s chain %2d traced %5d flops %2d inverters" $top $chain $length $inverters]
  } else {
    incr broken
    puts $channel "chain $chain -1 0"
    puts [format "%-9s chain %2d broken after %d flops: %s" $top $chain $length $problem]
  }
}

set off_chain {}
foreach flop $flops {
  if {![info exists on_chain($flop)]} {
    lappend off_chain $flop
  }
}
set structure_ok [expr {$broken == 0 && [llength $off_chain] == 0 && [llength $non_scan] == 0 && $traced_total == [llength $flops]}]
puts [format "%-9s %d scan flops, %d on traced chains, %d off every chain, %d without scan" \
  $top [llength $flops] $traced_total [llength $off_chain] [llength $non_scan]]
foreach flop [lrange [concat $off_chain $non_scan] 0 4] {
  puts "          off chain: $flop"
}
puts $channel "structure $structure_ok"
close $channel
