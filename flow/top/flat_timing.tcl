# One mode at one corner of both levels timed flat. The make include sets FLAT_MODE (func or shift),
# FLAT_CORNER (SS or FF), FLAT_TOP_NETLIST, FLAT_TOP_SPEF (empty while the top is not extracted),
# FLAT_TILE_NETLIST, FLAT_TILE_SPEF, FLAT_OUT, and FLAT_TILE_SPEF_OVERRIDES, pairs of a tile's index and a
# folder whose CORNER.spef that tile takes in place of FLAT_TILE_SPEF.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

# INPUTS
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set overrides [dict create]
dict for {index folder} $::env(FLAT_TILE_SPEF_OVERRIDES) {
  dict set overrides $index $folder/$corner.spef
}
set sdc constraints/prach_top_$mode.sdc
foreach path [concat $top_netlist $tile_netlist $tile_spef $sdc [dict values $overrides] $top_spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

# LIBRARIES
# The SRAMs have a typical view only, which both corners take.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# NETLISTS
# The tile's module is read before the top, so each tile instance becomes a level of the hierarchy.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier prach_top

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "prach_tile"} {
    regexp {\[(\d+)\]} [get_name $cell] -> index
    lappend tiles $index
  }
}
set tiles [lsort -integer $tiles]
set chain {}
for {set index 0} {$index < [llength $tiles]} {incr index} {
  lappend chain $index
}
if {[llength $tiles] < 2 || $tiles ne $chain} {
  error "the top holds tiles {$tiles}, not a chain from u_tile\[0\]"
}
foreach index $tiles {
  if {![get_property [get_cells "u_tile\\\[$index\\\]"] is_hierarchical]} {
    error "u_tile\[$index\] is not a level of the hierarchy: the tile netlist does not define prach_tile"
  }
}
set last [lindex $tiles end]
foreach index [dict keys $overrides] {
  if {$index ni $tiles} {
    error "a tile SPEF is given for u_tile\[$index\], which the top does not hold"
  }
}

# Taps, fill and decap have no timing view. Any other cell without one stops the session.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend boxes "[get_full_name $cell] ($master)"
  }
}
if {[llength $boxes]} {
  error "[llength $boxes] cells have no timing view, such as [lrange $boxes 0 4]"
}

# PARASITICS
proc read_parasitics {} {
  global tiles tile_spef top_spef overrides
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach index $tiles {
    set path [expr {[dict exists $overrides $index] ? [dict get $overrides $index] : $tile_spef}]
    read_spef -path "u_tile\[$index\]" $path
  }
}
read_parasitics

# Every driver that has a load must be annotated inside each level that has a SPEF. A driver whose net
# runs into the other level counts as partly annotated while the top has no SPEF of its own.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated [dict create top 0]
set partial [dict create top 0]
foreach index $tiles {
  dict set unannotated $index 0
  dict set partial $index 0
}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
    continue
  }
  if {$line eq "" || $section eq ""} continue
  set name [string map {\\ {}} $line]
  set level [expr {[regexp {^u_tile\[(\d+)\]/} $name -> index] ? $index : "top"}]
  if {$section eq "partial"} {
    dict incr partial $level
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    error "report_parasitic_annotation names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pins]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    dict incr unannotated $level
  }
}
dict for {level count} $unannotated {
  if {$count && ($level ne "top" || $top_spef ne "")} {
    error "the SPEF of [expr {$level eq "top" ? "the top" : "u_tile\[$level\]"}] leaves $count loaded drivers unannotated"
  }
}

# REGISTERS BY LEVEL
proc level_of {name} {
  expr {[regexp {^u_tile\[(\d+)\]/} $name -> index] ? $index : "top"}
}
proc pins_of {pins level} {
  expr {[dict exists $pins $level] ? [dict get $pins $level] : {}}
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [level_of [get_full_name $pin]] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict lappend clock_pins [level_of [get_full_name $cell]] $pin
    }
  }
}

