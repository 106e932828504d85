# CLOCK
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/partition.tcl

# The SRAM macros have a typical view only, so they carry twice the usual derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# TEST CONTROL
# Every scan flop takes SI, so their SE pins are held at 1. The scan_en port
# is not held: with the kit's clock gate model, OpenSTA passes no clock
# through a gate whose SE is a constant 1, and every gated register would be
# left untimed. The gates' SE pins are timed from scan_en as an input below,
# for setup and hold like every other input.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]

# INTERFACE BUDGETS
# In shift every port gives the outside 40% of the period, as the top's own
# scan ports do, and keeps the rest for the chain heads and tails inside.
set outside [at_mean_arrival clk]
set shift_budget [expr {0.40 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $shift_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
