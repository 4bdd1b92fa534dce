Ring FIFO reset retiming, release 2.1 (top-45 to top-48, tile-26)
=================================================================

Release 2.1 mends a reset-domain crossing of release 2.0. A ring reset alone
(``ring_rst_n``) clears the ring FIFOs' ``clk``-side synchronizer at once,
and the receive FIFO turned that reset straight into ``empty``, which the
ring sender's ``pop`` reads. ``pop`` loads ``remaining`` and the 32-bit
``word``, which only the core reset clears. A fall of ``ring_rst_n`` a few
tens of ps before the ``clk`` edge of a pop could therefore land inside those
35 registers' setup window, and they need not agree: a frame mixing the last
served frame with the new one, or the last frame a second time, could go
down the tile chain and be served. The transmit FIFO's ``full`` reached the
ring return's ``push`` register in the same way. RTL simulation cannot show
it, because the asynchronous clear acts before the edge there.

Fix
---

The FIFOs' ``clk`` sides now take their reset through one retiming flop
(``prach_reset_retime``, commit ``cad7b89``). The flop alone sees the
asynchronous assertion and has the rest of its cycle to settle, so
``empty``, ``full``, the read pointer and the read data change only on a
clock edge. The synchronizer in front of it still asserts at once, so the
``clk`` side is in reset before a ring pointer that the reset changed can
pass its synchronizer. Making the FIFO reset part of the sender's own reset
would have put the asynchronous edge on its byte registers while a frame
leaves, and a synchronizer with synchronous assertion would have let the
ring side's pointer reach the compare first. The paths of all three
synchronized resets are read in the plan (Reset crossings). On the routed
top the ``clk`` side's reset reaches the retiming flop at most 192 ps after
the pin at SS (top-47), well inside the 842 ps that the order allows.

Test
----

``make reset-window`` simulates the top's synthesized netlist with the tiles
in RTL. Our models of the kit's flops take an unknown when their input
changes in the 40 ps before a clock edge, and synchronizer stages settle to a
random 0 or 1. ``ring_rst_n`` falls 20 ps before each of 76 ``clk`` edges in
turn, from before the sender takes a frame to after its return is pushed.
On the netlist without the retiming stage (``make reset-window-refuses``,
built from a pass-through wrapper in ``tests/cases``)::

    calibration: sender's pop at clk edge 12, return's push at clk edge 37 after the reference
    trial 12: window unknown in prach_reset_window_tb.dut.u_ring_send.remaining[2]$_SDFFE_PP0P_ at 2562627 (edge 12)
    trial 12: window unknown in prach_reset_window_tb.dut.u_ring_send.word[0]$_DFFE_PP_ at 2562627 (edge 12)
    trial 12: unknown at tile 0 west port at 2566837 (edge 17): valid x first x data Xx
    trial 37: window unknown in prach_reset_window_tb.dut.u_ring_return.push$_SDFF_PP0_ at 9079707 (edge 37)
    RESET WINDOW FAIL: 70 of 76 trials failed, 1565 unknowns on the chain, 249 registers unknown from the window, ...

The unknown frame of trial 12 ran down all eight tiles and out on
``ring_out``. On the new netlist::

    coverage: trials 0 to 11, victim lost
    coverage: trials 12 to 12, victim sent and returned
    coverage: trials 13 to 69, victim sent, no return
    coverage: trials 70 to 75, victim sent and returned
    RESET WINDOW PASS: 76 trials, no unknown on the chain or from the window, 76 probes returned, ...

Seeds 2 to 5 passed as well. The check runs in CI after the top's synthesis
(8 s, and 18 s for the refusal). The model has no delays, does not sweep
``rst_n`` or the phase of ``ring_clk``, and does not judge how long the
retiming flop takes to settle.

Layout
------

The tile did not change. The top was laid out again over the tile's views,
since the RTL change moved every placement.

===========  ================================================  ==========  ==========  =====================
run          change                                            setup ps    hold ps     sign-off checks run
===========  ================================================  ==========  ==========  =====================
top-44       release 2.0                                       +6.5        +9.4        all, SIGNOFF PASS
top-45       retiming flop, flow of release 2.0                +3.5        -4.0        slack fails, 9 ends
top-46       post-route hold pass with SLVT buffers and gates  +2.2        +6.7        clocks fails
top-47       root list copies kept one tree level lower        +7.6        +10.1       slack, clocks pass
===========  ================================================  ==========  ==========  =====================

Top-45. The hold misses were all ``rpt_ready`` into the report output
stage, the narrowest window of the top::

    fail hold/func/FF: -0.003972 ns (at least 0), rpt_ready to u_report_queue.rpt_data[36]$_SDFFE_PP0P_/D;
         9 of 19271 endpoints miss, by 0.01739 ns in all

The post-route hold pass had left them: with the SDC read on extracted
wires, ``rpt_data[36]`` read +20.7 ps of setup and -3.5 ps of hold, with an
HB1 of hold repair already at its pin. Each of the pass's pads then cost
more setup than the 15.7 ps it had above 5 ps (setup / hold after the pad,
ps)::

    HB1 (R)     -6.2 / +8.0      BUFx2 R   -5.7 / +8.2
    BUFx2 L     +0.3 / +6.4      BUFx2 SL  +3.8 / +5.3

