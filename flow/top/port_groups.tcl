# Port groups of the top whose paths the hand-off views are compared on.
set view_groups {
  {spectrum in {spec_*}}
  {report in {rpt_ready}}
  {report out {rpt_valid rpt_data*}}
  {ring in {ring_in_*}}
  {ring out {ring_out_*}}
}
