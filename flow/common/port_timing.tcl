# A run-time copy of an SDC without set_driving_cell. The timing model would count the driver
# into every arc, and the chip adds its own. With derates off, set_timing_derate goes too.
proc copy_without_drivers {source target {derates on}} {
  set handle [open $source]
  set lines [split [read $handle] \n]
  close $handle
  file mkdir [file dirname $target]
  set handle [open $target w]
  foreach line $lines {
    set command ""
    regexp {^\s*(\S+)} $line -> command
    if {$command eq "set_driving_cell"} continue
    if {$derates eq "off" && $command eq "set_timing_derate"} continue
    puts $handle $line
  }
  close $handle
  return $target
}

# VIEW_DERATES=off times the routed level without derates, to show what the view's arcs carry.
proc view_derates {} {
  if {![info exists ::env(VIEW_DERATES)]} {
    return on
  }
  if {$::env(VIEW_DERATES) ni {on off}} {
    error "VIEW_DERATES is $::env(VIEW_DERATES), not on or off"
  }
  return $::env(VIEW_DERATES)
}

# write_sdc names the library of each set_driving_cell, which holds only in the corner that it
# was written in: the option is taken out, so that the file serves every corner.
proc write_sdc_any_corner {path} {
  write_sdc -no_timestamp $path
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set count 0
  set handle [open $path w]
  foreach line $lines {
    if {[string match {set_driving_cell *} $line]} {
      regsub { -library \S+} $line {} line
      if {[string match {* -library *} $line]} {
        error "a set_driving_cell in $path keeps -library: $line"
      }
      incr count
    }
    puts $handle $line
  }
  close $handle
  return $count
}

# Worst path of one side through report_checks ARGUMENTS: {slack startpoint endpoint text},
# or {} where no path is timed.
proc worst_path {side arguments} {
  with_output_to_variable text [list report_checks -path_delay $side {*}$arguments \
    -format full_clock_expanded -digits 1 -group_path_count 1 -sort_by_slack]
  if {[regexp {No paths found} $text]} {
    return {}
  }
  set found {}
  foreach report [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $report -> from] || ![regexp {Endpoint: (\S+)} $report -> to]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
      error "a path of report_checks $arguments has no start, end or slack"
    }
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack $from $to $report]
    }
  }
  if {![llength $found]} {
    error "report_checks $arguments gave text but no path"
  }
  return $found
}

# Port groups as {name direction patterns}. Writes one row a group: group, direction, setup and
# hold slack in ps ("none" where untimed), whether a worst path runs through an SRAM, and both
# paths, in one scene where the session holds several. A group whose patterns match no port stops
# the session.
proc write_port_slacks {groups path {paths ""} {scene ""}} {
  set table [open $path w]
  puts $table [join {group direction setup_ps hold_ps sram setup_path hold_path} \t]
  set members {}
  if {$paths ne ""} {
    set detail [open $paths w]
  }
  foreach group $groups {
    lassign $group name direction patterns
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      error "port group $name matches no port"
    }
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set fields [list $name $direction]
    set sram no
    set ends {}
    foreach side {max min} {
      set arguments [list $option $ports]
      if {$scene ne ""} {
        lappend arguments -scenes $scene
      }
      set worst [worst_path $side $arguments]
      if {![llength $worst]} {
        lappend fields none
        lappend ends ""
        continue
      }
      lappend fields [lindex $worst 0]
      lappend ends "[lindex $worst 1] > [lindex $worst 2]"
      if {[string match -nocase *fakeram* [lindex $worst 3]]} {
        set sram yes
      }
      if {$paths ne ""} {
        puts $detail "### $name $direction ($side)\nStartpoint: [lindex $worst 3]"
      }
    }
    puts $table [join [concat $fields $sram $ends] \t]
    foreach port $ports {
      lappend members [join [list $name $direction [get_full_name $port]] \t]
    }
  }
  close $table
  set handle [open [file rootname $path].ports w]
  puts $handle [join $members \n]
  close $handle
  if {$paths ne ""} {
    close $detail
  }
}

# Early and late arrival of a clock's rising edge at a pin, in ps.
proc clock_arrival_range {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# The reference pins of each clock's port budgets in an SDC from write_sdc: {clock {pins}}.
proc budget_references {sdc} {
  set handle [open $sdc]
  set found {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
      if {![dict exists $found $clock] || $pin ni [dict get $found $clock]} {
        dict lappend found $clock $pin
      }
    }
  }
  close $handle
  return $found
}

# Clock insertion of each clock: its registers' spread and mean, which the budgets count from,
# the reference pins of the budgets in SDC with their early and late arrival, and the clock pins
# of macros and hardened blocks. Lines that start with "reference" are read by the read-back.
proc write_clock_insertion {clocks sdc path title} {
  set references [budget_references $sdc]
  set handle [open $path w]
  puts $handle $title
  puts $handle ""
  puts $handle [format "%-9s %-34s %9s %9s %9s" clock item early_ps late_ps mean_ps]
  foreach clock $clocks {
    set early {}
    set late {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        lappend macros $pin
        continue
      }
      lassign [clock_arrival_range $pin $clock] low high
      lappend early $low
      lappend late $high
    }
    if {![llength $early]} {
      error "no register is clocked by $clock"
    }
    set mean [mean_clock_arrival $clock]
    puts $handle [format "%-9s %-34s %9.1f %9.1f %9.1f" $clock "registers ([llength $early])" \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
    foreach pin [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
      lassign [clock_arrival_range $pin $clock] low high
      puts $handle [format "%-9s %-34s %9.1f %9.1f %9.1f" $clock "[get_full_name $pin]" $low $high [expr {($low + $high) / 2}]]
    }
    if {![dict exists $references $clock]} {
      error "no port budget on $clock has a reference pin, so the clock tree is not seen"
    }
    foreach name [dict get $references $clock] {
      lassign [clock_arrival_range [get_pins $name] $clock] low high
      puts $handle [format "reference %-9s %s %.1f %.1f" $clock $name $low $high]
    }
  }
  close $handle
}

# Worst and total negative slack of setup and hold, in one scene where the session holds several,
# as one tab-separated line behind the given fields.
proc write_slack_line {path fields {scene ""}} {
  set where [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set handle [open $path w]
  puts $handle [join {level mode corner sdc setup_ps setup_tns_ps hold_ps hold_tns_ps} \t]
  puts $handle [join [concat $fields \
    [format %.2f [worst_slack -max {*}$where]] [format %.2f [total_negative_slack -max {*}$where]] \
    [format %.2f [worst_slack -min {*}$where]] [format %.2f [total_negative_slack -min {*}$where]]] \t]
  close $handle
}
