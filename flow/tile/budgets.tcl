source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)
source flow/tile/settings_late.tcl
source flow/tile/corners.tcl
source flow/common/port_timing.tcl

# The routed tile in one corner, as its timing view was written: the budgets resolved to their
# reference pins, the clock insertion, and the port paths that the view's read-back is held to.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
file mkdir $out
read_view_libraries $corner
read_db $::env(FLOW_BUILD)/5_2_route.odb

# The SPEF is read before the constraints, so that the budgets' reference pins are picked on
# extracted clock arrival, and again after them, since set_load is timed only from then on.
set view_sdc [copy_without_drivers $::env(FLOW_SDC) $out/prach_tile_$corner.view.sdc [view_derates]]
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_sdc -no_timestamp $out/prach_tile_$corner.budgets.sdc
write_clock_insertion {clk} $out/prach_tile_$corner.budgets.sdc $out/prach_tile_$corner.clock.rpt \
  "Clock insertion of prach_tile at the $corner corner, routed with [file tail $::env(VIEW_SPEF)], in ps"

source flow/tile/port_groups.tcl
write_port_slacks $view_groups $out/prach_tile_$corner.routed.tsv $out/prach_tile_$corner.routed.paths.rpt
