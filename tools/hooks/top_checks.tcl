# laypnr ends each of the top's stage runs under --no-guess by these checks. The floorplan
# must leave a connected grid, the scan swap no untimed or unclocked end, and placement adds
# legality. Limits and setup wait for the clock tree.
#
# The routed tile's timing views bring two stops that the top passes by. STA-3792: a tile's
# east_scan_out[0] and east_sum_data[6] come from one flop, so the next tile's two inputs switch
# together, which its model can't know. STA-3793: tile 0's west_sum_data is tied to zero. Neither
# changes a delay that the model gives, and the flat timing of both levels reads the tile's own
# netlist at these pins.
#
# From the clock tree on, both corners are loaded, and STA-1122 and STA-1556 pass as in the
# tile's late stages.
set top_allowed {STA-3792 STA-3793}
set top_late_allowed {STA-3792 STA-3793 STA-1122 STA-1556}
switch $::env(FLOW_STAGE) {
  floorplan { check_run {power_grid} }
  scan_swap { check_run -allow $top_allowed {power_grid clocked timed} }
  cts { check_run -allow $top_late_allowed {clocked timed placement} }
  global_route { check_run -allow $top_late_allowed {clocked timed placement} }
  detail_route { check_run -allow [concat $top_late_allowed DRT-9890] {clocked timed placement routed route_violations} }
  clock_branches { check_run -allow $top_late_allowed {clocked timed} }
  default { check_run -allow $top_allowed {clocked timed placement} }
}
