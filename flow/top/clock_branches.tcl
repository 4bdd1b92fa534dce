source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_corner_views
read_db $build/detail_route.odb
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}

# BRANCHES
# The tiles' clk pins one by one, and the top's registers by the branch of the tree that clocks them:
# the root list's three gated sets and staging entries, then each unit.
set branches {
  {root list copies}     {u_config.g_copy*}
  {committed list}       {u_config.commit_*}
  {staging entries}      {u_config.g_stage_*}
  {configuration, other} {u_config.*}
  {noise count}          {u_detector.u_search.count_factor*}
  {preamble store}       {u_detector.u_search.u_store.*}
  {leakage limits}       {u_detector.u_search.u_*_limit.*}
  {search, other}        {u_detector.u_search.*}
  {window generator}     {u_detector.u_window_gen.*}
  {root parameters}      {u_detector.u_root_params.*}
  {root generator}       {u_detector.u_root_gen.*}
  {detector, other}      {u_detector.*}
  {scheduler}            {u_scheduler.*}
  {report queue}         {u_report_queue.*}
  {ring, core side}      {u_ring_node.* u_ring_send.* u_ring_return.* u_rx_fifo.* u_tx_fifo.* u_*reset_sync.*}
}

set handle [open $build/clock_branches.rpt w]
puts $handle "Clock arrival of prach_top by branch, routed and extracted by the router, in ps"
foreach corner $corners {
  puts $handle ""
  puts $handle [format "%-5s %-24s %6s %8s %8s %8s %7s" corner branch pins earliest mean latest spread]
  foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == prach_tile"] {get_full_name $cell}]] {
    set time [clock_arrival [get_pins $cell/clk] $corner clk]
    puts $handle [format "%-5s %-24s %6d %8.1f %8.1f %8.1f %7.1f" $corner "$cell clk" 1 $time $time $time 0.0]
  }
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set name [get_full_name $cell]
    set found other
    foreach {branch patterns} $branches {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set found $branch
          break
        }
      }
      if {$found ne "other"} break
    }
    dict lappend groups $found [clock_arrival $pin $corner clk]
  }
  set everything {}
  foreach branch [concat [dict keys $branches] other] {
    if {![dict exists $groups $branch]} continue
    set times [dict get $groups $branch]
    lappend everything {*}$times
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%-5s %-24s %6d %8.1f %8.1f %8.1f %7.1f" $corner $branch [llength $times] $low $mean $high [expr {$high - $low}]]
  }
  set low [tcl::mathfunc::min {*}$everything]
  set high [tcl::mathfunc::max {*}$everything]
  set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
  puts $handle [format "%-5s %-24s %6d %8.1f %8.1f %8.1f %7.1f" $corner "all top registers" [llength $everything] $low $mean $high [expr {$high - $low}]]
}
close $handle
