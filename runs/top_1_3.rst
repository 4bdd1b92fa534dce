The top of release 1.3, built as one design (top-14 to top-22)
==============================================================

Release 1.3 builds the top from RTL that contains the search with its leakage
mask, which release 1.1 had added to release 1.0's routed top as an ECO. The
tile is unchanged. Each run below is ``make top-gds`` over the release 1.2
tile's views in a folder of its own, from the same synthesis, floorplan and
placement unless said otherwise. Each layout took about 1.5 minutes with four
threads (eight in detailed routing). Figures are the router's own, on its
extraction after detailed routing, unless a sign-off run is named. Hold cells
are counted by ``make hold-cells``, which traces each one to the pin that it
pads.

The first build
---------------

With the committed flow unchanged, the rolled-in RTL gave 26,907 cells in
sign-off's count of the synthesis, the same as the ECO's, and a routed top
(top-14) that missed setup. It also carried 1,612 hold cells:

::

    setup slow  wns   -18.5  tns     -32.2
    hold  fast  wns    10.1  tns       0.0
    cells 32270, hold cells 1582

The failing paths ran from ``u_detector.u_search.count_factor`` into the
five partial products ``partial[k]`` of the noise count multiply. Each
count bit feeds about 80 gates. The repair had built a chain of three slew
buffers behind each bit, 147 ps in all, ahead of 7 by 11 bit multipliers.

The committed root list and its copies
--------------------------------------

Of the hold cells, 682 padded the D pins of ``u_config.g_copy[b].root``,
the two buffer copies of the committed root list. The copies load
``commit_root`` with no logic between them. Each of the three gated sets
has about 650 flops behind its gate, and a subtree of four levels, 100 ps at
FF. The tree builder had balanced the sets within a few ps, but it hung
their gates on leaves that part far up the trunk. A copy bit then saw 170 ps
of unshared tree on each side, and about 17 ps of derate. Its hold slack
without a cell was about +10 ps, against the flow's margin of 16 ps::

    commit_root[190]/CLK  358.5   (fast, early)    copy[0].root[190]/CLK  420.1  (fast, late)
    clock reconvergence pessimism  -38.2           library hold time  7.5
    slack (MET) 24.2, with hold3224 (HB1xp67, 14.0 ps) in the path

Median arrivals at FF, from the clock tree stage of top-14: copies 391.3 and
396.1 ps, committed list 394.9 ps, staging entries 393.5 ps.

We moved the gates after the tree is built:

- **Copies' gates on the committed list's leaf** (top-15): 862 cells on the
  copies, worse. The copies' subtrees are about 10 ps deeper than the
  committed list's, and the tree builder had put their gates on an earlier
  leaf to make up for it.
- **Copies' gates one level above the committed list's gate** (top-16):
  no cell is left on the copies' D pins. The three sets now part one buffer
  above their gates, and the copies are clocked a buffer ahead. They are
  the top's earliest registers, so the top's own spread at SS grew from
  62.9 to 73.7 ps. Across both levels it is 70.5 ps at SS in the flat timing
  of this layout.

An RTL change was weighed and not made. A scheme in which the committed set
is written into one of three banks, and the copies become bank pointers,
would remove the copy paths. But it keeps a register-to-register load from
the staging entries into every bank, and its three-way read multiplexer
would have grown the synthesis beyond release 1.2's 26,907 cells.

Scan hops
---------

The scan order by clock leaf took the next leaf by nearest centre, so a hop
between leaves often crossed from one branch of the tree to another. Such
hops took 597 hold cells (top-14). The next leaf is now the one that shares
the deepest branch with the last, and of those the nearest. The hops then
took 198 cells (top-15).

The noise count
---------------

``count_factor`` is loaded with the noise count and holds still through
the readout, but each of its bits fans out to the five partial products.
Moving its flops a whole tree level up (top-17) gave +16.7 ps in the flow,
but put them 45 ps ahead at SS, the earliest of both levels, and the top's
spread grew to 93.2 ps. A larger setup margin in the repair at global route
gave +8.2 ps (15 ps margin) and -13.1 ps (30 ps margin), so that repair is
left at 0. The flow now gives the 11 flops a BUFx2 of their own, fed from
one level up in place of their leaf buffer. They launch about 25 ps earlier
and stay inside the top's spread (586.1 to 587.5 ps at SS against 547.6 to
621.7 ps for all top registers). This is top-18, the layout of the release:

