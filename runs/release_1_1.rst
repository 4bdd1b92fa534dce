Release run of release 1.1 (tile-15, eco1-09)
=============================================

Release 1.1 is the leakage mask of the search, made as a functional ECO on
the routed top of release 1.0. ``make signoff RELEASE=1`` ran on a fresh clone
of commit ``7da14a8``, with ``build/`` a link to a new empty folder under
``/var/cache`` and eight threads. It rebuilt the tile and release 1.0's top
from the RTL to GDS, carried the ECO into that routed top, ran the whole
sign-off of the tile and of the ECO's top under the release bars, and then
the project's own checks on the ECO's layout. Started 05:50 UTC, done in
68 minutes::

    commit 7da14a8, 2026-12-24T05:50:28Z, 8 threads, --release
    PASS  tile-layout  64 s
    PASS  tile-signoff  1406 s
          SIGNOFF PASS prach_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  top-layout  70 s
    PASS  eco-layout  111 s
    PASS  eco-signoff  2265 s
          SIGNOFF PASS prach_top_eco1: 31 passed; not applicable: lock, antenna, faults
    PASS  flat-timing  65 s
    PASS  flat-timing-refuses  75 s
    PASS  top-targets  3 s
    PASS  top-targets-refuses  6 s
    PASS  tile-scan-shift  1 s
    PASS  tile-scan-shift-refuses  2 s
    PASS  top-scan-shift  7 s
    PASS  top-scan-shift-refuses  7 s
    PASS  four-state  0 s
    PASS  four-state-refuses  1 s
    SIGN-OFF BUILD PASS

The lock check reads N/A in the clone, which has no locked folder beside it.
``signoff run --only lock`` of both configurations in the working copy at the
same commit passed it. Release 1.0's own whole top run is left out of
``make signoff`` since this release (``RELEASE_1_0=1`` brings it back). Its
layout is rebuilt in every run as the ECO's start.

Report lines of the ECO's top::

    PASS  frozen       6 of 6 items passed, 108 s
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 870 changes
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  rtl          7 of 7 items passed, 532 s
    PASS  ir           2 of 2 items passed, 877 s
    PASS  mutants      16 of 16 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 2258 s
            note: the deck ran on 438 of the die's 2190 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=265.78 setup_slack_ns=0.016389 hold_slack_ns=0.006524 timed_endpoints=38558

Flat timing of both levels on the release run::

    both_levels  func   SS:   91.9 ps (655.6 to 747.6 ps, 37939 registers) met
    both_levels  func   FF:   51.4 ps (361.3 to 412.7 ps, 37939 registers) met
    fed by the top           setup   108.2 ps (scan, func SS)   hold    21.1 ps (scan, func FF)
    7 feeding the search     setup   533.6 ps (sum, func SS)   hold    20.7 ps (ring, func FF)
    inside the top           setup    26.4 ps (all, func SS)   hold     6.5 ps (all, func FF)

The ECO
-------

These are the figures of sign-off's ``[frozen]`` table, against the routed top
of release 1.0 that the same run rebuilt:

=====================  =========  ===========================================================
figure                 value      what
=====================  =========  ===========================================================
cells_added            5,037      694 registers, 2,199 gates, 149 clock leaves and 25 taps,
                                  and the repair of the change (goal at most 5,786)
cells_removed          7          start gates left without loads
cells_resized          2          ``clkbuf_6_0_0_clk`` and ``clkbuf_7_0_0_clk``, LVT cells of
                                  the same size in the column's clock trunk
cells_moved            0          goal at most 2
nets_rerouted          7,168      nets whose pins changed, and nets the router moved
=====================  =========  ===========================================================

The tile's files are the same in both releases. Built at release 1.0's
commit ``e3c375d`` (``make tile-gds tile-views tile-abstract`` in a fresh
clone) and in this run, they have the same sha256:

======================  ================================================================
file                    sha256
======================  ================================================================
prach_tile.gds          41c27bb876e68aea59449a6ecc8fbc166b2585a6d1b20342328a63e857580e19
prach_tile.lef          6c19bde97a8f4c992de1ace7b05b225db40c230f8f3191589459eb59a4a7d387
prach_tile_slow.lib     a1a28cbd2f8b44f5f056b99098a1e25a07689641628ab4f6125022402a1006ce
prach_tile_typical.lib  c9ec167b3913e6acf69d3b62f4586fe3ad4d15caf525659e7eb738e88e03b572
prach_tile_fast.lib     38de9c8a57dc577860f6521b93960e040001ca40e54af2e20e7b9e319b90b022
======================  ================================================================

The ECO's merged GDS of this run equals the one of run eco1-08 byte for byte
(sha256 81e810fdb753e7c2...). The figures of eco1-08 therefore stand for this
run, except the mutants: the three cases added since caught five of the seven
survivors, and the two left change no output (``doc/plan.rst``, Known
misses).

Before and after
----------------

==================================  ===============  ===============
figure                              release 1.0      release 1.1
                                    (top-12)         (eco1-09)
==================================  ===============  ===============
setup at SS, sign-off               +29.9 ps         +16.4 ps
hold at FF, sign-off                +11.5 ps         +6.5 ps
setup inside the top, flat          +51.7 ps         +26.4 ps
skew across both levels, SS         95.3 ps          91.9 ps
skew across both levels, FF         46.9 ps          51.4 ps
top registers on ``clk``, SS        672.9-747.6 ps   665.1-745.0 ps
power at TT, in all                 264.3 mW         265.8 mW
static drop at the top, worst rail  0.98%            1.16%
placed cells of the top             29,062           34,092
mutants in the draw                 30 of 30,        29 of 30,
                                    19 of 20         19 of 20
coverage, lines and branches        98.96%, 98.13%   99.01%, 98.21%
==================================  ===============  ===============

The tile's figures did not move (tile-15 against tile-13): setup +27.1 ps,
hold +5.5 ps, 26,834 cells, 32.164 mW, static drop 0.17%, mutants 27 of 30
and 17 of 20. Release 1.0's mutant draw covered every module, while release
1.1's draws only in the search, its store, ``prach_leak_limit`` and the
detector and top modules that hold them.

``make eco-handoff`` in the same clone built the package of 44 files with
``SHA256SUMS`` in 3 minutes.

.. image:: release_1_1_routed.png
   :width: 640
   :alt: routed top of release 1.1

Not checked
-----------

- DRC ran on 438 of the top's 2,190 windows and LVS traced metal and vias
  only, as in release 1.0.
- The release 1.0 top's own whole run was not repeated at this commit.
