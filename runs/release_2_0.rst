Release run of release 2.0 (tile-25, top-44)
=============================================

Release 2.0 is the faster grade: the tile timed at 800 ps and the top at
842 ps, the block's clock, with the RTL pipelined where its logic was long
(``runs/grade_2_0.rst``). ``make signoff RELEASE=1`` ran on a fresh clone of
commit ``057b712``, with ``build/`` a link to a new empty folder under
``/var/cache`` and eight threads. It rebuilt the tile and the top from the
RTL to GDS, ran the whole sign-off of both under the release bars, and then
the project's own checks on the routed top. Started 09:53 UTC, done in
78 minutes::

    commit 057b712, 2026-12-25T09:53:49Z, 8 threads, --release
    PASS  tile-layout  61 s
    PASS  tile-signoff  1673 s
          SIGNOFF PASS prach_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  top-layout  106 s
    PASS  top-signoff  2583 s
          SIGNOFF PASS prach_top: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS  flat-timing  108 s
    PASS  flat-timing-refuses  96 s
    PASS  top-targets  3 s
    PASS  top-targets-refuses  7 s
    PASS  tile-scan-shift  1 s
    PASS  tile-scan-shift-refuses  2 s
    PASS  top-scan-shift  6 s
    PASS  top-scan-shift-refuses  9 s
    PASS  four-state  1 s
    PASS  four-state-refuses  1 s
    PASS  hold-cells  1 s
    PASS  column-density  1 s
    SIGN-OFF BUILD PASS

The routed DEFs are equal byte for byte to those of tile-23 and top-43, from
which ``runs/signoff.csv`` was recorded.

A first release run at commit ``4fdc69b`` (tile-24 and top-33, 71 minutes)
also passed every step, with the same tile and a top that carried 1,343 hold
cells against the grade's 1,300. The top's flow then changed: the root list
copies' gates climb the tree to a measured lead, the nets behind
``rpt_ready`` are held as placement repair left them, and the last hold
cells go in on extracted wires after detailed routing (top-37 to top-43 in
the record of the 1.25 GHz grade). The RTL, the tile and its flow did not
change, so the release was run again at ``057b712``. The tile's figures
below are equal in both runs.

Tile
----

::

    figures: period_ns=0.8 setup_slack_ns=0.022727 hold_slack_ns=0.012055
             synth_cells=25441 cell_area_um2=4178.1 power_mw=33.65
    ir_drop_pct 0.212   mutants_percent 86.7   control_mutants_percent 75.0
    lines_percent 98.7   branches_percent 98.2   registers 4047

The release draw's survivors are 11, 19, 28 and 29, and 90, 92, 101, 113
and 116 in control logic (26 of 30 and 15 of 20; the bars are 26 and 14).
Each is listed with its reason in the plan (Known misses).

Top
---

::

    figures: period_ns=0.842 setup_slack_ns=0.006486 hold_slack_ns=0.009421
             synth_cells=27342 cell_area_um2=5633.5 power_mw=278.76
    ir_drop_pct 1.023   mutants_percent 100.0   control_mutants_percent 100.0
    lines_percent 99.1   branches_percent 98.3   registers 9091

The top's draw caught every mutant (30 of 30, 20 of 20). The block's power
counts the tiles at 800 ps, the clock at which the tile signs off, so at
842 ps it is an upper bound.

The own checks gave::

    flat timing    inside the top +7.3 ps setup, +10.3 ps hold; each tile +64.6 / +13.6 ps
                   tightest hop: the top's scan into tile 0, +27.3 / +19.9 ps
    flat skew      both levels 74.9 ps at SS (587.3 to 662.2 ps), 40.5 ps at FF
    top targets    channels 11.84 to 11.89 um; SLVT tile 16.9%, top 4.0%, whole 15.3%
    scan chains    tile 505 or 506 flops; top chains 0 to 7 of 5,141 to 5,155 flops, chain 8 of 268
    hold cells     tile 1,208, top 929 (make hold-cells)
    column         density 0.538 after hold repair

``make top-clock-branches`` on the routed top puts the root list copies at
596.3 ps at SS and 349.3 ps at FF on average, 27.6 and 15.7 ps ahead of the
committed list, and the tile pins at 357.2 to 364.3 ps at SS.

Cells by unit
-------------

The top's synthesized netlist names every cell after its unit, so its
synthesis is counted by unit (release 1.3's netlist of top-22 against
top-33's, the synthesis's own count of 26,915 and 27,350 cells)::

    unit                          1.3     2.0
    u_detector.u_search          9661   10176   +515  noise count copies, radix-8 multiples, store read select
    u_report_queue                510     574    +64  two-entry output stage
    u_report_queue.g_entry        671     587    -84  14 storage entries, was 16
    u_detector.u_window_gen      3263    3225    -38
    u_scheduler                  1262    1278    +16
    u_config                     3547    3544     -3
    other units                  8001    7966    -35

