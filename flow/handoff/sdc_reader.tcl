# HAND-OFF SDC READER
# The plain SDC runs in an interpreter of its own in which only the commands
# that write_sdc emits exist. An unknown command stops the reader with an
# error, so no line is passed over. The result is a dict: input holds, for
# each input port with a minimum input delay, its clock, reference pin ({}
# without one) and delay, hold_exempt the ports that have no hold check, and
# clocks each clock's period and falling edge.
proc read_handoff_sdc {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream

  set reader [interp create -safe]
  foreach command [$reader eval {info commands}] {
    if {$command ne "list"} {
      $reader hide $command
    }
  }
  foreach kind {ports pins clocks cells nets lib_cells} {
    $reader alias get_$kind sdc_reader::objects $kind
  }
  foreach command {
    current_design set_units create_generated_clock set_propagated_clock
    set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups set_clock_sense
    set_output_delay set_driving_cell set_drive set_load set_input_transition
    set_timing_derate set_max_delay set_min_delay set_multicycle_path set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout set_fanout_load set_port_fanout_number
    set_ideal_network set_sense set_data_check set_logic_zero set_logic_one set_logic_dc
    set_wire_load_mode set_wire_load_model set_operating_conditions set_resistance group_path
    set_clock_gating_check set_max_time_borrow set_min_pulse_width
  } {
    $reader alias $command sdc_reader::ignore
  }
  $reader alias create_clock sdc_reader::clock
  $reader alias set_input_delay sdc_reader::input_delay
  $reader alias set_false_path sdc_reader::false_path
  $reader alias set_case_analysis sdc_reader::case_analysis

  set sdc_reader::result [dict create clocks {} input {} hold_exempt {}]
  set code [catch {$reader eval $text} message]
  interp delete $reader
  if {$code} {
    error "$path: $message"
  }
  return $sdc_reader::result
}

namespace eval sdc_reader {
  proc objects {kind args} {
    set names [lindex $args end]
    foreach option [lrange $args 0 end-1] {
      if {$option ni {-quiet -hierarchical -of_objects}} {
        error "get_$kind $option is not read"
      }
    }
    return [list $kind $names]
  }

  # Object arguments are one {kind names} pair or a list of them.
  proc names {kind argument} {
    if {[llength $argument] == 2 && [lindex $argument 0] in {ports pins clocks cells nets lib_cells}} {
      set argument [list $argument]
    }
    set found {}
    foreach item $argument {
      lassign $item type names
      if {$type ne $kind} {
        error "$type where $kind are expected"
      }
      lappend found {*}$names
    }
    return $found
  }

  proc ignore {args} {
  }

  proc clock {args} {
    variable result
    set name ""
    set period ""
    set waveform {}
    set rest [lrange $args 0 end-1]
    while {[llength $rest]} {
      set rest [lassign $rest option value]
      switch -- $option {
        -name {
          set name $value
        }
        -period {
          set period $value
        }
        -waveform {
          set waveform $value
        }
        default {
          error "create_clock $option is not read"
        }
      }
    }
    if {$name eq "" || ![string is double -strict $period]} {
      error "create_clock without a name or period: $args"
    }
    if {![llength $waveform]} {
      set waveform [list 0 [expr {$period / 2.0}]]
    }
    if {[llength $waveform] != 2 || [lindex $waveform 0] != 0} {
      error "create_clock -waveform $waveform is not read"
    }
    dict set result clocks $name [list period $period fall [lindex $waveform 1]]
  }

  proc input_delay {args} {
    variable result
    set delay [lindex $args 0]
    if {![string is double -strict $delay]} {
      error "set_input_delay without a delay figure: $args"
    }
    set clock ""
    set reference ""
    set side both
    set rest [lrange $args 1 end-1]
    while {[llength $rest]} {
      set rest [lassign $rest option]
      switch -- $option {
        -clock {
          set rest [lassign $rest value]
          set clock [names clocks $value]
        }
        -reference_pin {
          set rest [lassign $rest value]
          set reference [names pins $value]
        }
        -min {
          set side min
        }
        -max {
          set side max
        }
        -rise - -fall - -add_delay {
        }
        default {
          error "set_input_delay $option is not read"
        }
      }
    }
    if {$side eq "max"} {
      return
    }
    foreach port [names ports [lindex $args end]] {
      dict set result input $port $clock [list reference $reference delay $delay]
    }
  }

  # A port held at a constant in the mode (scan_en, scan_mode) has no hold
  # check in it either.
  proc case_analysis {value objects} {
    variable result
    if {[llength $objects] == 2 && [lindex $objects 0] ne "ports"} {
      return
    }
    foreach port [names ports $objects] {
      dict set result hold_exempt $port 1
    }
  }

  proc false_path {args} {
    variable result
    if {"-hold" ni $args || "-setup" in $args} {
      return
    }
    set index [lsearch -exact $args -from]
    if {$index < 0} {
      return
    }
    set from [lindex $args $index+1]
    if {[llength $from] == 2 && [lindex $from 0] ne "ports"} {
      return
    }
    foreach port [names ports $from] {
      dict set result hold_exempt $port 1
    }
  }
}
