# global route of the placed level, to compare congestion between placements
# before any clock tree or repair is built
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route_placed.guide

estimate_parasitics -global_routing
report_worst_slack -max
