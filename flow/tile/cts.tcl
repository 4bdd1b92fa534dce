source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)
source flow/tile/settings_late.tcl
source flow/tile/corners.tcl
open_corner_stage 3_4_detail_place

set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put all 14 SRAMs on one macro tree, whose arrivals spread far from the registers
# around each macro. Each SRAM's clock pin is taken off its wrapper's gate while the tree is built, and a
# flop stands in for it beside the pin, so the gate's branch is balanced like any gated register. The gate
# moves next to the pin and takes a stronger size, which keeps the gated net short.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master [$db findMaster $sram_gate_cell]
set stand_in_master [$db findMaster $sram_stand_in_cell]
set sram_gates {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked by a clock gate"
  }
  $pin disconnect
  $gate swapMaster $gate_master

  set pin_box [$pin getBBox]
  set sram_box [$inst getBBox]
  set y [expr {[$pin_box yMin] - [$gate_master getHeight] / 2}]
  if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
    set x [expr {[$sram_box xMin] - [$gate_master getWidth] - $dbu}]
  } else {
    set x [expr {[$sram_box xMax] + $dbu}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set stand_in [odb::dbInst_create $block $stand_in_master sram_clock_stand_in_$index]
  [$stand_in findITerm CLK] connect $net
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
  dict set sram_gates [$inst getName] [list $inst $gate $stand_in]
  incr index
}
global_connect
detailed_placement

# CLOCK TREE
clock_tree_synthesis -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_leaf_buffers

# SRAMS BACK ON THEIR BRANCHES
dict for {name entry} $sram_gates {
  lassign $entry sram gate stand_in
  set net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  [$sram findITerm clk] connect $net
}

# The SRAM clock pin loads its gate far more than a flop does, so the SRAM comes out late against the
# branch that the stand-in balanced. Each gate is tried in every threshold voltage, and keeps the one at
# which the SRAM's arrival lies nearest the mean of its registers at both corners.
proc sram_gap {sram registers} {
  estimate_parasitics -placement
  set gap 0.0
  foreach corner $::corners {
    set arrival [clock_arrival [get_pins [$sram getName]/clk] $corner]
    set gap [expr {max($gap, abs($arrival - [mean_arrival $registers $corner]))}]
  }
  return $gap
}

dict for {name entry} $sram_gates {
  lassign $entry sram gate
  set registers [sram_registers $sram]
  if {![llength $registers]} {
    error "SRAM $name has no registers around it"
  }
  set first_gap [sram_gap $sram $registers]
  set best [$gate getMaster]
  set best_gap $first_gap
  foreach cell $sram_gate_variants {
    $gate swapMaster [$db findMaster $cell]
    set gap [sram_gap $sram $registers]
    if {$gap < $best_gap} {
      set best [$gate getMaster]
      set best_gap $gap
    }
  }
  $gate swapMaster $best
  puts [format "SRAM %s: gate %s, %d registers, skew %.1f ps as balanced, %.1f ps now" $name [$best getName] [llength $registers] $first_gap $best_gap]
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean arrival, which the SDC reads once the tree is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sram_skew 4_1_cts.pre_repair

# TIMING REPAIR
output_hold_on_early_reference
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
set hold_cells_before [hold_cell_count]
unset_dont_use $hold_cells
# Shift paths run from each flop's output into its neighbour's scan input, so hold is repaired with
# scan_en free; the func mode's case analysis would hide them.
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_dont_use $::dont_use_cells
puts "hold repair added [expr {[llength [$block getInsts]] - $before}] cells, [expr {[hold_cell_count] - $hold_cells_before}] of them HB cells"
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# CONSTRAINTS FOR THE REPORTS
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
report_corner_stage 4_1_cts
report_sram_skew 4_1_cts
save_stage 4_1_cts
