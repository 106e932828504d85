source constraints/capture_func.sdc

# The flow reads the functional constraints with scan_en free, because
# repair_design skips a net under case analysis and would leave the scan
# enable tree unbuffered (several pF on the partition pin). Sign-off holds
# scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Each sign-off mode holds scan_en constant, so its paths are timed in none.
# Here it gets a fifth of the period, so that repair buffers it without
# chasing the early clocks of the clock gates' enables.
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports scan_en]
