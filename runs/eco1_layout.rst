ECO of the leakage mask on the routed top of release 1.0
========================================================

The leakage mask of release 1.1 changes the search alone. ``make eco-gds``
carries it into the routed top of release 1.0 (``build/prach_top``, rebuilt
from the same commit by ``make top-gds``), with every start cell locked:

1. the patched copy is synthesized with the top's own script and the tile's
   slow view;
2. ``scripts/eco_netlist.py`` compares the old and the new synthesis by
   simulation signatures (32 words of 64 patterns, each bus at its own rate of
   ones), since the two syntheses share no gate names and map the same logic
   to different gates. An endpoint of the search whose signature changed, and
   every new register, gets the new synthesis's cone, and a gate whose
   signature the routed top already drives is reused;
3. ``flow/eco/place.tcl`` adds the cones, moves the changed data pins, sweeps
   the gates left without loads, spreads the new cells by global placement
   around the locked start cells, stitches each new register into the chain of
   the nearest start flop of its module, clocks it from a leaf of its own (at
   most 12 registers within 16 um a leaf) driven by a tap on the level above
   the nearest start leaf, repairs the change's nets alone and reroutes them
   globally;
4. ``flow/eco/route.tcl`` routes the touched nets in detail, fills and
   extracts;
5. ``flow/eco/fix.tcl`` gives the column's clock trunk LVT cells of the same
   size until the latest top register arrives no later than in release 1.0,
   repairs the last misses on that extraction, with every other start cell
   kept in size and place, routes again and writes the routed top as
   ``build/eco1/detail_route``. The merged GDS takes the tile GDS of release
   1.0.

Equivalence of the result with the patched copy's synthesis is left to
sign-off's ``equiv`` check. It passed on the first layout that sign-off read.

Attempts
--------

Figures from the flow's own extraction at SS (setup) and FF (hold), not from
sign-off. Release 1.0's routed top has setup +38.1 ps, hold +9.1 ps and its
registers' clock arrives 672.9 to 747.6 ps at SS (tiles 407.5 to 434.3 ps).

=============================================  ===========  =========  ==========  =============  ========  =======  ================
RTL and flow                                   new regs     new gates  repair      start cells    setup ps  hold ps  clk arrival ps
=============================================  ===========  =========  ==========  =============  ========  =======  ================
eco1-01, one register (trial of the flow)      1            21         14          11 resized     +38.1     +9.1     as release 1.0
eco1-02, mask with multipliers                 664          3,598      2,299       --             -811      -462     placed only
eco1-03, mask with power-of-two allowance      528          1,871      1,800       719 resized    -156      +8.4     697 to 786
eco1-04, pipelined mask, clock leaf copies     628          2,173      2,004       805 resized,   -58       -8.1     700 to 876
                                                                                   237 moved
eco1-05, start cells locked through repair     628          2,173      2,028       none           -55.0     +0.7     689 to 867
eco1-06, with the fix stage                    628          2,173      2,028       none           -42.6     +1.3     689 to 867
eco1-07, a unit per source, taps for leaves    694          2,199      1,970       none           +13.8     +9.8     682 to 762
trial, eco1-07 with start clock nets held      694          2,199      1,970       none           +1.3      +5.8     702 to 793
eco1-08, eco1-07 with an LVT column trunk      694          2,199      1,970       2 resized      +15.2     +9.8     665 to 745
=============================================  ===========  =========  ==========  =============  ========  =======  ================

What each step found:

- The top's logic column is about 92% full. Global placement finds 862 um2
  free for the change, and most new cells go into the 4 um strip along the
  west edge that the floorplan keeps for port buffers, spread over 190 um of
  height, while the search's start cells lie between 6 and 126 um. Wires are
  long, and repair adds about one buffer per new gate.
- The first mask multiplied by the noise bin count (3,650 cells in the
  search). The rule was changed to a power-of-two allowance, which the model
  and the cases follow, and the RTL was pipelined for these long wires, so
  that the worst new paths went from -811 to -55 ps.
- Incremental global routing rerouted untouched nets around the change's
  congestion, the clock root among them (tiles +10 ps). With the clock tree
  and untouched nets held and no congestion passes, the root keeps its wires.
- New registers hung on existing leaves (up to 36 sinks) arrived up to 140 ps
  late. Copies of the nearest leaf's buffer keep the leaves as they were, but
  each copy loads its parent, so the level above slows by up to 60 ps
  (``clkbuf_13_0__f_clk`` 83.5 ps with seven loads) and the latest register
  arrives at 867 ps, 119 ps after release 1.0's latest. Copying a clock gate
  from a local clock instead gave -167 ps of hold.
