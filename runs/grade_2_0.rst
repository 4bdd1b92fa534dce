The 1.25 GHz grade (release 2.0)
================================

Release 2.0 runs the core clock at 800 ps in the outline, pins and bumps of
release 1.3, with the cycle behaviour at every port unchanged. Before any
RTL change we timed release 1.3's databases at 800 ps and then built the
same RTL again with the SDC at 800 ps, to see which paths are long in logic
and which only lacked the flow's effort.

Release 1.3 at 800 ps (tile-21, top-23)
---------------------------------------

Both levels of the release run (tile-20, top-22) were timed again at SS on
sign-off's extraction, each alone, with only the period changed to 800 ps
and the tile's port budgets of release 1.3 (500 ps in, 560 ps out). The
flat timing of both levels (``make flat-timing``) ran on the same files.
Failing endpoints by class, with the worst slack:

.. list-table::
   :header-rows: 1
   :widths: 46 10 12 32

   * - class
     - ends
     - worst ps
     - worst path (data path from the launch clock)
   * - tile: twiddle multipliers, partial products
     - 292
     - -109.1
     - ``u_twiddle.twiddle[26]`` to ``ir_high[17]``, 806 ps, sign
       recoding and eight full adders
   * - tile: twiddle multipliers, sum, round and saturate
     - 99
     - -105.3
     - ``qr_low[11]`` to ``product_result[9]``, 834 ps
   * - tile: conjugate multiplier
     - 77
     - -98.2
     - ``u_load.root[91]`` to ``qi_high[20]``
   * - tile: butterfly sums
     - 73
     - -95.2
     - ``element[120]`` to ``sum[35]``, two ripple adds in one cycle
   * - tile: power squarers and cross terms
     - 222
     - -92.3
     - ``outer_i[32]`` to ``wd[35]``
   * - tile: twiddle table
     - 5
     - -26.8
     - ``swap_late[2]`` to ``twiddle[62]``
   * - tile: sum add between the port registers
     - 2
     - -24.7
     - ``addend[0]`` to ``east_sum_data[30]``
   * - tile: butterfly element rotation
     - 8
     - -5.7
     -
   * - tile: input valid into its clock gate
     - 3
     - -57.2
     - ``west_sum_valid`` to the sum gate's enable (port budget)
   * - tile: east output ports
     - 130
     - -110.3
     - ``east_sum_data[17]`` (port budget)
   * - tile: SRAM reads and writes
     - 0
     -
     - every SRAM pin passes
   * - top: report queue from ``rpt_ready``
     - 11
     - -117.7
     - 470 ps input budget, then 300 ps into ``count[1]``
   * - top: search, noise products
     - 36
     - -102.1
     - ``count_factor[5]`` to ``partial[3][17]``, 821 ps
   * - top: search, window peaks, energies and bins
     - 248
     - -90.4
     - ``cur_first`` to ``window_peak[31]``, 828 ps
   * - top: window generator
     - 102
     - -69.9
     - ``scan_cursor[11]`` to ``scan_cursor[8]``, 799 ps
   * - top: root parameters
     - 24
     - -60.3
     - ``factor_a[2]`` to ``product[9]``, 786 ps
   * - top: configuration copies and groups
     - 40
     - -56.7
     - ``u_scheduler.next_root[3]`` to ``root_group[25]``, 754 ps
   * - top: scheduler
     - 24
     - -35.9
     - ``in_tag[1]`` to ``ready_head``, 767 ps
   * - top: root generator
     - 11
     - -21.7
     - ``fold_addr[0]`` to ``u_rom.sine[1]``, 756 ps
   * - top: scan output
     - 1
     - -37.4
     - ``scan_out[0]``

That is 911 failing ends in the tile (TNS -48.7 ns) and 497 in the top
(TNS -18.7 ns). Across the levels, the flat timing at 800 ps found every
tile-to-tile hop passing: the tightest is the root bus across the U-turn
at +43.0 ps, the sum into the search is at +372 ps, and the top's scan
into tile 0 is at +3.1 ps. Hold does not depend on the period and read as
in release 1.3.

