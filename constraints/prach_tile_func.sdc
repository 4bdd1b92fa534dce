# CLOCK
# Sign-off of the 1.0625 GHz grade sets core_period to 941 before reading this file.
if {![info exists core_period]} {
  set core_period 800
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% each way instead of 5%.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# TEST CONTROL
# scan_en stays low in functional operation; the shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUS PORTS
# Every bus and scan bit goes from the east output register of one tile to the west input register of the
# next. At 800 ps, outputs leave 800 - 28 - 470 = 302 ps inside the tile, inputs 800 - 28 - 450 = 322 ps,
# and the 148 ps between covers tile-to-tile skew and the wire of the U-turn. The budgets stay absolute,
# so the 941 ps grade has 141 ps more on each side. Outputs hold 60 ps after the clock, which covers the
# skew between two abutted tiles for hold, so inputs may change at the edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set bus_inputs [get_ports {west_spec_* west_root_* west_sum_* west_ring_* west_rst_n west_tile_id* west_scan_in*}]
set bus_outputs [get_ports {east_*}]
set_input_delay {*}$outside -max 450 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 470 $bus_outputs
set_output_delay {*}$outside -min -60 $bus_outputs