- The repair moved 148 to 237 start cells by a site and resized up to 805,
  which sign-off's ``frozen`` check refuses. Start cells are now locked and
  kept during repair: 0 moved, 0 resized.
- New cells named with bare brackets gave a netlist and parasitics that
  disagreed (1,543 nets without parasitics, power not run, 314 registers
  without a partner in the ``rtl`` check). They now take the database's
  escaped names.
- The ``rtl`` check's reader names a two-entry register array with one
  flattened index, so it paired none of the mask's 314 array registers. From
  eco1-07 on, each source has its own ``prach_leak_limit`` unit
  (``u_first_limit``, ``u_second_limit``) and the source registers have
  names of their own, and the check pairs them all. The same change splits
  the limit's low half into two byte stages and reads the peak bin six cycles
  ahead of the readout, where it was five, for the path that missed setup by
  20.3 ps. A bench run with the mask started one cycle late fails (workload
  and the adjacent run), so the bench holds the new alignment.
- The leaf copies of eco1-04 to eco1-06 loaded their parents. The 38 copies
  for the preamble store's new registers hung on store leaves near y = 30 um,
  while global placement put those registers at y = 234 to 265 um, and the
  store's leaves slowed from 703-732 to 742-789 ps. Each new leaf is now a
  BUFx8 placed among its registers, or for the store a copy of the entry's
  clock gate, and it is driven by a BUFx4 tap on the net above the nearest
  start leaf, placed beside that leaf's parent, at most eight leaves a tap
  (149 leaves on 25 taps). The new registers then arrive at 683.6 to 751.0 ps.
- Every start register of the column still arrived 14 to 35 ps later than in
  release 1.0, while the tiles moved by 1.2 ps. The trunk nets above the taps
  gained about 4 fF (``clknet_7_0_0_clk`` 11.4 to 15.1 fF,
  ``clknet_9_0__f_clk`` 12.5 to 16.6 fF), as the router rerouted 190
  untouched clock nets and the change's wires run beside the rest. A trial
  that held every untouched clock net as fixed shapes during detailed
  routing, leaving free the 100 to 278 whose M1 and M2 metal lies over new
  cells, came out later still (702 to 793 ps), since the change's wires then
  pack closer to the held ones, and it was dropped.
- In eco1-08 the fix stage gives the trunk LVT cells of the same size, from
  the column's root down the latest register's path and never a cell that also
  clocks a tile, until that register arrives no later than release 1.0's
  747.6 ps. ``clkbuf_6_0_0_clk`` (INVx8) and ``clkbuf_7_0_0_clk`` (BUFx6f)
  took it from 762.1 to 757.6 and then 745.0 ps. The swap needs no new wires,
  and the frozen table lists both as resized.

Sign-off runs
-------------

Three whole runs of ``signoff/prach_top_eco1.toml`` on the layouts of eco1-04
to eco1-06, the tile's whole run (tile-14, this session's rebuild of release
1.0's tile, SIGNOFF PASS with the release figures) beside them:

- eco1-04: frozen failed on 237 moved start cells and 777 clock-tree changes,
  parasitics on 1,543 nets, power and IR did not run, the rtl check paired none
  of 314 new registers, and the mutant run drew only in ``prach_top.sv``
  because ``prach_detector`` was kept. Equivalence with the patched copy's
  synthesis passed.
- eco1-05: frozen failed only on except names that match no change (new cells
  are not changes), setup -38.4 ps and hold -0.2 ps. DRC (3 of 3 items), LVS,
  power (265.6 mW) and IR (1.17%) passed.
- eco1-06 (``signoff run signoff/prach_top_eco1.toml --record``, 31 min):
  frozen, equivalence, parasitics, electrical, clocks, routing, DRC, LVS,
  power, IR, the bench, gate-level simulation, coverage and mutants passed.
  Report lines::

    PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 22 changes
          note: clock_tree: frozen.except allows 768 changes
    PASS  equiv        6 of 6 items passed
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.02032 ns (at least 0), u_detector.u_search.leak_quotient[1][0]$_SDFF_PP0_/QN
          to u_detector.u_search.leak_low_sum[1][15]$_SDFF_PP0_/D; 11 of 19036 endpoints miss, by 0.1122 ns in all
    PASS  mutants      16 of 16 items passed
    ERROR rtl          0 of 1 items passed
          error run: nothing behind [[retimed]] changed in the random cycles (u_detector.u_search.masked, ...)

  Figures: cells added 4,969, removed 22, resized 0, moved 0, nets rerouted
  7,343, 34,009 placed cells, power 265.6 mW, static drop 1.17%, hold +0.008
  ps at FF, mutants 28 of 30 and 19 of 20 (all drawn in the search, its store
  and the detector and top modules), coverage 99.0% of lines and 98.2% of
  branches. The verdict is SIGNOFF FAIL on slack and rtl, which
  ``signoff/pending`` now lists. The goals cells_added (at most 8,524) and
  cells_moved (at most 2) pass.
