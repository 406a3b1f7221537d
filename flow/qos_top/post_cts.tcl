# After the tree: partitions and top registers brought to one clock arrival, then port
# budgets against the built tree, then setup and hold repair

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set ::balance_stage cts
source $::env(FLOW_DESIGN)/clock_balance.tcl
balance_clock

# Port budgets now count from the built tree's mean arrival.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
