source constraints/pangolin_func.sdc

# The flow reads the functional constraints with the test pins free, because
# buffer_ports and repair_design skip a net under case analysis and would
# leave the scan_en and scan_mode trees unbuffered. Sign-off holds both pins
# in each of its modes.
unset_case_analysis [get_ports {scan_en scan_mode}]
