Clean make signoff runs and release 1.0 (tile-11 to tile-13, top-10 to top-12)
===============================================================================

``make signoff`` rebuilds both levels from a fresh clone, with ``build/`` a
link to a new empty folder under ``/var/cache``, runs each level's whole
sign-off and then the project's own checks. We ran it twice as a whole, on
eight threads, both times with ``RELEASE=1`` (the release bars, under which
nothing may be open).

First clean run (tile-11, top-10), commit 8f13f38
-------------------------------------------------

Every check of both levels passed but one. The tile's record check failed,
because the outline goals that the locked limits gained at RTL freeze
(``die_area_um2`` and ``tile_aspect_ratio``) were new and runs/signoff.csv did
not hold the aspect ratio::

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): tile_aspect_ratio
    SIGNOFF FAIL prach_tile (not signed off): 27 passed; failed: record
    FAIL  levels       0 of 1 items passed, 0 s
            fail prach_tile: build/signoff/prach_tile/report.json says FAIL
    SIGNOFF FAIL prach_top (not signed off): 29 passed; failed: levels

Both goals passed in it (tile 21,600 um2 and 1.185, top 209,279 um2), as did
all ten own checks. The figure was written by a partial run
(``--only placement,goals --record``) and committed (``acdec6b``). This run
also served as the before case of the hold-cell work (``hold_cells.rst``): its
layouts are those of tile-10 and top-09, rebuilt from the clone.

Release run (tile-13, top-12), commit e3c375d
---------------------------------------------

Started 18:46 UTC, done in 60 minutes::

    commit e3c375d, 2026-12-23T18:46:27Z, 8 threads, --release
    PASS  tile-layout  49 s
    PASS  tile-signoff  1111 s
          SIGNOFF PASS prach_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  top-layout  71 s
    PASS  top-signoff  2126 s
          SIGNOFF PASS prach_top: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS  flat-timing  59 s
    PASS  flat-timing-refuses  64 s
    PASS  top-targets  2 s
    PASS  top-targets-refuses  5 s
    PASS  tile-scan-shift  1 s
    PASS  tile-scan-shift-refuses  1 s
    PASS  top-scan-shift  5 s
    PASS  top-scan-shift-refuses  5 s
    PASS  four-state  0 s
    PASS  four-state-refuses  1 s
    SIGN-OFF BUILD PASS

The lock check reads N/A in the clone, which has no locked folder beside it;
the same commit's ``signoff run --only lock,bench`` in the working copy passed
it. Report lines of the top::

    PASS  slack        42 of 42 items passed, 196 s
    PASS  ir           2 of 2 items passed, 651 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources
    PASS  mutants      2 of 2 items passed, 1615 s
            note: survivor 109 (control): rtl/prach_tile_load.sv:130: ... 'rst || job_start'
    PASS  drc          3 of 3 items passed, 2122 s
            note: the deck ran on 438 of the die's 2190 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=264.28 setup_slack_ns=0.029948 hold_slack_ns=0.011499 timed_endpoints=35690

Figures against the last record
-------------------------------

The record check held every recorded figure within 2% at both levels. Against
the README of top-09 and tile-10, the figures that moved by more than 2% are:

====================================  ===========  ===========  ==============================
figure                                top-09       top-12       cause
====================================  ===========  ===========  ==============================
tile hold (FF, sign-off)              +11.6 ps     +5.5 ps      hold repair pads missing ends
                                                                only (``hold_cells.rst``)
tile setup (SS, sign-off)             +21.9 ps     +27.1 ps     as above, fewer hold cells
top setup (SS, sign-off)              +43.6 ps     +29.9 ps     ``rpt_ready`` port path, budget
                                                                now placed on routed wires
hold cells, tile / top                1,952/2,880  851/1,522    ``hold_cells.rst``
skew across both levels (flat, SS)    64.7 ps      95.3 ps      top tree 120 ps deeper, below
skew across both levels (flat, FF)    32.6 ps      46.9 ps      as above
flat setup inside the tile            +19.0 ps     +26.2 ps     the tied-input path is gone
flat hold, top scan input             +32.6 ps     +17.1 ps     fewer hold cells at the top
====================================  ===========  ===========  ==============================

The skew across both levels is the figure to watch. The top's registers are
clocked from 672.9 to 747.6 ps at SS (582.2 to 639.5 ps in top-09) and the tile
``clk`` pins from 407.5 to 434.3 ps (324.9 to 337.4 ps). The tree was deeper
already before any repair at the tree stage (tile pin 1 at 542.5 against
419.6 ps, 841 clock buffers against 761). The tile's views give the same
insertion as before (max clock tree path 265.2 against 266.0 ps at the
smallest slew), but the top's netlist changed with the tile's new slow view,
and the tree builder took the new placement to a deeper tree. The limit of
100 ps is met with 4.7 ps to spare. We did not try to get the old depth back
in this release.

Other figures of the release run: top power 264.3 mW on the workload at TT,
static drop 0.98% at the top and 0.17% in the tile, channels 11.84 to
11.89 um, SLVT 10.6% tile, 4.3% top, 9.8% whole, tile utilization 52.9%,
coverage 98.96% lines and 98.13% branches, mutants 30 of 30 and 19 of 20 at
the top, 27 of 30 and 17 of 20 in the tile. Flat timing: inside the tile
+26.2 / +7.8 ps, inside the top +51.7 / +11.5 ps, tightest port groups
+117.7 ps setup (scan fed by the top) and +17.1 ps hold (the same).

Other draws
-----------

Each draw ran into its own folder on the release layout (built in the working
copy at ``3060ad0``; both GDS files are byte for byte those of the release run).

======  ===========================  ======================================
level   draw                         result
======  ===========================  ======================================
tile    DRC, seeds 1 to 4            PASS each, 45 windows a draw
top     DRC, seed 1                  PASS, 438 windows
tile    mutants, seeds 1 and 2       28 and 28 of 30, 18 and 17 of 20
top     mutants, seeds 1 and 2       29 and 27 of 30, 16 and 17 of 20
======  ===========================  ======================================

Over the default draw and seeds 1 to 4, 99 of the tile's 224 windows have been
checked. At the top, the default draw and seed 1 cover at least 673 of 2,190
windows: ``scripts/drc_windows.py`` tells 425 of the default draw's 438
windows apart, so the count is low by a few percent. The mutant draws ran at
the RTL of ``4a0d21f`` after new checks were added for the survivors that a
port-level test can see. The others are in the plan's Known misses.

Hand-off
--------

``make handoff`` in the clone after the run built 44 files and SHA256SUMS in
2.8 minutes (sum of SHA256SUMS ``01848088...6214``). The resolved SDC
comparison passed (``SDC COMPARE PASS``).

Not checked
-----------

- DRC is a sample of windows, as above. LVS traces metal and vias only (the
  kit has no LVS deck), and the tiles are traced to their pins at the top.
- The SRAMs have typical views only (derated 10% by sign-off) and no layout,
  so every figure through them is an estimate.
- Only the release bars' whole runs were made; no run at other seeds than
  those listed.
