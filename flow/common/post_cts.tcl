# port budgets now count from the built tree's mean arrival, so the SDC is read again before repair,
# after the estimate: the register nearest the mean is chosen on the parasitics that the session holds
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(LEVEL_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