In release 2.0's layout (top-43, rebuilt byte for byte) the same end read
+6.0 / +11.3 ps after its pad, an LVT BUFx2, and hold repair had put one
buffer at the port for all ends in place of an HB1 at each end. The cost
per ps of hold is the cause. At these ends an HB1 costs 2.3
ps of setup at SS for each ps of hold at FF, an SLVT BUFx2 1.9, and the
ends' own gates grow far more from FF to SS than either: the output mux
``OA332x1`` (LVT) 59.5 against 13.0 ps and the inverter after it (RVT)
17.7 against 5.1 ps.

Top-46. The post-route pass now tries each end with hold repair's cells as
they are or changed to SLVT buffers, and with its own two gates as they are
or in SLVT, adds SLVT buffers while the smaller of its two margins grows,
and keeps the best (commit ``bd343b6``). Slack passed at +2.2 / +6.7 ps,
but the clocks check failed::

    fail port_skew/func/SS/clk: 0.046911 ns (at most 0.0421), u_config.g_copy[1].threshold[5]$_DFF_P_/CLK at 0.523,
         mean 0.5699; 1 of 89 port registers over

The root list copies had climbed two tree levels: the first gave 9.7 ps of
lead at FF, under the 10 ps asked, and the second 29.9 ps at FF and 57.5 ps
at SS.

Top-47. The climb now stays one level lower where a level would put the
copies more than 35 ps ahead at SS. On the first level (9.7 ps at FF,
21.8 ps at SS) slack and clocks passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.842 setup_slack_ns=0.007596 hold_slack_ns=0.010067

The post-route pass padded 10 ends again, changed 29 cells to SLVT and
added 33 buffers. ``make hold-cells`` counts 654 hold cells at the top
(929 in release 2.0) and the west column's density is 0.532. The wire
length fell 4.5% to 218,870 um, so ``runs/signoff.csv`` was renewed from
this layout (``--record`` on routing, size, placement and slack).

Release runs
------------

``make signoff RELEASE=1`` ran on a fresh clone of ``48132f4``, with
``build/`` a link to a new empty folder and eight threads (tile-26,
top-48). Both levels gave SIGNOFF PASS, and one own check failed::

    PASS  tile-signoff  1428 s
          SIGNOFF PASS prach_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  top-signoff  2204 s
          SIGNOFF PASS prach_top: 30 passed; not applicable: lock, frozen, antenna, faults
    FAIL  reset-window  0 s
          build/prach_top/synth.v:154885: error: no module, interface, program or primitive is named DFFHQNx3_ASAP7_75t_SL
    PASS  reset-window-refuses  16 s
    SIGN-OFF BUILD FAIL: reset-window

The release synthesizes the top against the tile's Liberty, which mapped one
register to a cell that the check's models lacked, and the check refused to
run without it. The models of the DFFHQNx3 flops and of the larger clock
gates were added (``d9330f2``), the check passed on that run's netlist, and
the release was run again on a fresh clone of ``d9330f2`` (tile-27, top-49).

The second run started at 00:01 UTC and took 78 minutes::

    commit d9330f2, 2026-12-26T00:01:38Z, 8 threads, --release
    PASS  tile-layout  68 s
    PASS  tile-signoff  1659 s
          SIGNOFF PASS prach_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  top-layout  117 s
    PASS  top-signoff  2469 s
          SIGNOFF PASS prach_top: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS  flat-timing  91 s
    PASS  flat-timing-refuses  97 s
    PASS  top-targets  2 s
    PASS  top-targets-refuses  5 s
    PASS  tile-scan-shift  2 s
    PASS  tile-scan-shift-refuses  1 s
    PASS  top-scan-shift  6 s
    PASS  top-scan-shift-refuses  6 s
    PASS  four-state  1 s
    PASS  four-state-refuses  0 s
    PASS  reset-window  8 s
    PASS  reset-window-refuses  16 s
    PASS  hold-cells  1 s
    PASS  column-density  1 s
    SIGN-OFF BUILD PASS

The routed DEFs of both runs are equal byte for byte to each other and to
top-47's, and the tile's to release 2.0's tile-25. The top's pins, die area
and tile places are equal to those of release 2.0's top, rebuilt at
``5dfea4e``.

========================================  ================  ================
figure                                    release 2.0       release 2.1
========================================  ================  ================
top setup at SS, hold at FF (sign-off)    +6.5, +9.4 ps     +7.6, +10.1 ps
top at 941 ps, setup                      +105.5 ps         +106.6 ps (top-47)
flat, inside the top                      +7.3, +10.3 ps    +8.8, +9.2 ps
skew across both levels, SS and FF        74.9, 40.5 ps     66.7, 32.3 ps
tightest tile hop, setup and hold         +27.3, +19.9 ps   +30.1, +17.5 ps
top cells, routed                         31,887            31,136
top hold cells (make hold-cells)          929               654
top wire length                           229,170 um        218,870 um
power at TT, in all                       278.76 mW         278.34 mW
static drop at the top (worst rail)       1.02%             1.02%
top mutants, coverage                     30/30, 20/20;     30/30, 20/20;
                                          99.1%, 98.3%      99.1%, 98.3%
========================================  ================  ================

The tile's figures are release 2.0's: +22.7 / +12.1 ps at 800 ps,
33.65 mW, 0.21% drop, 26 of 30 and 15 of 20 mutants in the release draw,
98.7% of lines and 98.2% of branches. ``make handoff`` was built from the
first run's layouts, which are equal to these; it was not run again on the
second. The tightest hold hop is now tile 7's scan output into the top;
release 2.0's was the top's scan into tile 0. The top's tree came out
about 60 ps shorter at SS (mean register insertion 534.6 ps against
593.9 ps), which the timing views carry.
