===========================
quinebaug-prach integration
===========================

``prach_top`` is delivered as one hard block in ASAP7 for a core clock of
842 ps (1.1875 GHz) in releases 2.0 and 2.1, and 941 ps (1.0625 GHz) in the
earlier grade, from the same netlists. It holds eight placed copies of the hardened
``prach_tile`` in two rows of four and the top's logic in a column at the
west end, where all signal pins sit. The chip places it as a macro, brings
two clocks, two resets and one supply pair to it, and connects four
interfaces: the spectrum input and the report output on ``clk``, the
register ring on ``ring_clk``, and scan.

This is release 2.1 (commit ``d9330f2``) of the faster grade. The tile is
timed at 800 ps and the top at 842 ps, which is therefore the block's clock:
at 800 ps the top's report port leaves no window between setup and hold
under the specification's budgets. Release 2.2 changes how the block takes
a reset and lays the top out again. The top's pins, pin order, outline and
bump plan are unchanged, and so are the tile's pins and outline, so the
chip's floorplan and wiring stay as they are. The tile and the top were
signed off whole under the release bars in runs tile-29 and top-59, from
one ``make signoff`` of a clean checkout (``runs/``, release 2.2 record).
What changed for the chip is under Release 2.2, Release 2.1 and Release 2.0
below; the rest of these notes holds for every release, with the latest
figures where they moved.

Release 1.0's figures, against its earlier sign-off runs tile-10 and top-09
(same RTL, with the tile's scan chains threaded again by clock leaf after the
tree, and hold repair at both levels padding only the ends that miss a 16 ps
margin):

=======================  ==========  ==========  ==========  ==========
figure                   tile-10     tile-13     top-09      top-12
=======================  ==========  ==========  ==========  ==========
cells, routed            27,701      26,834      30,444      29,062
HB hold cells            1,952       851         2,880       1,522
setup slack at SS        +21.9 ps    +27.1 ps    +43.6 ps    +29.9 ps
hold slack at FF         +11.6 ps    +5.5 ps     +11.0 ps    +11.5 ps
=======================  ==========  ==========  ==========  ==========

With eight tiles the block holds 243,734 cells (252,052 before).

Release 2.2
===========

- Function and ports. Behaviour at the ports is release 2.1's, except under
  a reset. ``rpt_valid`` falls as soon as ``rst_n`` falls, and
  ``ring_out_valid`` as soon as either reset falls, through port
  synchronizers of their own. The registers behind both ports, and every
  other register of the block, take a reset on the first or second clock
  edge after the fall, so a report or byte taken at an edge within the
  receiver's setup time of the fall is whole (*quinebaug-prach interface*,
  Resets). Release 2.1 held the valids until the first edge and could pass
  one report or byte with part of its data cleared there. The releases of
  both resets are as before.
- Layout. The tile's layout is release 2.0's (the same routed DEF). The
  top's pins, die and tile places are release 2.0's, and its GDS, netlist,
  SPEF and views are new.
- Timing views. The top's Liberty views and resolved SDCs are new and must
  replace release 2.1's. Its registers' mean ``clk`` insertion fell by about
  35 ps at SS, and the chip clocks its interface registers at the new mean
  insertion.
- Power. The block takes 278.6 mW at TT on the workload at 842 ps, 234.5 pJ
  a cycle.

======================================  ================  ================  ==========
figure                                  release 2.1       release 2.2       runs
======================================  ================  ================  ==========
top cells, routed                       31,136            31,323            top-49, top-59
top hold cells                          654               776               top-49, top-59
setup slack at SS (sign-off)            +7.6 ps           +12.6 ps          top-49, top-59
hold slack at FF (sign-off)             +10.1 ps          +8.6 ps           top-49, top-59
skew across both levels, SS and FF      66.7, 32.3 ps     48.8, 27.1 ps     flat
mean ``clk`` insertion of the top's     534.6, 399.8,     499.5, 377.1,     views
registers, SS, TT, FF                   320.3 ps          307.1 ps
mean ``ring_clk`` insertion, SS, TT,    148.3, 103.8,     115.2, 81.6,      views
FF                                      78.7 ps           62.5 ps
power at TT, in all                     278.3 mW          278.6 mW          top-49, top-59
static drop at the top (worst rail)     1.02%             1.09%             top-49, top-59
top scan chains 0 to 7                  5,141 to 5,156    5,141 to 5,156    top-49, top-59
======================================  ================  ================  ==========

The budgets' reference registers at SS are now
``u_config.g_copy[1].root[2]`` on ``clk`` and
``u_rx_fifo.g_word[2].word[1]`` on ``ring_clk`` (views' clock reports of the
release run at ``43e5a17``).

Release 2.1
===========

- Function and ports. Behaviour at the ports is release 2.0's, except under
  a ring reset. The ring FIFOs' ``clk`` sides take their reset one ``clk``
  edge after their synchronizer asserts, through a retiming flop, so a
  ring reset no longer reaches the ring sender's and return's registers
  between clock edges. A frame that the core side takes at the first rising
  ``clk`` edge after ``ring_rst_n`` falls, or at the second when the fall is
  within a setup time of the first, goes down the tile chain whole and is
  served (*quinebaug-prach interface*, Resets during transfers). Release
  2.0 could instead serve a corrupted or repeated frame there.
- Layout. The tile's layout is release 2.0's (the same routed DEF). The
  top's pins, die and tile places are release 2.0's, and its GDS, netlist,
  SPEF and views are new.
- Timing views. The top's Liberty views and resolved SDCs are new and must
  replace release 2.0's. Its registers' mean ``clk`` insertion fell by
  about 60 ps at SS, and the chip clocks its interface registers at the new
  mean insertion.
