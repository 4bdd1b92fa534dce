Release run of release 1.3 (tile-20, top-22)
=============================================

Release 1.3 builds the top again as one design from the RTL that holds the
search with its leakage mask (``runs/top_1_3.rst``). ``make signoff
RELEASE=1`` ran on a fresh clone of commit ``60ece21``, with ``build/`` a
link to a new empty folder under ``/var/cache`` and eight threads. It
rebuilt the tile and the top from the RTL to GDS, ran the whole sign-off of
both under the release bars, and then the project's own checks on the
routed top. Started 00:24 UTC, done in 77 minutes::

    commit 60ece21, 2026-12-25T00:24:32Z, 8 threads, --release
    PASS  tile-layout  74 s
    PASS  tile-signoff  1728 s
          SIGNOFF PASS prach_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  top-layout  85 s
    PASS  top-signoff  2572 s
          SIGNOFF PASS prach_top: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS  flat-timing  76 s
    PASS  flat-timing-refuses  73 s
    PASS  top-targets  2 s
    PASS  top-targets-refuses  7 s
    PASS  tile-scan-shift  1 s
    PASS  tile-scan-shift-refuses  2 s
    PASS  top-scan-shift  5 s
    PASS  top-scan-shift-refuses  8 s
    PASS  four-state  1 s
    PASS  four-state-refuses  0 s
    PASS  hold-cells  1 s
    PASS  column-density  2 s
    SIGN-OFF BUILD PASS

The first release run
---------------------

The first run, at commit ``d20229f`` (tile-19, top-21), failed:

- The tile's gate simulation failed two runs from the all-ones start::

      fail synth/test=resets,cases=type_a: fails from ones: %Error: prach_search.sv:303:
        Assertion failed in prach_tb.dut.u_detector.u_search: commit during a pending source update

  The tile's sign-off simulates the tile's netlist inside the top's RTL. The
  bench's resets run starts with both resets released and 200 to 400 cycles
  of random inputs before the first core reset. From all ones the search's
  registers then hold a commit and a pending source update, and the
  assertion fired in the fourth cycle, before any reset. It now waits for
  the first reset. Synthesis gives the same netlist with and without the
  change, and a run of ``--only lock,design,rtl,gatesim`` on the tile passed
  all 22 runs. The commit message of ``60ece21`` names the reset coming back
  from the last tile as the cause, which is wrong.
- The top failed ``levels``, on the tile's failed run, and ``record``, whose
  recorded figures in ``runs/signoff.csv`` were release 1.0's top. They are
  now the figures of top-21, whose layout top-22 repeats.

Every other check of top-21 passed, the project's own checks too.

Before and after
----------------

Release 1.2's top is its ECO on release 1.0's rebuilt top (eco1-13).

=========================================  ==================  ==================
figure                                     release 1.2         release 1.3
=========================================  ==================  ==================
top cells, synthesis (sign-off's count)    26,907              26,907
top cells, routed                          34,985              31,281
top hold cells                             2,634               529
of them on the root list's copies, D       1,188 (top-13)      0
of them on the committed list, D           371 (top-13)        147
of them on scan hops between leaves        n/a                 197
column density after hold repair           n/a                 53.0%
setup at SS, sign-off                      +8.0 ps             +28.1 ps
hold at FF, sign-off                       +6.4 ps             +13.6 ps
top's own register spread, SS              68.4 ps (sign-off)  69.4 ps (sign-off)
skew across both levels, SS and FF, flat   81.6, 55.5 ps       69.3, 40.1 ps
mean ``clk`` insertion, SS, TT, FF         605.9, 442.1,       547.1, 407.1,
                                           348.4 ps            324.6 ps
tile ``clk`` pins at SS                    403 to 427 ps       299.5 to 309.3 ps
static drop at the top, worst rail         1.20%               0.97%
power at TT, whole block                   257.9 mW            257.4 mW
top mutants                                29 of 30, 19 of 20  29 of 30, 20 of 20
tile mutants (release draw)                28 of 30, 16 of 20  28 of 30, 16 of 20
=========================================  ==================  ==================

The tile's GDS, LEF and three Liberty views built in this run have the same
sha256 as release 1.2's (tile-18)::

    0f440f8622d0a545dba5a25bfebeac68eb0b7fc205feddfccfac3dbe36bb8aab  prach_tile.gds
    6c19bde97a8f4c992de1ace7b05b225db40c230f8f3191589459eb59a4a7d387  prach_tile.lef
    0b75dff7800c79d08e7b7dbb47e8b3e2a8943ca65409143eef82a58b65d1a93c  prach_tile_slow.lib
    ad8fdb0b3f2dd40ac858f8e02b928666c3f7ab2a83b5c2dd6e9ca9b81674f4eb  prach_tile_typical.lib
    165b32ccc86632088ef2b1e22b048f3ede99672553a233095db6fdff532d745c  prach_tile_fast.lib

Report lines
------------

The top's whole run (top-22)::

    PASS  equiv        6 of 6 items passed, 200 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  power        4 of 4 items passed, 608 s
    PASS  ir           2 of 2 items passed, 736 s
    PASS  gatesim      22 of 22 items passed, 1257 s
    PASS  mutants      2 of 2 items passed, 2077 s
    PASS  drc          3 of 3 items passed, 2566 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prach_top: 30 passed; not applicable: lock, frozen, antenna, faults
    figures: bench_root_cycles=2400 bench_cycles=26907 synth_cells=26907 die_area_um2=2.0928e+05 core_area_um2=2.0594e+05 cell_area_um2=5556 wire_length_um=2.3612e+05 power_mw=257.35 period_ns=0.941 setup_slack_ns=0.02805 hold_slack_ns=0.013619 timed_endpoints=38466 exceptions=14 excepted_endpoints=328 max_delays_ns=0.941

The flat timing of both levels (excerpt)::

      fed by the top           setup   144.1 ps (scan, func SS)   hold    12.8 ps (scan, func FF)
      7 feeding the search     setup   503.1 ps (control, func SS)   hold    22.5 ps (ring, func FF)
      inside the top           setup    29.6 ps (all, func SS)   hold     5.7 ps (all, func FF)
      both_levels  func   SS:   69.3 ps (550.1 to 619.4 ps, 40507 registers) met
      both_levels  func   FF:   40.1 ps (314.9 to 354.9 ps, 40507 registers) met

The top's hold cells by class (``make hold-cells``) and the column's density::

    class                                               cts   global_route_resized           global_route    total
    port                                                 89                      0                      0       89
    shift_same_leaf                                       6                      0                      3        9
    shift_cross_leaf                                    148                      0                     49      197
    functional u_config                                 140                      0                     17      157
    functional u_detector                                 4                      0                     30       34
    functional u_report_queue                            10                      0                      6       16
    functional u_ring_rx                                  1                      0                      0        1
    functional u_scheduler                               24                      0                      2       26
    all                                                 422                      0                    107      529
    area       cells   cell um2    row um2  density
    column     33529     5601.3    10560.0    0.530
    north      11559     2082.3     3566.1    0.584
    ring        1653      321.1      778.7    0.412
    south      16504     2885.4     5035.3    0.573

Unchecked and open
------------------

- The tile's mutant draw at the release counts the top's bench only, so it
  lists 11, 27 and 90, which the tile's own bench catches outside the
  release bars, with 93, 102 and 115 (*quinebaug-prach detector
  specification*, Known misses).
- The bench took 52.7 s of simulation in the top's run and 58.1 s in the
  tile's, against the plan's 40 s (``signoff/pending``, ``bench_seconds``).
- DRC ran on sampled windows, and LVS traces metal and vias only.