::

    setup slow  wns    27.4  tns       0.0
    hold  fast  wns    14.3  tns       0.0
    cells 31281, hold cells 524

Sign-off's timing of top-18 (``signoff run --only slack``) gave +28.1 ps of
setup at SS and +13.6 ps of hold at FF. The worst setup path is now the
``rpt_ready`` input into ``u_report_queue.rpt_valid`` (+28.1 ps), then
``count_factor`` into ``partial[3]`` (+39.6 ps).

Hold cells by the pins that they pad
------------------------------------

==========================================================  ============  ============  ============
pins padded                                                 top-13        top-14        top-18
==========================================================  ============  ============  ============
``u_config.g_copy[b].root`` D                               1,188         682           0
``u_config.commit_root`` D                                  371           141           147
spectrum inputs into ``u_scheduler``                        n/a           79            80
``u_config.g_stage_root`` SI                                117           75            36
``u_config.g_copy[b].root`` SI                              n/a           96            7
``u_detector.u_search.u_store`` SI                          n/a           225           90
``u_report_queue`` SI                                       n/a           56            27
other                                                       870           258           142
all                                                         2,546         1,612         529
==========================================================  ============  ============  ============

Top-13 is release 1.0's top rebuilt on the release 1.2 tile, before the
ECO (runs/top_1_2.rst), sorted there in fewer groups. The ECO's routed top
of release 1.2 had 2,634 hold cells. The rest of top-18's cells
pad input ports (``spec_*`` into ``u_scheduler``), scan hops and a few
functional paths in the search store and report queue.

A planned trunk to the tiles
----------------------------

We tried a hand-built trunk for the eight tile clock pins (top-19): the
tiles' clk pins came off the clock net while the tree builder clocked the
column alone. A root in the central channel, at the middle of the four tile
pairs, then fed two branch buffers and a tap under each pair, so that every
tile pin saw the same buffers, with delay buffers ahead of the column's tree
or of the trunk until the tiles' registers met the column's at their mean.

- The column's tree alone had a mean insertion of 339.5 ps at SS.
- The trunk (BUFx12f, 125 to 170 um apart, BUFx8 taps) reached the tile
  pins at 424 to 428 ps at SS. With repeaters 70 um apart it took 467 ps.
- To meet the tiles' 258.9 ps of insertion, the column needed 11 more
  buffers, to a mean of 687 ps, 107 ps later than the tree builder's tree
  (580.3 ps), and the stage stopped at legalization.

The tree builder, with each tile's clk pin as a sink that carries the
insertion delay of its timing view, reached the pins at 299.8 to 309.3 ps
with its mix of inverters and buffers. So the trunk was dropped, and the
plan below is the tree builder's tree with the two moves above.

The clock plan and its figures
------------------------------

The clock enters at the west edge, level with the central channel. One tree
drives the eight tile clk pins along the channel and the column's
registers. The tree builder balances the tiles' registers (pin plus the
tile's own insertion, 258.9 ps at SS and 137.8 ps at FF on average) against
the top's. After the tree, the root list's copy gates move one level above
the committed list's gate, and ``count_factor`` gets its own tap buffer.
``make top-clock-branches`` reports each branch on top-18 (ps):

=================  =====  =====================  =====================
branch             pins   SS earliest to latest  FF earliest to latest
=================  =====  =====================  =====================
tile clk pins      8      299.5 to 309.3         180.1 to 189.1
root list copies   1,368  547.6 to 572.9         320.3 to 335.7
committed list     684    577.8 to 592.6         337.4 to 347.0
staging entries    640    573.3 to 614.3         325.3 to 353.5
noise count        11     586.1 to 587.5         339.6 to 341.0
preamble store     1,620  566.9 to 621.7         324.9 to 355.2
leakage limits     306    568.0 to 588.2         333.4 to 341.3
search, other      1,223  567.8 to 594.5         333.0 to 348.4
window generator   548    574.1 to 594.5         333.9 to 348.4
root generator     126    567.1 to 584.2         329.4 to 338.4
scheduler          421    567.4 to 589.1         328.3 to 342.0
report queue       694    577.4 to 598.5         323.4 to 339.2
all top registers  8,763  547.6 to 621.7         320.3 to 355.2
=================  =====  =====================  =====================

