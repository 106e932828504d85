# PIN SIDES
# Samples enter on the west edge, the register bus, clock, reset and scan on
# the north edge, and events and tone results leave on the south edge towards
# the capture. The clock sits at the middle of the north edge, where the top's
# trunk passes all four instances alike.
set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set_io_pin_constraint -region left:* -pin_names [get_ports {smp_data[*] smp_ovr[*] smp_valid}]
set_io_pin_constraint -region top:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names [get_ports clk]
set_io_pin_constraint -region top:* -pin_names [get_ports {rst_n sync_start reg_* scan_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {evt_* tone_*}]
