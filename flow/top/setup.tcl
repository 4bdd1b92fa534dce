# Read by every stage of the top. The make include sets FLOW_BUILD, FLOW_SDC, FLOW_STAGE,
# TILE_VIEWS (the tile's abstract) and TILE_LIB (its slow-corner Liberty), and may name a hook
# with the checks that end each stage.

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set tile_views $::env(TILE_VIEWS)
set tile_lib $::env(TILE_LIB)
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 4
}
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

proc read_views {} {
  global platform tile_views tile_lib
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $tile_views/prach_tile.lef
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  read_liberty $tile_lib

  # Repair keeps to the cells that synthesis may use; the scan swap picks its flops itself.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# The flow leaves scan_en free so that shift paths get hold repair.
proc read_constraints {} {
  global platform
  set ::scan_enable_free 1
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
}

# Signals stay on M7 and below; M8 and M9 carry the supply from the bumps.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc open_stage {name} {
  global build
  read_views
  read_db $build/$name.odb
  read_constraints
  set_layers
}

# From the clock tree on, a stage holds the slow corner for setup and the fast one for hold,
# each with the tile's view of that corner.
set corners {slow fast}
proc read_corner_views {} {
  global platform tile_views
  define_corners slow fast
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $tile_views/prach_tile.lef
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
      }
    }
    read_liberty -corner $corner $tile_views/prach_tile_$corner.lib
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Clock wires are estimated on M5, where the tree runs, and not at the platform's average.
proc open_corner_stage {name} {
  global build
  read_corner_views
  read_db $build/$name.odb
  read_constraints
  set_wire_rc -clock -layer M5
  set_layers
  read_tool_settings
}

# The router's own settings of the stage. Reading the SDC sets the platform's wire values again and
# drops the extraction rules that these settings give at global route, so that stage reads them again
# after each SDC read.
proc read_tool_settings {} {
  if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    uplevel #0 [list source $::env(FLOW_TOOL_SETTINGS)]
  }
}

# Hold repair, with the hold cells free for it alone. Switches of the router's own that choose which ends
# to pad come from its settings file, as hold_repair_options.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 16                 ;# worst optimism of the global route estimate at sign-off, 12 ps, and 4 ps kept
proc repair_hold {} {
  set options {}
  if {[info exists ::hold_repair_options]} {
    set options $::hold_repair_options
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin {*}$options
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}

# Every instance, taps and buffers included, must sit on VDD and VSS.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are off VDD and VSS, such as [lrange $open 0 4]"
  }
}

# Clock arrival at a pin, midway between early and late, in ps.
proc clock_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no $clock arrival at [get_full_name $pin] in the $corner corner"
  }
  expr {($early + $late) / 2}
}

# Arrival at every tile's clk pin and the spread of the top's own register clocks, per corner.
proc report_clock_tree {name} {
  global build corners
  set handle [open $build/$name.clock.rpt w]
  foreach corner $corners {
    foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == prach_tile"] {get_full_name $cell}]] {
      puts $handle [format "%-4s tile %-12s clk pin %6.1f ps" $corner $inst [clock_arrival [get_pins $inst/clk] $corner clk]]
    }
    foreach clock {clk ring_clk} {
      set times {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        lappend times [clock_arrival $pin $corner $clock]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $handle [format "%-4s %-8s registers %5d  latency %6.1f to %6.1f ps  skew %5.1f ps" \
        $corner $clock [llength $times] $low $high [expr {$high - $low}]]
    }
  }
  close $handle
}

# Setup at the slow corner, hold at both, and the limits.
proc report_corner_stage {name} {
  global build corners
  report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/$name.setup.rpt
  set handle [open $build/$name.summary.rpt w]
  puts $handle [format "setup slow  wns %7.1f  tns %9.1f" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
  foreach corner $corners {
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $build/$name.hold_$corner.rpt
    puts $handle [format "hold  %-4s  wns %7.1f  tns %9.1f" $corner [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  set hold 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    incr cells
    if {[string match HB* [$master getName]]} { incr hold }
  }
  puts $handle "cells $cells, hold cells $hold"
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$name.electrical.rpt
}