- Flat timing of both levels on eco1-06 (``make flat-timing`` with the ECO's
  and tile-14's runs): setup -20.8 ps at SS on the same path, hold -4.9 ps at
  FF from ``spec_i[4]`` into ``u_scheduler.in_i``, and skew across both levels
  219.2 ps at SS and 151.9 ps at FF (655.9 to 875.2 ps at SS), against 95.3 ps
  and 46.9 ps in release 1.0. The tiles alone keep 46.9 ps.

- eco1-07 (31 min), on the RTL with a unit per source and the tapped leaves:
  every check passed but two pending rows under which nothing failed any more
  (slack and rtl) and the record of the changed figures. Setup +14.2 ps at
  SS, hold +6.5 ps at FF, power 265.8 mW, DRC 3 of 3 items.
- eco1-08 (``signoff run signoff/prach_top_eco1.toml --record``, 44 min), the
  layout of eco1-07 with the LVT column trunk and the committed frozen table
  and goals: SIGNOFF PASS. Report lines::

    PASS  frozen       6 of 6 items passed, 104 s
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 868 changes
    PASS  slack        42 of 42 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  rtl          7 of 7 items passed, 1026 s
    PASS  mutants      16 of 16 items passed, 1700 s
    PASS  drc          3 of 3 items passed, 2490 s
    SIGNOFF PASS prach_top_eco1: 31 passed; not applicable: antenna, faults, record

  Figures: cells added 5,037, removed 7, resized 2 (the trunk's LVT swaps),
  moved 0, nets rerouted 7,168, 34,092 placed cells, setup +16.4 ps at SS,
  hold +6.5 ps at FF, power 265.8 mW, static drop 1.16%, coverage 99.0% of
  lines and 98.2% of branches, mutants 26 of 30 and 17 of 20. The goals
  cells_added (at most 5,786, twice the 2,893 cells of the patched copy's
  eco_list) and cells_moved (at most 2) pass. The mutants that survived are
  listed in ``doc/plan.rst`` (Known misses). Five of them now fail the bench
  with three new cases, and two change no output.
- Flat timing of both levels on eco1-08 (``make flat-timing`` with the ECO's
  and tile-14's runs): FLAT TIMING PASS, and the project's other checks on the
  ECO layout passed with their refusals (top targets, the top scan shift
  through nine chains, the four-state simulation)::

    both_levels  func   SS:   91.9 ps (655.6 to 747.6 ps, 37939 registers) met
    both_levels  func   FF:   51.4 ps (361.3 to 412.7 ps, 37939 registers) met
    fed by the top           setup   108.2 ps (scan, func SS)   hold    21.1 ps (scan, func FF)
    inside the top           setup    26.4 ps (all, func SS)   hold     6.5 ps (all, func FF)

=================================  ==============  ==============  ==============
figure                             release 1.0     eco1-06         eco1-08
=================================  ==============  ==============  ==============
setup at SS, sign-off              +29.9 ps        -20.3 ps        +16.4 ps
hold at FF, sign-off               +11.5 ps        +0.0 ps         +6.5 ps
skew across both levels, SS        95.3 ps         219.2 ps        91.9 ps
skew across both levels, FF        46.9 ps         151.9 ps        51.4 ps
latest top register, SS (flat)     747.6 ps        875.2 ps        747.6 ps
power                              264.3 mW        265.6 mW        265.8 mW
static drop, worst rail            0.98%           1.17%           1.16%
placed cells of the top            29,062          34,009          34,092
=================================  ==============  ==============  ==============

.. image:: eco1_08_routed_west.png
   :width: 480
   :alt: west end of the routed top of eco1-08, with the change's cells in the column

Still open
----------

The release run of this layout (tile-15, eco1-09) is recorded in
``release_1_1.rst``.

- Mutants 13 and 101 of the release 1.1 draw change no output and stay
  survivors (``doc/plan.rst``, Known misses).
- The change's cells fill the column's whitespace, most in the 4 um strip
  along the west edge over 190 um of height, so any later change of the top
  has little room left beside the search.
