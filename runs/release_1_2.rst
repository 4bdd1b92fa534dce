Release run of release 1.2 (tile-18, eco1-13)
=============================================

Release 1.2 is the tile's power recovery, with function, pins and outline
unchanged. ``make signoff RELEASE=1`` ran on a fresh clone of commit
``c124eac``, with ``build/`` a link to a new empty folder under
``/var/cache`` and eight threads. It rebuilt the tile and release 1.0's top
from the RTL to GDS, carried release 1.1's ECO into that routed top, ran the
whole sign-off of the tile and of the ECO's top under the release bars, and
then the project's own checks on the ECO's layout. Started 18:33 UTC, done
in 68 minutes::

    commit c124eac, 2026-12-24T18:33:13Z, 8 threads, --release
    PASS  tile-layout  69 s
    PASS  tile-signoff  1515 s
          SIGNOFF PASS prach_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  top-layout  71 s
    PASS  eco-layout  83 s
    PASS  eco-signoff  2156 s
          SIGNOFF PASS prach_top_eco1: 31 passed; not applicable: lock, antenna, faults
    PASS  flat-timing  76 s
    PASS  flat-timing-refuses  88 s
    PASS  top-targets  2 s
    PASS  top-targets-refuses  7 s
    PASS  tile-scan-shift  1 s
    PASS  tile-scan-shift-refuses  2 s
    PASS  top-scan-shift  6 s
    PASS  top-scan-shift-refuses  8 s
    PASS  four-state  1 s
    PASS  four-state-refuses  0 s
    SIGN-OFF BUILD PASS

The lock check reads N/A in the clone, which has no locked folder beside it;
``signoff run --only lock`` of both configurations in the working copy
passed it. The tile's GDS of the run has the same md5 as the layout of
tile-17 (``7d7798088a5204bf7f821e4aba7dd150``), and both runs' figures lie
within the record. ``make handoff`` then built the package of 45 files with
``SHA256SUMS`` in the clone in 3 minutes.

Report lines
------------

Tile::

    PASS  slack        36 of 36 items passed, 95 s
    PASS  power        3 of 3 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1512 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: power_mw=31.169 setup_slack_ns=0.032112 hold_slack_ns=0.010506 logic_power_mw=5.1446

ECO's top::

    PASS  frozen       6 of 6 items passed, 115 s
            note: placement: frozen.except allows 10 changes
            note: clock_tree: frozen.except allows 868 changes
    PASS  slack        42 of 42 items passed, 119 s
    PASS  mutants      16 of 16 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 2150 s
            note: the deck ran on 438 of the die's 2190 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=257.87 setup_slack_ns=0.007968 hold_slack_ns=0.006407 timed_endpoints=38556

Flat timing of both levels::

    both_levels  func   SS:   81.6 ps (578.9 to 660.5 ps, 40507 registers) met
    both_levels  func   FF:   55.5 ps (324.8 to 380.3 ps, 40507 registers) met
    fed by the top           setup   136.1 ps (scan, func SS)   hold    26.1 ps (scan, func FF)
    7 feeding the search     setup   508.4 ps (sum, func SS)   hold    13.4 ps (sum, func FF)
    inside u_tile[0]         setup    31.9 ps (all, func SS)   hold    13.5 ps (all, func FF)
    inside the top           setup     7.9 ps (all, func SS)   hold     6.4 ps (all, func FF)

The top's scan chains 0 to 7 are 4,975 to 5,321 flops long (496 in each
tile), and chain 8 holds 268.

Release 1.1 against release 1.2
-------------------------------

The tile's figures come from sign-off's power report and
``scripts/power_breakdown.py`` on the two release runs (tile-15, tile-18),
the top's from eco1-09 and eco1-13 and the flat timing beside them.

=============================================  ============  ============
figure                                         release 1.1   release 1.2
=============================================  ============  ============
tile power_mw at TT, workload                  32.164        31.169
  internal / switching / leakage               11.577 /      10.965 /
                                               2.743 / 1.844 2.343 / 1.861
  clock / sequential / combinational           1.282 /       1.126 /
                                               2.187 / 2.673 1.776 / 2.242
  macro (Liberty and IR allowance)             26.022        26.024
  logic (power_mw less macro)                  6.141         5.145
tile by unit: twiddle multipliers (three)      1.804         1.559
  butterfly                                    0.660         0.655
  load and conjugate multiply                  0.479         0.477
  FFT bank control                             0.416         0.368
  power unit                                   0.369         0.189
  port registers                               0.245         0.101
  readout and sum adder                        0.202         0.112
  ring node                                    0.055         0.024
  clock tree (buffers and gates)               1.282         1.126
tile cells, not physical                       26,848        27,826
tile registers                                 3,647         3,968
tile HB cells                                  851           1,175
tile clock buffers / clock gates               327 / 42      374 / 58
tile registers behind a gate                   88.5%         96.0%
tile clock running in every cycle              1.382 mW      0.902 mW
tile SLVT share                                10.6%         17.0%
tile setup at SS / hold at FF (sign-off)       +27.1 / +5.5  +32.1 / +10.5
top setup at SS / hold at FF (sign-off)        +16.4 / +6.5  +8.0 / +6.4
skew across both levels, SS / FF (flat)        91.9 / 51.4   81.6 / 55.5
static drop, tile / top (worst rail)           0.17% / 1.16% 0.14% / 1.20%
top cells / hold cells                         34,092 /      34,985 /
                                               1,561         2,634
ECO cells added                                5,037         4,789
block power at TT, workload                    265.8 mW      257.9 mW
=============================================  ============  ============

What stays open
---------------

- The top's sign-off setup (+8.0 ps) and hold (+6.4 ps) are below release
  1.1's +16.4 and +6.5 ps. The setup lies on the ECO's leakage-limit adders,
  which fill the column's few free rows, and the hold on the buffer copies
  of the committed root list, whose 1,188 hold cells the top's tree leaves
  in place (``runs/top_1_2.rst``). Both stand in ``signoff/pending`` as the
  row ``release_margins``.
- The skew at FF across both levels rose from 51.4 to 55.5 ps, well inside
  the 100 ps limit. The bar of this release was the SS figure, 91.9 ps,
  which fell to 81.6 ps.
- The tile has 324 more HB cells than release 1.1. The 16 ps hold
  uncertainty at the SRAM clock pins added 142 (t12d to t12f), and the new
  gated branches most of the rest. All HB cells take 0.079 mW together.
- Six mutants of the tile's draw change no output and are listed in
  ``doc/plan.rst`` (Known misses) without a new test.