- Power. The block takes 278.3 mW at TT on the workload at 842 ps, 234.4 pJ
  a cycle.

======================================  ================  ================  ==========
figure                                  release 2.0       release 2.1       runs
======================================  ================  ================  ==========
top cells, routed                       31,887            31,136            top-44, top-49
top hold cells                          929               654               top-44, top-49
setup slack at SS (sign-off)            +6.5 ps           +7.6 ps           top-44, top-49
hold slack at FF (sign-off)             +9.4 ps           +10.1 ps          top-44, top-49
skew across both levels, SS and FF      74.9, 40.5 ps     66.7, 32.3 ps     flat
mean ``clk`` insertion of the top's     593.9, 441.3,     534.6, 399.8,     views
registers, SS, TT, FF                   351.5 ps          320.3 ps
mean ``ring_clk`` insertion, SS, TT,    145.7, 102.3,     148.3, 103.8,     views
FF                                      77.8 ps           78.7 ps
power at TT, in all                     278.8 mW          278.3 mW          top-44, top-49
static drop at the top (worst rail)     1.02%             1.02%             top-44, top-49
top scan chains 0 to 7                  5,141 to 5,155    5,141 to 5,156    top-44, top-49
======================================  ================  ================  ==========

The budgets' reference registers at SS are now
``u_report_queue.g_entry[8].report[24]`` on ``clk`` and
``u_rx_fifo.g_word[2].word[11]`` on ``ring_clk`` (views' clock reports of
top-49).

Release 2.0
===========

- Clock. The block runs at 842 ps, where it is signed off; the tile alone
  meets 800 ps. ``-D core_period=941`` on the sign-off settings times the
  same layouts at 941 ps, which is how the 1.0625 GHz grade is kept
  (record of release 2.0).
- Function and ports. Nothing changes at the block's ports: reports, ring
  and scan behave cycle for cycle as in release 1.3. A report of preamble v
  is still pushed into the queue 24 + v cycles after bin 1,023 reaches the
  search, so the latency in cycles is unchanged and in time it is 842/941 of
  release 1.3's. Four occasions of 64 roots take 517 us of each 1 ms period.
- Layout. Pins, pin order, outline and bumps are unchanged: the LEF pin
  sections and outlines of both levels are equal to release 1.3's (record of
  release 2.0). The tile's and the top's GDS, netlists and views are new.
  The tile's scan chains hold 505 or 506 flops each (496 before).
- Timing views. Both levels' Liberty views, netlists, SPEF and resolved
  SDCs are new and must replace release 1.3's. The tile's output budget is
  470 ps and its input budget 450 ps outside the tile (560 and 500 ps
  before), and the chip clocks its interface registers at the new mean
  insertion.
- Power. The block takes 278.8 mW at TT on the workload at 842 ps, with the
  tiles counted at 800 ps, as they are signed off: 234.7 pJ a cycle against
  release 1.3's 242.2 pJ. The SRAM figures are estimates, as before.

======================================  ================  ================  ==========
figure                                  release 1.3       release 2.0       runs
======================================  ================  ================  ==========
clock, tile and top                     941, 941 ps       800, 842 ps       top-22, top-44
top cells, routed                       31,281            31,887            top-22, top-44
top hold cells                          529               929               top-22, top-44
setup slack at SS (sign-off)            +28.1 ps          +6.5 ps           top-22, top-44
hold slack at FF (sign-off)             +13.6 ps          +9.4 ps           top-22, top-44
tile setup and hold (sign-off)          +32.1, +10.5 ps   +22.7, +12.1 ps   tile-20, tile-25
skew across both levels, SS and FF      69.3, 40.1 ps     74.9, 40.5 ps     flat
mean ``clk`` insertion, SS, TT, FF      547.1, 407.1,     593.9, 441.3,     views
                                        324.6 ps          351.5 ps
mean ``ring_clk`` insertion, SS, TT,    182.1, 126.6,     145.7, 102.3,     views
FF                                      95.0 ps           77.8 ps
power at TT, in all                     257.4 mW          278.8 mW          top-22, top-44
static drop at the top (worst rail)     0.97%             1.02%             top-22, top-44
tile scan chains                        496 flops         505 or 506        tile-20, tile-25
top scan chains 0 to 7                  5,062 to 5,068    5,141 to 5,155    top-22, top-44
======================================  ================  ================  ==========

