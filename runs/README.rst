Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the 28 ps setup and 8 ps hold uncertainty; before the clock tree it is read with ideal clocks
on wire estimates from placement. Utilization counts cells, taps and SRAMs over the core, and in brackets
the hold allowance too. The top's rows time the tile ports on a stand-in view of the tile (top-01 to
top-04) or on a timing model written from the placed tile (top-05), so their port paths are estimates.
From tile-06 and top-06 on, the stages hold both corners, the hold column gives the fast corner (FF),
where hold is tightest, and the routed slack is on extracted wires. Top-06 and top-07 give the flow's
own routed slack, top-08 sign-off's. The eco1 rows are the ECO of release 1.1 on the routed top of
release 1.0, with the flow's own extraction in eco1-01 to eco1-04 and sign-off's from eco1-05 on.

=======  ==========  =====================================  ======  ======  ======  ==========  ==========  ======================================  =========================
run      level       stage reached                          WNS ps  TNS ps  hold    overflow    DRC         area                                    record
=======  ==========  =====================================  ======  ======  ======  ==========  ==========  ======================================  =========================
tile-01  prach_tile  detailed placement, 160 x 128 um       +22.0   0       +7.2    not routed  not routed  3,729 um2 of cells, 54.8% (56.1%)       `tile_01_outline.rst`_
tile-02  prach_tile  detailed placement, 164 x 132 um       +18.3   0       +9.0    not routed  not routed  3,722 um2 of cells, 51.9% (53.1%)       `tile_01_outline.rst`_
tile-03  prach_tile  detailed placement, 160 x 135 um       +14.9   0       +1.1    0 (trial)   not routed  3,722 um2 of cells, 52.0% (53.1%)       `tile_03_placed.rst`_
tile-04  prach_tile  fault cases of the stages              n/a     n/a     n/a     n/a         n/a         n/a                                     `tile_04_faults.rst`_
tile-05  prach_tile  detailed placement, 160 x 135 um       +15.2   0       +12.4   0 (trial)   not routed  3,745 um2 of cells, 52.1% (53.2%)       `tile_05_placed.rst`_
tile-06  prach_tile  clock tree, SRAM banks 2.28 um apart   +28.3   0       +11.0   not routed  not routed  3,918 um2 of cells, 928 hold cells      `tile_06_routed.rst`_
tile-07  prach_tile  global route, M2 to M6                 +7.3    0       +12.4   0           not routed  3,963 um2 of cells, 1,952 hold cells    `tile_06_routed.rst`_
tile-08  prach_tile  detailed route, fill, views, GDS       +11.9   0       +11.4   0           0           3,963 um2, sign-off +21.9 ps / +11.6    `tile_06_routed.rst`_
tile-09  prach_tile  first whole sign-off run               +21.9   0       +11.6   0           0           IR 0.17% VDD, 0.16% VSS at TT           `tile_09_signoff.rst`_
tile-10  prach_tile  whole sign-off run, SIGNOFF PASS       +21.9   0       +11.6   0           0           mutants 27 of 30, 17 of 20              `tile_10_signoff.rst`_
tile-11  prach_tile  clean make signoff at 8f13f38, FAIL    +21.9   0       +11.6   0           0           record lacked tile_aspect_ratio         `release_1_0.rst`_
tile-12  prach_tile  scan order by leaf, hold pads misses   +27.1   0       +5.5    0           not run     3,917 um2 of cells, 851 hold cells      `hold_cells.rst`_
tile-13  prach_tile  release run at e3c375d, SIGNOFF PASS   +27.1   0       +5.5    0           0           IR 0.17%, mutants 27 of 30, 17 of 20    `release_1_0.rst`_
tile-14  prach_tile  rebuilt later, SIGNOFF PASS            +27.1   0       +5.5    0           0           26,834 cells, 32.164 mW, as tile-13     `eco1_layout.rst`_
top-01   prach_top   placed over the planned tile outline   +59     0       +8      not routed  not routed  4,118 um2 of cells, die 199,165 um2     `top_01_planned_outline.rst`_
top-02   prach_top   placed with scan chains                +41     0       +22     not routed  not routed  4,798 um2 of cells, die 199,165 um2     `top_02_scan_chains.rst`_
top-03   prach_top   as top-02 over a 164 x 132 um tile     +39     0       +22     not routed  not routed  4,799 um2 of cells, die 209,213 um2     `top_02_scan_chains.rst`_
top-04   prach_top   placed on the tile's abstract          +47.5   0       +22     0 (trial)   not routed  4,813 um2 of cells, die 209,279 um2     `top_04_tile_abstract.rst`_
top-05   prach_top   as top-04, tile timing model           +23.7   0       +17.7   not routed  not routed  4,790 um2 of cells, die 209,279 um2     `top_05_tile_model.rst`_
top-06   prach_top   routed on the routed tile's views      +29.6   0       +4.9    0           0           34,850 cells, 7,163 hold cells          `top_06_routed.rst`_
top-07   prach_top   as top-06, scan order by clock leaf    +24.7   0       +8.0    0           0           30,077 cells, 2,344 hold cells          `top_06_routed.rst`_
top-08   prach_top   as top-07, chains through tiles first  +43.6   0       +11.0   0           0           30,444 cells, sign-off by group, IR     `top_06_routed.rst`_
                                                                                                            0.98%
