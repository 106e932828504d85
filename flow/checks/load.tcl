source flow/checks/libraries.tcl

# SETTINGS
# The top is loaded flat, with the partitions' netlists and parasitics under
# their instances. A partition is loaded alone.
foreach name {LEVEL MODE CORNER ESTIMATE_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set estimate [expr {$::env(ESTIMATE_PARASITICS) ne "0"}]
set sdc constraints/${level}_$mode.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc $::env(SDC_FILE)
}
set failures {}
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

if {$level eq "pangolin"} {
  set instances {
    pangolin {}
    analyzer {u_analyzer_0 u_analyzer_1 u_analyzer_2 u_analyzer_3}
    capture {u_capture}
  }
  set library_levels {analyzer capture}
} else {
  set instances [list $level {}]
  set library_levels [list $level]
}
foreach name [dict keys $instances] {
  if {![info exists ::env(NETLIST_$name)] || ![info exists ::env(SPEF_$name)]} {
    puts "FAIL NETLIST_$name or SPEF_$name is not set"
    exit 1
  }
}
set missing {}
foreach file [list $sdc {*}[lmap name [dict keys $instances] {set ::env(NETLIST_$name)}]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL $mode $corner: missing [join $missing {, }]"
  exit 1
}

# LIBERTY
# Each corner is timed in a session of its own. With all three corners
# loaded in one session, OpenSTA warns that the XOR and XNOR arcs of the
# kit's FF cells find no match in the SS cells (warning 1111).
foreach file [corner_libraries $library_levels $corner] {
  read_liberty $file
}

# NETLIST
foreach name [dict keys $instances] {
  read_verilog $::env(NETLIST_$name)
}
link_design -no_black_boxes $level
dict for {name paths} $instances {
  foreach path $paths {
    set cell [get_cells -quiet $path]
    if {![llength $cell] || [get_property $cell ref_name] ne $name} {
      puts "FAIL $mode $corner: no instance $path of $name in $level"
      exit 1
    }
  }
}

# PARASITICS
# ASAP7 has a single RC set, so one SPEF serves every corner. A partition's
# SPEF is read once for each of its instances in the top. Any message while
# reading means that the SPEF and the netlist differ.
set sources {}
dict for {name paths} $instances {
  set spef $::env(SPEF_$name)
  if {![llength $paths]} {
    set paths [list $level]
  }
  foreach path $paths {
    if {![file readable $spef]} {
      if {!$estimate} {
        lappend failures "no SPEF for $path at $spef"
      }
      lappend sources "$path none"
      continue
    }
    set options [expr {$path eq $level ? {} : [list -path $path]}]
    sta::redirect_string_begin
    set code [catch {read_spef {*}$options $spef} result]
    set messages [split [string trim [sta::redirect_string_end]] \n]
    if {$code} {
      lappend messages $result
    }
    if {[llength $messages]} {
      lappend failures "[llength $messages] messages reading $spef for $path, first: [lindex $messages 0]"
    }
    lappend sources "$path [file tail $spef]"
  }
}

# CONSTRAINTS
# The partitions' own constraints give the typical-only SRAM views twice the
# usual derate. The top's constraints leave that to them, so the flat design
# gets it here.
# The 1.0 GHz revision reads the functional constraints at its own period.
if {[info exists ::env(ECO_PERIOD)] && $::env(ECO_PERIOD) ne ""} {
  set eco_period $::env(ECO_PERIOD)
}

# PORT BUDGET REFERENCE
# The block's port budgets count from the mean clock arrival at the top's own
# registers, which is what the top's sign-off measures with the partitions as
# macros. Loaded flat, the registers inside the partitions would enter the
# mean too (12 ps earlier at FF in r19), so the top's constraints ask this
# proc for the reference instead. It takes the register nearest that mean at
# every corner, by the rule of at_mean_arrival.
proc port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set top {}
  dict for {pin corners} $pins {
    set owner [lindex [split [sta::get_full_name $pin] /] 0]
    if {![string match u_analyzer_* $owner] && $owner ne "u_capture"} {
      dict set top $pin $corners
    }
  }
  if {![dict size $top]} {
    error "port_reference: $name reaches no register of the top"
  }
  set times {}
  dict for {pin corners} $top {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $top {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner time} $means {
    puts [format "port reference %s %s: mean of %d top registers %.1f ps, %s at %.1f ps off" \
      $name $corner [dict size $top] [sta::time_sta_ui $time] $label [sta::time_sta_ui $off]]
  }
  return [list -clock $name -reference_pin $pin]
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$level eq "pangolin"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
}
