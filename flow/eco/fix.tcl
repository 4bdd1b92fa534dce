source [file join [file dirname [info script]] .. top setup.tcl]
set ::clock_tree_built 1
open_corner_stage eco_route
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco_route.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK OF THE TOP'S COLUMN
# The change's cells and wires crowd the column, and coupling to them slows its clock trunk, so the latest
# top register arrives later than in release 1.0 while the tiles keep their clock. Buffers of the column's
# trunk, from its root down the path of the latest register, take the LVT cell of the same size and pins
# until that register arrives no later than release 1.0's latest. A buffer that also clocks a tile keeps
# its cell, and the swap needs no new wires.
set start_latest {}
set handle [open $::env(ECO_START).clock.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^slow clk +registers +\d+ +latency +[\d.]+ to +([\d.]+) ps} $line -> latest]} {
    set start_latest $latest
  }
}
close $handle
if {$start_latest eq {}} {
  error "no slow clock latency in $::env(ECO_START).clock.rpt"
}

proc clock_driver {pin_iterm} {
  set net [$pin_iterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return {}
}

# Clock cells from a sink up to the root, the root first
proc clock_ancestors {iterm} {
  set chain {}
  set driver [clock_driver $iterm]
  while {$driver ne {}} {
    set chain [linsert $chain 0 $driver]
    set input [clock_input $driver]
    if {$input eq {}} break
    set driver [clock_driver $input]
  }
  return $chain
}

set tile_clock_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach cell [clock_ancestors [$inst findITerm clk]] {
    dict set tile_clock_cells [$cell getName] 1
  }
}

proc latest_register {} {
  set latest_time -1
  set latest_pin {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [$pin instance] is_macro]} continue
    set time [clock_arrival $pin slow clk]
    if {$time > $latest_time} {
      set latest_time $time
      set latest_pin $pin
    }
  }
  return [list $latest_time [get_full_name $latest_pin]]
}

set swapped {}
while {1} {
  lassign [latest_register] latest_time latest_name
  puts [format "latest top register %s at %.1f ps, release 1.0's latest %.1f ps" $latest_name $latest_time $start_latest]
  if {$latest_time <= $start_latest} break
  lassign [split $latest_name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set candidate {}
  foreach cell [clock_ancestors [$inst findITerm $pin_name]] {
    set master [[$cell getMaster] getName]
    if {[dict exists $tile_clock_cells [$cell getName]] || ![regexp {^(BUF|INV|CKINV)\S*_R$} $master]} continue
    set candidate $cell
    break
  }
  if {$candidate eq {}} {
    puts "no trunk buffer of $latest_name is left to swap"
    break
  }
  set faster [$db findMaster [regsub {_R$} [[$candidate getMaster] getName] _L]]
  puts "[$candidate getName]: [[$candidate getMaster] getName] to [$faster getName]"
  $candidate swapMaster $faster
  lappend swapped [$candidate getName]
}
set handle [open $build/eco_fix.resized.txt w]
puts $handle [join [lsort $swapped] \n]
close $handle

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
