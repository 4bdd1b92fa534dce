# Sourced by detail_route.tcl on extracted wires, with block set there.

# HOLD ON EXTRACTED WIRES
# At global route the input budgets' reference register is picked on estimated clock wires, and
# the ends with the narrowest windows (rpt_ready into the report output stage) looked short of
# setup there, so hold repair left them or padded them with delay cells. With the SDC read again
# on extracted wires, as sign-off reads it, each end still under the hold target is padded again.
# At these ends a delay cell costs 2.3 ps of setup at SS for each ps of hold at FF, an SLVT buffer
# 1.9, and the end's own RVT and LVT gates grow 3.5 to 4.6 times slower from FF to SS. Each end is
# therefore tried with the repair's cells as they are or changed to SLVT buffers, and with its own
# gates as they are or changed to SLVT, adding SLVT buffers while the smaller of its hold and setup
# margins grows, and the best of these is kept. Hold counts at both corners, since SLVT gates that
# widened an end's window at FF left another end 0.1 ps of hold at SS (run top-54).
set hold_target 10.0               ;# the grade's 6.5 ps, and 3.5 ps kept for sign-off's own extraction
set setup_keep 5.0
set pad_cell BUFx2_ASAP7_75t_SL
set pad_limit 6

proc end_slack {pin type corner} {
  set paths [find_timing_paths -to $pin -path_delay $type -corner $corner]
  if {![llength $paths]} {
    error "no $type path to [get_full_name $pin] at the $corner corner"
  }
  get_property [lindex $paths 0] slack
}

proc end_hold {pin} {
  expr {min([end_slack $pin min fast], [end_slack $pin min slow])}
}

# The smaller of the end's two margins, hold against the target and setup against what is kept.
proc end_margin {pin} {
  set hold [expr {[end_hold $pin] - $::hold_target}]
  set setup [expr {[end_slack $pin max slow] - $::setup_keep}]
  expr {min($hold, $setup)}
}

proc pad {pin cell} {
  set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco]
  $::block findInst [get_full_name $inst]
}

# The cell between the net and the pin goes, and the pin takes the cell's input net again.
proc unpad {inst iterm} {
  set outer [[$inst findITerm A] getNet]
  set inner [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  $iterm connect $outer
  odb::dbNet_destroy $inner
  dict set ::rewired [$outer getName] 1
}

# Hold repair's cells (hold<N>) that drive the pin alone, nearest first.
proc repair_pads {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^hold[0-9]+$} [$driver getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# A changed cell keeps its nets, whose wires no longer meet its pins.
proc change_cell {inst master} {
  replace_cell [$inst getName] $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::rewired [$net getName] 1
    }
  }
}

# Pads while the end's margin grows, up to the limit; gives the margin and the pads kept.
proc grow {pin iterm} {
  set pads {}
  set best [end_margin $pin]
  while {[llength $pads] < $::pad_limit} {
    set inst [pad $pin $::pad_cell]
    set margin [end_margin $pin]
    if {$margin <= $best} {
      unpad $inst $iterm
      break
    }
    set best $margin
    lappend pads $inst
  }
  list $best $pads
}

# Gates that drive the end alone, nearest first, behind the pads: at most two, and past a gate
# only where it has one input.
proc own_gates {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength $found] < 2} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} break
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs $other }
    }
    if {![regexp {^hold(_eco)?[0-9]+$} [$driver getName]]} {
      lappend found $driver
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $found
}

# The SLVT form of a cell, or nothing where it is one already.
proc slvt {master} {
  if {![regsub {_(R|L)$} $master _SL fast]} {
    return ""
  }
  if {[[ord::get_db] findMaster $fast] eq "NULL"} {
    return ""
  }
  return $fast
}

proc set_masters {insts masters} {
  foreach inst $insts master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      change_cell $inst $master
    }
  }
}

read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}

set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [$inst getLocation]
}
set rewired [dict create]
remove_fillers
global_route -start_incremental
unset_dont_use $::hold_cells

# SHARED CELLS OF THE REPORT READY CONE
# A delay cell on a net that several rpt_ready ends share costs its whole SS delay against setup
# and gives only its FF delay to hold at each of them, so it narrows every window at once: hold
# repair's RVT buffer on the port's net took 31.0 ps at SS for 13.3 ps at FF (run top-56). The
# repair's cells that feed more than one flop of the port's cone are therefore changed to SLVT
# first, and the ends are padded one by one below.
proc cone_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found [$inst getName]
      continue
    }
    if {$depth >= 8} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[cone_flops [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  lsort -unique $found
}

set shared 0
set front [list [[$block findBTerm rpt_ready] getNet]]
for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend next [$output getNet]
      set master [[$inst getMaster] getName]
      if {[regexp {^hold[0-9]+$} [$inst getName]] && [slvt $master] ne ""
          && [llength [cone_flops [$output getNet] 0]] > 1} {
        change_cell $inst [slvt $master]
        incr shared
      }
    }
  }
  set front [lsort -unique $next]
}
puts "hold on extracted wires: $shared shared repair cells of the rpt_ready cone changed to SLVT"

set ends {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend ends [get_full_name $pin]
  }
}
set ends [lsort -unique $ends]

set changed 0
set added 0
set short {}
foreach name $ends {
  set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "no pin $name in the database"
  }

  # Forms of the repair's cells and of the end's own gates
  set repair [repair_pads $iterm]
  set repair_as_is [lmap inst $repair { [$inst getMaster] getName }]
  set repair_forms [list $repair_as_is]
  if {[llength $repair]} {
    lappend repair_forms [lmap inst $repair { set pad_cell }]
  }
  set gates [own_gates $iterm]
  set gates_as_is [lmap inst $gates { [$inst getMaster] getName }]
  set gates_fast [lmap master $gates_as_is { expr {[slvt $master] eq "" ? $master : [slvt $master]} }]
  set gate_forms [list $gates_as_is]
  if {$gates_fast ne $gates_as_is} {
    lappend gate_forms $gates_fast
  }

  set best {}
  foreach repair_form $repair_forms {
    foreach gate_form $gate_forms {
      set_masters $repair $repair_form
      set_masters $gates $gate_form
      lassign [grow $pin $iterm] margin pads
      if {![llength $best] || $margin > [lindex $best 0]} {
        set best [list $margin $repair_form $gate_form [llength $pads]]
      }
      foreach inst [lreverse $pads] {
        unpad $inst $iterm
      }
    }
  }

  lassign $best margin repair_form gate_form count
  set_masters $repair $repair_form
  set_masters $gates $gate_form
  for {set index 0} {$index < $count} {incr index} {
    pad $pin $pad_cell
  }
  foreach old [concat $repair_as_is $gates_as_is] new [concat $repair_form $gate_form] {
    if {$old ne $new} { incr changed }
  }
  incr added $count

  set hold [end_hold $pin]
  set setup [end_slack $pin max slow]
  if {$hold < $hold_target || $setup < $setup_keep} {
    lappend short [format "%s hold %.1f setup %.1f" $name $hold $setup]
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
puts "hold on extracted wires: [llength $ends] ends under $hold_target ps, $changed cells changed to SLVT, $added pads added"
foreach line $short {
  puts "  short of a margin: $line"
}
detailed_placement

# Every net on a new or moved cell, and every net that took a pin back from a removed cell, is
# routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $known $name] && [dict get $known $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name flag} $rewired {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
puts "hold on extracted wires: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