The same RTL synthesized at 800 ps (tile-22, top-24)
----------------------------------------------------

With only the period changed, ``make tile-gds`` and ``make top-gds`` (the
top over release 1.3's tile views) rebuilt both levels in 65 s and about
4 minutes. Synthesis now sizes for 800 ps: by its own count the tile grew
from 24,269 to 25,937 cells and the top from 26,915 to 27,466, and the tile's routed SLVT
share fell from 17.0% to 15.5%. On the router's extraction:

.. list-table::
   :header-rows: 1
   :widths: 46 10 12 32

   * - class
     - ends
     - worst ps
     - cause
   * - tile: butterfly sums
     - 10
     - -37.8
     - ``element[102]`` to ``unity_sum[36]``: 673 ps of full adders
       for two 19-bit adds
   * - tile: twiddle multipliers, partial products
     - 51
     - -20.4
     - logic
   * - tile: twiddle multipliers, sum, round and saturate
     - 16
     - -16.0
     - logic
   * - tile: conjugate multiplier
     - 5
     - -7.5
     - logic
   * - tile: power cross terms
     - 6
     - -6.2
     - logic
   * - tile: input valid into the sum gate
     - 1
     - -27.7
     - port budget of 500 ps
   * - tile: east output ports
     - 100
     - -45.2
     - port budget of 560 ps
   * - top: report queue
     - 11
     - -67.0
     - ``rpt_ready`` into the head register's clock gate enable, whose
       clock pin is 240 ps ahead of the registers' mean
   * - top: search, noise products
     - 8
     - -52.7
     - ``count_factor`` through four slew buffers into five 7 x 11
       products, launched from its own buffer 115 ps after the products'
       clock

Everything else in the top (window generator, root parameters,
configuration, scheduler, root generator) passes once synthesis aims at
800 ps. So the RTL changes go where logic is long in both builds: the
butterfly sums and the twiddle multiplier in the tile, the report port and
the noise products in the top. The port failures are budgets, re-derived
below.

Tile port budgets at 800 ps
---------------------------

A hop from an east output register to the next tile's west input register
has 800 - 28 = 772 ps. In tile-22 the longest output path took 257 ps from
the mean clock arrival (``east_scan_out``) and the longest input path 300 ps
(``west_sum_valid`` into the sum gate's enable). We give outputs 302 ps
inside the tile (output delay 470 ps) and inputs 322 ps (input delay
450 ps), which leaves 148 ps for the skew between two tiles and the wire of
the U-turn, against 147 ps in release 1.3. Hold budgets do not change. The
flat timing of release 1.3 at 800 ps measured the U-turn at +43.0 ps with
release 1.3's internal paths, which were built for 353 ps out and 413 ps in.

Flat hold inside the top against sign-off
-----------------------------------------

Release 1.3's flat timing read +5.7 ps of hold inside the top at FF, where
sign-off read +13.6 ps on the same layouts. Both name the same path, from
``spec_beam[0]`` into ``u_scheduler.in_beam[0]``, and every term of it
agrees within 0.1 ps except the launch of the input delay. The SDC sets the
port budgets against ``at_mean_arrival clk``, the register nearest the mean
clock arrival of the registers that the session can see. Sign-off times the
top with each tile as its Liberty view, so the mean is over the top's 8,763
registers (339.05 ps at FF) and the reference is a register of the search
(early arrival 310.5 ps). The flat session holds the tiles' 31,744 registers
too, whose clocks arrive earlier, so its mean falls to 331.6 ps and its
reference is a register in tile 3 (302.7 ps). The input launches 7.8 ps
earlier and the hold slack drops by as much::

    reference pin              sign-off's (top register)   flat's (tile 3 register)
    flat session               13.54 ps                    5.70 ps
    sign-off                   13.62 ps

Neither is wrong: sign-off checks the top's ports against the top's own
registers, the reference that the top's layout was repaired to, and the
flat run checks them against both levels. The flat "inside the top" figure
is therefore not comparable with sign-off on any path from or to a top
port. Register-to-register paths agree (31.7 ps at SS on ``write_kind[0]``
in both). At SS the flat reference lies in tile 4 and the flat input paths
read about 5.4 ps more setup than sign-off. Both read the same FF
parasitics, since the kit has one RC set and the three SPEF files of each
level are equal.

Pipelining where the logic is long
----------------------------------

Tile. The butterfly's element register now sits behind the rotation select
and the first-level adds, so the pair sums and differences are registered
and each cycle holds one add. The twiddle multiplier takes three stages:
partial products of the 8-bit twiddle halves, then the four-term add and
rounding, then saturation. The unity sum is rounded into a register of its
own and takes the rounded product's place in the second stage, so the
partial products still hold still in unity butterflies. Output 0 gets one
more delay register. A butterfly's writes now reach the banks 9 cycles after
its issue, each stage idles 8 cycles, and a stage takes 264 cycles. The
conjugate multiplier and the power unit are unchanged. A first version with
a 6/5/5 twiddle split and a registered pair-sum stage added 836 registers
and came out worse (+4.8 ps at 800 ps), so it was replaced; the kept version
adds 79 registers (butterfly 12, tags 12, output 0 34, multipliers 21).

Measured by simulation of the type A case in every tile, the profile is
written from cycle 1,912 to 2,167 after ``root_first`` (was 1,907 to 2,162),
69 cycles before ``READ_START`` and 71 before the first profile read (was
76). The last read of set A moves from 2,154 to 2,158. The ports see no
change.

Top. The report queue keeps 14 entries in storage behind a two-entry output
stage (the offered report and a skid entry), and a report moves into the
stage only while the skid entry is free, as decided from registers. So
``rpt_ready`` reaches only the data inputs of 42 flops, as the select
between two next states formed from registers, and no clock gate enable or
counter. Storage never holds more than 14, so "16 held" is "storage full
and skid entry taken", and the drop rule and the depth seen from outside
are unchanged. A random lockstep simulation of the old and new queue
(10 seeds of 400,000 cycles with random pushes, ready and resets) gave no
difference on ``rpt_valid``, ``rpt_data`` and ``dropped``. In the search,
each of the five noise products has its own copy of ``count_factor``, each
7-bit energy chunk takes the count in radix 8 from 3, 5 and 7 times the
count registered beside it (checked over every 7 x 11 bit pair), the
compare 16 E Nc > T Ns is the carry out of one sum of the products and the
complement of T Ns, and the preamble store's read select is decoded a
cycle ahead. Reports are pushed 24 + v cycles after bin 1,023 as before.
The block of the tree stage that gave ``count_factor`` its own clock buffer
is gone with the single register it served.

Both benches pass unchanged, the model tests pass (59), the tile's netlist
is proved equal to its RTL (``make tile-equivalence``) and the top's
synthesis too (a run of the equivalence checker with the tile as a black
box and ``scan_en`` at 0). The top's draw of mutants caught 29 of 30 and
20 of 20 (survivor 24, listed). A probe with the 5 times multiple replaced
by 4 times passed the locked bench, which does not see small errors in the
noise products; this is listed as a weakness of the bench.

The tile at 800 ps (tile-23)
----------------------------

The pipelined tile with the budgets above was laid out with ``make
tile-gds`` (61 s, eight threads) and signed off whole at 800 ps. Every check
passed except the goals, whose logic power goal was then still set, and the
record, whose figures were those of 941 ps::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed   (survivors 19 and 92)
    FAIL  goals        fail logic_power_mw: 6.2222 (at most 6.052)
    figures: period_ns=0.8 setup_slack_ns=0.022727 hold_slack_ns=0.012055
             synth_cells=25441 cell_area_um2=4178.1 power_mw=33.65

The router's own routed figures were +15.2 ps setup at SS and 1,048 hold
cells, so sign-off read 7.5 ps more setup than the flow, as at 941 ps. The
flow's settings therefore stand at 800 ps with their old reasons: a setup
margin of 10 ps, a hold margin of 16 ps, a tree skew bound of 30 ps against
the 100 ps budget, and leaves of BUFx4f and BUFx6f. The threshold mix comes
from synthesis, which now uses SLVT for 16.9% of the tile's cells (17.0% in
release 1.3). The utilization is 54.1% (53.6% in release 1.3), a point and a
tenth over the specification's 53%, from the pipeline registers and the
sizing for 800 ps; it stands in ``signoff/pending``.

The tile's logic power at TT is 6.222 mW against release 1.3's 5.145 mW,
or 6.052 mW scaled to 800 ps: 2.8% more energy per cycle, mostly in the
twiddle multipliers (0.664 mW against 0.511 mW each) and the butterfly
(0.803 against 0.655 mW), whose new registers switch with the data. The
block's power per cycle is the top's goal, and the tile's figure is reported
beside it.

Output port hold in the tile's flow
-----------------------------------

Release 1.2's power trials found that the router reads the tile's output
hold against the reference register's late arrival less reconvergence
credit, where sign-off takes its early arrival, and so pads ports for hold
that sign-off does not need. The tree and global route stages now move each
output's min delay by that difference at the fast corner for their repairs,
and read the SDC again before they report. Doing so showed a second fault:
the global route stage read the SDC after the router's stage settings, which
put the platform's wire values back in place of the extraction rules for the
whole repair on routed wires (a message of the router said so). Both stages
now read the settings again after each SDC read, the top's global route too.
On one synthesis and placement:

==========================================  =======  ===========  ===========
figure                                      before   rules only   both
==========================================  =======  ===========  ===========
HB cells, all                               1,127    1,055        1,010
HB cells on output ports                    121      145          96
sign-off output hold at FF                  +19.7    +21.3        +13.4 ps
sign-off hold at FF                         +3.7     +8.8         +11.3 ps
sign-off setup at SS                        +21.1    +24.5        +20.4 ps
==========================================  =======  ===========  ===========

The port change alone, without the rules, let sign-off's output hold fall
to +1.5 ps, so it was not kept that way. Compared port by port at FF, the
flow's reading differed from sign-off's by 1.3 to 26.2 ps before (129 of
130 ports beyond 5 ps) and by -4.5 to +3.0 ps after. The stages' own reports
still read the ports the router's way.

The top at 800 ps (top-25 to top-30)
------------------------------------

The pipelined top over the tile of tile-23 came out differently from build
to build of nearly the same RTL (the router's routed summary, SS setup and
FF hold):

=======  =============================================  ======  ======  =================================
run      build                                          setup   hold    worst class
=======  =============================================  ======  ======  =================================
top-25   pipelined RTL                                  -36.6   -27.7   ``rpt_ready`` into ``rpt_data``;
                                                                        ``group_span`` of the window
                                                                        generator
top-26   as top-25 without the global route settings    -77.9   -2.5    search window peaks, a 96-flop
         read again                                                     fan-out as four slew buffers
top-27   the current bin's tests registered (c1)        -10.3   -29.5   ``rpt_ready`` into the report
                                                                        output stage
=======  =============================================  ======  ======  =================================

Top-26's window peaks started at ``cur_index``, whose tests for bin 0 and
bin 1023 now sit in registers beside it. Top-27 signed off at +0.3 ps setup
and -38.7 ps hold at SS (-31.2 ps at FF), on ``rpt_ready`` into
``skid_valid``, ``rpt_valid`` and the 40 ``rpt_data`` flops. The port has
the specification's absolute 470 ps of input delay, and input delays get no
reconvergence credit, so 5% OCV between the early reference register and a
late capture costs about 95 ps at SS and 57 ps at FF on the 570 ps tree. For
``rpt_data[8]`` setup leaves 207 ps for a path of 182 ps, and hold at FF
needs 71.6 ps where the path gives 69.3 ps: the window is about 0 ps wide.
Synthesis built the select as an enable decode beside the data mux, so the
slowest path from ``rpt_ready`` has three more gates than the fastest, and
the delay cells that pad hold cost about three times their FF delay at SS.
Three attempts at the layout did not open it:

- ``rpt_valid`` and ``skid_valid`` clocked one buffer up the tree (top-28):
  hold -14.5 ps at FF at sign-off, and the clocks check failed, since
  ``rpt_valid`` then sat 44.1 ps before the mean against the 40 ps allowed
  to a port's register.
- Setup repair at global route aimed 10 ps past zero (top-29): ``rpt_data``
  setup rose to +23.3 ps and its hold fell to -27.9 ps, since hold repair
  then kept the setup margin.
- Hold padded with buffers alone (top-30): -4.5 ps setup and -11.3 ps hold
  at sign-off, with 108 more padding cells.

Each was undone. A fourth attempt went to the cause in the RTL (top-32):
the output stage's taken and kept values were formed from registers with
the reset folded in, kept apart from each other in synthesis, and
``rpt_ready`` made the last choice, so that each of the 42 flops sees it
through one AO32 gate. Sign-off then read +9.2 ps setup and +3.4 ps hold at
SS, but -2.7 ps at TT and -5.5 ps at FF on 12 ``rpt_data`` ends. Hold repair
declined them, since it aims at +16 ps on routed estimates and pads the
shared ``rpt_ready`` net, which also feeds ``skid_valid`` with 5 to 9 ps of
setup. It was not kept, since it meets neither the release's hold goal nor
sign-off. The 800 ps target of the top stands in ``signoff/pending`` with
these figures, and release 2.0 runs the top at 842 ps, the next step of
62.5 MHz.

The top at 842 ps (top-31)
--------------------------

With only the top's period at 842 ps, the same RTL and flow gave +5.8 ps
setup and +12.7 ps hold at FF in the router's routed summary, with 1,261
hold cells, and sign-off's slack and clocks checks passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.842 setup_slack_ns=0.009442 hold_slack_ns=0.007858

Two builds from different SDC comments gave the same routed DEF, byte for
byte.

The flat timing at 842 ps first failed the top's hold at -2.7 ps on
``rpt_ready``, from the reference register that the flat session picks
among both levels (above). It now reads the SDC again with the top's own
register nearest its mean, and gives +10.3 ps setup and +7.5 ps hold inside
the top, against sign-off's +9.4 and +7.9 ps. Its reference registers are
not exactly sign-off's (many lie within 0.1 ps of the mean), so the two can
differ by about a picosecond. Core skew across both levels is 71.4 ps at
SS and 38.5 ps at FF, and every tile hop passes, the tightest being the
top's scan input into tile 0 at +45.4 ps setup and +18.1 ps hold.

Hold cells at the top (top-34 to top-36)
----------------------------------------

``make hold-cells`` counts 1,343 cells at the top of top-31 against the
grade's 1,300 (release 1.3: 529). Of them 884 pad ``u_config``, 440 on the
D pins of the root list copies behind ``commit_root``. The tree builder had
put the copies' gates one buffer above the committed list's gate already,
so the fixed move of the tree stage left them where they were, and their
subtrees of four levels are 20 ps slower at SS (11 ps at FF) than the
committed list's from gate to register. The copies lead by only 2.8 ps at
FF, against a buffer in release 1.3. Three attempts, each on top-31's
synthesis and placement:

============================================  ==========  ========  =======
attempt                                       hold cells  setup SS  hold FF
============================================  ==========  ========  =======
top-31 as built                               1,343       +9.4      +7.9
copies' gates one more level up (top-34)      887         -78.3     n/a
hold margin 13 ps (top-35)                    839         -55.4     +2.2
copies' gates by measured lead (top-36)       891         -60.1     +0.9
============================================  ==========  ========  =======

Top-34's figures are the router's own, the others sign-off's. The margin of
top-35 came from the optimism of the global route estimate against
sign-off's extraction at FF, measured again since the estimate reads the
extraction rules: at most 8.9 ps over 9,447 ends within 30 ps (99th
percentile 4.2 ps), the tail on ``rpt_data``. Worst plus 4 ps gives 13 ps,
but keeping +6.5 ps of hold at sign-off needs 15.4 ps, so the 16 ps margin
stands. Top-36 climbed from the committed gate's net one level at a time and
took the first net that gives the copies at least 10 ps of lead at FF,
stopping if the lead were over 20 ps (seen to stop once with a 12 ps bound);
the copies then led by 28.4 ps at SS and 15.6 ps at FF. Each attempt cut the
cells on the copies, and each failed sign-off on ``rpt_ready``, whose
fan-out buffering came out differently in every build (294 ps from the pin
to ``rpt_data[1]`` in top-36, 210 ps in top-31). None was kept, and the
count stands in ``signoff/pending``.

Hold cells at the top, from the cause (top-37 to top-43)
-------------------------------------------------------

The earlier attempts showed that moving the copies' gates cuts the cells,
and that every rebuild of the top moves ``rpt_ready`` by tens of ps. Seven
builds on the tile of tile-23 looked at both together. Each row is one
build of the whole top; setup and hold are the router's routed figures
unless marked as sign-off's, and the cells are the HB cells of the router's
summary.

=======  ===============================================  ========  =======  ========
run      change                                            setup SS  hold FF  HB cells
=======  ===============================================  ========  =======  ========
top-37   copies' gates by measured lead, bound 40 ps      -68.8     -3.2     788
top-38   as top-37, ``rpt_ready`` nets on three buffers   -11.9     +13.2    806
top-39   one strong buffer on each wide net               -21.2     -4.6     1,139
top-40   one gate to each flop in the RTL, port branches  +16.9 SO  -31.5 SO 470
top-41   top-37 with the ``rpt_ready`` nets held           +10.2 SO -2.3 SO  762
top-42   top-41 with a second hold pass at 8 ps           +6.6      -6.2     762
top-43   top-41 with hold pads on extracted wires         +6.5 SO  +9.4 SO  789
=======  ===============================================  ========  =======  ========

SO marks sign-off's figures (``--only slack,clocks``).

- Top-37 took the copies' gates to the second level above the committed
  list's gate (14.2 ps of lead at FF). Bounded at 20 ps, the search stopped
  a build with a different placement at 30.3 ps, since one level moves the
  copies by about 20 ps at FF, so the bound is 40 ps. The copies' cells went,
  but global route read -68.9 ps on ``rpt_ready`` into ``rpt_data[1]``:
  repair had buffered the select net behind the port (40 loads) as three
  buffers in a chain, 170 ps from the select gate to the flops.
- Top-38 and top-39 built the fan-out by script. Three clustered buffers
  left two buffer levels on the path (-11.9 ps). One strong buffer on each
  net with more than 16 loads found two such nets in series, since synthesis
  decodes the select from the first one, and lost 21 ps.
- Top-40 changed the RTL so that each flop sees ``rpt_ready`` through one
  gate, and hung each input group's capture registers on clock buffers of
  their own, 10 to 35 ps ahead of the mean. Sign-off then failed hold on 41
  ``rpt_data`` ends by 31.5 ps and the clocks check on two root list copies
  that sit at chain ends (51.6 ps before the mean, against 42.1 ps). Neither
  change was kept.
- Top-41 kept the release's RTL and held the nets between ``rpt_ready`` and
  the output stage's gates as placement repair had buffered them
  (``flow/top/report_ready.tcl``). Sign-off passed setup at +10.2 ps and the
  clocks check, and failed hold at FF by 2.3 ps on 15 ``rpt_data`` ends.
- Those ends have room. On extracted wires they read +26 to +39 ps of setup
  and -1 to +4 ps of hold at FF, and on the global route estimate +10 to
  +20 ps and -6.5 to -9 ps, because the SDC's reference register is picked
  on the estimated clock wires there. Hold repair at global route refused
  them whole, at 16 ps and at 8 ps of margin (top-42).
- Top-43 pads them after detailed routing on extracted wires
  (``flow/top/hold_eco.tcl``): 40 ends under 10 ps each got one pad (27 HB1,
  13 BUFx2), and 80 nets were routed again with no violation. A first try
  with the router's own hold repair there added nothing, and one with HB1 and
  the RVT BUFx2 alone left 9 ends unpadded (setup under 5 ps).

Sign-off of top-43 (``--only slack,clocks``)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.842 setup_slack_ns=0.006486 hold_slack_ns=0.009421

``make hold-cells`` counts 929 cells at the top of top-43 against 1,343 in
top-33 and the grade's 1,300. Setup fell from +9.4 to +6.5 ps and hold rose
from +7.9 to +9.4 ps.
