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

# Each data input pin of the model gets the slew limit that it was
# characterized for. The model is read back line by line: a pin or bus group
# opens on its own line, and its direction follows on the next.
set source [open $model]
set text [split [read $source] \n]
close $source
set written {}
set group ""
set limited 0
foreach line $text {
    lappend written $line
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)\s*\{\s*$} $line -> group]} {
        continue
    }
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
set target [open $model w]
puts -nonewline $target [join $written \n]
close $target
puts "views: $limited input pins and buses of $model limited to $max_slew ps"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS) $design.lef]
}
