source [file join [file dirname [info script]] setup.tcl]
source flow/common/port_timing.tcl

# Each corner's view is written in a session that holds that corner alone; with several
# loaded, every view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set out $::env(VIEW_OUT)
file mkdir $out

# LIBRARIES OF ONE CORNER
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_views/prach_tile.lef
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
}
read_liberty $tile_views/prach_tile_$corner.lib
read_db $build/detail_route.odb

# CONSTRAINTS WITHOUT DRIVERS
# The SPEF is read before the constraints, so that the budgets' reference pins are picked on
# extracted clock arrival, and again after them, since set_load is timed only from then on.
set view_sdc [copy_without_drivers $::env(FLOW_SDC) $out/prach_top_$corner.view.sdc [view_derates]]
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# CLOCK INSERTION AND BUDGETS
write_sdc -no_timestamp $out/prach_top_$corner.budgets.sdc
write_clock_insertion {clk ring_clk} $out/prach_top_$corner.budgets.sdc $out/prach_top_$corner.clock.rpt \
  "Clock insertion of prach_top at the $corner corner, routed with [file tail $::env(VIEW_SPEF)], in ps"

# PORT PATHS OF THE ROUTED TOP
source flow/top/port_groups.tcl
write_port_slacks $view_groups $out/prach_top_$corner.routed.tsv $out/prach_top_$corner.routed.paths.rpt

# The view comes from the session with derates only.
if {[view_derates] eq "on"} {
  write_timing_model -library_name prach_top_$corner $out/prach_top_$corner.lib
}
