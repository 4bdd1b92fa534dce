# CLOCKS
# Both clocks shift at 100 MHz from their own pins and stay unrelated.
set shift_period 10000
if {![info exists core_period]} {
  set core_period 842
}

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# The flat timing of both levels names the top's own reference registers, which sign-off and the
# layout find among the top's registers alone, since the tiles' registers would move the mean.
if {[info exists flat_core_reference]} {
  set core [list -clock clk -reference_pin [get_pins $flat_core_reference]]
  set ring [list -clock ring_clk -reference_pin [get_pins $flat_ring_reference]]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# ports on clk, scan chains 0 to 7 among them
set core_inputs [get_ports {spec_* rpt_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on ring_clk, scan chain 8 among them
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# The reset pins are asynchronous in shift too, and reach only their synchronizers.
# Keep the functional bound on the wire and drop the removal check.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# No chain crosses between the clocks. The functional crossings (ring FIFO pointers,
# held words, synchronized resets) keep the bound of the functional mode, and hold
# does not apply between the unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