# Mid-way between early and late arrival of the rising edge at each register of LEVELS clocked by
# the rising edge of CLOCK, macros and clock gates left out: {pin time slew}.
proc clock_arrivals {clock levels} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[level_of [get_full_name $pin]] ni $levels} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend found [list $pin $time [get_property $pin slew_max_rise]]
  }
  return $found
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# TOP CLOCK TREE
# The top's tree is built when the net of each clock port reaches buffers, inverters and clock gates
# alone, and no register or tile.
set tree_built 1
foreach port {clk ring_clk} {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $pin is_hierarchical]} {
      set tree_built 0
      continue
    }
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_property $cell liberty_cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]
        && ![string match ICG* [get_property $cell ref_name]]} {
      set tree_built 0
    }
  }
}

# IDEAL TOP CLOCK
# Until the top has its tree, each clock port's own net is taken as unloaded, so every tile's clk pin
# sees the port's driver alone. The top's registers and clock gates are then ideal, on clk at the mean
# arrival of the tiles' registers, which the top's tree is to meet, and on ring_clk at 0, each with the
# tiles' mean clock slew. A probe clock on each port measures both before the constraints are read.
set ideal_latency ""
if {!$tree_built} {
  foreach port {clk ring_clk} {
    set_load -subtract_pin_load 0 [get_nets -of_objects [get_ports $port]]
    create_clock -name probe_$port -period 1000 [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set tile_arrivals [clock_arrivals probe_clk $tiles]
  set ideal_latency [mean [lmap entry $tile_arrivals {lindex $entry 1}]]
  set ideal_slew [mean [lmap entry $tile_arrivals {lindex $entry 2}]]
  set on_clk {}
  set on_ring {}
  foreach pin [pins_of $clock_pins top] {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"probe_clk" in $names} {
      lappend on_clk $pin
    } elseif {"probe_ring_clk" in $names} {
      lappend on_ring $pin
    }
  }
  delete_clock -all
  if {[llength $on_clk]} {
    set_clock_latency $ideal_latency $on_clk
  }
  if {[llength $on_ring]} {
    set_clock_latency 0 $on_ring
  }
  set_assigned_transition $ideal_slew [concat $on_clk $on_ring]
}

# CONSTRAINTS
# With the top's tree built, or held ideal as above, the port budgets count from the registers' mean
# arrival. Loads from the constraints are timed right only once the SPEF is read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The SRAMs have a typical view only, so they carry 10% each way instead of 5%, as in the tile's constraints.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
read_parasitics

# The SDC takes each clock's reference register from every register in the session, where sign-off,
# which times the tiles by their views, takes it from the top's. With the tiles' earlier registers the
# top's port paths read up to 8 ps less hold than sign-off's (record of the 1.25 GHz grade), so the
# constraints are read again with the top's register nearest its own mean arrival.
if {$tree_built} {
  foreach {clock name} {clk flat_core_reference ring_clk flat_ring_reference} {
    set arrivals [clock_arrivals $clock top]
    if {![llength $arrivals]} {
      error "no register of the top is clocked by $clock"
    }
    set centre [mean [lmap entry $arrivals {lindex $entry 1}]]
    set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $centre)}]}]] 0 0]
    set ::$name [get_full_name $nearest]
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
  read_parasitics
  puts "port budgets against $::flat_core_reference on clk and $::flat_ring_reference on ring_clk"
}

# CONTEXTS
# Port groups of the tile, as patterns of its port names.
set groups {
  spectrum {*_spec_*}
  root {*_root_*}
  sum {*_sum_*}
  ring {*_ring_*}
  control {*_rst_n *_tile_id*}
  scan {west_scan_in* east_scan_out*}
}
# Pins of one side of a tile whose nets reach another pin; the top leaves some of the last tile's
# east pins open.
proc tile_pins {index side patterns} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells "u_tile\\\[$index\\\]"]] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![string match ${side}_* $port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# Each context: name, a tile pair or one tile, and the sides crossed. Tiles 0 to 3 form the north row,
# the rest the south row, and the chain turns from 3 to 4.
set contexts [list [list top_to_0 {} 0]]
for {set index 0} {$index < $last} {incr index} {
  set next [expr {$index + 1}]
  set kind [expr {$index == 3 ? "uturn" : "abutted"}]
  lappend contexts [list ${kind}_${index}_$next $index $next]
}
lappend contexts [list ${last}_to_top $last {}]

set table [open $out/${mode}_$corner.tsv w]
set paths [open $out/${mode}_$corner.paths.rpt w]
puts $table [join {kind context group mode corner setup_ps hold_ps setup_path hold_path} \t]

# Worst path of the given report_checks arguments on one side, over every path group:
# {slack startpoint endpoint}, or {} where no path is timed.
proc worst {side title arguments} {
  global paths
  with_output_to_variable text [list report_checks -path_delay $side {*}$arguments -format full_clock_expanded -digits 1 -group_path_count 1 -sort_by_slack]
  if {[regexp {No paths found} $text]} {
    puts $paths "### $title ($side): no path\n"
    return {}
  }
  set found {}
  foreach report [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $report -> from] || ![regexp {Endpoint: (\S+)} $report -> to]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
      error "a path of $title ($side) has no start, end or slack"
    }
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack $from $to]
    }
  }
  if {![llength $found]} {
    error "the report of $title ($side) holds no path"
  }
  puts $paths "### $title ($side)\n$text"
  return $found
}

