source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ODB)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
source flow/common/set_rc.tcl
estimate_parasitics -placement
proc stats {name pins} {
  set v {}
  foreach p $pins { lappend v [get_property $p arrival_max_rise] }
  if {![llength $v]} return
  set v [lsort -real $v]
  puts [format "%-60s n=%5d min %6.1f mean %6.1f max %6.1f" $name [llength $v] [lindex $v 0] [expr {[tcl::mathop::+ {*}$v]/[llength $v]}] [lindex $v end]]
}
set gated {}
foreach icg [get_cells -hier -filter "ref_name =~ ICG*"] {
  set pins {}
  set inst [[ord::get_db_block] findInst [get_full_name $icg]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $icg]]] }
  if {$inst eq "NULL"} { puts "no inst [get_full_name $icg]"; continue }
  set front [list [[$inst findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach n $front {
      if {$n eq "NULL"} continue
      foreach it [$n getITerms] {
        if {![$it isInputSignal]} continue
        set i [$it getInst]
        set m [[$i getMaster] getName]
        if {[string match BUF* $m] || [string match INV* $m] || [string match HB* $m]} {
          foreach o [$i getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {lappend next [$o getNet]} }
        } else {
          set p [get_pins "[$i getName]/[[$it getMTerm] getName]"]
          lappend pins $p; dict set gated [get_full_name $p] 1
        }
      }
    }
    set front $next
  }
  stats "[get_full_name $icg] ICG.CLK" [get_pins [get_full_name $icg]/CLK]
  stats "  below [get_full_name $icg]" $pins
}
set free {}
foreach p [all_registers -clock_pins] { if {![dict exists $gated [get_full_name $p]]} {lappend free $p} }
stats "free registers" $free
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      stats "macro [$inst getName]/[[$iterm getMTerm] getName]" [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