With sign-off's extraction of top-18 and the tile's netlists, the project's
flat timing reads 69.3 ps of skew across both levels at SS (550.1 to
619.4 ps) and 40.1 ps at FF, against release 1.2's 81.6 and 55.5 ps. Every
tile port budget is met flat in all four contexts.

The column by the data flow
---------------------------

The column is split into bands by the data flow, each a region that holds its
units. The north band holds the configuration, the scheduler and the root
parameters and generator, whose spectrum and root outputs enter tile 0. The
ring band sits between tile 0's and tile 7's ports with the ring pins. The
south band holds the search, its leakage limits and store, the window
generator and the report queue, beside tile 7's sum port and the report pins.
In top-18 the placer put the search (with its limits) at 27 to 103 um, the
report queue at 77 to 116 um beside the report pins (64 to 114 um), and the
window generator at 122 to 144 um, under tile 7's sum port (126 to 132 um).

We tried finer bands in data-flow order (top-20): configuration and root
parameters, a feed band of the scheduler, root generator and ring beside
tile 0's ports and the spectrum pins, then the search with the report
queue beside tile 7's sum port, and the window generator at the south end.
Its flow setup fell to +1.8 ps and its hold cells rose to 653. The store's
gated entries, spread over a band 123 um tall, were clocked up to 137 ps
after the copies, and the top's spread at SS grew to 116.7 ps. So the three
bands stay.

The project's ``make column-density`` (scripts/column_density.py) measures
the routed column after hold repair, with taps and hold cells and without
fill:

::

    area       cells   cell um2    row um2  density
    column     33529     5601.3    10560.0    0.530
    north      11559     2082.3     3566.1    0.584
    ring        1653      321.1      778.7    0.412
    south      16504     2885.4     5035.3    0.573

Runs
----

=======  ======================================  =========  =======  =====  ===========  =======
run      change                                  setup ps   hold ps  hold   SS spread    column
                                                                     cells  ps (top)
=======  ======================================  =========  =======  =====  ===========  =======
top-14   rolled-in RTL, committed flow           -18.5      +10.1    1,612  57.8         0.536
top-15   copies' gates on the committed leaf,    -31.6      +8.9     1,480  55.3         0.535
         scan hops by branch
top-16   copies' gates one level up              -0.4       +13.2    557    73.7         0.529
top-17   as top-16, count one level up           +16.7      +14.5    549    93.2         0.530
top-18   as top-16, count on its own buffer      +27.4      +14.3    529    74.1         0.530
top-19   planned trunk to the tiles              stopped    n/a      n/a    n/a          n/a
top-20   as top-18, five bands by data flow      +1.8       +11.1    653    116.7        0.535
=======  ======================================  =========  =======  =====  ===========  =======

A control layout with the copies' gates left where the tree put them and
the scan hops by branch (top-15b, not in the run table) gave +34.2 ps,
1,295 hold cells and 62.9 ps. Against it, moving the copies' gates cost
about 35 ps of flow setup (top-16), on the noise count products, which the
count's own buffer won back (top-18). Sign-off's slack runs: top-16 +21.5 ps
setup and +12.3 ps hold, top-18 +28.1 and +13.6 ps.

The scan hops between leaves took 198 cells in top-15 and 197 in top-18.

``parent_net`` in the clock tree stage takes the input net of the driver of
a leaf without checking that the driver does not invert. Eleven leaves of
top-18 are driven by inverters, though none of the moved pins sits under one.
A rebuild that put the committed list's gate or ``count_factor`` under such a
leaf would clock the moved pins on the other edge without an error. This is
left for the next change of the top's flow.