The budgets' reference registers are now
``u_detector.u_search.write_energy[4]`` on ``clk`` and
``u_rx_fifo.g_word[1].word[14]`` on ``ring_clk`` at SS, the registers whose
arrival lies nearest each new mean (views' clock reports of top-44). The tile's timing views put its
``max_clock_tree_path`` at 261 to 331 ps at SS over the input slew (278 to
351 ps before).

Release 1.3
===========

- Function and ports. Nothing changes at the block's ports: reports, ring
  and scan behave as in release 1.1 and 1.2.
- Layout. Pins, pin order, outline, the bump plan and the tile are
  unchanged. The tile's GDS, LEF and three Liberty views have the same
  sha256 as release 1.2's. The top's netlist and GDS are new: its column is
  placed, clocked and routed again as one design. Scan chains 0 to 7 now
  hold 5,062 to 5,068 flops (table below), chain 8 still 268.
- Timing views. The top's Liberty views, netlist, SPEF and resolved SDC are
  new and must replace release 1.2's, and the chip clocks its interface
  registers at the new mean insertion.
- Power. The block takes 257.4 mW at TT on the workload (257.9 mW before).
  The SRAM figures are estimates, as before.

======================================  ================  ================  ==========
figure                                  release 1.2       release 1.3       runs
======================================  ================  ================  ==========
top cells, routed                       34,985            31,281            eco1-13, top-22
top hold cells                          2,634             529               eco1-13, top-22
setup slack at SS (sign-off)            +8.0 ps           +28.1 ps          eco1-13, top-22
hold slack at FF (sign-off)             +6.4 ps           +13.6 ps          eco1-13, top-22
skew across both levels, SS and FF      81.6, 55.5 ps     69.3, 40.1 ps     flat
mean ``clk`` insertion, SS, TT, FF      605.9, 442.1,     547.1, 407.1,     views
                                        348.4 ps          324.6 ps
mean ``ring_clk`` insertion, SS, TT,    125.4, 86.1,      182.1, 126.6,     views
FF                                      64.3 ps           95.0 ps
power at TT, in all                     257.9 mW          257.4 mW          eco1-13, top-22
static drop at the top, VDD and VSS     1.20%, 1.07%      0.95%, 0.97%      eco1-13, top-22
======================================  ================  ================  ==========

The budgets' reference registers are now ``u_detector.pending[23]`` on
``clk`` and ``u_rx_fifo.g_word[2].word[12]`` on ``ring_clk``, the registers
whose arrival lies nearest each new mean. The ``ring_clk`` tree is about
57 ps deeper at SS than in release 1.2, which the 1.6 ns ring budget
absorbs.

Release 1.2
===========

- Function and ports. Nothing changes at the block's ports: reports, ring
  and scan behave as in release 1.1. Inside, the tile's bus data between
  valid words is now undefined, which no port shows.
- Layout. Pins, pin order, outline and the bump plan are unchanged. The
  tile's LEF is byte-identical to release 1.1's (same sha256), so its
  footprint and pins are too. Its GDS and netlist are new, with 3,968
  registers and 58 clock gates in place of 3,647 and 42. Each of the
  block's scan chains 0 to 7 now holds 496 flops in every tile and 4,975 to
  5,321 in all (eco1-13).
- Timing views. Both levels' Liberty views, netlists, SPEF and resolved SDC
  are new and must replace release 1.1's. The tile's timing arcs change with
  its new gated branches, and its mean clock insertion is 258.9, 181.8 and
  137.8 ps at SS, TT and FF (release 1.1: 249.1, 177.4 and 136.4 ps). The
  top's mean ``clk`` insertion fell by about 65 ps at SS, and the chip
  clocks its interface registers at the new figures.
- Power. The tile takes 31.17 mW at TT on the workload (32.16 mW before),
  of which 5.14 mW is its logic, and the block 257.9 mW (265.8 mW). The
  SRAM figures are estimates, as before.

======================================  ================  ================  ==========
figure                                  release 1.1       release 1.2       runs
======================================  ================  ================  ==========
top cells, routed                       34,092            34,985            eco1-09, eco1-13
setup slack at SS (sign-off)            +16.4 ps          +8.0 ps           eco1-09, eco1-13
hold slack at FF (sign-off)             +6.5 ps           +6.4 ps           eco1-09, eco1-13
tile setup and hold (sign-off)          +27.1, +5.5 ps    +32.1, +10.5 ps   tile-15, tile-18
skew across both levels, SS and FF      91.9, 51.4 ps     81.6, 55.5 ps     flat
mean ``clk`` insertion, SS, TT, FF      670.7, 486.7,     605.9, 442.1,     views
                                        380.4 ps          348.4 ps
mean ``ring_clk`` insertion, SS, TT,    124.8, 85.6,      125.4, 86.1,      views
FF                                      63.7 ps           64.3 ps
power at TT, in all                     265.8 mW          257.9 mW          eco1-09, eco1-13
static drop at the top, VDD and VSS     1.16%, 1.11%      1.20%, 1.07%      eco1-09, eco1-13
======================================  ================  ================  ==========

The budgets' reference register on ``clk`` is now
``u_config.g_copy[0].root[402]``, the register whose arrival lies nearest
the new mean.

Release 1.1
===========

- Reports. A preamble whose peak lies within the sidelobe leakage of one of
  the job's two strongest window peaks, from another preamble, is no longer
  reported. This removes the second report that a strong zero-delay preamble
  gave in its neighbour's window in release 1.0, from 7 dB above the
  threshold. The report format, order and queue are unchanged. The mask gives
  up a few weak detections next to a strong one, which the specification
  lists with their figures.
- Layout. Pins, pin order, outline, the bump plan and the tile (GDS and
  views) are unchanged. The tile's GDS, LEF and three Liberty views built at
  either release's commit have the same sha256 (``runs/``, release 1.1
  record), and sign-off's ``frozen`` check holds the top's pins, pin order
  and outline. The top gains 5,037 cells in its west column, loses 7, and
  two buffers of its clock trunk take the LVT cell of the same size.
- Timing views. The top's Liberty views, netlist, SPEF and resolved SDC are
  renewed and must replace release 1.0's. The mean clock insertion moves by
  a few ps, and the chip clocks its interface registers at the new figure.

======================================  ================  ================  ==========
figure                                  release 1.0       release 1.1       runs
======================================  ================  ================  ==========
top cells, routed                       29,062            34,092            top-12, eco1-09
setup slack at SS (sign-off)            +29.9 ps          +16.4 ps          top-12, eco1-09
hold slack at FF (sign-off)             +11.5 ps          +6.5 ps           top-12, eco1-09
skew across both levels, SS and FF      95.3, 46.9 ps     91.9, 51.4 ps     flat
mean ``clk`` insertion, SS, TT, FF      668.3, 483.3,     670.7, 486.7,     views
                                        376.6 ps          380.4 ps
