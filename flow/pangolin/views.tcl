# PARTITION DATABASE
# Only the libraries of the one corner in CORNERS are loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so
# the stage's constraints are read again without the clock ports' drivers.
set source [open $::env(STAGE_SDC)]
set lines [split [read $source] \n]
close $source
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> ports]} {
        lappend clock_ports {*}$ports
    }
}
# The data inputs' drivers go too: the model is characterized over a range
# of input slews instead (INPUT SLEWS below).
set kept {}
foreach line $lines {
    if {![regexp {^set_driving_cell } $line]} { lappend kept $line }
}
set view_sdc [file join $::env(VIEWS) ${design}_$corner.sdc]
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target
read_sdc $view_sdc

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(TREE)} {
    set_propagated_clock [all_clocks]
}

# INPUT SLEWS
# The model's setup and hold values are scalars, taken at one input slew. In
# r20 that was the slew of the constraints' BUFx2 driving cell on the pin's
# short net inside the block, while the top drove its partitions' input pins
# at up to 608 ps at SS (median 70 ps):
# flat timing found scan_in[8] into analyzer 2's first chain flop 23.0 ps
# short at SS, where the top's session saw the same path pass, since the
# hold buffer behind that pin took 255 ps at 104 ps of input slew. So setup
# is now taken at the largest slew that the model allows at a data pin
# (VIEW_MAX_SLEW, written into each data pin as max_transition, so that the
# top's repair and sign-off keep it), and hold at the smallest (VIEW_MIN_SLEW):
# both then hold for any slew between.
set max_slew $::env(VIEW_MAX_SLEW)
set min_slew $::env(VIEW_MIN_SLEW)
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set_input_transition -max $max_slew $data_inputs
set_input_transition -min $min_slew $data_inputs

# VIEWS
# The model carries the partition's own insertion delay, never a source
# latency from its constraints.
set_clock_latency -source 0 [all_clocks]
set model [file join $::env(VIEWS) ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# OCV DERATES
# write_timing_model leaves set_timing_derate out: a capture model written
# with every derate at 1.0 had the same values to the last digit as one
# written with the constraints' 0.95 and 1.05 (r21). Timed flat, a path into
# a partition pin has its data path inside the partition late-derated and the
# capturing register's clock path inside it early-derated (for hold the other
# way round), none of it common with the launching register's clock, while
# the top times the model's scalar setup and hold values underated: the
# model's setup at the capture's scan_in[2] was 13.7 ps short at SS. So the
# difference that the derates make to each data input's worst slack is added
# to the pin's setup and hold values, per data transition. The slacks are
# taken with each input's delay counted from its clock's ideal edge, so that
# no clock path inside the partition launches the data and none is common,
# as at the top; the model is written before, from the level's own
# constraints.
set input_clock {}
foreach line $lines {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\] .*\[get_ports (?:\{([^\}]+)\}|([^\]\s]+))\]\s*$} $line -> clock braced bare]} {
        dict set input_clock "$braced$bare" $clock
    }
}
set timed {}
foreach port $data_inputs {
    set name [get_full_name $port]
    if {[dict exists $input_clock $name]} {
        unset_input_delay $port
        set_input_delay 0 -clock [get_clocks [dict get $input_clock $name]] $port
        lappend timed $port
    }
}
if {![llength $timed]} {
    error "views: no data input with an input delay in $view_sdc"
}
proc port_slacks {ports} {
    set slacks {}
    foreach port $ports {
        set row {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set value [get_property $port $property]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                set value ""
            }
            lappend row $value
        }
        dict set slacks [get_full_name $port] $row
    }
    return $slacks
}
set derated [port_slacks $timed]
unset_timing_derate
set nominal [port_slacks $timed]
# Per pin: setup rise, setup fall, hold rise, hold fall, in ps, never below 0.
set derate_delta {}
set largest {0 ""}
dict for {name row} $derated {
    set deltas {}
    foreach d $row n [dict get $nominal $name] {
        if {$d eq "" || $n eq ""} {
            lappend deltas 0.0
        } else {
            set delta [expr {max(0.0, $n - $d)}]
            lappend deltas $delta
            if {$delta > [lindex $largest 0]} { set largest [list $delta $name] }
        }
    }
    dict set derate_delta $name $deltas
}
puts "views: derates fold into [dict size $derate_delta] data inputs, largest [format %.1f [lindex $largest 0]] ps at [lindex $largest 1]"
if {[lindex $largest 0] <= 0.0} {
    error "views: the derates change no input's slack in $view_sdc"
}

# Each data input pin of the model gets the slew limit that it was
# characterized for. The model is read back line by line: a pin or bus group
# opens on its own line, and its direction follows on the next.
set source [open $model]
set text [split [read $source] \n]
close $source
# The derates' share is added to each value of a pin's setup_rising and
# hold_rising groups, rise_constraint and fall_constraint alike.
set written {}
set group ""
set pin ""
set check ""
set transition ""
set limited 0
set folded 0
set expected 0
foreach line $text {
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)\s*\{\s*$} $line -> group]} {
        set pin $group
        set check ""
        lappend written $line
        continue
    }
    if {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
        set check $kind
    } elseif {[regexp {^\s*timing_type : } $line] || [regexp {^\s*timing\(\)} $line]} {
        set check ""
    }
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
        if {$check ne "" && [dict exists $derate_delta $pin]} { incr expected }
    } elseif {$check ne "" && $transition ne "" && [dict exists $derate_delta $pin] \
              && [regexp {^(\s*)values\("([^"]*)"\);\s*$} $line -> indent values]} {
        set index [expr {($check eq "setup" ? 0 : 2) + ($transition eq "rise" ? 0 : 1)}]
        set delta [lindex [dict get $derate_delta $pin] $index]
        set shifted {}
        foreach value [split $values ,] {
            lappend shifted [format %.5f [expr {[string trim $value] + $delta}]]
        }
        set line "${indent}values(\"[join $shifted {, }]\");"
        set transition ""
        incr folded
    }
    lappend written $line
    if {[regexp {^(\s*)direction : input;\s*$} $line -> indent] && $group ne ""} {
        if {[regsub {\[[0-9]+\]$} $group {}] ni $clock_ports} {
            lappend written "${indent}max_transition : [format %.4f $max_slew];"
            incr limited
        }
    }
    set group ""
}
if {!$limited} {
    error "views: no data input pin found in $model"
}
if {!$folded || $folded != $expected} {
    error "views: $folded of $expected setup and hold tables of $model took their derates"
}
puts "views: $folded setup and hold values of $model carry their derates"
set target [open $model w]
puts -nonewline $target [join $written \n]
close $target
puts "views: $limited input pins and buses of $model limited to $max_slew ps"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS) $design.lef]
}
