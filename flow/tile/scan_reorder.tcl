# Sourced by cts.tcl once the tree is built, with block set there.

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so consecutive flops often sit on
# different leaves, and each such shift hop sees the tree's variation from their common branch on and
# takes hold cells. Each chain keeps its flops, its first flop beside the west edge and its last beside
# the east edge, so the ports and the order at the tile boundary stay as they are. The flops between
# are threaded again leaf by leaf: the first flop's leaf first and the last flop's leaf last, the others
# in order of nearest centre, and flops within a leaf by nearest neighbour.

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc scan_nearest {entries x y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Flops of one leaf from point x y on, by nearest neighbour; gives back {order x y}.
proc scan_walk {entries x y} {
  set order {}
  while {[llength $entries]} {
    set index [scan_nearest $entries $x $y]
    lassign [lindex $entries $index] flop x y
    lappend order $flop
    set entries [lreplace $entries $index $index]
  }
  list $order $x $y
}

proc scan_same_leaf_hops {flops} {
  set count 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[scan_leaf $previous] eq [scan_leaf $next]} { incr count }
  }
  return $count
}

# The scan load reached from NET, through the buffers and inverters that repair may have put on a flop's
# output: {flop SI-pin} for a scan flop, or {end A-pin} for the buffer that drives a scan output.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  set depth 0
  while {[llength $queue] && $depth < 6} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $iterm]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output eq "NULL"} continue
          if {[lsearch -glob [lmap bterm [$output getBTerms] {$bterm getName}] "east_scan_out*"] >= 0} {
            lappend found [list end $iterm]
          } else {
            lappend next $output
          }
        }
      }
    }
    set queue $next
    incr depth
  }
  return $found
}

# CHAINS
# Each runs from the net of west_scan_in[N] through SI and QN pins to the buffer that drives
# east_scan_out[N].
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "west_scan_in\[$chain\]"]
  set net [$port getNet]
  set start $net
  set flops {}
  set end ""
  while {$end eq ""} {
    set loads [scan_next $net]
    if {[llength $loads] != 1} {
      error "chain $chain forks or stops at net [$net getName] ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "end"} {
      set end $load
    } else {
      set flop [$load getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
  }
  if {[llength $flops] < 2} {
    error "chain $chain holds [llength $flops] flops"
  }
  lappend chains [list $start $flops $end]
}

# NEW ORDER
set before 0
set after 0
set hops 0
set index 0
foreach entry $chains {
  lassign $entry start flops end
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set first_leaf [scan_leaf $first]
  set last_leaf [scan_leaf $last]
  set leaves [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [scan_leaf $flop] [list $flop {*}[scan_centre $flop]]
  }

  lassign [scan_centre $first] x y
  set order [list $first]
  if {[dict exists $leaves $first_leaf] && $first_leaf ne $last_leaf} {
    lassign [scan_walk [dict get $leaves $first_leaf] $x $y] part x y
    lappend order {*}$part
    dict unset leaves $first_leaf
  }
  set centres {}
  dict for {leaf entries} $leaves {
    if {$leaf eq $last_leaf} continue
    set centre_x [expr {[tcl::mathop::+ {*}[lmap item $entries {lindex $item 1}]] / [llength $entries]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap item $entries {lindex $item 2}]] / [llength $entries]}]
    lappend centres [list $leaf $centre_x $centre_y]
  }
  while {[llength $centres]} {
    set nearest [scan_nearest $centres $x $y]
    set leaf [lindex $centres $nearest 0]
    set centres [lreplace $centres $nearest $nearest]
    lassign [scan_walk [dict get $leaves $leaf] $x $y] part x y
    lappend order {*}$part
  }
  if {[dict exists $leaves $last_leaf]} {
    lassign [scan_walk [dict get $leaves $last_leaf] $x $y] part x y
    lappend order {*}$part
  }
  lappend order $last
  if {[lsort $order] ne [lsort $flops]} {
    error "chain $index: the new order holds [llength $order] flops for [llength $flops]"
  }

  incr before [scan_same_leaf_hops $flops]
  incr after [scan_same_leaf_hops $order]
  incr hops [expr {[llength $flops] - 1}]

  # The first flop keeps its input and the last its output; each other flop takes the QN net of the
  # one before it.
  set net [[$first findITerm QN] getNet]
  foreach flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  incr index
}

# Repair buffers and inverters that fed only a scan input now drive nothing.
set removed 0
set left 1
while {$left} {
  set left 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set left 1
    }
  }
}
puts [format "scan reorder: %d chains, hops within a leaf %d of %d before and %d after, %d buffers removed" \
  [llength $chains] $before $hops $after $removed]
