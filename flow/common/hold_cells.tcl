# INPUTS
set database $::env(HOLD_DB)
set stage $::env(HOLD_STAGE)
set out $::env(HOLD_OUT)
set earlier_stage [expr {[info exists ::env(HOLD_EARLIER_STAGE)] ? $::env(HOLD_EARLIER_STAGE) : "cts"}]
# The earlier stage is read from its Verilog netlist, since the session holds one database. Instance
# names persist from stage to stage.
set earlier_netlist $::env(HOLD_EARLIER)

read_db $database
set block [ord::get_db_block]

# A hold cell is a delay cell, or a buffer that hold repair named hold<N> or the pads on extracted
# wires named hold_eco<N>.
proc is_hold_cell {name master} {
  expr {[string match HB* $master] || [regexp {^hold(_eco)?[0-9]+$} $name]}
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB|INV)} $master]}
}

proc signal_pins {inst output} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] != $output} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend pins $iterm
  }
  return $pins
}

# Names are written as the timer prints them, without the database's escapes.
proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# HOLD CELLS OF THE EARLIER STAGE
set earlier {}
set handle [open $earlier_netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s+\(} $line -> master name]} {
    dict set earlier $name $master
  }
}
close $handle
if {![dict size $earlier]} {
  error "no instance read from $earlier_netlist"
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# TRACE
# Forward through repeaters to every sink: an instance pin, or an output port. Where a hold cell sits
# ahead of logic, the trace goes on through up to four gates to the registers behind them.
proc sinks_of {inst} {
  set found {}
  set queue [lmap pin [signal_pins $inst 1] {list $pin 0}]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver depth
    set net [$driver getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend queue {*}[lmap pin [signal_pins $load 1] {list $pin $depth}]
      } elseif {![is_endpoint $load] && $depth < 4} {
        lappend queue {*}[lmap pin [signal_pins $load 1] {list $pin [expr {$depth + 1}]}]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Backward through repeaters to the driver: an instance pin, or an input port.
proc driver_of {inst} {
  set pin [lindex [signal_pins $inst 0] 0]
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$pin getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none [$net getName]] }
    set source [$driver getInst]
    if {![is_repeater $source]} { return [list pin $driver] }
    set pin [lindex [signal_pins $source 0] 0]
  }
  error "repeater loop behind [$inst getName]"
}

proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  [$clock getNet] getName
}

# The unit is the first level of the sink's hierarchical name; cells at the block's own level are "top".
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([^./]+)[./]} $name -> unit]} { return [regsub {\[[0-9]+\]$} $unit {}] }
  return top
}

# CLASSES
# A cell that reaches several sinks takes the first class in this order.
set class_order {port sram_input shift_same_leaf shift_cross_leaf functional other}

proc sink_class {sink driver} {
  lassign $sink kind object
  lassign $driver driver_kind driver_object
  if {$kind eq "port" || $driver_kind eq "port"} { return port }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} { return sram_input }
    return port
  }
  if {$driver_kind eq "pin" && [[[$driver_object getInst] getMaster] isBlock]
      && ![string match fakeram* [[[$driver_object getInst] getMaster] getName]]} {
    return port
  }
  if {$pin eq "SI"} {
    set launch [expr {$driver_kind eq "pin" ? [clock_net [$driver_object getInst]] : ""}]
    if {$launch ne "" && $launch eq [clock_net $inst]} { return shift_same_leaf }
    return shift_cross_leaf
  }
  if {$pin eq "D"} { return functional }
  return other
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![is_hold_cell $name $master]} continue

  set sinks [sinks_of $inst]
  set driver [driver_of $inst]
  set best ""
  set best_rank 999
  foreach sink $sinks {
    set class [sink_class $sink $driver]
    set rank [lsearch $class_order $class]
    if {$rank < $best_rank} {
      set best_rank $rank
      set best $sink
    }
  }
  if {$best eq ""} {
    set class other
    set sink_text none
    set sink_clock ""
    set unit ""
  } else {
    set class [lindex $class_order $best_rank]
    lassign $best kind object
    if {$kind eq "port"} {
      set sink_text $object
      set sink_clock ""
      set unit ""
    } else {
      set sink_text [pin_name $object]
      set sink_clock [clock_net [$object getInst]]
      set unit [unit_of [[$object getInst] getName]]
    }
  }
  lassign $driver driver_kind driver_object
  if {$driver_kind eq "pin"} {
    set driver_text [pin_name $driver_object]
    set driver_clock [clock_net [$driver_object getInst]]
  } else {
    set driver_text $driver_object
    set driver_clock ""
  }
  # A cell that was there before but no hold cell was resized into one.
  set earlier_master [expr {[dict exists $earlier $name] ? [dict get $earlier $name] : ""}]
  if {$stage eq $earlier_stage || ($earlier_master ne "" && [is_hold_cell $name $earlier_master])} {
    set appeared $earlier_stage
  } elseif {$earlier_master ne ""} {
    set appeared ${stage}_resized
  } else {
    set appeared $stage
  }
  if {$class ne "functional"} { set unit "" }
  lappend rows [list $name $master $appeared $class $unit $driver_text $sink_text [llength $sinks] $driver_clock $sink_clock $earlier_master]
}

# CSV
set handle [open $out.csv w]
puts $handle "cell,master,stage,class,unit,driver,sink,sinks,driver_clock_net,sink_clock_net,earlier_master"
foreach row $rows {
  puts $handle [join [lmap field $row {expr {[string match {*[,\"]*} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $handle

# TABLE
set stages [list $earlier_stage]
if {$stage ne $earlier_stage} { lappend stages ${stage}_resized $stage }
set counts {}
foreach row $rows {
  lassign $row name master appeared class unit
  set key [expr {$class eq "functional" ? "functional $unit" : $class}]
  dict incr counts [list $key $appeared]
  dict incr counts [list $key total]
  dict incr counts [list all $appeared]
  dict incr counts [list all total]
}
set keys {}
foreach class $class_order {
  set found [lsort [lmap key [dict keys $counts] {
    set name [lindex $key 0]
    expr {($name eq $class || [string match "$class *" $name]) ? $name : [continue]}
  }]]
  lappend keys {*}[lsort -unique $found]
}
lappend keys all
set handle [open $out.txt w]
puts $handle [format "%-32s %s %8s" class [join [lmap s $stages {format %22s $s}] " "] total]
foreach key $keys {
  set cells [lmap s $stages {expr {[dict exists $counts [list $key $s]] ? [dict get $counts [list $key $s]] : 0}}]
  puts $handle [format "%-32s %s %8d" $key [join [lmap c $cells {format %22d $c}] " "] [dict get $counts [list $key total]]]
}
close $handle
puts "[llength $rows] hold cells sorted into $out.csv"
