# laypnr ends each hand-off session under --no-guess with no check of its own, since the
# session's tables are judged by scripts/view_readback.py and scripts/sdc_compare.py. It stops at
# any message but these:
# - STA-3792 and STA-3793, where the top is timed over the tile's views: two tile inputs on one
#   net and tile 0's tied west_sum_data, as in the top's own stages (tools/hooks/top_checks.tcl).
# - STA-1122 and STA-1556, where both corners are loaded to write and time a resolved SDC, as in the
#   tile's late stages (tools/hooks/late_checks.tcl).
# - LPN-0006: write_timing_model leaves out the top's clock-to-clock bounds, which are -to
#   exceptions. They bound the ring FIFO crossings inside the top and touch no port path.
# - LPN-0068 and STA-9764, in the read-back wrapper, which is linked from the view alone, and
#   whose reset pins have no check in the view, since their bound is set_max_delay inside.
check_run -allow {STA-3792 STA-3793 STA-1122 STA-1556 LPN-0006 LPN-0068 STA-9764} {}
