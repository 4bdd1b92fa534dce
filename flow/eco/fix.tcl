source [file join [file dirname [info script]] .. top setup.tcl]
set ::clock_tree_built 1
open_corner_stage eco_route
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco_route.spef
}
set block [ord::get_db_block]

# START CELLS
# Every cell of release 1.0 keeps its size and place. Repair may buffer any net of a failing path,
# since the change's clock leaves also moved the timing of some start paths.
set added [dict create]
set handle [open $build/eco_place.added.txt]
foreach name [split [read $handle] \n] {
  dict set added $name 1
}
close $handle
set before [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name 1
  if {[dict exists $added $name] || [[$inst getMaster] isBlock]} continue
  dict set statuses $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  $inst setDoNotTouch 1
}

# REPAIR ON EXTRACTED WIRES
# The last misses of the routed change, timed on its own extraction.
report_corner_stage eco_fix.before_repair
set setup_options {}
if {[info exists ::setup_repair_options]} {
  set setup_options $::setup_repair_options
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 10 {*}$setup_options
repair_hold
detailed_placement
global_connect

# Nets on the cells that this repair added are routed again.
set new_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr new_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -congestion_iterations 0 -allow_congestion -congestion_report_file $build/eco_fix.congestion.rpt
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
puts "eco fix added $new_cells cells"
set handle [open $build/eco_fix.added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle

# DETAILED ROUTE AND FILL
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/detail_route.drc.rpt -verbose 1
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
save_stage detail_route

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}
report_clock_tree detail_route
report_corner_stage detail_route
