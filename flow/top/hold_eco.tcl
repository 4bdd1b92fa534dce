# Sourced by detail_route.tcl on extracted wires, with block set there.

# HOLD ON EXTRACTED WIRES
# At global route the input budgets' reference register is picked on estimated clock wires, and
# the ends with the narrowest windows (rpt_ready into the report output stage) looked short of
# setup there, so hold repair left them. With the SDC read again on extracted wires, as sign-off
# reads it, each end still under the hold target gets one pad cell at its pin, the delay cell if
# setup keeps its margin, else the first plain buffer, slowest threshold first, that keeps it, since
# a buffer's delay scales less between the corners.
set hold_target 10.0               ;# the grade's 6.5 ps, and 3.5 ps kept for sign-off's own extraction
set setup_keep 5.0
set pad_cells {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

proc end_slack {pin type corner} {
  set paths [find_timing_paths -to $pin -path_delay $type -corner $corner]
  if {![llength $paths]} {
    error "no $type path to [get_full_name $pin] at the $corner corner"
  }
  get_property [lindex $paths 0] slack
}

proc undo_pad {inst pin} {
  set outer [[$inst findITerm A] getNet]
  set inner [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  $pin connect $outer
  odb::dbNet_destroy $inner
}

read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}

set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_target] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  lappend ends [get_full_name $pin]
}

set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
unset_dont_use $::hold_cells

set padded 0
set short {}
foreach name $ends {
  set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "no pin $name in the database"
  }
  set kept 0
  foreach cell $pad_cells {
    set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco]
    set inst [$block findInst [get_full_name $inst]]
    set hold [end_slack $pin min fast]
    set setup [end_slack $pin max slow]
    if {$setup >= $setup_keep} {
      set kept 1
      break
    }
    undo_pad $inst $iterm
  }
  if {$kept} {
    incr padded
  }
  if {!$kept || $hold < $hold_target} {
    lappend short [format "%s %.1f" $name [end_slack $pin min fast]]
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
puts "hold on extracted wires: [llength $ends] ends under $hold_target ps, $padded padded"
foreach line $short {
  puts "  still under the target: $line"
}
detailed_placement

# Every net on a new or moved cell is routed again.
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
puts "hold on extracted wires: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
