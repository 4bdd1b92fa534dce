# Sourced by place.tcl after timing repair, with block set there.

# REPORT READY FAN-OUT
# rpt_ready chooses the next state of the report output stage's 42 flops, and its input budget
# leaves the stage a narrow window between setup and hold. Repair in later stages rebuffered the
# select nets behind the port differently from build to build, as one strong buffer or as a chain
# of two or three that was up to 85 ps slower. The nets of the port's cone are therefore held as
# placement repair left them. The port's own net stays free, so that hold repair can still pad all
# ends at once there, as it can every net between the cone and a flop.
set port [$block findBTerm rpt_ready]
if {$port eq "NULL"} {
  error "no port rpt_ready"
}
set port_net [$port getNet]
set front [list $port_net]
set held 0
for {set depth 0} {$depth < 5 && [llength $front]} {incr depth} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front [lsort -unique $next]
  foreach net $front {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    # A net that only feeds one flop's D pin is left free for hold repair.
    if {$loads < 2} continue
    $net setDoNotTouch 1
    incr held
  }
}
puts "rpt_ready cone: $held nets held"
