# STAGE TIMING
# The database is timed with the level's own functional constraints, so the
# scan flops, clock gates, derates and uncertainty are all in. Once the tree
# is built, the clocks propagate and port delays follow its mean arrival.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ODB)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built $::env(TREE)
read_sdc constraints/$::env(LEVEL)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "setup wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, failing endpoints [sta::endpoint_violation_count max]"
puts $report "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps, failing endpoints [sta::endpoint_violation_count min]"
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 -corner slow > $::env(REPORT).paths
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast >> $::env(REPORT).paths
check_setup -verbose > $::env(REPORT).setup
puts [exec cat $::env(REPORT)]
