Leakage mask of release 1.1: rule, model and bench
==================================================

The known weakness of release 1.0 is a report of a preamble that was not sent,
from the sidelobes of a strong preamble in the zero-padded transform. At the
receiver threshold of u = 344 (THRESHOLD 122) release 1.0 gives a second report
from 7 dB above the threshold, and in the strong-signal test (20 dB SNR a
sample) up to five neighbours are reported. The rule that removes them is the
leakage mask of the detector specification (Window generator and search,
Leakage mask).

How the rule was set
--------------------

- The shift table k(d) comes from the transform's kernel with 3 dB of margin.
  With a mask on the peak ratio alone, two trials of the adjacent sweep (seeds
  0 to 4) still gave a second report, at 7 dB (shift 7, seed 4, a leaked bin
  two bins from the source at -8.9 dB of it) and at 12 dB (shift 2, seed 1,
  four bins away at -14.8 dB). Both were leakage raised by noise.
- A 6 dB table removed them but masked preamble 1 of the ``window_edges``
  case, a genuine preamble 6.5 dB below its neighbour and one position away.
- The rule kept the 3 dB table and asks the peak to stand above a noise
  allowance of two noise means. The first form multiplied by the noise bin
  count, which cost about 3,650 cells in the search. The final form rounds the
  count down to a power of two, A = floor(2 Ns / 2^n), and needs no
  multiplier. The model, the cases and the RTL follow it.
- The adjacent sweep's first five seeds were used to set the rule and are not
  held out. A second set of five seeds (500 to 504) was run only with the
  final rule.

Model figures
-------------

From ``make eco-leakage-table`` (``scripts/leakage_table.py``, 93 s on six
processes), kept whole in ``runs/eco1_leakage_table.rst``. Release 1.0 against
release 1.1:

======================================================  =============  =============
trial                                                   release 1.0    release 1.1
======================================================  =============  =============
adjacent sweep, seeds 0 to 4, one report at 7 dB        73 of 75       75 of 75
adjacent sweep, seeds 0 to 4, one report at 20 dB       15 of 75       75 of 75
adjacent sweep, seeds 500 to 504, one report at 20 dB   15 of 75       75 of 75
strong-signal case, one report                          3 of 15        15 of 15
``window_edges`` and ``window_edges_b`` reports         as expected    as expected
swept delay, u = 344, found at 0 dB (1,125 trials)      1,099          1,099
swept delay, u = 58, found at 0 dB (450 trials)         437            435
swept delay, u = 58, extra reports at each level        3              0
noise-only false-alarm occasions, u = 415 and 439       2 and 2        2 and 2
weaker neighbour one position away, -3 dB, found        61 of 70       38 of 70
======================================================  =============  =============

Losses of detection against release 1.0:

- Swept delay, type B (u = 58) at 0 dB above the threshold: 2 of 450 trials
  fewer found (435 against 437). From 1 dB on nothing is lost.
- A genuine weaker preamble next to a strong one. One position away (delay 14
  next to a zero-delay preamble) it is found, at the right delay, in 60 to 38
  to 9 of 70 trials at 0, -3 and -20 dB against 67, 61 and 57. Two positions
  away the loss starts at -9 dB (53 of 70 against 70), three positions away at
  -12 dB. At equal levels one position apart the stronger of the two is lost
  in 14 of 70 trials. Most of release 1.0's reports of far weaker neighbours
  were the strong preamble's leakage at a wrong delay, which the table's
  columns "right" separate.

Review
------

The rule was reviewed from the specification alone. The findings and what
covers them are the last row group of the design review. Its high finding, a
strong preamble at a fractional Doppler shift, which also puts true
correlation peaks into other preambles' windows, is not fixed by the mask and
is listed in the specification.

Bench of the patched copy
-------------------------

``make eco-source`` applies the patches in ``eco/`` to a copy of the released
sources in ``build/eco1/src``. Its bench has the same eleven runs. The adjacent
run gained the cases ``leak_type_a``, ``leak_type_b``, ``mask_keeps``,
``two_sources``, ``mask_distance_two`` and ``mask_allowance``, and
``tile_rounding`` and ``tile_steps`` lost the leaked report of preamble 1.

- ``signoff run signoff/prach_top_eco1.toml --only lock,design,bench``: PASS,
  15 of 15 items, ``bench_root_cycles`` 2,400 (build/so_eco_bench).
- The released RTL fails the regenerated and new cases (``tile_rounding`` 3 of
  2 reports, ``leak_type_a`` 6 of 2, ``leak_type_b`` 7 of 3, ``mask_keeps`` 3
  of 2, ``two_sources`` 6 of 2).
- Hand-made mutants of the mask in copies of the patched RTL: a shift at d = 2
  of 2 or 4, the allowance without its factor 2, no circular distance, and the
  second source ignored each fail the bench, each on its own case. A source
  replaced on equal peaks (``>=``) and ``M >> k`` in place of
  ``(M - 1) >> k``, which differ only on exact equality, passed the bench
  before ``mask_distance_two`` and ``mask_allowance`` were added and were not
  run again. They are listed in the plan's known misses.
- The patched model's tests: 56 passed (``make eco-model-tests``), among them
  the strong-signal test, now an ordinary test.
- The RTL keeps report and readout cycles as in release 1.0 (``bench_cycles``
  26,907). An assertion in the search fails if a window commit meets a pending
  source update. It was seen to fire with the update held pending.
