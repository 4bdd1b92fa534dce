source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_corner_stage global_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/detail_route.drc.rpt -verbose 1

# FILL
# Fill goes only into the rows that the floorplan kept, the west column and the central channel.
set fill_cells {}
foreach vt {R L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
save_stage detail_route

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}

source [file join [file dirname [info script]] hold_eco.tcl]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/detail_route.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
save_stage detail_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}
report_clock_tree detail_route
report_corner_stage detail_route
