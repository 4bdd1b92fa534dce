set cell prach_tile
source flow/tile/port_groups.tcl
source flow/common/readback.tcl
