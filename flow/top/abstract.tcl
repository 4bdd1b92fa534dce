source [file join [file dirname [info script]] setup.tcl]
read_views
read_db $build/detail_route.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set lef $::env(ABSTRACT_LEF)

# FEED POINTS
# The bump plan lists each supply's feed points, one for every M9 strap under a bump.
set points [dict create VDD {} VSS {}]
set supply ""
set handle [open $::env(ABSTRACT_BUMPS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^sources\.(\w+) *=} $line -> supply]} continue
  if {[regexp {\["M9", *([0-9.]+), *([0-9.]+)\]} $line -> x y]} {
    if {![dict exists $points $supply]} {
      error "the bump plan feeds $supply, which is no supply of the top"
    }
    dict lappend points $supply [list $x $y]
  }
}
close $handle
dict for {supply list} $points {
  if {![llength $list]} {
    error "the bump plan has no feed point on $supply"
  }
}

# SUPPLY PINS
# The grid's pins at the die edge are replaced by the M9 strap under each bump's 16 um pad,
# so the chip's bump layer lands on the top where sign-off fed it. The database is not saved.
set pad_half 8.0
set strap_half 0.8
dict for {supply list} $points {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    error "the routed top has no $supply pin"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach point $list {
    lassign $point x y
    odb::dbBox_create $bpin $m9 \
      [ord::microns_to_dbu [expr {$x - $strap_half}]] [ord::microns_to_dbu [expr {$y - $pad_half}]] \
      [ord::microns_to_dbu [expr {$x + $strap_half}]] [ord::microns_to_dbu [expr {$y + $pad_half}]]
  }
}

write_abstract_lef -bloat_occupied_layers $lef

# CHECK OF THE ABSTRACT
# Every pin of the routed top must be in the abstract with a port, the signal pins on the
# west edge, and each supply with exactly one M9 rectangle for each feed point.
set handle [open $lef]
set text [read $handle]
close $handle
set ports [dict create]
set layers [dict create]
set pin ""
set layer ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^PIN (\S+)} $line -> pin]} continue
  if {[regexp {^END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    continue
  }
  if {$pin eq ""} continue
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    dict set layers $pin $layer 1
    continue
  }
  if {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    dict lappend ports $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
set missing {}
set off_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $ports $name]} {
    lappend missing $name
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach rect [dict get $ports $name] {
    if {[lindex $rect 1] != 0} {
      lappend off_edge $name
      break
    }
  }
}
if {[llength $missing]} {
  error "the abstract lacks [llength $missing] pins, such as [lrange $missing 0 4]"
}
if {[llength $off_edge]} {
  error "[llength $off_edge] signal pins are not on the west edge, such as [lrange $off_edge 0 4]"
}
dict for {supply list} $points {
  set rects [dict get $ports $supply]
  set on_m9 [llength [lsearch -all -index 0 $rects M9]]
  if {$on_m9 != [llength $list] || [llength $rects] != $on_m9} {
    error "$supply has $on_m9 M9 rectangles of [llength $rects] in the abstract, for [llength $list] feed points"
  }
}
if {![regexp {OBS} $text]} {
  error "the abstract has no obstructions"
}

# SUMMARY
set summary [open [file rootname $lef].pins.rpt w]
set die [$block getDieArea]
puts $summary [format "outline %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set signal 0
set by_layer [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal
  foreach layer [dict keys [dict get $layers [$bterm getName]]] {
    dict incr by_layer $layer
  }
}
puts $summary "signal pins $signal on the west edge, by layer: $by_layer"
dict for {supply list} $points {
  puts $summary "$supply [llength $list] M9 rectangles of 1.6 x 16 um at the bumps"
}
set obstructed {}
set in_obs 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^LAYER (\S+)} $line -> layer]} { lappend obstructed $layer }
  if {$in_obs && $line eq "END"} { set in_obs 0 }
}
puts $summary "obstructions on [lsort -unique $obstructed]"
close $summary
