source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_corner_stage cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
# Over the tiles only M7 is free, and the west column and the central channel carry the rest.
# The stage stops on overflow, since detailed routing would not close it.
set_global_routing_layer_adjustment M2-M7 0.1
global_route -congestion_iterations 100 -congestion_report_file $build/global_route.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# The port budgets count from the registers' mean arrival, so the SDC is read again once the routed
# wires are estimated, as sign-off reads it after extraction.
estimate_parasitics -global_routing
read_constraints
read_tool_settings
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_stage global_route.before_repair
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_hold
# Slew and load repair comes after the hold cells are barred again, so that it buffers with
# real buffers and not with delay cells. Its buffers move some hold ends, which a second hold
# repair mends.
repair_design -slew_margin 10 -cap_margin 10
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route.congestion_repair.rpt
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_clock_tree global_route
report_corner_stage global_route
save_stage global_route
