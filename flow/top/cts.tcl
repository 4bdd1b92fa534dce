source [file join [file dirname [info script]] setup.tcl]
open_corner_stage place
set block [ord::get_db_block]

# PREAMBLE STORE GATES
# One clock gate clocks all five fields of a store entry. The search reads the energy, peak and peak
# bin, and the report takes the delay and kind, so placement can pull the two groups up to 100 um
# apart in the west column, and the gated branches that span them made the store the tree's latest
# branch by about 50 ps (run top-50). Each gate therefore gets a copy with the same enable for its
# entry's delay and kind flops. The placer leaves a gate beside its enable logic, up to 90 um from
# its flops (run top-51), so the gate and its copy are each placed among the flops that they clock.
proc place_among {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

set split_gates 0
foreach gate [$block getInsts] {
  if {![string match {u_detector.u_search.u_store.g_entry*.u_gate.u_icg} [$gate getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set moved {}
  set kept {}
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set name [[$iterm getInst] getName]
    if {[string match {*.entry_delay*} $name] || [string match {*.entry_kind*} $name]} {
      lappend moved $iterm
    } else {
      lappend kept $iterm
    }
  }
  if {![llength $moved]} {
    error "the store gate [$gate getName] clocks no delay or kind flop"
  }
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_report]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$gated_net getName]_report]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_among $copy $moved
  place_among $gate $kept
  incr split_gates
}
if {$split_gates != 18} {
  error "expected 18 store entry gates, split $split_gates"
}
puts "store gates: $split_gates split, delay and kind flops on the copies"
global_connect
detailed_placement
check_placement -verbose

# CLOCK TREE
# Each tile's clk pin is a sink that carries the insertion delay of the tile's timing view, so the
# top's registers are balanced against the tiles' registers and not against their pins.
clock_tree_synthesis -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# The builder hung some clock gates a level deeper than the registers beside them, and their
# branches came out up to 50 ps late at the slow corner (the transmit FIFO's words, run top-51),
# which took the mean arrival, and with it the port budgets, along. The tree is evened out by skew
# before the root list copies are moved, with the router's own command from its settings.
if {![info exists ::tree_even_command]} {
  error "the router's settings name no command that evens out a standing clock tree"
}
{*}$::tree_even_command

# The net one level up the tree that carries the same edge as NET. Where a driver inverts, the climb
# goes on to the next inverter, so that a clock pin moved there keeps its phase. A driver that is
# neither a buffer nor an inverter stops the stage.
proc parent_net {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver cell"
    }
    set master [[$driver getMaster] getName]
    set output [lindex [get_lib_pins -quiet */$master/Y] 0]
    set function [expr {$output eq "" ? "" : [get_property $output function]}]
    if {$function eq "!A"} {
      set inverted [expr {!$inverted}]
    } elseif {$function ne "A"} {
      error "clock net [$net getName] is driven by [$driver getName] ($master), neither a buffer nor an inverter"
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      return $net
    }
  }
}

proc move_clock_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

# ROOT LIST COPIES AHEAD OF THE COMMITTED LIST
# The two buffer copies of the root list load the committed list with no logic between them. The
# tree balances their gated branches against the committed list's within a few ps, so nearly every
# copy bit needed a hold cell. Their gates climb the tree from the committed list's gate one level
# at a time, to the first net that clocks the copies at least 10 ps ahead of the committed list at
# the fast corner. One level moves them by about 20 ps there. A level that puts the copies more
# than 35 ps ahead at the slow corner would take these port registers past the port skew limit
# (42 ps at 842 ps), so the climb then stays one level lower. A lead above 40 ps at the fast corner
# would mean a climb into the trunk, where the copies would set the skew, and stops the stage.
proc mean_arrival {pattern corner} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "no clock pin matches $pattern"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner clk]}]
  }
  expr {$total / [llength $pins]}
}

set_propagated_clock [all_clocks]
set commit_gate [$block findInst u_config.u_commit_gate.u_icg]
set copy_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_config.g_copy*.u_gate.u_icg} [$inst getName]]} {
    lappend copy_gates $inst
  }
}
if {[llength $copy_gates] != 2} {
  error "expected the two copy gates of the root list, found [llength $copy_gates]"
}

set lead_min 10.0
set lead_max 40.0
set slow_lead_max 35.0
proc copies_lead {corner} {
  expr {[mean_arrival {u_config.commit_root*/CLK} $corner] - [mean_arrival {u_config.g_copy*root*/CLK} $corner]}
}
proc move_copies {net} {
  foreach inst $::copy_gates {
    move_clock_pin [$inst findITerm CLK] $net
  }
  estimate_parasitics -placement
}

set copies_net [[$commit_gate findITerm CLK] getNet]
set lead 0.0
while {1} {
  set lower_net $copies_net
  set lower_lead $lead
  set copies_net [parent_net $copies_net]
  move_copies $copies_net
  set lead [copies_lead fast]
  set slow_lead [copies_lead slow]
  puts [format "root list copies on %s lead the committed list by %.1f ps at the fast corner, %.1f ps at the slow one" \
    [$copies_net getName] $lead $slow_lead]
  if {$slow_lead > $slow_lead_max && $lower_lead > 0.0} {
    set copies_net $lower_net
    set lead $lower_lead
    move_copies $copies_net
    puts [format "root list copies stay on %s, %.1f ps ahead at the fast corner" [$copies_net getName] $lead]
    break
  }
  if {$lead >= $lead_min} break
}
if {$lead > $lead_max} {
  error [format "the root list copies lead by %.1f ps, over %.0f ps" $lead $lead_max]
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival, which the SDC reads once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts.pre_repair

# TIMING REPAIR
repair_timing -setup -setup_margin 10
set before [llength [$block getInsts]]
repair_hold
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
repair_timing -setup -setup_margin 10

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_tree cts
report_corner_stage cts
save_stage cts
