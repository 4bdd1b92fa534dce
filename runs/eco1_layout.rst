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
   the nearest start flop of its module, clocks it from a copy of the nearest
   clock leaf's buffer (at most 12 registers within 16 um a copy), repairs the
   change's nets alone and reroutes them globally;
4. ``flow/eco/route.tcl`` routes the touched nets in detail, fills and
   extracts;
5. ``flow/eco/fix.tcl`` repairs the last misses on that extraction, with every
   start cell kept in size and place, routes again and writes the routed top
   as ``build/eco1/detail_route``. The merged GDS takes the tile GDS of
   release 1.0.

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

Still open
----------

- Setup -20.3 ps at SS on 11 ends, from ``leak_quotient`` to ``leak_low_sum``
  (the low half of the leakage limit), across the spread cells.
- Hold -4.9 ps at FF in flat timing from ``spec_i[4]`` into the scheduler,
  a start path that the change's repair and routing touched. Not traced.
- The rtl check cannot pair the mask's register arrays (``signoff/pending``).
- No whole ``make signoff RELEASE=1`` of release 1.1, no hand-off package and
  no integration notes for it, since the layout does not meet its targets.
- The new registers' clock arrives up to 875 ps at SS in flat timing, against
  747.6 ps before, so the skew across both levels is 219.2 ps against 100 ps. The change needs either a clock tree built for its registers, whose
  buffers are as deep as the leaves beside them and load no start buffer, or
  room near the search, which the locked column does not give.
