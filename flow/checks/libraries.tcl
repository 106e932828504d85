# KIT WARNINGS
# The kit's own suppression file is written for OpenROAD. Plain OpenSTA
# names the command differently.
if {[info commands suppress_message] ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
} else {
  suppress_msg 1212
}

# LIBERTY BY CORNER
# The lists are printed by the flow from each level's settings, so they follow
# any change of threshold sets or SRAMs. The flow keeps no typical list, so
# the typical corner is built as the partitions' views build it: the TT sets
# of the flow's thresholds, the SLVT set and the SRAM views.
proc flow_settings {level names} {
  set config flow/$level/config.mk
  if {![file readable $config]} {
    error "no settings at $config"
  }
  set output [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config \
    {*}[lmap name $names {string cat print- $name}] 2>@1]
  set settings {}
  foreach line [split $output \n] {
    if {![regexp {^(\w+): ?(.*)$} $line -> name value]} {
      error "unexpected line from the flow's settings: $line"
    }
    dict set settings $name [string trim $value]
  }
  foreach name $names {
    if {![dict exists $settings $name]} {
      error "the flow printed no $name for $level"
    }
  }
  return $settings
}

proc corner_libraries {levels corner} {
  set files {}
  foreach level $levels {
    set settings [flow_settings $level {SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES TC_NLDM_LIB_FILES_T ADDITIONAL_LIBS}]
    switch $corner {
      slow {
        lappend files {*}[dict get $settings SLOW_LIB_FILES]
      }
      fast {
        lappend files {*}[dict get $settings FAST_LIB_FILES]
      }
      typical {
        lappend files {*}[dict get $settings TC_NLDM_LIB_FILES]
        lappend files {*}[string map {PLACEHOLDER SL} [dict get $settings TC_NLDM_LIB_FILES_T]]
        lappend files {*}[dict get $settings ADDITIONAL_LIBS]
      }
      default {
        error "unknown corner $corner"
      }
    }
  }
  set files [lsort -unique $files]
  foreach file $files {
    if {![file readable $file]} {
      error "Liberty file $file is not readable"
    }
  }
  if {![llength $files]} {
    error "no Liberty files for $corner"
  }
  return $files
}