The tile's synthesis names only its registers and clock gates after their
units, so its units are counted in the routed netlist of the sign-off run,
where ``scripts/power_breakdown.py`` gives each logic cell to the units that
its fan-out reaches (fractions summed and rounded; 27,826 and 28,850 cells
with trees and hold cells)::

    unit                          1.3     2.0
    power unit (u_power)         4463    4717   +254  synthesis for 800 ps
    twiddle multipliers (3)     10535   10970   +435  third stage, rounded unity sum
    load and conjugate multiply  3099    3279   +180  synthesis for 800 ps
    butterfly                    2294    2383    +89  registered first-level sums
    scale (output 0)              233     290    +57  one more delay stage
    FFT sets A and B               679     768    +89  buffers and hold cells at the SRAM pins
    spectrum buffers              693     591   -102  buffers and hold cells at the SRAM pins
    other units                  5830    5852    +22

Synthesis gave 25,441 cells in the tile against 24,255, of them 4,047
registers against 3,968, and 27,342 in the top against 26,907, of them
9,091 registers against 9,033 (sign-off's counts).

The 1.0625 GHz grade
--------------------

The same layouts were timed at 941 ps with ``-D core_period=941``, each
level in a run of its own (``--only slack,clocks``). The tile's run was made
on tile-24's layout, which tile-25 equals, and the top's on top-43's, which
top-44 equals::

    prach_tile  figures: period_ns=0.941 setup_slack_ns=0.16373 hold_slack_ns=0.012055
    prach_top   figures: period_ns=0.941 setup_slack_ns=0.10549 hold_slack_ns=0.009421

Both passed the slack and clocks checks, so the 1.0625 GHz grade holds on
release 2.0's netlists with more setup margin than release 1.3 had (+32.1
and +28.1 ps).

Drop-in
-------

The outline and every pin's name, direction, layer and shape in the LEF of
each level are equal to release 1.3's (a listing of each LEF's outline and
pin shapes, compared with ``diff``: 265 lines for the tile, 125 for
the top, no difference, on the package of this run). The bump plan (``signoff/prach_top.bumps.toml``) is
unchanged and sign-off's ``rebuilt`` check found the built plan equal to it.

Before and after
----------------

========================================  ==============================  ==============================
figure                                    release 1.3 (tile-20, top-22)   release 2.0 (tile-25, top-44)
========================================  ==============================  ==============================
clock, tile and top                       941 ps, 941 ps                  800 ps, 842 ps
setup at SS, sign-off, tile and top       +32.1, +28.1 ps                 +22.7, +6.5 ps
hold at FF, sign-off, tile and top        +10.5, +13.6 ps                 +12.1, +9.4 ps
inside the top, flat, setup and hold      +29.6, +5.7 ps                  +7.3, +10.3 ps
skew across both levels, SS and FF        69.3, 40.1 ps                   74.9, 40.5 ps
mean clk insertion, SS, TT, FF            547.1, 407.1, 324.6 ps          593.9, 441.3, 351.5 ps
mean ring_clk insertion, SS, TT, FF       182.1, 126.6, 95.0 ps           145.7, 102.3, 77.8 ps
synthesis cells, tile and top             24,255, 26,907                  25,441, 27,342
routed cells, tile and top                27,812, 31,281                  28,836, 31,887
registers, tile and top                   3,968, 9,033                    4,047, 9,091
hold cells by make hold-cells, tile, top  1,365, 529                      1,208, 929
HB cells of the tile's routed stage       1,175                           1,048
tile utilization (sign-off)               53.6%                           54.1%
SLVT share, tile, top, whole              17.0%, 2.8%, 15.3%              16.9%, 4.0%, 15.3%
power at TT, whole block                  257.35 mW                       278.76 mW
energy per cycle of the top's clock       242.2 pJ                        234.7 pJ
tile logic power at TT                    5.145 mW at 941 ps              6.222 mW at 800 ps
static drop, tile and top                 0.14%, 0.97%                    0.21%, 1.02%
report pushed after bin 1,023             24 + v cycles                   24 + v cycles
mutants, tile (release draw)              28 of 30, 16 of 20              26 of 30, 15 of 20
mutants, top                              29 of 30, 20 of 20              30 of 30, 20 of 20
coverage at the top, lines and branches   99.0%, 98.2%                    99.1%, 98.3%
========================================  ==============================  ==============================

The energy per cycle is the block's power times the top's period (278.76 mW
at 842 ps, 257.35 mW at 941 ps). The clock insertion comes from the views'
clock reports of the package (``prach_top/prach_top_{slow,typical,fast}.clock.rpt``),
the flat rows from ``make flat-timing`` on sign-off's extraction. The tile's
release draw differs from the draw of tile-23, and its survivors are listed
in the plan.

Not run or not checked: the tile-alone bench against the release draw's
survivors, and a flat timing of both levels at 800 ps, since the top does not
meet it.
