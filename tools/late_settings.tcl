# Settings of laypnr's own for the stages from the clock tree on, sourced once each stage has opened its
# database.

# Hold repair pads only the ends that miss its margin. By default it also pads ends that meet the margin
# narrowly, which at global route more than doubled the tile's hold cells.
set ::hold_repair_options -hold_missed_only

# Wire estimates foretell the extraction, so that the last hold repair, at global route, sees the clock
# and long input wires as sign-off will.
if {$::env(FLOW_STAGE) eq "global_route"} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# The ECO's setup repair changes cells of failing paths alone. By default it sizes every cell of the
# routed top together, which resized 1,753 start cells for a change of 21 gates.
if {$::env(FLOW_STAGE) eq "eco_place"} {
  set ::setup_repair_options -few_cells
}

# The top's clock tree stage evens out the standing tree by skew alone, after the builder and before
# the root list copies are moved.
if {$::env(FLOW_STAGE) eq "cts"} {
  set ::tree_even_command {repair_clock_tree -no_timing}
}