top-09   prach_top   whole sign-off run, SIGNOFF PASS       +43.6   0       +11.0   0           0           IR 0.98%, flat skew 64.7 ps             `top_09_signoff.rst`_
top-10   prach_top   clean make signoff at 8f13f38, FAIL    +43.6   0       +11.0   0           0           levels (tile-11 failed), rest passed    `release_1_0.rst`_
top-11   prach_top   over tile-12, hold pads misses         +29.9   0       +11.5   0           not run     29,062 cells, 1,522 hold cells          `hold_cells.rst`_
top-12   prach_top   release run at e3c375d, SIGNOFF PASS   +29.9   0       +11.5   0           0           IR 0.98%, flat skew 95.3 ps             `release_1_0.rst`_
eco1-01  prach_top   ECO flow trial, one new register       +38.1   0       +9.1    0           0           21 gates, 14 repair cells               `eco1_layout.rst`_
eco1-02  prach_top   ECO of the mask with multipliers       -811    n/a     -462    not routed  not routed  664 registers, 3,598 gates, placed      `eco1_layout.rst`_
eco1-03  prach_top   ECO, power-of-two noise allowance      -156    -9002   +8.4    0           0           528 registers, 1,871 gates              `eco1_layout.rst`_
eco1-04  prach_top   ECO, pipelined mask, sign-off FAIL     -58.3   -306    -8.1    0           0           237 start cells moved, 805 resized      `eco1_layout.rst`_
eco1-05  prach_top   start cells locked, sign-off FAIL      -38.4   -209    -0.2    0           0           DRC, LVS pass; 265.6 mW, IR 1.17%       `eco1_layout.rst`_
eco1-06  prach_top   fix stage, sign-off FAIL on setup      -20.3   -112    +0.0    0           0           4,969 cells added, 0 moved              `eco1_layout.rst`_
eco1-07  prach_top   unit per source, tapped clock leaves   +14.2   0       +6.5    0           0           5,037 cells added, 0 moved              `eco1_layout.rst`_
eco1-08  prach_top   LVT column trunk, SIGNOFF PASS         +16.4   0       +6.5    0           0           flat skew 91.9 ps, 265.8 mW             `eco1_layout.rst`_
tile-15  prach_tile  release run at 7da14a8, SIGNOFF PASS   +27.1   0       +5.5    0           0           26,834 cells, 32.164 mW, as tile-13     `release_1_1.rst`_
eco1-09  prach_top   release run at 7da14a8, SIGNOFF PASS   +16.4   0       +6.5    0           0           as eco1-08, mutants 29 of 30, 19 of 20  `release_1_1.rst`_
t12a     prach_tile  routed, --only power,slack             +34.9   0       +4.2    0           n/a         5.482 mW logic, 962 HB cells            `power_1_2_trials.rst`_
t12b     prach_tile  routed, --only power,slack             +35.4   0       +5.1    0           n/a         5.364 mW logic, 909 HB cells            `power_1_2_trials.rst`_
tile-16  prach_tile  whole run, three-attempt RTL, FAIL     +35.1   0       +6.3    0           0           5.285 mW logic, goal 5.220 missed       `power_1_2_trials.rst`_
t12d     prach_tile  twiddle hold, bank gates, FAIL         +25.6   0       -0.9    0           n/a         5.117 mW logic, 1,042 HB cells          `power_1_2_trials.rst`_
t12f     prach_tile  as t12d, SRAM-pin hold uncertainty     +27.0   0       +10.3   0           n/a         5.123 mW logic, 1,184 HB cells          `power_1_2_trials.rst`_
t12g     prach_tile  as t12f, a twiddle gate per output     +18.6   0       +7.1    0           n/a         5.171 mW logic, dropped                 `power_1_2_trials.rst`_
t12h     prach_tile  as t12f, routed setup margin           +32.1   0       +10.5   0           n/a         5.145 mW logic, 1,175 HB cells          `power_1_2_trials.rst`_
tile-17  prach_tile  whole run of t12h, SIGNOFF PASS        +32.1   0       +10.5   0           0           5.145 mW logic, mutants 28/30, 16/20    `power_1_2_trials.rst`_
top-13   prach_top   rebuilt on tile-17's views, flow       +27.4   0       +8.3    n/a         not run     30,206 cells, 2,546 hold cells          `top_1_2.rst`_
eco1-10  prach_top   ECO on top-13, stopped, FAIL           -52.6   -350    n/a     n/a         not run     5,512 cells added, power and IR pass    `top_1_2.rst`_
eco1-11  prach_top   ECO placed at density 0.70             +8.0    0       +6.4    n/a         not run     4,789 cells added, --only slack         `top_1_2.rst`_
eco1-12  prach_top   whole run of eco1-11, SIGNOFF PASS     +8.0    0       +6.4    0           0           257.87 mW, flat skew 81.6 ps at SS      `top_1_2.rst`_
tile-18  prach_tile  release run at c124eac, SIGNOFF PASS   +32.1   0       +10.5   0           0           5.145 mW logic, as tile-17              `release_1_2.rst`_
eco1-13  prach_top   release run at c124eac, SIGNOFF PASS   +8.0    0       +6.4    0           0           257.87 mW, flat skew 81.6 ps at SS      `release_1_2.rst`_
top-14   prach_top   rolled-in RTL, committed flow          -18.5   -32.2   +10.1   n/a         not run     32,270 cells, 1,612 hold cells          `top_1_3.rst`_
top-15   prach_top   copies on one leaf, scan by branch     -31.6   -141    +8.9    n/a         not run     1,480 hold cells                        `top_1_3.rst`_
top-16   prach_top   copies' gates one level up             -0.4    -0.4    +13.2   n/a         not run     557 hold cells, sign-off +21.5 ps       `top_1_3.rst`_
top-17   prach_top   as top-16, count one level up          +16.7   0       +14.5   n/a         not run     549 hold cells, top spread 93.2 ps      `top_1_3.rst`_
top-18   prach_top   as top-16, count on its own buffer     +27.4   0       +14.3   0           0           529 hold cells, sign-off +28.1 ps       `top_1_3.rst`_
top-19   prach_top   hand-built trunk to tiles, stopped     n/a     n/a     n/a     not routed  not routed  tile pins at 424 ps at SS               `top_1_3.rst`_
top-20   prach_top   as top-18, five data-flow bands        +1.8    0       +11.1   n/a         not run     653 hold cells, top spread 116.7 ps     `top_1_3.rst`_
tile-19  prach_tile  release run at d20229f, FAIL           +32.1   0       +10.5   0           0           gate simulation: search assertion       `release_1_3.rst`_
top-21   prach_top   release run at d20229f, FAIL           +28.1   0       +13.6   0           0           levels and record, rest passed          `release_1_3.rst`_
tile-20  prach_tile  release run at 60ece21, SIGNOFF PASS   +32.1   0       +10.5   0           0           5.145 mW logic, views as tile-18        `release_1_3.rst`_
top-22   prach_top   release run at 60ece21, SIGNOFF PASS   +28.1   0       +13.6   0           0           257.35 mW, flat skew 69.3 ps at SS      `release_1_3.rst`_
tile-21  prach_tile  release 1.3's tile timed at 800 ps     -110.3  -48664  +10.5   0           0           911 ends fail, ports on 941 ps budgets  `grade_2_0.rst`_
top-23   prach_top   release 1.3's top timed at 800 ps      -117.7  -18655  +13.6   0           0           497 ends fail; flat hops all pass       `grade_2_0.rst`_
tile-22  prach_tile  1.3 RTL laid out at 800 ps             -45.2   -2772   n/a     0           0           25,937 cells in synthesis               `grade_2_0.rst`_
top-24   prach_top   1.3 RTL laid out at 800 ps             -67.1   -658    n/a     0           0           27,466 cells in synthesis               `grade_2_0.rst`_
tile-23  prach_tile  pipelined, 800 ps, whole sign-off      +22.7   0       +12.1   0           0           54.1%, 6.222 mW logic, goals failed     `grade_2_0.rst`_
top-25   prach_top   pipelined RTL over tile-23             -36.6   -1110   -27.7   0           0           735 hold cells                          `grade_2_0.rst`_
top-26   prach_top   as top-25, old global route reads      -77.9   -3953   -2.5    0           0           search window peaks                     `grade_2_0.rst`_
top-27   prach_top   current bin's tests registered (c1)    +0.3    0       -38.7   0           0           sign-off; rpt_ready window 0 ps         `grade_2_0.rst`_
top-28   prach_top   report flops one level up, stopped     -6.2    n/a     -14.5   0           0           clocks check fails (44.1 ps)            `grade_2_0.rst`_
top-29   prach_top   setup repair to +10 ps, stopped        -5.2    n/a     -27.9   0           0           router's figures                        `grade_2_0.rst`_
top-30   prach_top   hold padded by buffers, stopped        -4.5    n/a     -11.3   0           0           1,068 padding cells                     `grade_2_0.rst`_
top-31   prach_top   top at 842 ps over tile-23             +9.4    0       +7.9    0           0           1,261 hold cells, flat +10.3 / +7.5     `grade_2_0.rst`_
top-32   prach_top   rpt_ready as one gate level, dropped   +9.2    0       -5.5    0           0           sign-off; hold repair declined 12 ends  `grade_2_0.rst`_
top-34   prach_top   copies' gates two levels up, dropped   -78.3   -1340   -2.2    0           0           887 hold cells (router's figures)       `grade_2_0.rst`_
top-35   prach_top   hold margin 13 ps, dropped             -55.4   n/a     +2.2    0           0           839 hold cells                          `grade_2_0.rst`_
top-36   prach_top   copies' gates by measured lead         -60.1   n/a     +0.9    0           0           891 hold cells                          `grade_2_0.rst`_
top-37   prach_top   copies' lead search, bound 40 ps       -68.8   -1028   -3.2    0           0           788 HB cells, rpt_ready on 3 buffers    `grade_2_0.rst`_
top-38   prach_top   rpt_ready nets on 3 buffers, dropped   -11.9   -131    +13.2   0           0           806 HB cells                            `grade_2_0.rst`_
top-39   prach_top   one buffer a wide net, dropped         -21.2   -688    -4.6    0           0           1,139 HB cells                          `grade_2_0.rst`_
top-40   prach_top   RTL and port branches, dropped         +16.9   0       -31.5   0           0           sign-off; clocks check fails            `grade_2_0.rst`_
top-41   prach_top   rpt_ready nets held after placement    +10.2   0       -2.3    0           0           sign-off; 762 HB cells                  `grade_2_0.rst`_
top-42   prach_top   second hold pass at 8 ps, no change    +6.6    0       -6.2    0           0           762 HB cells                            `grade_2_0.rst`_
top-43   prach_top   hold pads on extracted wires           +6.5    0       +9.4    0           0           sign-off; 929 hold cells                `grade_2_0.rst`_
tile-24  prach_tile  release run at 4fdc69b, SIGNOFF PASS   +22.7   0       +12.1   0           0           800 ps, 33.65 mW, 54.1%                 `release_2_0.rst`_
top-33   prach_top   release run at 4fdc69b, SIGNOFF PASS   +9.4    0       +7.9    0           0           842 ps, 278.75 mW, flat skew 71.4 ps    `release_2_0.rst`_
tile-25  prach_tile  release run at 057b712, SIGNOFF PASS   +22.7   0       +12.1   0           0           800 ps, 33.65 mW, 54.1%                 `release_2_0.rst`_
top-44   prach_top   release run at 057b712, SIGNOFF PASS   +6.5    0       +9.4    0           0           842 ps, 278.76 mW, 929 hold cells       `release_2_0.rst`_
top-45   prach_top   retiming flop, flow of release 2.0     +3.5    0       -4.0    0           0           sign-off; 9 rpt_ready ends fail hold    `release_2_1.rst`_
top-46   prach_top   hold pass with SLVT buffers, gates     +2.2    0       +6.7    0           0           sign-off; port skew 46.9 ps fails       `release_2_1.rst`_
top-47   prach_top   copies one tree level lower            +7.6    0       +10.1   0           0           sign-off slack, clocks; 654 hold cells  `release_2_1.rst`_
tile-26  prach_tile  release run at 48132f4, SIGNOFF PASS   +22.7   0       +12.1   0           0           800 ps, 33.65 mW, as tile-25            `release_2_1.rst`_
top-48   prach_top   release run at 48132f4, SIGNOFF PASS   +7.6    0       +10.1   0           0           reset window model missing, FAIL        `release_2_1.rst`_
tile-27  prach_tile  release run at d9330f2, SIGNOFF PASS   +22.7   0       +12.1   0           0           800 ps, 33.65 mW, as tile-25            `release_2_1.rst`_
top-49   prach_top   release run at d9330f2, SIGNOFF PASS   +7.6    0       +10.1   0           0           842 ps, 278.34 mW, 654 hold cells       `release_2_1.rst`_
top-50   prach_top   edge-asserted reset synchronizers      -4.1    -13.3   +4.5    1 track     0           sign-off; port skew 52.0 ps fails       `release_2_2.rst`_
top-51   prach_top   store gate copies                      +1.4    0       +4.8    1 track     0           sign-off; port skew 56.4 ps fails       `release_2_2.rst`_
top-52   prach_top   store gates among their flops          n/a     n/a     n/a     not run     not run     copies' climb stopped the tree stage    `release_2_2.rst`_
top-53   prach_top   tree evened out by skew                +4.2    0       +5.9    2 tracks    0           sign-off; port skew 42.13 ps fails      `release_2_2.rst`_
top-54   prach_top   chain ends at the mean arrival         +4.3    0       +0.1    1 track     0           sign-off slack, clocks; hold at SS      `release_2_2.rst`_
top-55   prach_top   hold pass counts SS and FF             +9.4    0       +12.8   1 track     0           sign-off slack, clocks; bench locked    `release_2_2.rst`_
top-56   prach_top   port synchronizers, final RTL          +2.0    0       +3.6    2 tracks    0           sign-off; hold under the 6.5 ps goal    `release_2_2.rst`_
top-57   prach_top   shared rpt_ready cells in SLVT         +12.6   0       +8.6    2 tracks    0           sign-off slack, clocks; 776 hold cells  `release_2_2.rst`_
tile-28  prach_tile  release run at 057b747, SIGNOFF PASS   +22.7   0       +12.1   0           0           800 ps, 33.65 mW, as tile-25            `release_2_2.rst`_
top-58   prach_top   release run at 057b747, record FAIL    +12.6   0       +8.6    0           0           excepted endpoints 332, recorded 328    `release_2_2.rst`_
tile-29  prach_tile  release run at 43e5a17, SIGNOFF PASS   +22.7   0       +12.1   0           0           800 ps, 33.65 mW, as tile-25            `release_2_2.rst`_
top-59   prach_top   release run at 43e5a17, SIGNOFF PASS   +12.6   0       +8.6    0           0           842 ps, 278.56 mW, 776 hold cells       `release_2_2.rst`_
=======  ==========  =====================================  ======  ======  ======  ==========  ==========  ======================================  =========================

