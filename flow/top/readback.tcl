set cell prach_top
source flow/top/port_groups.tcl
source flow/common/readback.tcl
