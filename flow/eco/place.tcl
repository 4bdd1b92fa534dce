source [file join [file dirname [info script]] .. top setup.tcl]
set ::clock_tree_built 1
set start $::env(ECO_START)
set eco_list $::env(ECO_LIST)

read_corner_views
read_db $start.odb
read_constraints
set_wire_rc -clock -layer M5
set_layers
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  uplevel #0 [list source $::env(FLOW_TOOL_SETTINGS)]
}
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

set eco [dict create]
source $eco_list

# Every start cell keeps its place: fill comes out and goes back after routing, and the other cells
# are locked while the new ones are legalized.
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# NETS WHOSE PINS CHANGE
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the routed top has no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# NEW CELLS
# New gates and registers are created first, their output nets named after the new synthesis, so that
# every source below exists.
set new_cells {}
set new_names [dict create]

# Names as the netlist writes them, without the database's escapes before brackets.
proc plain_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

# Names as the database keeps them, with brackets escaped, so that the written netlist and the
# extracted parasitics name the new cells and nets alike.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc new_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

proc create_cell {name master_name outputs} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  dict for {pin net_name} $outputs {
    set net [new_net $net_name]
    [find_iterm $inst $pin] connect $net
    touch $net
  }
  lappend ::new_cells $inst
  dict set ::new_names [plain_name $name] 1
  return $inst
}

foreach gate [dict get $eco gates] {
  create_cell [dict get $gate name] [dict get $gate cell] [dict get $gate outputs]
}

# A new register becomes the scan flop of its size and threshold, as the scan swap makes them.
foreach register [dict get $eco new_registers] {
  set cell [dict get $register cell]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $cell -> size vt]} {
    error "new register [dict get $register name] is a $cell, which has no scan twin"
  }
  create_cell [dict get $register name] SDFHx${size}_ASAP7_75t_$vt [dict get $register outputs]
}

proc source_net {source} {
  if {[dict exists $source constant]} {
    error "a constant source needs a tie cell, which this stage does not add"
  }
  if {[dict exists $source port]} {
    set bterm [$::block findBTerm [dict get $source port]]
    return [$bterm getNet]
  }
  if {[dict exists $source instance]} {
    set net [[find_iterm [find_inst [dict get $source instance]] [dict get $source pin]] getNet]
    if {$net eq "NULL"} {
      error "[dict get $source instance]/[dict get $source pin] drives no net"
    }
    return $net
  }
  return [new_net [dict get $source net]]
}

