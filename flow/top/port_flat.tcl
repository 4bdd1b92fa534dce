# The top's port paths timed flat, with every tile as a level of the hierarchy, loaded as the
# flat timing of both levels loads them (flow/top/flat_timing.tcl), in one corner: SS, TT or FF.
source flow/common/port_timing.tcl
set corner $::env(PORT_FLAT_CORNER)
set out $::env(PORT_FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

set top_netlist $::env(PORT_FLAT_TOP_NETLIST)
set top_spef $::env(PORT_FLAT_TOP_SPEF_DIR)/$corner.spef
set tile_netlist $::env(PORT_FLAT_TILE_NETLIST)
set tile_spef $::env(PORT_FLAT_TILE_SPEF_DIR)/$corner.spef
set sdc $::env(PORT_FLAT_SDC)
foreach path [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

# LIBRARIES
# The SRAMs have a typical view only, which every corner takes.
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier prach_top

set tiles [lmap cell [get_cells -filter "ref_name == prach_tile" *] {get_name $cell}]
if {![llength $tiles]} {
  error "the top holds no tile"
}
proc read_parasitics {} {
  global tiles tile_spef top_spef
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
}

# CONSTRAINTS
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
read_parasitics

source flow/top/port_groups.tcl
write_port_slacks $view_groups $out/prach_top_$corner.flat.tsv $out/prach_top_$corner.flat.paths.rpt
write_sdc -no_timestamp $out/prach_top_$corner.flat.sdc
