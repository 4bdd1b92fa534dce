# Port groups of the tile, as in the flat timing of both levels.
set view_groups {
  {spectrum in {west_spec_*}}
  {spectrum out {east_spec_*}}
  {root in {west_root_*}}
  {root out {east_root_*}}
  {sum in {west_sum_*}}
  {sum out {east_sum_*}}
  {ring in {west_ring_*}}
  {ring out {east_ring_*}}
  {control in {west_rst_n west_tile_id*}}
  {control out {east_rst_n east_tile_id*}}
  {scan in {west_scan_in*}}
  {scan out {east_scan_out*}}
}