mean ``ring_clk`` insertion, SS, TT,    120.8, 83.2,      124.8, 85.6,      views
FF                                      62.0 ps           63.7 ps
power at TT, in all                     264.3 mW          265.8 mW          top-12, eco1-09
static drop at the top, VDD and VSS     0.90%, 0.98%      1.16%, 1.11%      top-09, eco1-09
======================================  ================  ================  ==========

The budgets' reference register on ``clk`` is now
``u_detector.u_search.u_second_limit.leak_limit[2]``, the register whose
arrival lies nearest the new mean.

Each figure below names the run that made it (records in ``runs/``).
Figures that rest on the SRAMs' typical-only timing or power
views are marked as estimates. What is seen at the ports is specified in
*quinebaug-prach interface*, and the schedule and physical plan in
*quinebaug-prach detector specification*. We repeat here only what the chip
needs to place, time and power the block.


Outline and pins
================

=======================  ===================================================  ===============
item                     value                                                run
=======================  ===================================================  ===============
die                      720.36 x 290.52 um (209,279 um²), origin at the      top-09
                         south-west corner
core                     1.08 um inside the die edge (205,937 um²)            top-09
tiles                    160 x 135 um each. North row (tiles 0 to 3, R0) at   top-08
                         y = 150.67 um, south row (tiles 4 to 7, R180) at
                         y = 3.79 um, both from x = 39.89 to 715.50 um
central channel          y = 138.79 to 150.67 um, with the clock spine and    top-08
                         the ``scan_en`` buffer spine
top logic                west of x = 39.89 um and in the central channel      top-08
channels between tiles   11.84 to 11.89 um                                    top-09
metal                    signals on M2 to M7 and supply on M8 and M9 over     top-08, tile-08
                         the whole die. The tiles use M2 to M6 inside their
                         outline
=======================  ===================================================  ===============

The supply grid covers the whole die on M8 and M9, so the block leaves no
layer free for chip routing over it. The 122 signal pins lie on the west
edge at x = 0 and are grouped by the logic behind them: the spectrum beside
tile 0 in the north row, the reports beside tile 7 in the south row, and
clocks, resets, scan and the ring at the central channel. Pins are M4
shapes of 84 x 24 nm, except ``clk``, which is an M6 shape of 70 x 32 nm.
Within a group the pins run from south to north in the order listed, each
bus from bit 0 up. Heights are the pin centres in the routed layout of
top-08.

==================  ====================================================  ======  ==================  ==========
group               pins                                                  layer   y (um)              pitch
==================  ====================================================  ======  ==================  ==========
reports             ``rpt_data[39:0]`` out, then ``rpt_ready`` in and     M4      64.38 to 113.20     1.2 um
                    ``rpt_valid`` out
scan                ``scan_in[8:0]`` in, then ``scan_out[8:0]`` out       M4      131.00 to 140.46    0.55 um
reset, scan enable  ``rst_n`` in, ``scan_en`` in                          M4      141.47, 142.96
core clock          ``clk`` in                                            M6      144.72
ring                ``ring_clk``, ``ring_in_data[7:0]``,                  M4      146.99 to 154.96    0.5 um
                    ``ring_in_valid`` in, ``ring_out_data[6:0]`` out
ring and spectrum   interleaved, in the order of the table below          M4      155.20 to 156.49
spectrum            ``spec_beam[2]``, ``spec_first``,                     M4      157.21 to 194.12    1.0 um
                    ``spec_i[15:0]``, ``spec_occasion[1:0]``,
                    ``spec_q[15:0]``, ``spec_valid``, all in
==================  ====================================================  ======  ==================  ==========

The ring and spectrum groups interleave between 155.2 and 156.5 um, so the
pins there run in this order from south to north:

======================  ==========  =========
pin                     direction   y (um)
======================  ==========  =========
``spec_beam[0]``        in          155.196
``ring_out_data[7]``    out         155.484
``ring_out_valid``      out         155.964
``spec_beam[1]``        in          156.204
``ring_rst_n``          in          156.492
======================  ==========  =========


Clocks
======

==============  ==============  ==========  ===========  =============================================
clock           pin             ``func``    ``shift``    reaches
==============  ==============  ==========  ===========  =============================================
``clk``         ``clk``         842 ps      10 ns        the top's core logic and the eight tiles
``ring_clk``    ``ring_clk``    4 ns        10 ns        the ring receiver and transmitter at the top
==============  ==============  ==========  ===========  =============================================

The two clocks are asynchronous. They meet only in the ring's two FIFOs and
in the reset synchronizers, so the chip need not relate their phases. In
``shift`` both run at 100 MHz from their pins. The block is timed for
setup at SS (0.63 V, 100 C) and for hold at SS and FF, with 5% OCV derates
and an uncertainty of 28 ps for setup and 8 ps for hold on each clock. The
chip's jitter at the pins must fit inside that uncertainty. Each clock pin
is assumed to be driven like the other inputs, by a BUFx4_ASAP7_75t_R.

