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
set kept {}
foreach line $lines {
    set clock_driver 0
    if {[regexp {^set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> ports]} {
        foreach port $ports {
            if {$port in $clock_ports} { set clock_driver 1 }
        }
    }
    if {!$clock_driver} { lappend kept $line }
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

# VIEWS
# The model carries the partition's own insertion delay, never a source
# latency from its constraints.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design \
    [file join $::env(VIEWS) ${design}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS) $design.lef]
}
