source [file join [file dirname [info script]] .. top setup.tcl]
set ::clock_tree_built 1
open_corner_stage eco_place
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Only the nets that the change touched have no wires, so the router leaves the rest as routed.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco_route.drc.rpt -verbose 1

# FILL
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
save_stage eco_route

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_route.spef
}
report_clock_tree eco_route
report_corner_stage eco_route