One tree from ``clk`` runs along the central channel. It drives the top's
registers and the eight tile ``clk`` pins, and is balanced to the tiles'
insertion (``max_clock_tree_path`` of 261 to 331 ps at SS over the input
slew, from the tile's timing views). Arrival times from the block's pin in
release 2.2, in ps:

==================================================  ================  ================  ================
figure                                              SS                FF                run
==================================================  ================  ================  ================
tile ``clk`` pins                                   289.9 to 306.5    181.2 to 188.2    top-59
top registers on ``clk``                            514.2 to 564.3    307.2 to 334.2    top-59
registers of both levels on ``clk``                 514.0 to 562.9    307.7 to 334.8    top-59, flat
skew across both levels (limit 100 ps)              48.8              27.1              top-59, flat
top registers on ``ring_clk``, early to late        99.7 to 132.4     54.3 to 71.0      top-59, views
mean insertion at the ``clk`` registers             499.5             307.1             top-59, views
mean insertion at the ``ring_clk`` registers        115.2             62.5              top-59, views
==================================================  ================  ================  ================

The first two rows come from the routed top's own extraction, the flat rows
from sign-off's extraction of both levels, and the last three from the
views' clock reports of the package
(``prach_top/prach_top_{slow,typical,fast}.clock.rpt``), which also name the
budgets' reference register and give the early and late arrival at each tile
pin. At TT the mean insertion is 377.1 ps on ``clk`` and 81.6 ps on
``ring_clk``. The skew across both levels leaves 51.2 ps of the 100 ps limit
at SS. The root list's two buffer copies hang one buffer above the committed
list's gate (*quinebaug-prach detector specification*, Top clock tree).

The I/O budgets count from the mean arrival of each clock at the block's
port registers, not from its pin. The chip therefore clocks its interface
registers at the block's pin time plus that mean insertion (499.5 ps at SS
on ``clk`` in release 2.2, 534.6 ps in release 2.1). A chip register clocked later than the
mean takes the difference out of its budget below. One clocked earlier needs
at least the difference as minimum delay on its path, because the block's
minimum delays are 0. Skew inside the block, across both levels, needs nothing from the
chip.


Resets
======

Both resets are active low and asynchronous at the pins. Each clears the
first stage of two-stage synchronizers of the domain it resets, and the
second stage asserts and releases the reset on clock edges. Two port
synchronizers, which clear both stages at once, hold ``rpt_valid`` and
``ring_out_valid`` low from the pin's fall. All other flops reset
synchronously, because the ASAP7 scan flops have no asynchronous reset.

==============  ============  ==============================  ====================================================
reset           domain        minimum low time                synchronized by
==============  ============  ==============================  ====================================================
``rst_n``       ``clk``       64 ``clk`` cycles (60 ns)       the core synchronizer and the report port's, and,
                                                              or'd with ``ring_rst_n``, one on each side of the
                                                              ring FIFOs and the ring output port's
``ring_rst_n``  ``ring_clk``  4 ``ring_clk`` cycles (16 ns)   the FIFO synchronizers on ``clk`` and ``ring_clk``
                                                              and the ring output port's
==============  ============  ==============================  ====================================================

Both clocks must run while either reset is low. The lengths are derived in
*quinebaug-prach detector specification* (Clocks, modes and resets, Minimum
reset lengths). ``rst_n`` needs 38 cycles counted in series (the reset rides
the tile chain at two cycles a tile), and 64 are specified for margin. A
low pulse on either pin is a reset and must last the minimum length. The
first stages of the three reset synchronizers and both stages of the two
port synchronizers have an asynchronous clear and stay off the scan chains.
The reset synchronizers' second stages are scan flops. The wire from each reset pin to its synchronizers is
bounded at one ``clk`` period and has no removal check, because the second stage takes
the release again. The chip may therefore assert and release either reset
at any time relative to the clocks.

After a reset the ports behave as follows (*quinebaug-prach interface*,
Resets):

- ``spec_*`` samples are ignored until the rising ``clk`` edge 2
  ``NUM_BEAMS`` + 4 after ``rst_n`` rises (edge 20 for 8 tiles).
- ``rpt_valid`` falls as soon as ``rst_n`` falls and stays low until the
  first new report. Only an edge within the L1 controller's setup time of
  the fall may still take a report, and ``rpt_data`` is then whole.
- ``ring_in`` bytes are accepted from the fifth rising ``ring_clk`` edge
  after the later of the two resets rises. ``ring_out_valid`` falls as soon
  as either reset falls, and a frame on ``ring_out`` is cut there. A byte
  taken at an edge within the host's setup time of the fall is whole.
- The registers reset to 0, so no occasion opens after ``rst_n`` until a
  beam mask is committed over the ring.


I/O budgets
===========

The budgets are those of ``constraints/prach_top_func.sdc`` and
``constraints/prach_top_shift.sdc``. Inputs are driven by a
BUFx4_ASAP7_75t_R and each output drives 4 fF. Delays count from the mean
clock arrival at the port registers (Clocks). The maximum delays are below,
and all minimum delays are 0.

=========================  ==================================================  ============  ========  ========
mode, interface            ports                                               clock         input     output
=========================  ==================================================  ============  ========  ========
``func``, spectrum         ``spec_*``                                          ``clk``       420 ps
``func``, reports          ``rpt_ready`` in, ``rpt_valid`` and ``rpt_data``    ``clk``       470 ps    470 ps
                           out
``func``, ring             ``ring_in_*`` in, ``ring_out_*`` out                ``ring_clk``  1.6 ns    1.6 ns
``func``, chains 0 to 7    ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    ``clk``       420 ps    470 ps
``func``, chain 8          ``scan_in[8]``, ``scan_out[8]``                     ``ring_clk``  420 ps    470 ps
``shift``, all             every data port, on its ``func`` clock at 10 ns                   3.0 ns    3.0 ns
both, resets               ``rst_n``, ``ring_rst_n`` to their synchronizers    none          842 ps
=========================  ==================================================  ============  ========  ========