proc row {kind context group arguments} {
  global table mode corner
  set setup [worst max "$context $group" $arguments]
  set hold [worst min "$context $group" $arguments]
  set fields [list $kind $context $group $mode $corner]
  lappend fields [expr {[llength $setup] ? [lindex $setup 0] : "none"}] [expr {[llength $hold] ? [lindex $hold 0] : "none"}]
  lappend fields [expr {[llength $setup] ? "[lindex $setup 1] > [lindex $setup 2]" : ""}]
  lappend fields [expr {[llength $hold] ? "[lindex $hold 1] > [lindex $hold 2]" : ""}]
  puts $table [join $fields \t]
}

# PORT PATHS
foreach entry $contexts {
  lassign $entry context from to
  dict for {group patterns} $groups {
    # A tile's east pin shares its net with the next tile's west pin, so one of them names the hop.
    if {$from ne ""} {
      set pins [tile_pins $from east $patterns]
    } else {
      set pins [tile_pins $to west $patterns]
    }
    if {[llength $pins]} {
      row port $context $group [list -through $pins]
    } else {
      puts $table [join [list port $context $group $mode $corner open open] \t]
    }
  }
}

# PATHS INSIDE ONE LEVEL
# A path that starts and ends in one tile never crosses its ports, since no bus returns to the tile.
foreach index $tiles {
  set cells [get_cells "u_tile\\\[$index\\\]/*"]
  row inside tile_$index all [list -from $cells -to $cells]
}
set top_cells [get_cells -filter "ref_name != prach_tile" *]
row inside top all [list -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]

# CLOCK SKEW
# Every register on the rising edge of clk in the tiles, and in the top once its tree is built.
proc skew_row {scope levels} {
  global table mode corner
  set times [lmap entry [clock_arrivals clk $levels] {lindex $entry 1}]
  if {![llength $times]} {
    error "no register of $scope is clocked by clk"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $table [join [list skew $scope registers $mode $corner [format %.1f $low] [format %.1f $high] [llength $times] [format %.1f [expr {$high - $low}]]] \t]
}
skew_row tiles $tiles
if {$tree_built} {
  skew_row both_levels [concat top $tiles]
} else {
  puts $table [join [list skew both_levels registers $mode $corner none none 0 "not measured"] \t]
}

# SESSION FACTS
set state [expr {$tree_built ? "built" : [format "ideal at %.1f ps" $ideal_latency]}]
puts $table [join [list fact top_clock_tree - $mode $corner $state] \t]
puts $table [join [list fact top_spef - $mode $corner [expr {$top_spef eq "" ? "none" : $top_spef}]] \t]
puts $table [join [list fact tile_spef - $mode $corner $tile_spef] \t]
puts $table [join [list fact tile_spef_overrides - $mode $corner [expr {[dict size $overrides] ? $overrides : "none"}]] \t]
puts $table [join [list fact top_netlist - $mode $corner $top_netlist] \t]
puts $table [join [list fact tile_netlist - $mode $corner $tile_netlist] \t]
dict for {level count} $partial {
  puts $table [join [list fact partly_annotated_drivers $level $mode $corner $count] \t]
}
puts $table [join [list fact registers - $mode $corner [llength [all_registers -clock_pins]]] \t]
puts $table [join [list end - - $mode $corner] \t]
close $table
close $paths
