source [file join [file dirname [info script]] setup.tcl]
open_corner_stage place
set block [ord::get_db_block]

# CLOCK TREE
# Each tile's clk pin is a sink that carries the insertion delay of the tile's timing view, so the
# top's registers are balanced against the tiles' registers and not against their pins.
clock_tree_synthesis -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40
source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival, which the SDC reads once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts.pre_repair

# TIMING REPAIR
repair_timing -setup -setup_margin 10
set before [llength [$block getInsts]]
repair_hold
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
repair_timing -setup -setup_margin 10

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_tree cts
report_corner_stage cts
save_stage cts
