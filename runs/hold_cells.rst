Hold cells by cause (tile-12, top-11)
=====================================

The signed-off layouts of tile-10 and top-09 carried 1,952 HB cells in the
tile (928 after the tree, 1,024 more at global route) and 2,880 in the top.
We sorted every hold cell by the path it pads with ``make hold-cells``, found
why global route doubled them, and changed the flow at the causes. The runs
of this record are at commits ``e04fe9f`` and ``3060ad0``, on eight threads;
sign-off figures come from ``signoff run --only placement,routing,slack,power``
on the same databases (the whole runs are tile-13 and top-12).

Where the cells were
--------------------

``make hold-cells`` traces each HB cell and each buffer of the hold repair
forward to its sinks and back to its driver, and names the stage at which it
appeared (present after the tree, or added at global route, where port
buffers were also resized into HB cells). Counts include those buffers, so
they exceed the HB count.

==========================  ============  ============  ============  ============
class                       tile before   tile after    top before    top after
==========================  ============  ============  ============  ============
port path                   520           297           160           133
SRAM input                  1,059         724           n/a           n/a
shift hop within a leaf     0             46            4             12
shift hop across leaves     535           101           737           621
functional                  24            5             1,987         762
all                         2,138         1,173         2,888         1,528
of them HB cells            1,952         851           2,880         1,522
==========================  ============  ============  ============  ============

At the top, 1,799 of the functional cells (665 after) pad the D pins of
``u_config.commit_root``, whose gated branch is clocked later than the
branch of ``stage_root`` that feeds it. In the tile, 419 of the 535 shift hops
ran from one gated branch to another.

Why global route added 1,024
----------------------------

Before the repair at global route, only 107 of the 810 endpoints that it
padded missed the 12 ps margin; their median slack was 19.2 ps. The stage
log shows it::

    [INFO RSZ-0046] Found 74 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 763 hold buffers.

By default the router's hold repair also pads ends that meet the margin
narrowly, and it ran a second time at global route on ends that the tree
stage had already padded. Replayed on the same routed tree, the repair added
1,025 HB cells as the flow ran it, 1,021 without the setup repair before it,
1,025 with ``scan_en`` held at 0, and 91 when it padded only ends that miss
the margin. The 107 real misses come from the change of estimate: the tree
is repaired with clock wires priced on M5, the router lays them on M2 to M6,
and long input wires are priced at the average signal RC at placement. The
median clock arrival moved by +6.6 ps (launch) and +7.3 ps (capture), and the
data path by -1.7 ps.

Changes
-------

- The tile's chains are threaded again by clock leaf after the tree
  (``flow/tile/scan_reorder.tcl``), as the top's are. Each chain keeps its
  flops, its first flop beside the west edge and its last beside the east
  edge, so the ports and the chain order at the tile boundary stay. Hops
  within a leaf went from 1,922 to 3,270 of 3,639.
