# setup only, since hold is repaired once the clock tree is built
estimate_parasitics -placement
repair_timing -setup -verbose
report_worst_slack -max
report_tns
