source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)
source flow/tile/settings_late.tcl
source flow/tile/corners.tcl
source flow/common/port_timing.tcl

# Setup and hold of the routed tile under one SDC, the project's or the resolved copy, for the
# comparison of the two. SDC_CORNER is SS or FF for a session of that corner alone, or both for
# one session that holds the two, as the resolved copy was written in.
set tag $::env(SDC_CORNER)
if {$tag eq "both"} {
  read_corner_libraries
  set scenes {slow SS fast FF}
} else {
  read_view_libraries [dict get {SS slow TT typical FF fast} $tag]
  set scenes [list "" $tag]
}
read_db $::env(SDC_ODB)
source $platform/setRC.tcl

proc read_parasitics {} {
  global scenes
  foreach {scene tag} $scenes {
    if {$scene eq ""} {
      read_spef $::env(SDC_SPEF)
    } else {
      read_spef -corner $scene $::env(SDC_SPEF)
    }
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

source flow/tile/port_groups.tcl
foreach {scene tag} $scenes {
  set table [string map [list CORNER $tag] $::env(SDC_SLACK)]
  write_slack_line $table [list prach_tile $::env(SDC_MODE) $tag $::env(SDC_KIND)] $scene
  write_port_slacks $view_groups [file rootname $table].ports.tsv "" $scene
}
