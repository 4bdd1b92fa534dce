source [file join [file dirname [info script]] setup.tcl]
source flow/common/port_timing.tcl

# Setup and hold of the routed top under one SDC, the project's or the resolved copy, for the
# comparison of the two. SDC_CORNER is SS or FF for a session of that corner alone, or both for
# one session that holds the two, as the resolved copy was written in.
set tag $::env(SDC_CORNER)
if {$tag eq "both"} {
  read_corner_views
  set scenes {slow SS fast FF}
} else {
  set corner [dict get {SS slow TT typical FF fast} $tag]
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
  set scenes [list "" $tag]
}
read_db $build/detail_route.odb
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

source flow/top/port_groups.tcl
foreach {scene tag} $scenes {
  set table [string map [list CORNER $tag] $::env(SDC_SLACK)]
  write_slack_line $table [list prach_top $::env(SDC_MODE) $tag $::env(SDC_KIND)] $scene
  write_port_slacks $view_groups [file rootname $table].ports.tsv "" $scene
}
