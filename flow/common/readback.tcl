# Read-back of one timing view: a wrapper that instantiates the view's cell, timed against the
# budgets that the routed session of the same corner wrote. The level's script sets cell,
# view_groups and the READBACK_* paths, then sources this file.
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}
source flow/common/port_timing.tcl
set out $::env(READBACK_OUT)
set corner $::env(READBACK_CORNER)
file mkdir $out
foreach path [list $::env(READBACK_LIB) $::env(READBACK_NETLIST) $::env(READBACK_BUDGETS) $::env(READBACK_CLOCKS)] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

# WRAPPER
# Its ports are the routed netlist's, each joined to the pin of the same name.
set declarations {}
set names {}
set handle [open $::env(READBACK_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $handle
if {![llength $names]} {
  error "$::env(READBACK_NETLIST) declares no port"
}
set wrapper $out/${cell}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${cell}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $handle "  $declaration"
}
puts $handle "  $cell u_view ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

read_liberty $::env(READBACK_LIB)
read_verilog $wrapper
link_design ${cell}_wrapper

# BUDGETS AT THE PIN
# Each budget counts from its reference register's clock arrival, late for an input's maximum
# and an output's minimum and early for the others, as the routed session reports it. The
# wrapper's clocks are ideal at the view's pins, so that arrival is added to every input delay
# and taken off every output delay. Derates are left out, since the view's delays already carry
# them, and so are lines that name the block's inner pins. READBACK_DERATES=keep keeps the global
# derates, as a chip that times the view under its own SDC would.
set keep_derates [expr {[info exists ::env(READBACK_DERATES)] && $::env(READBACK_DERATES) eq "keep"}]
set arrival [dict create]
set handle [open $::env(READBACK_CLOCKS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^reference\s+(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> clock pin early late]} {
    dict set arrival $pin [list $early $late]
  }
}
close $handle

set handle [open $::env(READBACK_BUDGETS)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set budgets $out/${cell}_${corner}.readback.sdc
set target [open $budgets w]
set dropped 0
set moved 0
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
  if {[string match "set_timing_derate *" $line]} {
    if {!$keep_derates || [regexp {get_pins|get_cells|get_nets} $line]} {
      incr dropped
      continue
    }
  }
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value before pin after]} {
    if {![dict exists $arrival $pin]} {
      error "the clock report gives no arrival at the budget's reference pin $pin"
    }
    lassign [dict get $arrival $pin] early late
    set side [expr {[string match "* -max *" " $before$after "] ? "max" : "min"}]
    if {$command eq "set_input_delay"} {
      set value [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    set line "$command [format %.3f $value] $before$after"
    incr moved
  } elseif {[regexp {get_pins|get_cells|get_nets} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $target
if {!$moved} {
  error "$::env(READBACK_BUDGETS) has no budget with a reference pin"
}
read_sdc $budgets

write_port_slacks $view_groups $out/${cell}_${corner}.readback.tsv
set handle [open $out/${cell}_${corner}.readback.log w]
puts $handle "budgets moved to the pin: $moved, lines left out: $dropped"
close $handle
