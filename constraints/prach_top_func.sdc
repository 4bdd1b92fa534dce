# CLOCKS
# Release 2.0 runs the top at 842 ps, since 800 ps was missed at the report port (record of the
# 1.25 GHz grade); the tile holds 800 ps. Sign-off of the 1.0625 GHz grade sets core_period to 941.
if {![info exists core_period]} {
  set core_period 842
}
set ring_period 4000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Sign-off holds scan_en low in this mode. The layout flow sets scan_enable_free before
# reading this file, so that the shift paths through the scan inputs get hold repair.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# spectrum input
set spectrum [get_ports {spec_valid spec_first spec_beam[*] spec_occasion[*] spec_i[*] spec_q[*]}]
set_input_delay {*}$core -max 420 $spectrum
set_input_delay {*}$core -min 0 $spectrum

# report queue
set_input_delay {*}$core -max 470 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set reports [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -max 470 $reports
set_output_delay {*}$core -min 0 $reports

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports, chains 0 to 7 on clk and chain 8 on ring_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 420 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 420 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 470 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# The layout flow leaves scan_en free for the shift paths' hold repair (see TEST MODE). The
# port is a level that changes only between shift and capture, with the clocks at the shift
# rate, and each sign-off mode holds it constant. At this mode's budget its tree took
# thousands of hold cells and bound setup, so the flow gives it the clock's edge at the port
# and no hold check.
if {[info exists ::scan_enable_free]} {
  set_input_delay -clock clk 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# RESETS
# rst_n and ring_rst_n are asynchronous at the pins and reach only two-stage reset
# synchronizers. rst_n clears the core's synchronizer on clk, and through an AND both pins
# clear the ring FIFOs' synchronizers on clk and on ring_clk; these clear their first stage
# only and assert on a clock edge. The port synchronizers (rst_n on clk, the AND on
# ring_clk) clear both stages and only hold rpt_valid and ring_out_valid low. Bound the wire
# to those stages to one core period and drop the removal check, since the second stage
# takes the release again.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Between clk and ring_clk only the ring FIFOs' Gray pointers and held words and each
# domain's synchronized reset cross, every one into a synchronizer or behind a pointer
# that has passed one. Bound each direction to one core period, so that the bits of a
# pointer arrive within one clk cycle of each other and a word is stable before its
# pointer is seen. Hold does not apply between unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
