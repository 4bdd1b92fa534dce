source [file join [file dirname [info script]] setup.tcl]
open_stage scan_swap
set block [ord::get_db_block]

# BANDS OF THE WEST COLUMN
# The spectrum input, scheduler and root generator feed tile 0 from the north band. The
# detector's search side and the report queue take tile 7's sum in the south band. The ring
# interface and reset synchronizers sit between them, level with the central
# channel, where tile 0 and tile 7 have their ports.
set halo 2.0
set column_edge 1e9
set channel_low 0
set channel_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prach_tile"} continue
  set box [$inst getBBox]
  set column_edge [expr {min($column_edge, [ord::dbu_to_microns [$box xMin]] - $halo)}]
  if {[$inst getOrient] eq "R180"} {
    set channel_low [expr {max($channel_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set channel_high [expr {min($channel_high, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set middle [expr {($channel_low + $channel_high) / 2}]

set band_patterns {
  north {u_scheduler.* u_config.* u_detector.u_root*}
  ring  {u_ring_* u_rx_fifo.* u_tx_fifo.* u_*reset_sync.*}
  south {u_detector.* u_report_queue.*}
}
set members [dict create north {} ring {} south {}]
set areas [dict create north 0.0 ring 0.0 south 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  foreach {band patterns} $band_patterns {
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      dict lappend members $band $inst
      dict set areas $band [expr {[dict get $areas $band] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      break
    }
  }
}

# The placer keeps cells of no band out of the bands, so a strip along the west edge stays
# free for the port buffers and the few gates between units. The ring band is as tall as its
# cells need at half density, and at least the 24 um between the two tiles' port groups. The
# rest of the column is shared between the north and south bands by their cell area, so both
# fill alike; the ring band then sits where they meet, beside the central channel.
set free_strip 4.0
set band_left [expr {$core_left + $free_strip}]
set band_width [expr {$column_edge - $band_left}]
set ring_height [expr {max(24.0, [dict get $areas ring] / ($band_width * 0.5))}]
set shared [expr {$core_high - $core_low - $ring_height}]
set south_share [expr {[dict get $areas south] / ([dict get $areas south] + [dict get $areas north])}]
set ring_low [expr {$core_low + $shared * $south_share}]
set ring_high [expr {$ring_low + $ring_height}]
set boxes [dict create \
  north [list $band_left $ring_high $column_edge $core_high] \
  ring  [list $band_left $ring_low $column_edge $ring_high] \
  south [list $band_left $core_low $column_edge $ring_low]]

dict for {band box} $boxes {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $band]
  foreach inst [dict get $members $band] {
    $group addInst $inst
  }
  puts [format "band %s: %d cells, %.0f um2, y %.1f to %.1f um" $band \
    [llength [dict get $members $band]] [dict get $areas $band] [lindex $box 1] [lindex $box 3]]
}

# CENTRAL CHANNEL
# The channel between the rows is kept for the clock spine and the scan_en tree. A soft
# blockage keeps the placer's logic out and still lets buffers in.
set die [$block getDieArea]
set spine [odb::dbBlockage_create $block [ord::microns_to_dbu $column_edge] \
  [ord::microns_to_dbu $channel_low] [$die xMax] [ord::microns_to_dbu $channel_high]]
$spine setSoft

source [file join [file dirname [info script]] scan_enable.tcl]

# GLOBAL PLACEMENT
# A first placement by wire length gives the flops their places for the scan chains; the
# ports get their buffers once the chains are stitched, and placement then goes on for timing.
global_placement -density 0.62
source [file join [file dirname [info script]] scan_stitch.tcl]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_placement -incremental -timing_driven -density 0.62

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 > $build/place_before_repair.rpt
report_worst_slack -max >> $build/place_before_repair.rpt
report_tns >> $build/place_before_repair.rpt
repair_timing -setup
detailed_placement
check_placement
source [file join [file dirname [info script]] report_ready.tcl]

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
report_wns > $build/place_summary.rpt
report_tns >> $build/place_summary.rpt
report_worst_slack -max >> $build/place_summary.rpt
report_worst_slack -min >> $build/place_summary.rpt
report_design_area >> $build/place_summary.rpt
check_setup -unconstrained_endpoints > $build/place_unconstrained.rpt

check_supplies
save_stage place
