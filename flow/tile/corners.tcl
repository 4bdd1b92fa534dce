# From the clock tree on, each stage holds the slow corner for setup and the fast one for hold. The SRAMs
# have a typical view only, which both corners take.
proc read_corner_libraries {} {
  global platform sram_masters
  define_corners slow fast
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
  }
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
      }
    }
    foreach sram $sram_masters {
      read_liberty -corner $corner [sram_view $sram $corner]
    }
  }
}

# The timer takes a library name once, so each corner reads a run-time copy of the view under its own name.
proc sram_view {sram corner} {
  global platform
  set folder $::env(FLOW_BUILD)/libs
  file mkdir $folder
  set handle [open $platform/lib/NLDM/$sram.lib]
  set text [read $handle]
  close $handle
  if {![regsub "library *\\( *$sram *\\)" $text "library (${sram}_$corner)" text]} {
    error "no library $sram in its view"
  }
  set path $folder/${sram}_$corner.lib
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  return $path
}

# Clock wires are estimated on M5, where the tree runs, and not at the platform's average of 51 ohm/um.
proc open_corner_stage {name} {
  read_corner_libraries
  read_db $::env(FLOW_BUILD)/$name.odb
  read_constraints
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use_cells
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

# Hold repair with the margin of settings_late.tcl. Switches of the router's own that choose which ends to
# pad come from its settings file, as hold_repair_options.
# The estimates ahead of sign-off's extraction are most optimistic at the SRAM inputs, so while hold is
# repaired the SRAM clock pins take the larger hold uncertainty sram_hold_uncertainty.
proc repair_hold {margin} {
  set options {}
  if {[info exists ::hold_repair_options]} {
    set options $::hold_repair_options
  }
  set sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clocks [get_pins [$inst getName]/clk]
    }
  }
  set_clock_uncertainty -hold $::sram_hold_uncertainty $sram_clocks
  repair_timing -hold -hold_margin $margin {*}$options
  unset_clock_uncertainty -hold $sram_clocks
}

# Clock arrival at a pin in ps, midway between early and late, or one of them.
proc clock_arrival {pin corner {side mean}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] in the $corner corner"
  }
  switch $side {
    early { return $early }
    late { return $late }
    mean { expr {($early + $late) / 2} }
    default { error "clock arrival side $side is not early, late or mean" }
  }
}

# Sign-off times the outputs' min delay against the reference register's early clock arrival, while
# the router takes its late arrival less reconvergence credit and pads the ports for hold that sign-off
# does not need ("Output port hold" in the record of release 1.2's power trials). For the repairs, each
# output's min delay is moved by that difference at the fast corner, before setup repair, which pads
# hold too. It keeps its reference pin, since a min delay on the ideal clock beside a max delay on the
# reference pin stops the run. The SDC must be read again before timing is reported.
proc output_hold_on_early_reference {} {
  if {![info exists ::outside] || ![dict exists $::outside -reference_pin]} {
    error "the SDC's port delays have no reference pin, so output hold can't be taken as sign-off takes it"
  }
  set reference [dict get $::outside -reference_pin]
  set early [clock_arrival $reference fast early]
  set late [clock_arrival $reference fast late]
  foreach port [all_outputs] {
    with_output_to_variable text [list report_checks -corner fast -path_delay min -to $port -format full_clock -digits 3]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> external]} {
      error "no min output delay at [get_full_name $port]"
    }
    # The credit is left out of the report where it is zero.
    set credit 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
    set_output_delay {*}$::outside -min [expr {$late + $credit - $early - $external}] $port
  }
  puts [format "output hold of %d ports taken against the reference's early arrival, %.1f ps (late %.1f ps)" \
    [llength [all_outputs]] $early $late]
}