On ``clk`` an input thus leaves the block 842 - 28 - 420 = 394 ps to its
first register, and an output is due 842 - 28 - 470 = 344 ps after the
clock (493 and 443 ps at 941 ps). All port paths meet their budgets. In
release 2.1 the report handshake is again the top's tightest port: run
top-49 reads +7.6 ps of setup at SS and +10.1 ps of hold at FF, both on
``rpt_ready`` into the report queue's output stage (release 2.0's top-44:
+6.5 and +9.4 ps). At 800 ps that port
leaves no window between setup and hold, which is why the block runs at
842 ps. Release 1.1's run eco1-09 reads a
worst slack of +16.4 ps of setup at SS, on a path inside the new mask logic,
and +6.5 ps of hold at FF. Release 1.0's run top-12 read +29.9 ps and
+11.5 ps (top-09: +43.6 ps and +11.0 ps), with the report handshake,
``rpt_ready`` into ``u_report_queue.rpt_valid``, as its worst setup path,
which read +43.6 ps in top-09 only because its reference register was then
picked on ideal wires.

The reset row is a bound on the wire inside the block. ``scan_en`` is held
constant in each mode (0 in ``func``, 1 in ``shift``), so neither mode times
it. It must change only between shift and capture, with the clocks at the
shift rate.


Timing the views
================

The chip times the block through its Liberty views and the resolved SDC.
Two rules apply.

- Time the Liberty views under the chip's own OCV derates
  (``set_timing_derate`` on cell and net delays), never bare. The views'
  input checks carry the 5% derate, but their output arcs carry none. Timed
  bare at SS, the tile's outputs read 16 to 21 ps optimistic against the
  routed tile, and the block's outputs up to 16.8 ps (ring outputs). Under
  the derates they read 3.5 to 8.0 ps pessimistic in the tile and up to
  46.9 ps at the top, which is the derate on the clock path that the
  launching register shares with the budgets' reference register. A view
  cannot credit it (*Read-back of the prach_tile timing views* and
  *Read-back of the prach_top timing views*, Derates in the view, tile-10
  and top-09 layouts). In the release package the tile's outputs read
  +3.7 to +20.0 ps bare and -9.9 to -3.6 ps under the derates.
- Read the resolved SDC in a session that holds both the slow and the fast
  corner, as it was written. There each budget refers to the register that
  the project's SDC picks for both corners at once, and the copy agrees with
  the project's SDC within 0.1 ps on every port group. With one corner a
  session, the project's SDC picks each corner's own reference register
  while the copy keeps the joint one. At the top the copy then reads up to
  4.9 ps more slack on the ring ports, and 16.7 ps less setup and 5.3 ps
  less hold on the report outputs at FF. In the tile the two differ by at
  most 0.7 ps. A chip that times one corner a session must allow for the
  ring ports' 4.9 ps (*Resolved SDC against the project's SDC*, Sessions
  with one corner, top-09 and tile-10 layouts).


Interface rules
===============

Spectrum input
--------------

The spectrum port has no ready, and cycles with ``spec_valid`` low may fall
anywhere. The front end must keep to these rules (*quinebaug-prach
interface*, Spectrum input, Front-end rules):

- A block is one beam's 839 subcarriers of one occasion, in ascending order
  from ``spec_first``, with ``spec_beam`` and ``spec_occasion`` constant.
- Within an occasion the beams come in ascending order.
- Occasions start at least 153,600 ``clk`` cycles (144.5 us) apart, counted
  from their first ``spec_first``.
- Consecutive occasions alternate ``spec_occasion[0]``, and an occasion on
  the same buffer as the one before it starts at least 307,200 cycles after
  it.

Within these rules no occasion is dropped. The block discards the samples
after the 839th of a block, samples whose beam or tag differs from the
current block, samples of beams outside the committed mask, and samples
that belong to no block. An occasion that finds its buffer still owned is
dropped whole (``STATUS[0]``), and one still incomplete when the next
occasion begins is abandoned (``STATUS[1]``). The full rules are in
*quinebaug-prach interface*, Occasion rules.

Reports
-------

A report moves on a rising ``clk`` edge with ``rpt_valid`` and
``rpt_ready`` both high. Once raised, ``rpt_valid`` stays high with
``rpt_data`` unchanged until the transfer, except by a reset. The L1
controller may hold ``rpt_ready`` low for any time, and the search does not
wait for it. Reports queue in 16 entries. A job gives at most 18 reports, at
most one a cycle, and jobs start at least 2,400 cycles apart. A report that finds
16 entries held is dropped. The ``DROPS`` register (node 8, address 0x09)
then counts up, saturating at 255, and ``STATUS[2]`` is set. The report
fields are in *quinebaug-prach interface*, Reports.

Register ring
-------------

The ring carries 8-bit bytes on ``ring_clk`` with no backpressure. A frame
is four bytes on consecutive cycles (command and node, address, two data
bytes), frames are separated by at least one idle cycle, and the host sends
at most one frame per five ``ring_clk`` cycles. Each frame accepted returns
once on ``ring_out`` in order, unless a reset intervenes. The frame format,
the service rules and the register map are in *quinebaug-prach interface*,
Register ring.


Scan
====

Scan is full, with SDFH flops stitched by location after the first global
placement and threaded again by clock leaf after the clock tree at both
levels. Each tile chain keeps its first flop beside the west edge and its
last beside the east edge. Chains 0 to 7 run on
``clk``. Chain k enters tile 0 from ``scan_in[k]``, passes each tile from
``west_scan_in[k]`` to ``east_scan_out[k]``, then a band of the top's flops,
and leaves at ``scan_out[k]``. Chain 8 holds the top's ``ring_clk`` flops. No
chain crosses between the clocks.

