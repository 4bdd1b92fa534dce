source [file join [file dirname [info script]] setup.tcl]
source flow/common/port_timing.tcl

# The project's SDC of one mode, read on the routed top with its clock tree and both corners,
# written back with every budget resolved to a number and a reference pin.
read_corner_views
read_db $build/detail_route.odb
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF)
}

# The driver's library is taken out, so that the file serves a session of either corner.
if {![write_sdc_any_corner $::env(SDC_OUT)]} {
  error "$::env(SDC_OUT) has no set_driving_cell, so the project's drivers are lost"
}
