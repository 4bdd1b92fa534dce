# Sourced by cts.tcl once the tree is built, with block set there.

# SCAN ORDER BY CLOCK LEAF
# A shift path between flops on different leaves of the tree sees the tree's variation from
# their common branch on, and after the first tree such hops took about one hold cell each,
# while hops within a leaf took none. Each chain segment of the top (scan_in to tile 0, tile 7
# to scan_out, and the ring_clk chain) keeps its flops and its two ends, and is threaded again
# leaf by leaf, flops within a leaf by nearest neighbour. The next leaf is the one that shares
# the deepest branch with the last, and of those the nearest, so that a hop between leaves sees
# the variation of as short a stretch of the tree as the segment allows.
# A synchronizer's second stage stays right behind its first.

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Scan inputs reached from NET through repeaters: a list of {kind pin repeaters}, where kind is
# port or pin.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net path
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match west_scan_in* $pin]} { lappend found [list pin $iterm $path] }
      } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list pin $iterm $path]
      } elseif {[is_repeater $inst] && [llength $path] < 8} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        # A scan_out port's own buffer ends the segment and stays.
        set ports [lmap bterm [$output getBTerms] {$bterm getName}]
        if {[lsearch -glob $ports scan_out*] >= 0} {
          lappend found [list pin $iterm $path]
        } else {
          lappend queue [list $output [concat $path [list $inst]]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $path] }
    }
  }
  return $found
}

# Follows a segment from the net at its start to the tile or port that ends it, and gives back
# {flops end_pin}. Repeaters that serve the chain alone are collected for removal.
proc trace_segment {net} {
  global chain_repeaters
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan segment forks or stops at net [$net getName] ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] kind load path
    foreach repeater $path { dict set chain_repeaters [$repeater getName] $repeater }
    if {$kind eq "port"} { return [list $flops $load] }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock] || ![is_scan_flop $inst]} { return [list $flops $load] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc nearest {entries x y} {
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

# Drivers from the clock port down to a leaf net, through buffers, inverters and clock gates.
proc branch_of {net_name} {
  global branch_cache
  if {[info exists branch_cache($net_name)]} { return $branch_cache($net_name) }
  set path {}
  set net [[ord::get_db_block] findNet $net_name]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq {}} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set path [linsert $path 0 [$inst getName]]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      break
    }
  }
  set branch_cache($net_name) $path
  return $path
}

proc shared_depth {first second} {
  set depth 0
  foreach a $first b $second {
    if {$a ne $b} break
    incr depth
  }
  return $depth
}

proc reorder {flops start {last_leaf ""}} {
  global second_stage
  set seconds [dict values $second_stage]
  set leaves [dict create]
  foreach flop $flops {
    if {$flop in $seconds} continue
    dict lappend leaves [leaf_of $flop] [list $flop {*}[centre $flop]]
  }
  set centres {}
  set last_centre {}
  dict for {leaf entries} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    if {$leaf eq $last_leaf} {
      set last_centre [list $leaf $x $y]
    } else {
      lappend centres [list $leaf $x $y]
    }
  }
  set order {}
  lassign $start x y
  set index [nearest $centres $x $y]
  if {![llength $centres]} {
    set centres [list $last_centre]
    set last_centre {}
    set index 0
  }
  while {[llength $centres]} {
    set leaf [lindex $centres $index 0]
    set centres [lreplace $centres $index $index]
    set entries [dict get $leaves $leaf]
    while {[llength $entries]} {
      set index [nearest $entries $x $y]
      lassign [lindex $entries $index] flop x y
      lappend order $flop
      if {[dict exists $second_stage $flop]} {
        lappend order [dict get $second_stage $flop]
      }
      set entries [lreplace $entries $index $index]
    }
    if {![llength $centres] && [llength $last_centre]} {
      set centres [list $last_centre]
      set last_centre {}
      set index 0
      continue
    }
    set branch [branch_of $leaf]
    set best_depth -1
    set best_distance Inf
    set position 0
    foreach centre $centres {
      lassign $centre other cx cy
      set depth [shared_depth $branch [branch_of $other]]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$depth > $best_depth || ($depth == $best_depth && $distance < $best_distance)} {
        set best_depth $depth
        set best_distance $distance
        set index $position
      }
      incr position
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "reordering lost flops: [llength $flops] in, [llength $order] out"
  }
  return $order
}

# The first flop takes the segment's start net, each next flop the QN net of the one before,
# and the end pin the last QN net.
proc rethread {net flops end} {
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $end disconnect
  $end connect $net
}

proc same_leaf_hops {flops} {
  set count 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    if {[leaf_of $previous] eq [leaf_of $next]} { incr count }
  }
  return $count
}

set second_stage [dict create]
set names [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { dict set names [$inst getName] $inst }
}
dict for {name inst} $names {
  if {[regexp {^(.*u_sync_[a-z_]+\.)meta(.*)$} $name -> prefix suffix]} {
    dict set second_stage $inst [dict get $names ${prefix}stable$suffix]
  }
}

