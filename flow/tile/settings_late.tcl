# CLOCK TREE
set cts_max_skew 30                ;# ps, well inside the 100 ps flop budget
set cts_cluster_size 24
set cts_cluster_diameter 40
# Leaf buffers drive about 15 registers each. The larger sizes that the tree builder picks on its own
# cost more internal power at every clock edge than their slew needs.
set cts_leaf_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set corners {slow fast}

# TIMING REPAIR
set setup_margin 10
set hold_margin 16                 ;# worst optimism of the global route estimate at sign-off, 12 ps, and 4 ps kept
set slew_margin 10                ;# percent
set cap_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# ps, the SDC's 8 ps and 8 ps more at the SRAM inputs, where sign-off read a hold 17 ps below the
# 16 ps that global route had left
set sram_hold_uncertainty 16

# ROUTING
set route_adjustment 0.1
set fill_cells {}
foreach vt {R L SL} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}

# SRAM CLOCKS
set sram_gate_cell ICGx8DC_ASAP7_75t_R
set sram_stand_in_cell DFFHQNx1_ASAP7_75t_R
set sram_gate_variants {ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}
