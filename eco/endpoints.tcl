source flow/checks/libraries.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
sta::set_thread_count $::env(THREADS)
foreach file [list $::env(NETLIST) $::env(SPEF)] {
  if {![file readable $file]} {
    puts "FAIL $level: no $file"
    exit 1
  }
}
if {[info exists ::env(ECO_PERIOD)] && $::env(ECO_PERIOD) ne ""} {
  set eco_period $::env(ECO_PERIOD)
}

# LIBERTY
# The top sees each partition through its timing model of the corner.
set libraries [corner_libraries [expr {$level eq "pangolin" ? {analyzer capture} : [list $level]}] $corner]
if {$level eq "pangolin"} {
  foreach folder $::env(VIEWS) {
    set views [glob -nocomplain $folder/*_$corner.lib]
    if {![llength $views]} {
      puts "FAIL $level: no $corner view in $folder"
      exit 1
    }
    lappend libraries {*}$views
  }
}
foreach file $libraries {
  read_liberty $file
}

# DESIGN
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# TOUCHED ENDPOINTS
# An endpoint is touched when a changed instance, or the driver of a net
# into one, lies in its fan-in. Where the partitions' views changed too, so
# does every path through them.
set sources {}
if {[info exists ::env(CHANGED)] && $::env(CHANGED) ne ""} {
  set stream [open $::env(CHANGED)]
  set names {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^instance (\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend sources $pin
        continue
      }
      if {[$pin net] eq "NULL"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      lappend sources {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      lappend sources {*}[get_ports -quiet -of_objects $net -filter "direction == input"]
    }
  }
  puts "endpoints: [llength $names] changed instances named"
}
if {[info exists ::env(MACROS_CHANGED)] && $::env(MACROS_CHANGED)} {
  foreach cell [get_cells -quiet -filter "ref_name == analyzer || ref_name == capture"] {
    lappend sources {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
# The fan-out is walked through combinational cells up to registers,
# macros and output ports.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set touched [dict create]
set seen [dict create]
set front $sources
while {[llength $front]} {
  set next {}
  foreach pin $front {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {![llength $net]} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      dict set touched [get_full_name $port] 1
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set reference [get_property $cell ref_name]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[string match fake* $reference] || $reference in {analyzer capture}} {
        dict set touched [get_full_name $load] 1
      } elseif {[dict exists $registers [get_full_name $cell]]} {
        # A new clock arrival moves the register's own checks and its launches.
        if {[get_property $load is_clock]} {
          foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            dict set touched [get_full_name $pin] 1
          }
          lappend next {*}$outputs
        } else {
          dict set touched [get_full_name $load] 1
        }
      } else {
        lappend next {*}$outputs
      }
    }
  }
  set front $next
}

# SLACK BY ENDPOINT
set stream [open $out w]
set count 0
set endpoints [concat [all_registers -data_pins] [all_outputs]]
if {$level eq "pangolin"} {
  foreach cell [get_cells -quiet -filter "ref_name == analyzer || ref_name == capture"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      lappend endpoints $pin
      if {[info exists ::env(MACROS_CHANGED)] && $::env(MACROS_CHANGED)} {
        dict set touched [get_full_name $pin] 1
      }
    }
  }
}
foreach pin $endpoints {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $stream [format "%s\t%s\t%s\t%d" $name $setup $hold [dict exists $touched $name]]
  incr count
}
close $stream
puts "endpoints: $count written to $out, [dict size $touched] touched"