proc connect_pin {inst pin source} {
  set iterm [find_iterm $inst $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [source_net $source]
  $iterm connect $net
  touch $net
}

# INPUTS OF THE NEW GATES
foreach gate [dict get $eco gates] {
  set inst [find_inst [dict get $gate name]]
  dict for {pin source} [dict get $gate inputs] {
    connect_pin $inst $pin $source
  }
}

# CHANGED ENDPOINTS
# A register's data pin moves to its new cone. The clock pins of new registers are joined to the tree
# below, by place.
set moved_endpoints 0
foreach move [dict get $eco moves] {
  set name [dict get $move instance]
  set pin [dict get $move pin]
  if {$name eq "port"} {
    error "output port $pin changed, which this stage does not carry"
  }
  if {$pin eq "CLK" && [dict exists $new_names $name]} continue
  connect_pin [find_inst $name] $pin [dict get $move source]
  incr moved_endpoints
}

global_connect

if {[llength [dict get $eco removed_registers]]} {
  error "the new synthesis removes registers ([lrange [dict get $eco removed_registers] 0 4]), which this stage does not unstitch"
}

# FIRST PLACES
# A new cell starts at the centre of the cells that it connects to, and new registers before gates, since
# a gate's inputs may come from them.
proc centre_of {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {[[$neighbour getMaster] isBlock]} continue
      set box [$neighbour getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced $new_cells
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set later {}
  foreach inst $unplaced {
    set centre [centre_of $inst]
    if {$centre eq {}} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $later
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells connect to no placed cell, such as [[lindex $unplaced 0] getName]"
}

# CLOCK, SCAN ENABLE AND CHAIN OF THE NEW REGISTERS
# Once placed, each new register takes the scan enable net of the nearest start register on its clock
# (the same port or clock gate) and a clock leaf beside the nearest leaf of that clock, so the tree
# gains branches but no level. It is stitched
# into the chain just ahead of the nearest start flop of its own module, or of the module that holds
# a new module, and that chain grows by one.
set start_flops [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names $name]} continue
  dict lappend start_flops [join [lrange [split $name .] 0 end-1] .] $inst
}

proc nearest_flop {inst} {
  set box [$inst getBBox]
  set best {}
  set best_distance 1e30
  # A new module's registers join the chains of the module that holds it.
  set module [join [lrange [split [plain_name [$inst getName]] .] 0 end-1] .]
  while {![dict exists $::start_flops $module]} {
    if {$module eq ""} {
      return {}
    }
    set module [join [lrange [split $module .] 0 end-1] .]
  }
  foreach other [dict get $::start_flops $module] {
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_of {inst names} {
  set box [$inst getBBox]
  set best {}
  set best_distance 1e30
  foreach name $names {
    set other [find_inst $name]
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Clock leaves of a group: the nets at the clock pins of its start registers, each with the place of
# its driver and the sinks that the change has added to it.
proc leaf_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "clock leaf [$net getName] has no driver"
}

set leaves [dict create]
set leaf_places [dict create]
dict for {group names} [dict get $eco clock_groups] {
  set nets [dict create]
  foreach name $names {
    set net [[find_iterm [find_inst $name] CLK] getNet]
    dict set nets [$net getName] $net
    if {![dict exists $leaf_places [$net getName]]} {
      dict set leaf_places [$net getName] [leaf_driver_place $net]
    }
  }
  dict set leaves $group $nets
}

proc nearest_leaf {inst group} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e30
  dict for {name net} [dict get $::leaves $group] {
    lassign [dict get $::leaf_places $name] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# New leaves: the new registers nearest to one leaf of the top's tree, within one square of 16 um and up
# to 12 at a time, get a leaf of their own, placed among them. The new leaves are driven from the level
# above that leaf by taps, each a buffer on the same grandparent net placed beside the leaf's parent, so
# they sit at the depth of the leaves beside them and the start tree carries no wire out to the change.
# The grandparent gains one small input pin a tap, and a tap drives at most eight new leaves.
# Registers behind a clock gate of the start get a copy of their gate as their leaf, with the gate's own
# enables, because no leaf behind their gate lies near them.
set clock_cluster_um 16.0
set clock_copy_sinks 12
set clock_tap_leaves 8
set clock_tap_master BUFx4_ASAP7_75t_R
set clock_leaf_master BUFx8_ASAP7_75t_R
set clock_gate_master ICGx2_ASAP7_75t_R
set clock_parents [dict create]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock net [$net getName] has no driver"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    error "clock cell [$inst getName] ([[$inst getMaster] getName]) is not a buffer or an inverter"
  }
  return [lindex $inputs 0]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc clock_new_registers {} {
  set by_leaf [dict create]
  set cell [ord::microns_to_dbu $::clock_cluster_um]
  foreach register [dict get $::eco new_registers] {
    set inst [find_inst [dict get $register name]]
    set group [dict get $register clock_group]
    set leaf [nearest_leaf $inst clk]
    set box [$inst getBBox]
    set key [list $group [$leaf getName] [expr {[$box xMin] / $cell}] [expr {[$box yMin] / $cell}]]
    set part 0
    while {[dict exists $by_leaf [concat $key $part]] && [llength [dict get $by_leaf [concat $key $part]]] >= $::clock_copy_sinks} {
      incr part
    }
    dict lappend by_leaf [concat $key $part] $inst
  }

  set taps [dict create]
  set tap_count 0
  set count 0
  dict for {key flops} $by_leaf {
    lassign $key group leaf_name
    set leaf_buffer [[net_driver [$::block findNet $leaf_name]] getInst]
    set parent [[single_input $leaf_buffer] getNet]
    set parent_buffer [[net_driver $parent] getInst]
    set grandparent [[single_input $parent_buffer] getNet]
    dict set ::clock_parents [[[net_driver $grandparent] getInst] getName] 1

    # One tap for every few new leaves under one parent
    set tap_key [$parent_buffer getName]
    if {![dict exists $taps $tap_key] || [lindex [dict get $taps $tap_key] 1] >= $::clock_tap_leaves} {
      set name eco1_clkbuf_tap_$tap_count
      incr tap_count
      set tap [odb::dbInst_create $::block [$::db findMaster $::clock_tap_master] $name]
      [$tap findITerm [[[single_input $parent_buffer] getMTerm] getName]] connect $grandparent
      set tap_net [odb::dbNet_create $::block ${name}_net]
      $tap_net setSigType CLOCK
      [output_of $tap] connect $tap_net
      set box [$parent_buffer getBBox]
      $tap setLocation [$box xMin] [$box yMin]
      $tap setPlacementStatus PLACED
      lappend ::new_cells $tap
      touch $grandparent
      touch $tap_net
      dict set taps $tap_key [list $tap_net 0]
    }
    lassign [dict get $taps $tap_key] tap_net used
    dict set taps $tap_key [list $tap_net [expr {$used + 1}]]

    set name eco1_clkbuf_$count
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    if {$group eq "clk"} {
      set copy [odb::dbInst_create $::block [$::db findMaster $::clock_leaf_master] $name]
      [find_iterm $copy A] connect $tap_net
      [find_iterm $copy Y] connect $net
    } else {
      set gate [[net_driver [$::block findNet $group]] getInst]
      set copy [odb::dbInst_create $::block [$::db findMaster $::clock_gate_master] $name]
      [find_iterm $copy CLK] connect $tap_net
      foreach pin {ENA SE} {
        set enable [[find_iterm $gate $pin] getNet]
        [find_iterm $copy $pin] connect $enable
        touch $enable
      }
      [find_iterm $copy GCLK] connect $net
    }
    set x 0
    set y 0
    foreach flop $flops {
      [find_iterm $flop CLK] connect $net
      set box [$flop getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    $copy setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $copy setPlacementStatus PLACED
    lappend ::new_cells $copy
    touch $net
    incr count
  }
  return "$count leaves on $tap_count taps"
}

proc stitch_new_registers {} {
  set stitched 0
  foreach register [dict get $::eco new_registers] {
    set inst [find_inst [dict get $register name]]
    set clock_like [nearest_of $inst [dict get $::eco clock_groups [dict get $register clock_group]]]
    set net [[find_iterm $clock_like SE] getNet]
    [find_iterm $inst SE] connect $net
    touch $net
    set neighbour [nearest_flop $inst]
  if {$neighbour eq {}} {
    error "no start flop lies near [dict get $register name]"
  }
    set scan_in [find_iterm $neighbour SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [find_iterm $inst SI] connect $chain_net
    set output [[find_iterm $inst QN] getNet]
    $scan_in connect $output
    touch $chain_net
    touch $output
    incr stitched
  }
  return $stitched
}

# DEAD LOGIC
# Old gates and buffers that nothing reads any more go, over and over until none is left. Clock, scan
# and supply cells stay.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(TIE|FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![dead $inst]} continue
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set again 1
  }
}
set empty_nets 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr empty_nets
  }
}

# LEGAL PLACES
# The start cells are locked, so only the new cells move.
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    if {$status eq "start"} {
      $inst setPlacementStatus [dict get $::start_cells $name]
    } elseif {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
    }
  }
}
# The new cells are spread by the global placer around the locked start cells first, since their first
# places crowd the cells that they connect to. Its target density is kept at 0.70: the column's free
# rows are few and scattered, and at 0.85 the placer filled bins that the legalizer could not hold, so
# that it moved 325 cells over 12 rows and stretched the new adders along the west strip.
lock_start_cells lock
global_placement -skip_initial_place -density 0.70
detailed_placement
lock_start_cells start
set stitched [stitch_new_registers]
set leaf_copies [clock_new_registers]
global_connect
lock_start_cells lock
detailed_placement
lock_start_cells start

# WIRES OF THE TOUCHED NETS
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Routing and repair may change only the nets that the change touched, by buffers and new cells. Every
# start cell keeps its size and place, since a resized cell pushes its locked neighbours aside, and
# the clock tree keeps its nets.
proc keep_start {flag} {
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {$flag && [dict exists $::touched [$net getName]] && [$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $flag
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![dict exists $::start_cells [$inst getName]]} continue
    $inst setDoNotTouch $flag
  }
}

keep_start 1
global_route -end_incremental -congestion_iterations 0 -allow_congestion -congestion_report_file $build/eco_place.congestion.rpt

# REPAIR OF THE CHANGE
# Only the new and touched paths can miss, so repair reaches nothing else. Its new cells are
# legalized with the start cells locked again.
# The routed top is timed on estimates here, which the rest of the top meets with room. The margin
# for the estimates' optimism is kept as extra hold uncertainty on the clock pins of the new and
# changed registers alone, so that hold repair pads only the change. Repair of slew, load and setup
# goes to the misses alone, by the router's own switches in its settings file.
set change_clock_pins {}
foreach register [dict get $eco new_registers] {
  lappend change_clock_pins [get_pins [dict get $register name]/CLK]
}
foreach move [dict get $eco moves] {
  set inst [$block findInst [dict get $move instance]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend change_clock_pins [get_pins [dict get $move instance]/CLK]
  }
}
set_clock_uncertainty -hold [expr {8 + $hold_margin}] [lsort -unique $change_clock_pins]
set hold_margin 0
set setup_options {}
if {[info exists ::setup_repair_options]} {
  set setup_options $::setup_repair_options
}

estimate_parasitics -global_routing
report_corner_stage eco_place.before_repair
set before [llength [$block getInsts]]
# Repair legalizes its buffers as it goes and would push start cells aside, so they stay locked.
global_route -start_incremental
lock_start_cells lock
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 {*}$setup_options
repair_hold
global_connect
detailed_placement
lock_start_cells start
global_route -end_incremental -congestion_iterations 0 -allow_congestion -congestion_report_file $build/eco_place.congestion_repair.rpt
keep_start 0
check_placement -verbose
check_supplies

# Every net on a new or resized cell, and every net whose pins changed, is routed again in detail.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend added $name
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}

set handle [open $build/eco_place.changes.rpt w]
puts $handle "changed endpoints $moved_endpoints"
puts $handle "new gates [llength [dict get $eco gates]]"
puts $handle "new registers [llength [dict get $eco new_registers]], stitched $stitched, on $leaf_copies"
puts $handle "removed cells [llength $removed]"
puts $handle "repair cells [expr {[llength [$block getInsts]] - $before}]"
puts $handle "added cells [llength $added], resized cells [llength $resized]"
puts $handle "nets to route again $rerouted, emptied nets $empty_nets"
close $handle
foreach {kind names} [list added $added removed $removed resized $resized clock_parents [dict keys $clock_parents]] {
  set handle [open $build/eco_place.$kind.txt w]
  puts $handle [join [lsort $names] \n]
  close $handle
}

estimate_parasitics -global_routing
report_clock_tree eco_place
set handle [open $build/eco_place.changes.rpt a]
foreach corner $corners {
  set times [lmap register [dict get $eco new_registers] {clock_arrival [get_pins [dict get $register name]/CLK] $corner clk}]
  puts $handle [format "%s clock at the new registers %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $handle
report_corner_stage eco_place
save_stage eco_place