=======  ============  ===============================================  ===================  ======
chain    clock         route                                            length (flops)       run
=======  ============  ===============================================  ===================  ======
0 to 7   ``clk``       ``scan_in[k]``, tiles 0 to 7 (505 or 506 flops   5,141 to 5,156       top-49
                       each), top band, ``scan_out[k]``
8        ``ring_clk``  ``scan_in[8]``, top ``ring_clk`` flops,          268                  top-49
                       ``scan_out[8]``
=======  ============  ===============================================  ===================  ======

Shift runs with ``scan_en`` at 1 and both clocks at 100 MHz, so the longest
chain loads in 5,156 cycles (51.6 us). ``scan_en`` is also the test enable
of all clock gates, which opens them in shift. Capture runs with
``scan_en`` at 0 at or below the functional rate, which the ``func``
timing covers. Inside the block ``scan_en`` reaches the tiles through a
spine of buffers in the central channel, one beside each pair of facing
tiles. The scan shift simulation of the routed top passes a pattern
through all nine chains in their traced lengths (top-08, again in top-09),
and ``shift`` timing met at SS and FF in top-09 and top-12. The release
run top-12 repeated the simulation on the new order of the tiles' chains,
and it passed on all nine chains.


Power and supply
================

Power
-----

Power is measured by sign-off on the routed netlist with its parasitics, at
the typical corner (TT), with the activity of the sustained workload (bench
run 10). Release 2.0 counts each tile at 800 ps, the clock at which the tile
signs off, and the top at 842 ps (earlier releases at 941 ps). Each tile copy is charged the power of the tile's whole
sign-off run.

==========================  ==============  ==============  =============
figure                      TT              SS, FF          run
==========================  ==============  ==============  =============
``prach_tile``, each copy   32.2 mW         not measured    tile-10
top logic                   about 7.0 mW    not measured    top-09
``prach_top``, in all       264.4 mW        not measured    top-09
==========================  ==============  ==============  =============

The figures are estimates, because the SRAMs' power comes from their
typical-only Liberty. They also hold the allowance that the requirement
adds for IR drop on top of that Liberty: 2.0 mW per 256x128 and 1.0 mW per
other SRAM, 16 mW a tile and 128 mW for the block. Without it the workload
draws about 16.2 mW a tile and 136 mW in all. The top logic figure is the
total less eight tiles.

In release 2.2 a tile draws 33.65 mW at 800 ps (tile-29) and the block
278.56 mW in all (top-59), so the top's logic takes about 9.4 mW. The static
drop is 0.21% in the tile and 1.09% at the top on the worst rail, 1.30% in
all, which leaves the chip 1.70% of the 3% limit (release 2.1: 278.34 mW in
all and 1.02% at the top).

In release 1.0's run a tile draws 32.164 mW (tile-13) and the block
264.3 mW in all (top-12), against 32.175 mW and 264.4 mW in tile-10 and
top-09. The static drop of that run is 0.17% in the tile and 0.98% at the top
on the worst rail. Release 1.1 draws 265.8 mW in all (eco1-09), with the
same tile, and its static drop at the top is 1.16% of VDD and 1.11% of VSS.
Added to the tile's, the block then takes at most 1.33% of VDD and 1.27% of
VSS, which leaves the chip 1.67% and 1.73% of the 3% limit.

Supply plan
-----------

There is one supply pair (VDD, VSS), fed from bumps above the block
(``flow/top/pdn.tcl``, top-08):

- Bumps stand on a 30 um lattice from (15, 15) um, 24 columns of 9, each
  column of one supply. VDD columns are at x = 15, 75 and so on to 675 um,
  VSS columns at x = 45 to 705 um, so each supply has 108 bumps, one every
  60 um across and every 30 um along a column.
- Three M9 straps of 1.6 um, 4 um apart, run under each bump column.
  Sign-off feeds each supply at each strap under a 16 um pad at the bump's
  height, 324 points a rail (``signoff/prach_top.bumps.toml``).
- M8 straps of 1.6 um cross them every 10.8 um, and M7 straps take the
  supply down to the tiles' M6 pins and to the top's M5 and M6 grid.

Static IR drop
--------------

The 3% static drop per rail was shared between the levels as 0.75% inside
the tile and 2.25% at the top, with ideal supplies at the feed points. Both
drops are computed at TT on the power above.

=====================  ============  ============  ============  ==========
level                  share         VDD           VSS           run
=====================  ============  ============  ============  ==========
tile, to its M6 pins   0.75%         0.17%         0.16%         tile-09
top, to the bumps      2.25%         0.90%         0.98%         top-09
block, added           3%            1.07%         1.14%         both
=====================  ============  ============  ============  ==========

The tile's figure stands for tile-10 too, on the same layout. The added
figure is pessimistic, because the top's worst point lies in its column near
the spectrum pins and not over a tile (top-08). The block therefore takes at
most 1.07% of VDD and 1.14% of VSS, and the chip's grid and package may take
up to 1.93% and 1.86% (about 13 mV at 0.7 V) ahead of the bumps under the
same 3% limit. These drops rest on the estimated power.


Estimates and what was not checked
==================================

- The SRAMs have a typical timing view only, which sign-off derates by 10%
  at SS and FF. Paths through an SRAM and the SRAMs' power are
  estimates (tile-10, top-09).
- The SRAMs have no layout. Both GDS files hold the three SRAM masters
  (``fakeram_256x128``, ``fakeram7_256x34``, ``fakeram7_256x32``) as empty
  cells, and DRC and LVS take them as their LEF pins.
