source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)
source flow/tile/settings_late.tcl
source flow/tile/corners.tcl
set ::clock_tree_built 1
open_corner_stage 4_1_cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The stage stops on overflow, since detailed routing would not close it.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# The port budgets count from the registers' mean arrival, so the SDC is read again once the routed
# wires are estimated, as sign-off reads it after extraction.
estimate_parasitics -global_routing
read_constraints
read_tool_settings
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_stage 5_1_grt.before_repair none
output_hold_on_early_reference
global_route -start_incremental
# Setup keeps the tree stage's margin on routed wires, since the gated branches move there (the twiddle
# registers' branch ended 45 ps after the products' branches).
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin
# The scan_en tree is repaired on routed wires too, with a margin, since hold cells load its far ends.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_hold $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::dont_use_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion_repair.rpt
check_placement -verbose
check_supplies

# No antenna repair: the ASAP7 technology LEF holds no antenna rules.

# CONSTRAINTS FOR THE REPORTS
estimate_parasitics -global_routing
read_constraints
read_tool_settings
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_stage 5_1_grt none
report_sram_skew 5_1_grt
save_stage 5_1_grt