# Registers that drive an SRAM's inputs or take its outputs, through up to two gates. Buffers and
# hold cells are passed through without counting, so hold repair leaves the set as it was.
proc sram_registers {sram} {
  set found {}
  set queue {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend queue [list $net [$iterm isOutputSignal] 0] }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net forward depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || $forward == [$other isOutputSignal]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      set next [expr {[regexp {^(BUF|HB)} [$master getName]] ? $depth : $depth + 1}]
      if {$next >= 3} continue
      foreach pin [$inst getITerms] {
        if {$forward != [$pin isOutputSignal] || [$pin getSigType] in {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} continue
        # Nets behind a buffer go first, at the depth they share, so each net is reached at its least depth.
        if {$next == $depth} {
          set queue [linsert $queue 0 [list [$pin getNet] $forward $next]]
        } else {
          lappend queue [list [$pin getNet] $forward $next]
        }
      }
    }
  }
  dict values $found
}

# Mean clock arrival of a register list in a corner.
proc mean_arrival {insts corner} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [clock_arrival [get_pins [$inst getName]/CLK] $corner]}]
  }
  expr {$sum / [llength $insts]}
}

proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# SRAM clock against the registers around it, and the spread of all register clocks, at each corner.
proc report_sram_skew {name} {
  set block [ord::get_db_block]
  set reports $::env(FLOW_BUILD)/reports
  file mkdir $reports
  set handle [open $reports/$name.skew w]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers [sram_registers $inst]
    foreach corner $::corners {
      set sram [clock_arrival [get_pins [$inst getName]/clk] $corner]
      set times [lmap register $registers {clock_arrival [get_pins [$register getName]/CLK] $corner}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set early [expr {$sram - [tcl::mathfunc::max {*}$times]}]
      set late [expr {$sram - [tcl::mathfunc::min {*}$times]}]
      set worst [expr {max($worst, abs($sram - $mean))}]
      puts $handle [format "sram %-36s %-4s clock %6.1f  mean register %6.1f  skew to mean %+6.1f  range %+6.1f %+6.1f  registers %d" \
        [$inst getName] $corner $sram $mean [expr {$sram - $mean}] $early $late [llength $registers]]
    }
  }
  foreach corner $::corners {
    set times {}
    foreach pin [all_registers -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [string match {ICG*} [get_property $cell ref_name]] || [string match {fakeram*} [get_property $cell ref_name]]} continue
      lappend times [clock_arrival $pin $corner]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $handle [format "registers %-4s latency %6.1f to %6.1f  skew %6.1f  count %d" $corner $low $high [expr {$high - $low}] [llength $times]]
    dict set ::figures flop_skew_${corner}_ps [format %.1f [expr {$high - $low}]]
    dict set ::figures latency_${corner}_ps [format %.1f [expr {($high + $low) / 2}]]
  }
  puts $handle [format "worst sram skew to mean %.1f" $worst]
  dict set ::figures sram_skew_ps [format %.1f $worst]
  close $handle
}

# Setup at the slow corner and hold at both, with the stage's figures.
proc report_corner_stage {name {parasitics placement}} {
  set reports $::env(FLOW_BUILD)/reports
  file mkdir $reports
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  }
  report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
  foreach corner $::corners {
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/$name.hold_$corner.rpt
    dict set ::figures hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
  dict set ::figures wns_ps [format %.1f [worst_slack -corner slow -max]]
  dict set ::figures tns_ps [format %.1f [total_negative_slack -corner slow -max]]
  dict set ::figures wns_fast_ps [format %.1f [worst_slack -corner fast -max]]
  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  dict set ::figures cells $cells
  dict set ::figures cell_area_um2 [format %.1f $area]
  dict set ::figures hold_cells [hold_cell_count]
  write_figures $name
}

proc write_figures {name} {
  set handle [open $::env(FLOW_BUILD)/reports/$name.figures w]
  dict for {key value} $::figures {
    puts $handle "$key $value"
  }
  close $handle
}
set ::figures {}

# One corner alone, for a timing view: slow, typical or fast.
proc read_view_libraries {corner} {
  global platform sram_masters
  set tag [dict get {slow SS typical TT fast FF} $corner]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
  }
  foreach sram $sram_masters {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
}