- The DRC deck ran on sampled windows, 438 of 2,190 for the top (top-09)
  and 45 of 224 for the tile (tile-10). Markers in the rules that stock
  blocks break too are not judged (344,222 in 16 rules at the top, 30,809
  in 11 rules in the tile).
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the
  cells' pins, no device was extracted, and at the top the tiles are traced
  to their pins only (top-09).
- The kit has no antenna rules, so antennas were not checked.
- Power was measured at TT only. SS and FF power were not measured, and the
  IR check is static with ideal supplies at the bumps.
- The tile's equivalence is not a full proof. 1,291 of 11,887 compare
  points rest on 20,000 random cycles (tile-10).
- Inside the tile the flat timing reads +19.0 ps of setup (top-08) where
  the tile's sign-off reads +21.9 ps (tile-10). The flat run's timer takes
  the two tied inputs of one OA332 cell on the worst path as switching
  together, which widens that arc from 61.9 to 68.8 ps, while sign-off times
  each input arc alone. Under one timer setting the two levels agree within
  0.001 ps. The flat figure inside the tile is therefore up to about 7 ps
  pessimistic, and paths inside the tile are judged on the tile's own
  sign-off (*Hold cells by cause*, Correlation between the levels).
- Scan is checked by shift simulation and timing only. No test patterns
  were generated and fault coverage was not measured.
- Only ``NUM_BEAMS`` = 8 is simulated, and four occasions at the minimum
  spacing are tested in the model's schedule only. The testbench's other
  known misses are in *quinebaug-prach detector specification*, Known
  misses.


Hand-off files
==============

At release 1.0's commit, ``make handoff`` copies the views of the last
``make signoff`` into ``build/handoff/`` and writes ``SHA256SUMS`` over
them. The netlists and
SPEF files come from each level's whole sign-off run (tile-13 and top-12 for
release 1.0), and the views, reports and resolved SDC from the routed levels
beside them. The release package holds 44 files. For release 1.1, ``make
eco-handoff`` at its commit builds the same package into
``build/handoff_eco1/`` from the ECO's routed top, and so does ``make
handoff`` at release 1.2's commit. Release 1.3's ``make handoff`` builds it
into ``build/handoff/`` again, from the top's own whole run (top-22) and the
tile's (tile-20), 45 files with ``SHA256SUMS``.
The top's netlist instantiates ``prach_tile``, so flat timing reads both
folders.

=======================================================  ===========================================================
file                                                     content
=======================================================  ===========================================================
``prach_top/prach_top.gds``                              merged layout of the block, tiles included, SRAMs empty
``prach_top/prach_top.lef``                              abstract of the block: outline, pins and obstructions
``prach_top/prach_top.pins.rpt``                         the abstract's check: outline, signal pins by layer,
                                                         supply rectangles at the bumps, obstruction layers
``prach_top/prach_top_{slow,typical,fast}.lib``          timing views of the block at SS, TT and FF
``prach_top/prach_top_{slow,typical,fast}.clock.rpt``    clock insertion of the block per corner: early, late and
                                                         mean arrival at the registers of each clock and at each
                                                         tile pin, and the budgets' reference registers
``prach_top/prach_top_readback.{rst,csv}``               read-back of the block's views against the routed top,
                                                         sign-off and flat timing, with and without derates
``prach_top/prach_top.v``                                routed netlist of the top
``prach_top/prach_top_{SS,TT,FF}.spef``                  the top's extracted parasitics per corner (the three
                                                         files are identical)
``prach_top/prach_top_{func,shift}.sdc``                 constraints per mode as written
``prach_top/prach_top_{func,shift}.resolved.sdc``        the same, each budget resolved to a number and a pin
``prach_tile/prach_tile.gds``                            layout of the tile, SRAMs empty
``prach_tile/prach_tile.lef``                            abstract of the tile
``prach_tile/prach_tile_{slow,typical,fast}.lib``        timing views of the tile at SS, TT and FF
``prach_tile/prach_tile_{slow,typical,fast}.clock.rpt``  clock insertion of the tile's registers per corner and
                                                         the budgets' reference register
``prach_tile/prach_tile_readback.{rst,csv}``             read-back of the tile's views against the routed tile
                                                         and sign-off, with and without derates
``prach_tile/prach_tile.v``                              routed netlist of the tile
``prach_tile/prach_tile_{SS,TT,FF}.spef``                the tile's extracted parasitics per corner (identical,
                                                         as at the top)
``prach_tile/prach_tile_{func,shift}.sdc``               the tile's constraints per mode
``prach_tile/prach_tile_{func,shift}.resolved.sdc``      the same, each budget resolved to a number and a pin
``sdc_compare.{rst,csv}``                                slack of each level, mode and port group under the
                                                         resolved and the project's SDC, with both corners in
                                                         one session and with one corner
``flat/flat_timing.rpt``                                 flat timing of both levels, both modes at SS and FF
``flat/flat_timing.csv``                                 worst flat slack of each tile port group in each placed
                                                         context, mode and corner
``flat/tile_port_budgets.{rst,csv}``                     port budget table: each tile port group's budget beside
                                                         its worst flat slack in the four contexts, both modes
``flat/flat_skew.csv``                                   clock arrival range and skew of the tiles and of both
                                                         levels
=======================================================  ===========================================================

The SDC as written sources ``/opt/signoff/sdc.tcl`` for the mean clock
arrival, which exists only where sign-off is installed. Elsewhere the
resolved SDC is the one to read, since it gives each budget as a number
against a reference pin on the routed clock tree, in a session with both
corners (Timing the views). The tile port budgets behind
``flat_timing.csv`` are in *quinebaug-prach detector specification*, Tile
port budgets.
