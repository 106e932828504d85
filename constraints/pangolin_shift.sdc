set_units -time ps -capacitance fF

# CLOCKS
set shift_period 5000

create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# The tester drives both clocks from one source, and the integration allows
# their rising edges 20 ps apart at the pins, so paths between them carry
# those 20 ps more for setup and for hold.
set pin_skew 20
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup [expr {0.03 * $shift_period + $pin_skew}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup [expr {0.03 * $shift_period + $pin_skew}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold [expr {8 + $pin_skew}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold [expr {8 + $pin_skew}]

# MODE
# Scan shift: every scan flop takes its scan input, every clock gate is open
# and the reset pins reach the registers directly.
set_case_analysis 1 [get_ports scan_mode]

# The scan flops' SE pins are held at 1. The scan_en port is not held: with
# the kit's clock gate model, OpenSTA passes no clock through a gate whose SE
# is a constant 1, and every gated register would be left untimed. The
# gates' SE pins are timed from scan_en as a clk input below, for setup and
# hold like every other input. The top's chains are stitched after global
# placement, so its synthesized netlist has no SE pin to hold.
set scan_enables [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

# DERATES
# Every instance at this level has a view per corner, so none takes the 10%
# derate of a typical-only view. The SRAMs take theirs in the partitions' own
# constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
# They count from the top's own registers, which are all that this level's
# session times with the partitions as macros. A flat session of the whole
# block names the same reference through its own port_reference proc.
if {[info commands port_reference] ne ""} {
    set clk_outside [port_reference clk]
    set aclk_outside [port_reference aclk]
} else {
    set clk_outside [at_mean_arrival clk]
    set aclk_outside [at_mean_arrival aclk]
}
set budget [expr {0.40 * $shift_period}]

# CORE CLOCK PORTS
# Every port but the AXI ones and chain 23 is on clk, scan_en included. The
# resets are bounded below and scan_mode is held, so neither takes a budget.
set apart [concat [get_ports {rst_n aresetn scan_mode}] [get_ports s_axi_*] [get_ports {scan_in[23] scan_out[23]}]]
set clk_inputs [all_inputs -no_clocks]
set clk_outputs [all_outputs]
foreach port $apart {
    set clk_inputs [lsearch -all -inline -not -exact $clk_inputs $port]
    set clk_outputs [lsearch -all -inline -not -exact $clk_outputs $port]
}
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# AXI CLOCK PORTS
set aclk_inputs [get_ports -filter "direction == input" {s_axi_* scan_in[23]}]
set aclk_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[23]}]
set_input_delay {*}$aclk_outside -max $budget $aclk_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_inputs
set_output_delay {*}$aclk_outside -max $budget $aclk_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_outputs

# RESETS
# rst_n and aresetn are asserted asynchronously at the pins, and in this mode
# they also reach the registers through the test bypass of the synchronizers.
# They get no port budget and no hold check, and each path from the pin is
# bounded to one shift period with the tree left out.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports aresetn] $shift_period
set_false_path -hold -from [get_ports aresetn]