- Hold repair pads only ends that miss its margin, at both stages of both
  levels (``repair_hold``; the router's switch is in ``tools/``).
- Slew repair at global route moved 122 hold ends of the tile back under the
  margin once padding in hand was gone, so hold is repaired once more after
  it.
- At global route the SDC is read again once the wires are estimated, so the
  port budgets count from the mean arrival on those wires, as in sign-off.
  Before, the reference register was picked on ideal wires and every input
  port's launch moved by about 5 ps between stages.
- The wire estimate at global route takes the platform's extraction rules,
  which brought the clock arrival error against extraction from +18 and
  +21 ps (launch and capture) to -0.7 ps.
- The margin is 16 ps at both levels (was 12 ps in the tile, 12 and 10 ps at
  the top), derived below.

The hold margin
---------------

The 8 ps uncertainty stands in both the flow's and sign-off's slack, so the
margin only has to cover the flow's optimism at the last repair. Measured
per endpoint at the fast corner against sign-off's own results on the same
signed-off database (flow slack minus sign-off slack):

==========================================  =========  =====  =====  ======
view, endpoints under the flow's slack      endpoints  worst  p99    median
==========================================  =========  =====  =====  ======
tile, global route estimate, < 20 ps        398        5.5    3.8    0.3
tile, global route estimate, < 30 ps        2,312      9.4    5.1    0.4
tile, flow's routed SPEF, < 30 ps           2,414      3.9    2.1    0.4
top, global route estimate, < 30 ps         7,535      10.7   6.9    0.7
top, flow's routed SPEF, < 30 ps            7,877      5.6    2.0    0.6
==========================================  =========  =====  =====  ======

The flow's own extraction lies within 4 to 6 ps of sign-off's, which is where
the old 12 ps came from. With padding in hand it was never tested, because
the repair left most ends 20 ps and more above it. Once only missing ends are
padded, the margin alone must cover the global route estimate, which is the
view of the last repair. The tail is on SRAM write data (``u_power.wd`` into
``u_profile[2]``) and on input ports into ``u_readout.sum_data``. With a
12 ps margin the tile came out at -0.5 ps and then +0.8 ps at sign-off (rows
v3 and v5 below), so the estimate was about 12 ps optimistic there. We set
16 ps: that figure and 4 ps kept for the placed context.

Tile trials, each from the placed tile of the same commit::

    run  change (cumulative)                            HB cells  sign-off setup / hold (ps)
    r    scan order by leaf                             1,661     (flow +8.7 / +10.5)
    v2   hold repair pads missing ends only, 12 ps      645       (flow -8.0 after slew repair)
    v3   hold repair again after slew repair            765       +27.2 / -0.5
    v4   extraction rules at global route               820       +10.8 / +1.6
    v5   SDC read again on global route wires           766       +29.4 / +0.8
    v6   margin 16 ps                                   851       +27.1 / +5.5

Two trials were not taken: no hold repair at the tree (1,352 HB cells, with
the old padding) and the margin moved into the hold uncertainty for the
repair (1,641, since the repair still padded in hand).

Before and after
----------------

====================  ==============  ==============  ==============  ==============
figure                tile-10         tile-12         top-09          top-11
====================  ==============  ==============  ==============  ==============
cells (routed)        27,701          26,834          30,444          29,062
HB cells              1,952           851             2,880           1,522
cell area             3,962.5 um2     3,916.6 um2     5,186.8 um2     5,105.8 um2
wire length           180,304 um      178,031 um      210,248 um      206,540 um
setup slack (SS)      +21.9 ps        +27.1 ps        +43.6 ps        +29.9 ps
hold slack (FF)       +11.6 ps        +5.5 ps         +11.0 ps        +11.5 ps
power (TT, workload)  32.175 mW       32.164 mW       264.4 mW        see top-12
====================  ==============  ==============  ==============  ==============

Over eight tiles and the top, the routed design went from 252,052 to 243,734
cells. The top's worst setup path is now the report handshake
(``rpt_ready`` into ``u_report_queue.rpt_valid``, +29.9 ps), a port path
whose budget is the specification's; it read +43.6 ps before, when its
reference register was chosen on ideal wires.

Correlation between the levels
------------------------------

The flat run read +19.0 ps of setup inside the tile where the tile's sign-off
read +21.9 ps. The worst flat path (``g_twiddle_mult[1].u_mult.result[27]``
into ``u_power.cross_i[33]``, the same in every tile) is timed by the flat
run's timer with the two inputs of one OA332 cell on the same net switching
together, which widens that one arc from 61.9 to 68.8 ps. Sign-off times each
input arc alone and reads that path at +25.9 ps. Under one timer setting the
flat and tile-alone figures agree within 0.001 ps: the top's tree, the clock
pin's slew, the boundary parasitics and the reconvergence credit (61.5 ps
flat, which removes the whole top tree) move nothing. A tile change is
therefore judged against the tile's own sign-off. The flat run stays the
judge of paths between tiles and the top, and its tile figure carries up to
about 7 ps of pessimism on cells with tied inputs, which we keep.

Not checked
-----------

- The ``u_config`` hold cells at the top were not attacked at the tree; a
  tree that clocks ``commit_root``'s gated branch no later than its source
  would remove most of the 665.
- The output port hold figures of the flow read 12 to 22 ps worse than
  sign-off's on the tile; they were left out of the margin and not traced.