# SEGMENTS
# Each starts behind a scan_in port's buffer or at the last tile's east_scan_out net.
set chain_repeaters [dict create]
set segments {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend segments [list $net [centre $bterm]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match east_scan_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [scan_loads $net]
    if {[llength $loads] != 1} continue
    lassign [lindex $loads 0] kind load
    if {$kind eq "port" || ![[[$load getInst] getMaster] isBlock]} {
      lappend segments [list $net [centre $iterm]]
    }
  }
}
if {[llength $segments] != 17} {
  error "expected 17 scan segments in the top, found [llength $segments]"
}

set traced {}
foreach segment $segments {
  lassign $segment net start
  lassign [trace_segment $net] flops end
  lappend traced [list $net $start $flops $end]
}

# Repeaters that fed only the chain go, since the new order makes other wires.
set removed 0
dict for {name repeater} $chain_repeaters {
  set output [[$repeater findITerm Y] getNet]
  set other 0
  foreach iterm [$output getITerms] {
    if {$iterm eq [$repeater findITerm Y]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {!([is_scan_flop $inst] && $pin eq "SI") && !([is_repeater $inst] && [dict exists $chain_repeaters [$inst getName]])} {
      set other 1
    }
  }
  if {[llength [$output getBTerms]]} { set other 1 }
  if {$other} {
    dict unset chain_repeaters $name
  }
}

# CHAIN ENDS
# The flop that drives scan_out[k] is a port register, held to the port skew limit (42 ps at
# 842 ps) around the port registers' mean arrival. Ends left to the walk fell on gated leaves up
# to 56 ps late (runs top-50 and top-51), so each clk segment that ends at a scan_out port ends on
# its leaf whose arrival is nearest the mean of the top's registers, at the slow and fast corners
# together. The ring_clk chain's limit is 0.2 ns, and its end stays free.
proc ends_at_scan_out {end} {
  if {[catch {$end getInst} inst]} {
    return [expr {[string match {scan_out*} [$end getName]] && [$end getName] ne "scan_out\[8\]"}]
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach bterm [[$output getNet] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]] && [$bterm getName] ne "scan_out\[8\]"} {
      return 1
    }
  }
  return 0
}

set leaf_arrival [dict create]
set arrival_total {0.0 0.0}
set arrival_count 0
dict for {name inst} $names {
  set leaf [leaf_of $inst]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]]
  if {![dict exists $leaf_arrival $leaf]} {
    if {[catch {list [clock_arrival $pin slow clk] [clock_arrival $pin fast clk]} times]} {
      dict set leaf_arrival $leaf {}
    } else {
      dict set leaf_arrival $leaf $times
    }
  }
  set times [dict get $leaf_arrival $leaf]
  if {[llength $times]} {
    set arrival_total [lmap total $arrival_total time $times {expr {$total + $time}}]
    incr arrival_count
  }
}
if {!$arrival_count} {
  error "no scan flop of the top has a clk arrival"
}
set arrival_mean [lmap total $arrival_total {expr {$total / $arrival_count}}]

proc end_leaf {flops} {
  global leaf_arrival arrival_mean second_stage
  set best ""
  set best_distance Inf
  foreach flop $flops {
    if {$flop in [dict values $second_stage]} continue
    set times [dict get $leaf_arrival [leaf_of $flop]]
    if {![llength $times]} continue
    set distance [expr {abs([lindex $times 0] - [lindex $arrival_mean 0]) + abs([lindex $times 1] - [lindex $arrival_mean 1])}]
    if {$distance < $best_distance} {
      set best [leaf_of $flop]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf with a clk arrival among the segment's [llength $flops] flops"
  }
  return $best
}

set before 0
set after 0
set total 0
set chain_ends {}
foreach segment $traced {
  lassign $segment net start flops end
  if {![llength $flops]} continue
  incr before [same_leaf_hops $flops]
  set last_leaf ""
  if {[ends_at_scan_out $end]} {
    set last_leaf [end_leaf $flops]
    set times [dict get $leaf_arrival $last_leaf]
    lappend chain_ends [format "%+.1f/%+.1f" [expr {[lindex $times 0] - [lindex $arrival_mean 0]}] \
      [expr {[lindex $times 1] - [lindex $arrival_mean 1]}]]
  }
  set order [reorder $flops $start $last_leaf]
  incr after [same_leaf_hops $order]
  incr total [expr {[llength $flops] - 1}]
  rethread $net $order $end
}
set left 1
while {$left} {
  set left 0
  dict for {name repeater} $chain_repeaters {
    set output [[$repeater findITerm Y] getNet]
    if {[llength [$output getITerms]] <= 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
      dict unset chain_repeaters $name
      incr removed
      set left 1
    }
  }
}
puts [format "scan reorder: %d segments, hops within a leaf %d of %d before and %d after, %d chain repeaters removed" \
  [llength $traced] $before $total $after $removed]
if {[llength $chain_ends] != 8} {
  error "expected 8 clk chains to end at scan_out, found [llength $chain_ends]"
}
puts [format "scan chain ends: %s ps from the mean arrival of %.1f/%.1f ps (slow/fast)" [join $chain_ends " "] \
  {*}$arrival_mean]