.. _power_1_2_trials.rst: power_1_2_trials.rst
.. _top_1_2.rst: top_1_2.rst
.. _top_1_3.rst: top_1_3.rst
.. _release_1_3.rst: release_1_3.rst
.. _grade_2_0.rst: grade_2_0.rst
.. _release_2_0.rst: release_2_0.rst
.. _release_2_1.rst: release_2_1.rst
.. _release_2_2.rst: release_2_2.rst
.. _tile_01_outline.rst: tile_01_outline.rst
.. _tile_03_placed.rst: tile_03_placed.rst
.. _tile_04_faults.rst: tile_04_faults.rst
.. _tile_05_placed.rst: tile_05_placed.rst
.. _tile_09_signoff.rst: tile_09_signoff.rst
.. _tile_10_signoff.rst: tile_10_signoff.rst
.. _tile_06_routed.rst: tile_06_routed.rst
.. _top_01_planned_outline.rst: top_01_planned_outline.rst
.. _top_02_scan_chains.rst: top_02_scan_chains.rst
.. _top_04_tile_abstract.rst: top_04_tile_abstract.rst
.. _top_05_tile_model.rst: top_05_tile_model.rst
.. _top_06_routed.rst: top_06_routed.rst
.. _top_09_signoff.rst: top_09_signoff.rst
.. _hold_cells.rst: hold_cells.rst
.. _release_1_0.rst: release_1_0.rst
.. _eco1_layout.rst: eco1_layout.rst
.. _release_1_1.rst: release_1_1.rst
.. _release_1_2.rst: release_1_2.rst
