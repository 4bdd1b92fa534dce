======================================
quinebaug-prach detector specification
======================================

quinebaug-prach detects 5G NR PRACH preambles of length 839 (formats 0 to 3)
in the high-speed restricted sets of type A and type B. The front end delivers
the PRACH spectrum of each receive beam. For each root of the cell's root
list, each tile multiplies the spectrum of its beam by the conjugate root
spectrum, runs a 1,024-point inverse FFT and keeps the power delay profile.
The profiles are summed across the beams on a bus that runs through the tiles,
and the top searches the sum in each preamble's window and its Doppler images
and sends detection reports to the L1 controller.

The block is built in ASAP7 for a core clock of 1.25 GHz (800 ps). The tile
meets 800 ps, and the top meets 842 ps (1.1875 GHz), the clock of releases
2.0 and 2.1, because its report port misses 800 ps. The same netlists also
serve the 1.0625 GHz grade (941 ps) of earlier releases. It has
two levels, one tile layout placed ``NUM_BEAMS`` times and the top around it.
What is seen at the ports and registers is specified in the interface
specification (``doc/interface.rst``). This document covers the arithmetic,
the schedule and the physical plan.

Constants used throughout are L = 839 (sequence length), N = 1024 (IFFT size)
and ``NUM_BEAMS`` = 8 (parameter of ``prach_top``, 6 to 8 accepted).

Cycle counts are those of the RTL in ``rtl/``. Other figures are derived
or estimated, except those of the model's tests and of synthesis and layout,
which name the test or the run (``runs/``) that gave them.


Data flow
=========

- Spectrum. Samples enter the top's input registers. The scheduler applies
  the occasion rules and passes the accepted samples into tile 0
  (``west_spec_*``). They move down the chain, and the tile whose ID equals
  the beam writes them into its spectrum buffer of the occasion.
- Job issue. The scheduler evaluates the next root, latches a job descriptor
  and issues the job. The root-spectrum generator then drives 839 root samples
  into tile 0 (``west_root_*``).
- Tile. The load multiplies the buffered spectrum by the conjugate root
  sample into IFFT set A. Five radix-4 stages alternate between sets A and B,
  and the last stage writes the power profile.
- Sum. The top injects a stream of 1,024 zeros into tile 0. Each tile adds
  its profile bin between its west and east registers, and the last tile
  returns the summed profile to the search.
- Search. The window generator names the zone of each bin, the search keeps
  the window peaks, the noise and the job's two strongest peaks, compares each
  preamble with the threshold and with the leakage of those peaks, and pushes
  reports into the report queue (``rpt_*``).
- Ring. Frames enter on ``ring_clk``, cross into ``clk``, pass the top's node
  and each tile's node, and return to ``ring_out`` on ``ring_clk``.


Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - level
     - module
     - instances
     - contents
   * - top
     - ``prach_top``
     - 1
     - spectrum input registers, scheduler, configuration registers,
       ``prach_detector`` (root parameters, root-spectrum generator, sum
       injection, window generator, search), report queue, ring interface
   * - partition
     - ``prach_tile``
     - ``u_tile[0]`` to ``u_tile[NUM_BEAMS-1]``
     - spectrum writer and buffers, conjugate multiplier, IFFT (address
       generator, butterfly, twiddle table and multipliers, scaling), power
       unit, readout and sum adder, ring node, clock gates

Every tile is an instance of one hardened layout with one constraint set. A
tile learns its ID from ``west_tile_id`` (tile 0 gets 0 from the top, and
each tile drives its own ID + 1 east), so one layout serves all beams.

Shared types (``root_params_t``, ``job_t``) are in ``rtl/prach_pkg.sv``.
SRAMs, clock gates and synchronizers sit behind wrappers
(``prach_sram_256x128``, ``prach_sram_256x34``, ``prach_sram_256x32``,
``prach_clock_gate``, the pointer synchronizer ``prach_sync_2ff`` and the
reset synchronizers ``prach_reset_sync`` and ``prach_port_reset_sync``).


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - reaches
   * - ``clk``
     - ``clk``
     - 842 ps (the tile is built for 800 ps, the 1.0625 GHz grade runs at
       941 ps)
     - 10 ns
     - the top's core logic and the tiles
   * - ``ring_clk``
     - ``ring_clk``
     - 4 ns
     - 10 ns
     - the ring receive and transmit logic at the top, asynchronous to
       ``clk``

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Capture
runs with ``scan_en`` at 0 at or below the functional rate, so ``func``
covers it.

The two clocks meet only in the ring's two asynchronous FIFOs and in the
reset synchronizers. Each FIFO is four words of 32 bits. Its 3-bit Gray
pointers cross through two-stage synchronizer wrappers, and a word is read
only after the write pointer that covers it has crossed.

Both resets are active low and asynchronous at the pins (``rst_n`` for the
core, ``ring_rst_n`` for the ring). Each passes a two-stage synchronizer in
its own domain, and all other flops reset synchronously because the ASAP7
scan flops have no asynchronous reset. The pin clears only the first stage.
The second stage takes the clear on the next clock edge and the release on
the second edge, so a synchronized reset changes only on a clock edge, in
assertion as well as in release (Reset crossings). Two port synchronizers,
whose stages both take the pin's clear, hold ``rpt_valid`` and
``ring_out_valid`` low from the fall. The synchronized core
reset rides the tile chain like a bus (tile k leaves reset 2k cycles after
tile 0), which keeps the tiles in lockstep. Each asynchronous FIFO is reset
as a unit, together with the ring receiver and transmitter. Each side takes
either reset through a synchronizer in its own clock.

- ``rst_n`` alone clears the core domain (registers, occasions, jobs,
  reports, ring nodes) and, through the cross reset, both asynchronous FIFOs
  and the ring-side receive and transmit logic. The per-buffer configuration
  copies have no reset. An occasion writes its copy when it opens, before
  any use, so this cannot be seen from outside.
- ``ring_rst_n`` alone clears the ring-side logic and both FIFOs. The core
  keeps its configuration, occasions, jobs and reports.

The interface specification gives what each reset loses and guarantees at the
ports.

Minimum reset lengths
---------------------

``rst_n`` must stay low long enough for the following, counted in series,
which is pessimistic:

- 3 cycles for the top's flops, because the synchronizer's second stage
  takes the reset on the first or second edge after the fall, and a gated
  flop then needs two open edges of its gate
- 16 cycles for the reset to ride the chain of 8 tiles at 2 cycles a tile
- 2 cycles for the gated flops of the last tile
- 4 ``ring_clk`` cycles (16 ns, 17 ``clk`` cycles) for the cross reset to
  reach the second stage of the ring-side synchronizer and the ring-side
  flops with two open edges

That is 38 ``clk`` cycles. We specify 64 ``clk`` cycles (60 ns) for margin.

``ring_rst_n`` must clear the ring-side flops (the second stage on the first
or second ``ring_clk`` edge, then two open edges, at most four edges) and the
FIFOs' ``clk`` sides (at most four ``clk`` edges, under 4 ns). That fits in
4 ``ring_clk`` cycles (16 ns), which we specify. Both clocks must run during
either reset.

The clock gate wrapper opens its gate while its domain's reset is asserted
(enable = functional enable or reset, test enable = ``scan_en``), so gated
flops see their synchronous reset within the lengths above.


Job schedule
============

A job is one root of one occasion. The scheduler issues a job once its
descriptor is complete, ``chain_ready`` is high (the core reset has returned
from the last tile) and 2,400 cycles have passed since the previous issue.
Jobs that wait back to back therefore issue exactly 2,400 cycles apart, and
the first job after reset issues at once. Cycles "after issue" count from
the cycle of the issue pulse at the detector. The root-spectrum generator
puts ``root_first`` on tile 0's west port 5 cycles after issue, and
nothing is registered between them.

Tile cycles
-----------

Cycles are counted from ``root_first`` at the tile's west port (cycle 0).
Tile k sees each bus 2k cycles after tile 0. A memory access is listed in
the cycle in which the macro's port registers hold it, so the macro's clock
edge ends that cycle. The bound column is binding.

The load writes sample k into set A at cycle k + 8. An IFFT butterfly
reaches the banks 9 cycles after its issue (port register, SRAM read,
first-level adds, radix-4 sums, three multiplier stages, write register).
The butterflies of one stage read results of the whole previous stage, so
each stage idles 8 cycles after its last issue. A stage thus takes 264
cycles, and its first read follows the previous stage's last write. Stage s
issues its first butterfly at cycle 846 + 264 (s - 1), in the cycle in which
the last load write or the previous stage's last write is in the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - step
     - cycles
     - bound
   * - root bus at the west port
     - 0 to 838
     - 839 consecutive valid cycles
   * - spectrum buffer reads
     - 2 to 838, every fourth cycle
     - before the buffer's release (Spectrum buffer release)
   * - load writes set A
     - 8 to 846
     -
   * - stage 1, A to B
     - issue 846 to 1,101, last write 1,110
     -
   * - stage 2, B to A
     - issue 1,110 to 1,365, last write 1,374
     -
   * - stage 3, A to B
     - issue 1,374 to 1,629, last write 1,638
     -
   * - stage 4, B to A
     - issue 1,638 to 1,893, last write 1,902
     -
   * - stage 5, A to profile
     - issue 1,902 to 2,157, set A reads to 2,158, profile writes 1,912
       to 2,167
     - profile written before the readout, set A last read before the
       next load
   * - profile read of bin b
     - 2,238 + b (requested at 2,237 + b)
     -
   * - sum bin b at the west port
     - 2,240 + b (b = 0 to 1,023)
     - ``SUM_START`` = 2,240
   * - bin b added to the west bin b
     - 2,241 + b, in the west input register
     -
   * - bin b at the east port
     - 2,242 + b, the next tile's 2,240 + b
     -
   * - next job's ``root_first``
     - 2,400
     - at least 2,400
   * - next job's profile writes
     - from 4,312
     - after this job's last profile read at 3,261

The margins are 71 cycles from the last profile write (2,167) to the first
profile read (2,238), 250 cycles from the last read of set A (2,158) to the
next job's first load write (2,408), and 1,051 cycles from the last profile
read to the next job's first profile write. A ``root_first`` during a job
restarts that tile's load and IFFT. The scheduler spaces jobs so that this
does not happen.

Sum and search
--------------

Here cycles are counted from ``root_first`` at tile 0's west port, which is
issue + 5.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - cycles
   * - zero sum stream into tile 0
     - 2,240 to 3,263 (issue + 2,245 to + 3,268)
   * - bin b leaves tile k
     - 2,242 + 2k + b
   * - summed profile at the search (8 tiles)
     - 2,256 to 3,279, that is 2,240 + 2 ``NUM_BEAMS`` + b
   * - report of preamble v pushed into the report queue
     - 3,303 + v, that is 24 + v after bin 1,023 reaches the search
   * - next job's profile at the search
     - from 4,656

The detector holds two descriptors, the job being searched and the next.
An issued descriptor waits until 986 cycles after its issue, about 100
cycles after the previous job's last bin has reached the search and its
last report has left, and then moves to the window generator and search.
The window generator walks the job's shifts to find the zone starts before
the stream begins. When ``chain_ready`` is low at the cycle the summed
stream would start, that job's search is skipped and it gives no report.

After bin 1,023 the search settles the window of bin 0, forms T Ns by shift
and add over 16 cycles, and then compares one preamble a cycle with the
threshold and the leakage mask.

Occasions
---------

An occasion of 8 beams is 6,712 samples, at most one a cycle. Its roots are
evaluated one at a time. The parameter unit answers within 464 cycles (a
simulation of the unit alone over every u, set type, table and config),
within the budget of 1,000 cycles. An occasion's first job issues 9 cycles
plus the parameter unit's time after the ``clk`` edge that takes its last
sample at the port, at most 473 cycles, or later when an earlier occasion's
jobs, the 2,400-cycle slot or skipped roots hold it. The next root is
evaluated while the current job runs. A root with cyclic shifts costs one
job slot of 2,400 cycles and a skipped root under 430 cycles, so an occasion
of up to 64 roots needs at most 64 x 2,400 = 153,600 cycles of jobs. Four occasions take
614,400 cycles of each 1 ms period, 517 us at 842 ps (492 us at 800 ps and
578 us in the 1.0625 GHz grade).

Occasions therefore start at least 153,600 cycles apart at the spectrum port,
and consecutive occasions alternate between the two spectrum buffers
(``spec_occasion[0]``). The jobs of an occasion then start no later than
153,600 cycles after its first sample, and buffer n mod 2 is free when
occasion n + 2 arrives:

- In the worst case an occasion's spectrum takes the whole 153,600 cycles.
  Its last job issues at most 153,600 + 151,200 = 304,800 cycles after its
  start, and its buffer is released at 305,700, before the next occasion on
  that buffer at 307,200. Skipped roots after the last job delay the
  release by under 430 cycles each, less than the job slots counted for
  them.
- At one sample a cycle the release comes at about 158,800 cycles
  (6,712 + 63 x 2,400 + 900).

The port rules are in the interface specification.

Spectrum buffer release
-----------------------

The scheduler releases a buffer 900 cycles after the issue of its
occasion's last job, or one cycle after it finds that the occasion has no
further job, whichever is later. An occasion that opens in the cycle after
the release takes the buffer. Tile k reads that buffer for the last time at
its cycle 838, which is 5 + 2k + 838 cycles after issue (857 for tile 7).
The first sample that a new occasion passes reaches tile k's west port at
least 901 + 2k cycles after issue, and its first word is written 5 cycles
later. In every tile the first write thus comes at least 63 cycles after
the last read.


Arithmetic
==========

Rounding and formats
--------------------

- rnd(x, s) = (x + 2^(s-1)) >> s, with an arithmetic shift (round half up).
- sat(x, w) clamps to [-2^(w-1), 2^(w-1) - 1], and usat(x, w) clamps to
  [0, 2^w - 1].
- Products and sums are exact before each rnd or sat.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - quantity
     - format
     - note
   * - spectrum sample Y(k)
     - 16-bit signed I, Q
     - subcarrier k = 0 to 838, ``spec_first`` on k = 0
   * - root sample R(k)
     - 12-bit signed I, Q
     - amplitude 2047
   * - product P = Y conj(R)
     - 29-bit signed, exact
     -
   * - IFFT data
     - 17-bit signed I, Q
     - word {I[16:0], Q[16:0]}, I in the upper half
   * - twiddle W
     - 16-bit signed, Q1.14
     - 16384 is 1.0
   * - power pw
     - 29-bit unsigned
     - in a 32-bit word, upper 3 bits 0
   * - sum S(b)
     - 32-bit unsigned
     - 8 x (2^29 - 1) cannot overflow
   * - preamble energy E_v
     - 35-bit unsigned
     - at most 5 peaks of under 2^32
   * - noise sum Ns, noise count Nc
     - 42-bit, 11-bit unsigned
     - at most 1,024 bins
   * - threshold T
     - 16-bit unsigned Q12.4
     -

Root spectrum
-------------

The root u (1 to 838) comes from the root list, and ũ = u⁻¹ mod 839. The
root-spectrum generator follows the phase index q(k):

- q(0) = 0 and Δ(0) = 420 (ũ + 1) mod 839
- q(k + 1) = (q(k) + Δ(k)) mod 839 and Δ(k + 1) = (Δ(k) + ũ) mod 839

Then R(k) = (RI, RQ) with RI = floor(2047 cos(2πq/839) + 0.5) and
RQ = floor(2047 sin(2πq/839) + 0.5). The table holds q = 0 to 419. For
q ≥ 420 it is read at q' = 839 - q with RI(q) = RI(q') and
RQ(q) = -RQ(q'). The table is a generated SystemVerilog file, committed with
its generator.

Because 420 is the inverse of 2 mod 839, q(k) = 420 k (ũk + 1) mod 839, and
R(k) equals conj(x_u(ũk)) up to a constant factor, which is the DFT of the
Zadoff-Chu sequence x_u. The factor drops out because only power is searched.
The model checks this identity once against a direct DFT.

One sample leaves per cycle, k = 0 to 838, with ``root_valid`` high for 839
consecutive cycles and ``root_first`` on k = 0.

Load
----

The tile reads its spectrum buffer of the job's occasion (``root_occasion[0]``)
four samples a word and forms

- PI = YI RI + YQ RQ and PQ = YQ RI - YI RQ (exact)
- Z(k) = (sat(rnd(PI, 10), 17), sat(rnd(PQ, 10), 17)), written to set A at
  index n = k

Indices 839 to 1023 are not written. Stage 1 does not read them and uses
zero. With a shift of 10 a full-scale spectrum saturates the load and some
butterflies of IFFT stage 1, which the case ``full_scale`` exercises.

IFFT
----

The transform is an inverse DFT (kernel e^{+j2πnk/1024}) in five radix-4
stages, decimation in frequency.

Sets A and B have four banks of 256 x 34 each. With the base-4 digits
d4 to d0 of n (n = 256 d4 + 64 d3 + 16 d2 + 4 d1 + d0), element n lives in
bank (d0 + d1 + d2 + d3 + d4) mod 4 at address n >> 2. The four elements of a
butterfly differ in one digit only, so they always fall in four different
banks, and each butterfly reads and writes all four banks in one cycle.

Stage s = 1 to 5 has span S = 4^(5-s) (256, 64, 16, 4, 1) and 256
butterflies. Butterfly (b, i), block b = 0 to 256/S - 1 and i = 0 to S - 1,
reads x_j = data[n0 + jS] for j = 0 to 3, with n0 = 4bS + i, and forms
a_q = Σ x_j (+j)^(jq):

- a0 = x0 + x1 + x2 + x3
- a1 = x0 + j x1 - x2 - j x3
- a2 = x0 - x1 + x2 - x3
- a3 = x0 - j x1 - x2 + j x3

In stages 1 to 4 the twiddle is W_q = (floor(16384 cos(2πt/1024) + 0.5),
floor(16384 sin(2πt/1024) + 0.5)) with t = iq (256/S), so t < 768, and
W_0 = (16384, 0). The output is y_q = (sat(rnd(Re(a_q W_q), 16), 17),
sat(rnd(Im(a_q W_q), 16), 17)), written to data'[n0 + qS].

Stage 5 (S = 1) has no twiddle. It forms y_q = (sat(rnd(Re a_q, 2), 17),
sat(rnd(Im a_q, 2), 17)), and element n0 + q holds bin b = the base-4 digit
reversal of n0 + q. Each stage scales by 1/4, so the whole transform scales by
1/1024.

Stages alternate sets: load writes A, stage 1 goes A to B, stage 2 B to A,
stage 3 A to B, stage 4 B to A and stage 5 A to the profile. A bank is only
read or only written within a stage, which suits the single-port SRAMs.

Power and profile
-----------------

Stage 5 writes pw = usat((yI² + yQ²) >> 4, 29) for bin b into profile bank
b[9:8] at address b[7:0]. The four outputs of a stage-5 butterfly have the
four values of b[9:8], so they go to four different banks.

Readout and sum
---------------

The profile is read in natural bin order, one bin a cycle.
``east_sum_data`` = ``west_sum_data`` (registered) + pw(b) when the tile's
bit in the job's ``root_beams`` is set, and + 0 otherwise, in 32-bit
arithmetic. ``east_sum_valid`` is ``west_sum_valid`` registered. A tile whose
readout window and ``west_sum_valid`` disagree sets its sticky status bit
(tile register ``STATUS[0]``).

A tile whose bit is clear skips the load and the IFFT of that job and makes
no SRAM access for it. Its readout window still runs, so the misalignment
check covers it, and it adds zero.


Correlation conventions
=======================

Positions and delays
--------------------

- Bin b (0 to 1,023) lies at position pos(b) = floor((839 b + 512) / 1024),
  the nearest of the 839 correlation positions. Every position has one or two
  bins.
- Preamble v of a root has cyclic shift C_v (restricted sets, below). Its
  zero-delay peak is at position s_v = (839 - C_v) mod 839, and a delay of d
  positions (samples of the sequence) moves the peak to s_v + d. The
  fractional bin of a zero-delay peak is s_v x 1024 / 839.
- This follows from Z = Y conj(R) and the inverse transform, with subcarrier 0
  at ``spec_first``.

Zones
-----

.. list-table::
   :header-rows: 1

   * - z
     - kind
     - offset o_z
     - set types
   * - 0
     - main
     - 0
     - A, B
   * - 1
     - +du image
     - +du
     - A, B
   * - 2
     - -du image
     - -du
     - A, B
   * - 3
     - +2du image
     - +2du
     - B
   * - 4
     - -2du image
     - -2du
     - B

- Zone (v, z) covers positions a to a + N_CS - 1 (mod 839), with
  a = (s_v + o_z) mod 839.
- Bin b belongs to zone (v, z) when pos(b) lies in that zone. When several
  zones contain pos(b), the lowest z wins, then the lowest v. The model's zone
  check finds no such case for the sets of TS 38.211, clause 6.3.3.1. Bins in
  no zone are noise bins.
- The bins of a zone form its window. Its first bin is the smallest b with
  pos(b) = a, its last bin the largest b with pos(b) = (a + N_CS - 1) mod 839,
  and offset(b) = (b - first bin) mod 1024. The rule would let a window wrap
  from bin 1,023 to bin 0, which no valid root gives (Window generator and
  search).

A zone therefore starts half a position before its zero-delay position, so a
zero-delay peak stays in its own window. This equals the bin range
ceil((2s - 1) x 512 / 839) to ceil((2(s + N_CS) - 1) x 512 / 839) - 1 for a
zone starting at position s, including the exact case s = 420 (bin 512).


Restricted sets
===============

The formulas below are those of TS 38.211, clause 6.3.3.1, for L = 839. We
typed them from two independent implementations of the clause, which agree
term for term, and the model's zone check covers all ranges (below). All
divisions are floor divisions and N stands for N_CS.

Doppler shift
-------------

du = ũ if ũ < 420, else 839 - ũ. (The clause's condition q < L/2 is the same
for odd L.)

N_CS
----

N_CS comes from zeroCorrelationZoneConfig, by TS 38.211, Table 6.3.3.1-5
for formats 0 to 2 (1.25 kHz) and Table 6.3.3.1-6 for format 3 (5 kHz).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - table, set
     - config
     - N_CS
   * - 6.3.3.1-5, type A
     - 0 to 14
     - 15, 18, 22, 26, 32, 38, 46, 55, 68, 82, 100, 128, 158, 202, 237
   * - 6.3.3.1-5, type B
     - 0 to 12
     - 15, 18, 22, 26, 32, 38, 46, 55, 68, 82, 100, 118, 137
   * - 6.3.3.1-6, type A
     - 0 to 15
     - 36, 57, 72, 81, 89, 94, 103, 112, 121, 132, 137, 152, 173, 195, 216,
       237
   * - 6.3.3.1-6, type B
     - 0 to 13
     - 36, 57, 60, 63, 65, 68, 71, 77, 81, 85, 97, 109, 122, 137

A config beyond its table gives no job for any root of the occasion.

Type A
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - range of du
     - quantities
   * - A1: N ≤ du < L/3
     - n_shift = du / N, d_start = 2du + n_shift N, n_group = L / d_start,
       nbar_shift = max((L - 2du - n_group d_start) / N, 0)
   * - A2: L/3 ≤ du ≤ (L - N)/2
     - n_shift = (L - 2du) / N, d_start = L - 2du + n_shift N,
       n_group = du / d_start,
       nbar_shift = min(max((du - n_group d_start) / N, 0), n_shift)

Type B
------

Ranges B1, B2, B5 and B6 have nbb_shift = nhat_shift = 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - range of du
     - quantities
   * - B1: N ≤ du < L/5
     - n_shift = du / N, d_start = 4du + n_shift N, n_group = L / d_start,
       nbar_shift = max((L - 4du - n_group d_start) / N, 0)
   * - B2: L/5 ≤ du ≤ (L - N)/4
     - n_shift = (L - 4du) / N, d_start = L - 4du + n_shift N,
       n_group = du / d_start,
       nbar_shift = min(max((du - n_group d_start) / N, 0), n_shift)
   * - B3: (L + N)/4 ≤ du < 2L/7
     - n_shift = (4du - L) / N, d_start = 4du - L + n_shift N,
       n_group = du / d_start,
       nbar_shift = max((L - 3du - n_group d_start) / N, 0),
       nbb_shift = min(du - n_group d_start, 4du - L - nbar_shift N) / N,
       nhat_shift = ((1 - min(1, nbar_shift)) (du - n_group d_start)
       + min(1, nbar_shift) (4du - L - nbar_shift N)) / N - nbb_shift,
       dbb_start = L - 3du + n_group d_start + nbar_shift N,
       dhat_start = L - 2du + n_group d_start + nbb_shift N
   * - B4: 2L/7 ≤ du ≤ (L - N)/3
     - n_shift = (L - 3du) / N, d_start = L - 3du + n_shift N,
       n_group = du / d_start,
       nbar_shift = max((4du - L - n_group d_start) / N, 0),
       nbb_shift = min(du - n_group d_start, L - 3du - nbar_shift N) / N,
       nhat_shift = 0, dbb_start = du + n_group d_start + nbar_shift N
   * - B5: (L + N)/3 ≤ du < 2L/5
     - n_shift = (3du - L) / N, d_start = 3du - L + n_shift N,
       n_group = du / d_start,
       nbar_shift = max((L - 2du - n_group d_start) / N, 0)
   * - B6: 2L/5 ≤ du ≤ (L - N)/2
     - n_shift = (L - 2du) / N, d_start = 2(L - 2du) + n_shift N,
       n_group = (L - du) / d_start,
       nbar_shift = max((3du - L - n_group d_start) / N, 0)

Notes for the RTL:

- Any du outside all ranges (for type B also the gaps between B2 and B3 and
  between B4 and B5) gives w = 0, and the root is skipped.
- L/3, L/5, 2L/7 and 2L/5 are not integers for L = 839, so the integer forms
  3du < L, 5du < L, 7du < 2L and 5du < 2L decide the bounds.
- Only the numerators under max(..., 0) can be negative. The hardware may
  compute them as 0 when negative and divide otherwise.
- The clause defines no single-bar d_start. The ``dbar_start`` field of
  ``root_params_t`` stays 0 and is unused.

Cyclic shifts
-------------

With w0 = n_shift n_group + nbar_shift, a root has w = w0 preambles for type A
and w = w0 + nbb_shift + nhat_shift for type B:

- C_v = d_start floor(v / n_shift) + (v mod n_shift) N for v = 0 to w0 - 1
- C_v = dbb_start + (v - w0) N for v = w0 to w0 + nbb_shift - 1 (type B)
- C_v = dhat_start + (v - w0 - nbb_shift) N for the remaining v up to
  w - 1 (type B)

Over all tables and all u, n_shift, n_group and nbar_shift are at most 18,
nbb_shift at most 5, nhat_shift at most 1, d_start at most 834, dbb_start at
most 542, dhat_start at most 622 and w at most 18. Every C_v is below 839.

The model's zone check marks the zones of all preambles of each du from 1 to
419, for each N of both tables and both set types, and finds no position
claimed twice. The most positions one root uses is 828 of 839. The check was
seen to fail on a bad input (one C_v of u = 28, type A, N = 15 moved by one
position gives 3 clashes).

.. list-table:: Worked values, formats 0 to 2 unless marked
   :header-rows: 1

   * - set
     - N
     - u
     - du
     - range
     - w
     - C_v
   * - A
     - 15
     - 28
     - 30
     - A1
     - 18
     - 0, 15, 90, 105, 180, 195, ...
   * - A
     - 15
     - 3
     - 280
     - A2
     - 18
     - 0, 15, ..., 255
   * - B
     - 15
     - 6
     - 140
     - B1
     - 9
     - 0, 15, ..., 120
   * - B
     - 15
     - 18
     - 233
     - B3
     - 9
     - 0, 15, 30, 45, 60, 75, 323, 338, 353
   * - B
     - 15
     - 58
     - 217
     - B3
     - 6
     - 0, 44, 88, 132, 364, 596
   * - B
     - 15
     - 19
     - 265
     - B4
     - 8
     - 0, 15, 74, 89, 148, 163, 487, 502
   * - B
     - 15
     - 11
     - 305
     - B5
     - 10
     - 0, 15, 30, 45, 60, 151, 166, 181, 196, 211
   * - B, format 3
     - 36
     - 19
     - 265
     - B4
     - 3
     - 0, 80, 160


Jobs
====

For each root of the occasion's list, in order, the top computes ũ, du, the
set quantities and w. A root is skipped when w = 0, when u = 0 or u ≥ 839, or
when the N_CS config lies beyond its table.

Preamble indices run across the roots that are not skipped. A job covers
v = 0 to W - 1 with first = the number of preambles of earlier roots and
W = min(w, count - first), where count is the occasion's preamble count. The
occasion ends when first reaches the count or the root list ends.

The job descriptor is latched at issue and travels with the job. It holds u,
ũ, du, set type, format group, N_CS, the set quantities, first, W, threshold,
occasion tag and active beams. A ring write therefore does not change a job
already issued.


Window generator and search
===========================

The window generator emits, for each bin b of the summed stream S(b) in
order, the zone of the bin or that it is a noise bin, from the descriptor of
the job being searched. Only the job's preambles v = 0 to W - 1 have
zones, so the positions of the root's further shifts count as noise bins. A
job has at most 18 preambles and so at most 90 windows.

Per job, on S(b), b = 0 to 1,023:

- Bin b of a window is shadowed when it is the window's first bin and
  S(b - 1 mod 1024) > S(b), or its last bin and S(b + 1 mod 1024) > S(b).
  Bin 0's predecessor is bin 1,023.
- A window's peak is the largest S(b) over its unshadowed bins, or 0 when it
  has none. On equal values the smallest offset wins.
- The energy E_v of preamble v is the sum of its windows' peaks (3 windows for
  type A, 5 for type B).
- The strongest window of v has the largest peak, with ties going to the lower
  z. Its peak offset is the reported delay in bins and its z the reported kind.
- The noise sum Ns is the sum of S(b) over the noise bins and Nc their count.
- Preamble v (v < W) is detected when 16 E_v Nc > T Ns, with T the threshold,
  and the leakage mask (below) does not mask it. Nc = 0 does not detect.
- Reports of a job leave in ascending v, and jobs in issue order.

Shadowing needs the next bin, so the search holds each bin for one cycle,
until its successor has arrived. It keeps S(0) from the start as the successor of bin 1,023.
Because C_0 = 0, bin 0 always opens the main window of v = 0, and the search
settles that window after bin 1,023 has passed, with bin 1,023 as the
predecessor of bin 0. No window wraps from bin 1,023 to bin 0 for any valid
root, because it would share position 0 with that main zone and zones never
overlap. The search has no wrapped windows, while its shadowing at bins 0
and 1,023 is circular.

The comparison is exact. 16 E_v Nc takes 50 bits and T Ns 58 bits. T Ns is
the same for every preamble of a job and is built by shift and add, one
threshold bit a cycle, over the 16 cycles after bin 1,023. The search keeps
the energy, strongest peak, delay, kind and peak bin of 18 preambles, because
w is at most 18 for every table. Noise is normalized by its count because Nc
ranges from 13 to 698 bins over the tables, which would otherwise move the
threshold by up to 16 dB between roots of one list.

The preamble store is read for each commit and for the readout. Its read
index is decoded a cycle ahead, from the next commit or readout index, and
each entry's select is registered in one copy for each group of fields
(energy, peak, delay and kind), because each entry drives 90 bits into the
read multiplexer.

The test 16 E_v Nc > T Ns takes two stages after the readout has read the
store. The first multiplies each of five 7-bit chunks of E_v by Nc in radix
8, from its own copy of Nc and from 3 Nc, 5 Nc and 7 Nc, which are
registered beside Nc. The second adds the five products, shifted into
place, and the 58-bit complement of T Ns in one sum, whose carry out is the
result.

Shadowing removes the main-lobe leak of a peak into the edge bin of a
neighbouring window, but not the sidelobes of the zero-padded transform. For
a zero-delay preamble with C_v = 15 (u = 344, N_CS = 15) the peak lies at bin
1,005.69. Bin 1,005, the last bin of the neighbouring window (C_v = 30), is
shadowed, but bin 1,004, its second-to-last bin, lies 1.69 bins away in the
first sidelobe at about -13 dB. The leakage mask below removes such reports.

Leakage mask
------------

A preamble sent alone leaks into every window of the profile through the
sidelobes of the zero-padded transform. The sidelobes fall off with the
distance from the peak, so a window next to a strong peak takes a bin of about
-12 dB and a window 40 bins away one of about -38 dB. With shadowing alone the
nearer windows pass the threshold from about 7 dB above a receiver threshold,
and a strong signal (20 dB SNR a sample) is reported with up to five
neighbours (run record of the leakage mask). The search therefore masks a
preamble whose peak is no larger than the leakage of a stronger peak at its
distance.

The mask uses two sources per job, the two largest window peaks M1 and M2,
each with its bin m and its preamble v. The windows are taken in the order in
which the search settles them (by last bin, with the window of bin 0 last). A
window whose peak P is larger than M1 becomes source 1 and source 1 moves to
source 2, else it replaces source 2 when P is larger than M2. Both sources
start at 0 in every job. The window peaks are those of the rules above,
with shadowing.

Preamble v has its strongest window peak P_v at bin p_v (the window's first
bin plus the reported delay). The noise allowance of the job is
A = floor(2 Ns / 2^n) with n = floor(log2 Nc), which is two to four noise
means (Ns / Nc). For each source j with v_j different from v and M_j > P_v,
let d be the circular distance between p_v and m_j (the smaller of the two
differences mod 1,024). Preamble v is masked when

    (P_v - A) x 2^k(d) < M_j

for either source, and a masked preamble is not reported. Otherwise the
threshold rule above decides. A peak at or below the allowance is therefore
always masked by a stronger source. The allowance is about the largest noise
bin of a window of 18 bins with eight beams, and rounding Nc to a power of
two keeps the mask free of multipliers.

P_v, M_j and the bins of the profile are unsigned 32-bit values. A takes 34
bits (Ns is at most Nc times 2^32), and P_v - A is signed. For a non-negative
excess the test is equal to P_v - A <= floor((M_j - 1) / 2^k(d)), which needs
no more than 35 bits. The search forms the same test as
P_v < A + ceil(M_j / 2^k(d)) with a shift and adds, one ``prach_leak_limit``
for each source, and compares 32-bit values in 16-bit halves. It keeps no
preamble index with a source. A source in a window of preamble v is never
larger than P_v, so the strict M_j > P_v excludes it.

.. list-table:: Shift k(d) of the leakage mask
   :header-rows: 1

   * - d from
     - 1
     - 2
     - 3
     - 4
     - 7
     - 8
     - 12
     - 18
     - 24
     - 30
     - 46
     - 68
     - 90
     - 134
     - 195
     - 306
     - 511
   * - k
     - 0
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18

The table comes from the power kernel of the transform,
``|sin(πLx/N) / (L sin(πx/N))|²`` at x bins from the true peak. For each d we take
the largest ratio of a bin d bins from a peak's largest bin to that bin, over
the peak's fractional position, and the largest such ratio at d or beyond, so
that the bound never rises with distance. k(d) is the largest shift that
keeps 2^-k(d) at least twice that ratio (3 dB of margin). At d = 1 the main
lobe can give a neighbour as much as the source, so k(1) = 0. The ratio is
-12.3 dB at d = 2, -17.8 dB at d = 3, -27.1 dB at d = 12, -36.3 dB at
d = 30 and -57.8 dB at d = 511.

Two sources serve a single preamble at a Doppler shift of a whole number of
subcarriers, whose energy falls into its main window or one image.

The model checks the rule on an adjacent sweep. Every shift of u = 344 is sent
alone at zero delay on eight beams, with five noise seeds a shift, at a
receiver threshold (``THRESHOLD`` = 122, the 99.9th percentile of the root's
noise-only statistic over 1,000 occasions). From 5 to 20 dB above the
threshold, in steps of 1 dB, all 75 trials give exactly one report, and so do
five further seeds (500 to 504). At 20 dB SNR a sample every shift of the
root gives exactly one report as well (Model tests). The allowance and the 3 dB margin were
chosen on the sweep's first five seeds, which are therefore not held out, and
the further seeds were run only with the final rule. Without the allowance
two of those trials gave a second report, at 7 and 12 dB above the
threshold, each a leaked bin raised by noise to -8.9 and -14.8 dB of the
source. With the allowance and a 6 dB margin instead, the ``window_edges``
case lost its preamble 1 (delay 14, 6.5 dB below preamble 0 and one position
from it), which the 3 dB table keeps.

What the mask gives up:

- A genuine preamble within the leakage bound of a stronger one is not
  reported. Next to a zero-delay preamble, one at delay N_CS - 1 of the
  neighbouring shift lies one position (1.22 bins) away. Shadowing can move
  its peak out of its main lobe, so even at equal level it is lost in some
  trials. The model's figures are in the run record of the leakage mask.
- A fractional Doppler shift also puts true correlation peaks at +-2du and
  beyond (about -9.5 dB of the peak at half a subcarrier), outside the
  preamble's own windows. They fall into other preambles' windows, are not
  leakage and are not masked, so a strong preamble at such a shift is still
  reported with several others.
- A preamble whose energy splits between two windows takes both sources, so
  the leakage of a second strong preamble in the job is not masked. A third
  strong preamble is never a source.
- Two windows whose edge bins are exactly equal shadow neither bin, and
  neither preamble is masked (M_j > P_v is strict).
- A strong preamble of a shift outside the job (v >= W) falls in noise bins
  and is not a source.

The mask adds no cycle to the search. The sources are final once the window
of bin 0 has settled, and each preamble's limits are formed in a pipeline
that reads its peak bin six cycles ahead of its compare, so reports leave at
the cycles given in Sum and search.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 8 38

   * - instance (per tile)
     - wrapper
     - macro
     - count
     - use
   * - ``u_spec_buf[0..1]``
     - ``prach_sram_256x128``
     - fakeram_256x128
     - 2
     - spectrum of one occasion each, four samples a word, words 0 to 209
   * - ``u_fft_a[0..3]``
     - ``prach_sram_256x34``
     - fakeram7_256x34
     - 4
     - IFFT set A
   * - ``u_fft_b[0..3]``
     - ``prach_sram_256x34``
     - fakeram7_256x34
     - 4
     - IFFT set B
   * - ``u_profile[0..3]``
     - ``prach_sram_256x32``
     - fakeram7_256x32
     - 4
     - power profile, bank b[9:8]

The top holds no SRAM, so 8 tiles hold 112 macros. All are single-port. Each
wrapper holds a clock gate, enabled on the macro's access cycles or
during reset, because the fakeram Liberty charges the clock pin on every
cycle. Per job of 2,400 cycles, a set A bank is accessed on about 1,444
cycles (60%, stage 1 skipping the indices from 839), a set B bank on 1,024
(43%), a profile bank on 512 (21%) and a spectrum buffer on 210 reads (9%)
plus its writes once per occasion.

The kit's fakeram simulation models OR a write into the old word, so we
simulate with our own model of each macro. The fakerams have only a typical
timing view, so figures that rest on them are estimates (sign-off derates
them by 10%).


Floorplan
=========

Tile
----

The tile is drawn in its frame with west upstream. Its outline is derived
from the macros and channels:

- The 14 macros take 7,214 um² (2 x 16.72 x 84 + 8 x 8.93 x 42 +
  4 x 8.36 x 42). Cells take about 3,100 um².
- Width. The macro columns are 85.9 um wide (two spectrum buffers of 16.72,
  four FFT columns of 8.93, two profile columns of 8.36). They need five
  pin-facing channels of at least 14 um, 70 um together, so 156 um. We take
  160 um.
- Height. The tallest stack is 84 um (one spectrum buffer, or two FFT or
  profile banks). A logic strip of about 40 um along the south edge made the
  first estimate 128 um high.
- 160 x 128 um is 20,480 um². At 53% (cells, taps, hold buffers and macros
  over the core), 10,854 um² may be used, leaving 3,640 um² after the macros,
  that is 540 um² for taps and hold buffers beyond the cells.
- Placed, the cells took 3,729 um² and the 128 um outline reached 56.1% with
  the hold-buffer allowance (run tile-01). At 135 um the same count gives
  53.1% (tile-03), and the RTL of tile-05 gives 52.1%, or 53.2% with the
  allowance of 250 um². The outline is therefore 160 x 135 um (21,600 um²),
  1.19 times as wide as high. It keeps the width that the top plans around.
  It is fixed at RTL freeze and counts hold buffers and taps.

Placement inside the tile:

- Macros fill the middle, grouped by function with their pins facing their
  logic. The spectrum buffers sit to the west beside the multiplier, FFT sets
  A and B face each other across the butterfly and twiddle channel, and the
  profile banks sit to the east beside the sum adder.
- Channels are at least 14 um wide, because the stock tap insertion leaves
  narrower channels without taps. A narrower channel gets its taps by script.
  Channels leave room for about five hold buffers per SRAM input and for the
  sum's crossing.
- The south strip holds the port registers, the buses that pass through and
  the sum adder. The adder sits near the east edge beside the profile banks,
  so the crossing wire of ``west_sum_data`` and the add share one cycle.
- Bus pins sit on the west and east edges at identical heights, grouped near
  the south edge. The 130 pins of one edge on M4 at four tracks (0.192 um)
  span 25 um. ``clk`` and ``scan_en`` are on the south edge.
- Routing uses M1 to M6, with supply pins on M6.

Top
---

- Two rows of four tiles. The north row holds tiles 0 to 3 from west to east.
  The south row holds tiles 4 to 7 rotated 180 degrees and running east to
  west, so the chain turns from tile 3 to tile 4 at the east end.
- Both rows put the tiles' south edges, and so their pins, against the
  central channel. An abutted hop is a straight wire across a channel, and the
  U-turn wire is about twice the pin span plus the channel, under 70 um.
- Channels between tiles, in a row and between the rows, are at most 12 um.
- The top logic stands in a column at the west end. The spectrum input
  registers and root-spectrum generator sit beside tile 0, the search, window
  generator and report queue beside tile 7, and the ring interface between
  them. All top ports are on the west edge.
- The clock spine and the ``scan_en`` tree run in the central channel, which
  the south edges of all tiles face.
- Signals route up to M7, and power uses M8 and M9, fed from a bump array
  that sign-off takes as its power sources.

The die was first estimated at 720 x 276 um from tiles of 128 um. With the
135 um tile it is 720.36 x 290.52 um (run top-04): two tiles, the central
channel of 11.9 um and 4 um at each edge. Width is four tiles of 160 um, three
channels of 12 um, the 12 um channel to the top column, a 24 um column and
4 um at each edge (720 um). The column of 24 x 268 um holds about 1,900 um²
of top cells (16,000 at the tile's cell size), about 30% of its area, and
leaves room for the buses to tiles 0 and 7.

The routed top of release 1.3 (run top-22) holds 31,281 cells in its column
and channel rows, 529 of them hold cells, over 15,696 um² of rows. The
column west of the tiles is 53.0% full after hold repair, with taps and hold
cells and without fill (``make column-density``). Detailed routing on M2 to
M7 left no violation. The column holds three bands by the data flow, each a
placement region: the configuration, scheduler and root generator beside
tile 0's spectrum and root ports and the spectrum pins, the ring interface
at the ring pins, and the search, its leakage limits, the window generator
and the report queue beside tile 7's sum port and the report pins.

Top clock tree
~~~~~~~~~~~~~~

One tree from ``clk`` drives the top's registers and the eight tile ``clk``
pins in the central channel. The tree builder takes each tile pin as a sink
with the insertion delay of the tile's timing view (``max_clock_tree_path``,
261 to 331 ps at SS over the input slew), so it reaches the tile pins at 290
to 307 ps and the top's registers at 514 to 564 ps at SS (181 to 188 and 307
to 334 ps at FF, run top-57). The flat timing measures the skew across both
levels.

Four steps of the clock tree stage follow the tree builder:

- Each preamble store entry has one clock gate for its five fields. The
  search reads the energy, peak and peak bin, and the report takes the delay
  and kind, so placement can pull the two groups up to 100 um apart, and
  with the gate left beside its enable logic the store's gated branches
  became the tree's latest, 50 ps behind the rest (runs top-50 and top-51).
  Each gate gets a copy with the same enable for its entry's delay and kind
  flops, and the gate and its copy are placed among the flops that they
  clock. In run top-57 the gates' flops span at most 53 um and the copies'
  15 um.
- The tree is then evened out by skew (the router's own repair of a standing
  tree). Without it the builder hung some gates, such as the transmit
  FIFO's, a level deeper than the registers beside them, and their branches
  came 50 ps late at SS. The top's registers spread over 99 ps at SS in run
  top-51 and over 50 ps in run top-57.
- The two buffer copies of the root list load the committed list with no
  logic between them, so their gates must be clocked ahead of the committed
  list's gate, or nearly every copy bit needs a hold cell. The stage moves
  the copies' gates up the tree from the committed list's gate one level at
  a time, to the first net that clocks the copies at least 10 ps ahead of
  the committed list at FF. A level that puts them more than 35 ps ahead at
  SS stays one level lower, and a lead above 40 ps at FF stops the stage. In
  run top-57 the first level gave 6.2 ps at FF and the second 46.5 ps at SS,
  so the copies stay on the first. Release 2.0's first build moved the gates
  one fixed level, which the tree builder had already given them, so the
  copies led by 2.8 ps and 440 copy bits carried hold cells (top-33).
- The flop that drives ``scan_out[k]`` is a port register, held to the port
  skew limit (42.1 ps at 842 ps) around the port registers' mean arrival.
  The scan order by leaf left the chain ends on whatever leaf came last,
  and in runs top-50, top-51 and top-53 gated leaves or the root list
  copies ended chains 42 to 56 ps from the mean. Each ``clk`` chain now ends
  on its leaf whose arrival lies nearest the mean of the top's registers at
  SS and FF together, within 2.1 ps at SS in run top-57.

The search's noise count multiply needs no clock of its own. ``count_factor``
holds the job's noise count through the readout in one copy for each of the
five partial products, so each bit drives the gates of a single 7 x 11
product.

A trunk built by hand for the tile pins (a root in the central channel and a
tap under each pair of tiles) reached the pins at 424 ps at SS, 115 ps later
than the tree builder, and was not kept (record of the release 1.3 top).

Timing plan
===========

- Setup at SS (0.63 V, 100 C) and hold at SS and FF, 5% OCV, uncertainty
  28 ps for setup and 8 ps for hold.
- Top I/O delays are 420 ps on the spectrum inputs, 470 ps on the report
  port, 1.6 ns on the ring ports and 3.0 ns on scan ports in ``shift``, with
  minimum delays of 0, BUFx4_ASAP7_75t_R drivers and 4 fF loads.
- ``rpt_ready`` arrives 470 ps into the cycle, so it only selects between two
  next states, both formed from registers, at the data inputs of the report
  queue's output stage (the offered report, a skid entry behind it and their
  valid bits). No clock gate enable depends on it. The queue holds 14
  reports in storage and two in that stage, and moves a report into the stage
  while the skid entry is free, a decision taken from registers. The port
  behaves cycle for cycle as a single queue of 16 would.
- SRAM outputs (218 ps typical clock to output) go straight into a register,
  and SRAM inputs come from registers. The twiddle multipliers take three
  stages (partial products, sum and round, saturate) and the conjugate
  multiplier two.
- The sum add and its crossing wire were estimated at about 700 of 941 ps at
  SS (design review). At 800 ps the sum's output register leaves the tile
  within the 302 ps of the output budget (record of the 1.25 GHz grade). Every other bus crosses the tile as buffered wire in one
  cycle. The ring node and the tile ID increment are the only other logic
  between the west and east registers.
- One top clock tree drives the top's registers and the tile ``clk`` pins,
  balanced to the tiles' insertion delay, for at most 100 ps of skew
  across both levels.
- Inside the tile, each SRAM's clock is balanced with the registers of its
  own address, data and output, at most 20 ps from them at every corner.
  The SRAM's clock comes through its wrapper's gate, so before the tree is
  built the pin is taken off the gate and a flop stands in for it, the tree
  builder balances the gate's branch like any gated register, and after the
  tree the SRAM is joined again and its gate takes the threshold voltage
  that brings it nearest its registers' mean arrival. On the routed tile
  every SRAM lies within 14 ps of its registers at SS and FF (run tile-08).
  The fakerams need 50 ps of hold at all corners, and the stock macro tree
  spread 14 scattered SRAM clocks by 165 ps and exhausted hold repair
  (design review, finding 9). Hold repair may use the HB delay cells.
- Hold is repaired after the tree and at global route, the last time after
  slew repair, at both levels. The repair pads only the ends that miss a
  margin of 16 ps, derived below.
- At the top the global route estimate picks the input budgets' reference
  register on estimated clock wires, and on the narrowest window,
  ``rpt_ready`` into the report output stage, it read 10 to 20 ps of setup
  and -6.5 to -9 ps of hold at FF, where extraction read +26 to +39 ps and -1
  to +4 ps (run top-42). The repair refuses such ends whole, or pads them
  with HB1 delay cells. After detailed routing the SDC is therefore read
  again on extracted wires, and every end still under 10 ps of hold at FF or
  SS is padded again. The repair's cells that feed more than one flop of
  the ``rpt_ready`` cone are first changed to SLVT, since such a cell takes
  its whole SS delay from every end's setup and gives only its FF delay to
  hold: the repair's RVT buffer on the port's net took 31.0 ps at SS for
  13.3 ps at FF (run top-56). At these ends an HB1 costs 2.3 ps of setup at SS for each ps
  of hold that it gives at FF, an SLVT BUFx2 1.9, and the ends' own RVT and
  LVT gates grow 3.5 to 4.6 times slower from FF to SS (run top-45). Each
  end is tried with the repair's cells as they are or changed to SLVT
  buffers, and with its own gates (up to two, fanout one) as they are or in
  SLVT, adding SLVT buffers while the smaller of its two margins, hold
  against 10 ps and setup against 5 ps, grows, and the best of these is
  kept. The changed nets are routed again. The 10 ps are the grade's 6.5 ps
  and 3.5 ps kept for the difference from sign-off's extraction. Hold at SS
  counts too, since SLVT gates that widened one end's window at FF left
  another with 0.1 ps at SS (run top-54). In run top-57 two shared cells and
  six of the ends' own gates were changed to SLVT, and 21 buffers were added
  at five ends.
  The nets between ``rpt_ready`` and those gates are held after placement
  repair, since later repairs had buffered them as a chain of up to three
  buffers in some builds, 85 ps slower.
- SLVT is at most 32% of cells.

Hold repair margin. The 8 ps hold uncertainty stands in the flow's slack as
in sign-off's, so the margin only has to cover the flow's optimism at its last
repair, which works on the global route estimate. Against sign-off's
extraction at FF that estimate read up to 9.4 ps optimistic on a tile end and
10.7 ps on a top end (99th percentile 5.1 and 6.9 ps). With a 12 ps margin the
tile's worst hold end came out at +0.8 ps in sign-off, so the estimate was
about 12 ps optimistic there. We take 16 ps, which keeps 4 ps for the placed
context. The routed tile then holds 851 HB cells and the top 1,522, with
sign-off hold slack of +5.5 ps and +11.5 ps at FF and setup slack of +27.1 ps
and +29.9 ps at SS (runs tile-12 and top-11, *Hold cells by cause*, The hold
margin). These runs checked placement, routing, slack and power. The whole
sign-off runs of release 1.0, tile-13 and top-12, took the same layout and
gave SIGNOFF PASS with the same figures. Before, the repair
also padded ends that met the old margins of 10 to 12 ps narrowly, and the
levels held 1,952 and 2,880 HB cells (tile-10, top-09).

Clock crossings
---------------

The ring FIFO Gray pointers and the reset cross signals go through two-stage
synchronizers. Paths into the pointer synchronizers and from the FIFO word
registers to the reading side are bounded by a maximum delay of one ``clk``
period (800 ps) rather than cut. A pointer then changes by one bit at a time
at its synchronizer, and a word settles before the pointer that covers it can
cross, which takes at least two cycles of the reading clock. The two clocks
are otherwise asynchronous groups.

Reset crossings
---------------

Each reset pin clears only the first stage of its reset synchronizers, and
only the second stages' outputs reach other logic. A reset that asserted
between clock edges would reach the registers behind it inside their setup
window, those that it clears as well as those that it reaches through logic.
Each bit may then take the old value, the new one, or go metastable. The
next edge clears such a register again, but a register whose value leaves
its domain before that edge (a port, tile 0's west registers, the ring
sender at a FIFO) would pass a partly cleared value. The second stage
therefore takes the clear on the next clock edge. It alone sees the
assertion inside a window, and it has the rest of its cycle to settle. The
interface specification has ``rpt_valid`` and ``ring_out_valid`` fall with
the pin, which a reset taken on an edge reaches one or two edges late, so
each valid is also gated by a port synchronizer whose stages both take the
pin's clear. RTL simulation cannot show any of this, so we read every path
from the five synchronized resets of the top, and the reset window
simulation (Other checks) sweeps each pin across the edges where it
matters:

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - reset
     - asserts
     - reaches
     - why it is safe
   * - core (``u_core_reset_sync``)
     - on the first ``clk`` edge after ``rst_n`` falls, or the second
     - the core registers and their clock gates, the report port's
       registers, tile 0's reset register, and one edge later, through the
       ring sender's pop and the return's push, the FIFOs' ``clk`` sides
     - every register sees the reset change on an edge. ``rst_n`` also
       resets both FIFOs through the AND, so whatever the sender or return
       passes at that edge is discarded. Tile 0's reset register takes the
       reset on the next edge.
   * - ring FIFOs, ``ring_clk`` side (``u_fifo_ring_reset_sync``)
     - on the first ``ring_clk`` edge after either pin falls, or the second
     - the receiver, the transmitter and its port registers, the FIFOs'
       ``ring_clk`` sides, and their registers without reset (frame bytes,
       words)
     - a register without reset is read only behind a pointer or counter
       that the reset clears. The pointers cross into ``clk`` as below.
   * - ring FIFOs, ``clk`` side (``u_fifo_core_reset_sync``)
     - on the first ``clk`` edge after either pin falls, or the second
     - the FIFOs' ``clk`` sides, and through ``empty``, ``full``, the read
       pointer and the read data, the ring sender and return, which only the
       core reset clears
     - the sender and return see ``empty`` and ``full`` change on an edge,
       so a frame that the sender takes is sent whole and one that it does
       not take is lost whole.
   * - ports (``u_core_port_reset_sync`` on ``clk``,
       ``u_ring_port_reset_sync`` on ``ring_clk``)
     - at once
     - one AND gate each, on ``rpt_valid`` and ``ring_out_valid``
     - the valid falls with the pin while the registers behind it still
       hold a whole report or byte, which change only on an edge. The
       valid registers are low again by the release, so the gate's release
       passes nothing.

The ``clk`` side must be in reset before a ring pointer that the reset has
changed can reach its compare. The ring side resets its pointers on the
second or third ``ring_clk`` edge after the pin falls, at least one
``ring_clk`` period (4 ns) after the fall, and the new value then takes two
more ``clk`` edges to pass the pointer synchronizer. The ``clk`` side is in
reset from its second stage's edge, at most two ``clk`` periods (1.7 ns)
after the fall, so the order holds by more than 2 ns whatever the delays of
the two clears. In the other direction, a ``clk`` side pointer that the reset
has changed reaches the ring side's compare on the second ``ring_clk`` edge
after the fall at the earliest, when the ring side is already in reset.

Tile port budgets
-----------------

The budgets are the same for all bus groups. They were set at RTL freeze for
941 ps and derived again for 800 ps from the flat timing of release 1.3's
layouts at 800 ps and the tile laid out at 800 ps (record of the 1.25 GHz
grade). Each hop between tiles must close with

- setup: O_max + skew + W_max + I_max + 28 ps ≤ T (800 ps)
- hold: O_min + W_min + I_min ≥ skew + 8 ps

where O is the tile's delay from its ``clk`` pin to an east pin, W the wire
between tiles and I the delay from a west pin to the capturing register
(with setup or hold) less that register's clock insertion.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - item
     - max (SS)
     - min (FF)
     - tile constraint (``func``)
   * - O, clk pin to east pin
     - 302 ps
     - 60 ps
     - ``east_*`` output delay 470 ps max, -60 ps min
   * - skew and W between tiles
     - 148 ps
     - 0 ps
     -
   * - I, west pin to register
     - 322 ps
     - 8 ps
     - ``west_*`` input delay 450 ps max, 0 min

The output delay max is 800 - 28 - 302 = 470 ps and the input delay max
800 - 28 - 322 = 450 ps, which leaves 148 ps between the tiles for skew and
wire, against 147 ps at 941 ps. The tile laid out at 800 ps before these
budgets needed 257 ps on its longest output (``east_scan_out``) and 300 ps on
its longest input (``west_sum_valid`` into the sum register's clock gate). The
budgets stay absolute, so the 941 ps grade has 141 ps more on each side. At
941 ps they were 353 ps out and 413 ps in (560 and 500 ps of delay outside).
With the full 100 ps of skew, 48 ps remain for the U-turn wire of under
70 um, the longest hop. For hold, an output stays for 60 ps after the clock
and an input may change at the edge, so a hop holds for up to 60 ps of skew
between neighbouring tiles. That is tighter than the 100 ps limit across both
levels, and the flat timing must show it for each abutted hop.

Hold on an abutted hop and setup across the U-turn share this budget. Hold
buffers at the west inputs raise I_min and also I_max, which the U-turn pays
for.

The budget holds in four contexts: fed by the top (tile 0), abutted (k to
k + 1 in a row), across the U-turn (3 to 4) and feeding the search (7). The
top's driving registers into tile 0 and its capturing registers after tile 7
take the same figures. Each port group's budget is recorded beside its worst
flat slack in each context.

In ``shift`` the maximum delays are 3.0 ns each way and the minimum delays
are as in ``func``.

Revision from flat timing. The table gives each group's budget beside its
worst flat slack in ``func`` (``make flat-timing`` on the routed netlists and
each level's extracted SPEF, every tile instance under its own path), setup
at SS and hold at FF, in ps. The abutted column is the worst of the six hops
0-1, 1-2, 2-3, 4-5, 5-6 and 6-7. Tile 7's spectrum and root outputs are left
open by the top. The figures at 941 ps of release 1.0 (run top-08) are in the
records of that release; the table below is that of release 2.2's layouts.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 14 14 14

   * - group
     - budget (in / out, max and min)
     - fed by the top
     - abutted
     - U-turn 3 to 4
     - 7 to the search
   * - spectrum
     - 450, 0 / 470, -60
     - 354.0 / 70.5
     - 327.5 / 80.4
     - 254.0 / 122.2
     - open
   * - root
     - 450, 0 / 470, -60
     - 308.0 / 79.3
     - 312.6 / 79.9
     - 196.7 / 116.7
     - open
   * - sum
     - 450, 0 / 470, -60
     - 310.9 / 108.0
     - 217.2 / 70.5
     - 225.8 / 124.0
     - 391.1 / 33.9
   * - ring
     - 450, 0 / 470, -60
     - 349.6 / 85.7
     - 324.9 / 76.1
     - 327.5 / 106.1
     - 406.2 / 44.7
   * - control
     - 450, 0 / 470, -60
     - 232.4 / 180.7
     - 315.8 / 79.6
     - 317.8 / 113.2
     - 410.8 / 68.5
   * - scan
     - 450, 0 / 470, -60
     - 38.3 / 23.5
     - 280.4 / 74.9
     - 314.2 / 114.9
     - 398.4 / 26.3

The flat run is at the release's clock of 842 ps (run top-59 over the tile
of tile-29, both extracted by sign-off), so each setup figure would read
42 ps less at 800 ps. The tightest hop is the top's scan input into tile 0,
+38.3 ps setup and +23.5 ps hold, and then the U-turn's root bus at
+196.7 ps. Inside each tile the flat run gives +64.6 ps of setup and
+13.6 ps of hold, and inside the top +12.2 and +9.1 ps. Core skew across
both levels is 48.8 ps at SS and 27.1 ps at FF (limit 100 ps), over 41,199
registers.

A change inside the tile is judged against the tile's own sign-off, not the
flat run. The flat run's timer takes tied inputs of one cell as switching
together, which widened an OA332 arc on the tile's worst path from 61.9 to
68.8 ps, and so reads up to about 7 ps more pessimistic inside the tile. The
tile's sign-off read +21.9 ps of setup (tile-10) where the flat run read
+19.0 ps (top-08), and under one timer setting the two agree within 0.001 ps
(*Hold cells by cause*, Correlation between the levels). The flat run stays the judge of the paths
between tiles and the top.


Scan
====

Scan is full. SDFH flops are swapped in after the floorplan and stitched by
location after the first global placement, and then threaded again by clock
leaf after the tree at both levels. Chains 0 to 7 run on ``clk``. Chain c
enters tile 0 straight from ``scan_in[c]``, passes each tile from
``west_scan_in[c]`` to ``east_scan_out[c]``, then a band of the top's core
flops, and leaves at ``scan_out[c]``. Tile 0's scan inputs therefore stay on
the ports, as in the RTL, and the tiles' pins are the same before and after
scan. Each tile chain starts beside the west edge and ends beside the east
edge. Chain 8 holds the ``ring_clk`` flops of the top. In the RTL
each tile ties ``east_scan_out`` to 0, ``scan_out[7:0]`` comes from the last
tile's ``east_scan_out``, ``scan_out[8]`` is 0 and ``scan_in[8]`` is not
read. Scan insertion rewires them. ``scan_en`` also reaches the clock gates
of the search's per-preamble registers, so they shift in scan mode. A tile
splits its flops evenly over its eight chains. Clock gates are
ICGx cells behind the wrapper, with test enable on ``scan_en``.

At the top, a shift hop between flops on two leaves of the clock tree sees the
tree's variation from the branch where they part, and the top's tree is long
because it is balanced to the tiles' insertion. Once the tree is built, each
top segment of a chain keeps its flops and both ends and is threaded again
leaf by leaf. The next leaf is the one that shares the deepest branch of the
tree with the last, and of those the nearest, so a hop between leaves sees
as little of the tree's variation as the segment allows. On the routed top 7,686 of 8,324 hops stay within one leaf, and
the top's hold cells fell from 7,163 to 2,344 (runs top-06 and top-07).
The tile's chains are threaded again after its own tree in the same way,
each keeping its first and last flop, so the tile's ports and the chain order
at its boundary stay. Of the tile's 3,639 hops, 3,270 then stay within one
leaf, against 1,922 when stitched by location alone (run tile-12).
In release 1.1 the chains were 4,647 to 4,660 flops long (455 or 456 in each
tile) and chain 8 held 268, which the scan shift simulation of the routed top
shows (``make top-scan-shift``). Release 1.2's tile holds 496 flops in each
chain, and the routed top of its release run has chains 0 to 7 of 4,975 to
5,321 flops, since the top's bands were threaded again on the rebuilt top
(run eco1-13). The top of release 1.3 has chains 0 to 7 of 5,062 to 5,068
flops (run top-22).


Clock gating
============

The wrapper ``prach_clock_gate`` holds the kit's ICGx1_ASAP7_75t_R. Its
enable is the functional enable or'd with the domain's reset, and its test
enable is ``scan_en``. The gates of registers that have no reset and are read
only after a load are the exception and open on their loads alone: the report
queue's 14 storage entries and its skid entry. Each SRAM wrapper has a gate,
enabled on the access cycle. Register groups that idle for long stretches (the IFFT data path
outside its stages, the search state between jobs, the report queue) have
gates as well.

Release 1.2 gates the tile's registers that release 1.1 clocked in every
cycle, and stops the logic that switched while its result was not used. The
functional enables of these gates are:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - gate
     - registers
     - enable
   * - ``u_spec_gate``
     - spectrum bus data, west and east
     - ``west_spec_valid`` or the registered ``spec_valid``
   * - ``u_root_gate``
     - root bus data, west and east
     - ``west_root_valid`` or the registered ``root_valid``
   * - ``u_readout.u_sum_gate``
     - sum input, sum output and addend
     - ``west_sum_valid`` or the registered ``sum_valid``
   * - ``u_ring_node.u_byte_gate``
     - ring byte in, byte out and the frame address
     - ``west_ring_valid`` or the registered ``ring_valid``
   * - ``u_butterfly.u_multiply_gate``
     - sums of butterfly outputs 1 to 3 into the multipliers
     - IFFT active and the next twiddle is not exactly one
   * - ``u_butterfly.u_unity_gate``
     - the same sums on the unity path
     - IFFT active and the next twiddle is exactly one
   * - ``g_twiddle_mult[q].u_mult.u_product_gate``
     - partial products
     - IFFT active and the twiddle is not exactly one
   * - ``g_twiddle_mult[q].u_mult.u_unity_gate``
     - unity path, rounded sum
     - IFFT active and the twiddle is exactly one
   * - ``u_twiddle.u_twiddle_gate``
     - twiddles of outputs 1 to 3 into the multipliers
     - IFFT active and the next twiddle is not exactly one
   * - ``u_fft_control.g_bank[k].u_data_gate``
     - write data of bank k, shared by sets A and B
     - a load sample for bank k, or an IFFT write

Each bus data register then loads only around its valid cycles. Data in
cycles with valid low is not defined (*Tile ports* in the interface
specification), and every valid word and every sum is as before. The addend
needs no term of its own, because a valid bin at the adder always follows a
cycle with ``west_sum_valid`` high, which clocks the addend.

The twiddle is exactly one (16,384 + 0j in Q1.14) in every butterfly of stage
5 and in the first butterfly of each block of stages 1 to 4, 341 of the 1,280
butterflies of a job. A product by one is the sum rounded by 2 bits and
saturated to 17 bits, which is what ``u_scale`` does to output 0. Those sums
are rounded in registers of their own and take the rounded product's place in
the multiplier's second stage, whose saturation they share. The multiplier's
sum and twiddle registers and its partial products hold while they pass,
because the twiddle registers are not loaded when the next twiddle is exactly
one. The twiddle table raises ``unity_next`` with the table stage and
``unity`` with the twiddle registers, and each multiplier selects the rounded
unity sum one cycle later. The power unit's squarers see zero while
``write_valid`` is low, since the IFFT results change in every stage but only
the last stage is squared.

In the load phase a sample is written to one bank a cycle, so each bank's
write data loads only in its own load cycles and in the IFFT's writes. The
other banks' write pins then hold, and every write to sets A and B carries the
data that it carried before.


Power and IR drop
=================

There is one supply pair (VDD, VSS). For IR drop each 256x128 macro is
charged 2.0 mW (both counted active) and each other macro 1.0 mW, 16 mW a
tile, on top of what the fakeram Liberty charges at the workload's activity,
so the check is never kinder than the requirement. With the SRAM clocks gated,
a tile is estimated at about 45 mW over 0.020 mm², about 2.2 W/mm².

The static drop limit of 3% per rail is shared between the levels because
their drops add: 0.75% inside the tile and 2.25% at the top. The tile grid
runs up to M6 with supply pins there, and the top grid on M8 and M9 is fed
from bumps whose pitch and feed points are chosen for 2.2 W/mm².

Bump plan. Bumps stand on a 30 um lattice in columns of one supply each, VDD
and VSS alternating, so each supply has a bump every 60 um across and every
30 um along its column. Three M9 straps of 1.6 um run under each bump column,
and sign-off feeds each supply at every strap under a 16 um pad at the bump's
height, 324 points a rail (``signoff/prach_top.bumps.toml``, written by
``flow/top/pdn.tcl``). M8 straps cross them every 10.8 um, and M7 straps take
the supply down to the tiles' M6 pins and to the top's M5 and M6 grid. With
each tile charged its own sign-off power (32.2 mW, tile-09), the top's static
drop is 0.91% on VDD and 0.98% on VSS against the 2.25% share (top-08, 264.6
mW in all). The worst point is in the top's column near the spectrum pins.


Sizing
======

``NUM_BEAMS`` was planned at 8, which gives 8 x 26,000 + 16,000 = 224,000
cells and 112 SRAMs. It is set after the first synthesis so that the placed
total comes nearest 224,000 cells, and 6 to 8 are accepted. The tile rate is
fixed, so the beams served follow from it.

.. list-table::
   :header-rows: 1

   * - level
     - estimate (cells)
     - synthesized (cells)
     - placed (cells, no taps)
     - run
   * - ``prach_tile``
     - 26,000
     - 23,613
     - 24,949
     - tile-05
   * - ``prach_top``
     - 16,000
     - 24,309
     - 25,877
     - top-04

The top is larger than estimated, mostly through the detector (about 14,100
cells, of which the per-preamble store and the window generator's zone units
are the largest), and the tile is smaller. Placed, eight tiles and the top
hold 225,469 cells, 1,469 above 224,000; seven tiles would hold about
201,600 and six about 176,300. ``NUM_BEAMS`` therefore stays at 8, and it stays
nearest while a placed tile holds fewer than about 26,400 cells.

Routed, with the clock trees and hold cells, the tile holds 26,834 cells and
the top 29,062, 243,734 in all (runs tile-12 and top-11, fill, taps and decap
left out).


RTL freeze
==========

The RTL in ``rtl/`` is frozen as it stands at commit ``fa68ffc``, its last
change. The first full pass took both levels from that RTL to GDS and asked
for no RTL change: every fix it needed was in the constraints, the layout
scripts or the testbench (runs tile-06 to tile-09, top-06 to top-08). From
here on an RTL change needs a reason from a report, a review or a failing
test, and its run record names it.

The tile outline is fixed with it:

==========================  ===============================================
die                         160 x 135 um (21,600 um²), 1.19 times as wide
                            as high
core                        (0.54, 0.54) to (159.408, 134.46) um,
                            158.868 x 133.92 um (21,276 um²)
utilization                 53.1% of the core (cells, taps, hold cells and
                            SRAMs), routed tile, sign-off run tile-09
==========================  ===============================================

Coverage of the top bench is checked in CI from freeze on. At freeze it gave
98.96% of lines and 98.13% of branches (``signoff run --only coverage``,
against 90% each).

Verification plan
=================

The specification and a bit-exact Python model come first. The model writes
the test cases in ``tests/cases/`` with their expected reports. A
self-checking top-level testbench is written from the specification by an
engineer other than the RTL's author, and the tile is tested where it stands,
by the top's bench.

Bench runs
----------

The model writes its cases into ``tests/cases/`` (``type_a``, ``type_b``,
``window_edges``, ``window_edges_b``, ``beams``, ``noise_only``,
``full_scale``, ``adjacent``, ``overrun``, ``no_job``, ``ring_write``,
``workload``, ``sets_a``, ``sets_b``, ``tile_rounding``, ``image_windows``,
``tile_steps``, ``near_threshold`` and the nine leakage cases below). ``full_scale`` drives every
beam at full scale, so the load and IFFT stage 1 saturate. Its
second occasion, under a second set (u = 3, N_CS = 15), carries
``tile_rounding``'s load-step spectrum on beam 0 and one tone at the edge of
full scale on each of beams 1 to 7, at bins whose paths take butterfly outputs
1 and 2, so that one LSB of the load or of a twiddle product of those outputs
moves a report. ``adjacent`` sends three shifts of u = 344 (1, 7 and 13) at
zero delay, one an occasion, 5 dB above ``THRESHOLD`` = 192, and each must
give exactly one report. ``sets_a`` and ``sets_b`` reach the du ranges A2, B2,
B4, B5 and B6 (u = 3, 5, 19, 11 and 9). ``tile_rounding`` puts beam 0's load
products and one IFFT stage-2 product just below a rounding step, with peaks
large enough that one LSB moves the energy field. ``tile_steps`` carries
these steps to every tile: a load-step spectrum on all eight beams, then one
tone a beam at a bin whose path takes butterfly output 3 with a twiddle, so
that one LSB of any tile's load or output-3 twiddle product moves a report.
``image_windows`` sends all 18 shifts of u = 3 at once, each peaking in a
Doppler image, so every entry of the search's preamble store reports an image
window's delay and kind. ``near_threshold`` puts a preamble 1.52 times below
the threshold whose energy has the digit 4 at the top of the radix-8 product
with the noise count, beside one 1.7 times above it, so that a product that
takes 7 Nc for that digit reports the weaker preamble too.

The leakage cases send beams 0 to 3 only, under ``BEAMS`` = 0x0F, mostly at
20 dB SNR a sample, so that sidelobes pass the threshold in neighbouring
windows:

- ``leak_type_a`` and ``leak_type_b`` send strong lone preambles whose
  sidelobes reach main, ±du and +2du windows of their neighbours, and every
  occasion must give exactly one report.
- ``mask_keeps`` and ``mask_distance_three`` put a weaker genuine preamble two
  or three bins from a source and above its bound, and it must be reported.
  ``mask_distance_two`` puts one below its bound, and it must be masked.
- ``two_sources`` and ``low_peaks`` have leaks that only the second source
  masks, in ``low_peaks`` with every peak below 2^16, so that the lower halves
  decide the compares.
- ``mask_allowance`` masks a weak preamble only with the full noise
  allowance, and ``mask_own_image`` splits one preamble between its main and
  +du windows, the job's two sources, which must not mask it.

The bench (``tb/prach_tb.sv``) replays the cases in eleven runs. Every ring
read is sent with a nonzero filler in both data bytes, so a node that
forwards a read's data byte instead of replacing it fails the register
check. The eleven runs simulate about 1,091 us together and all pass on the
RTL with ``bench_root_cycles`` = 2,400 (``signoff run --only
lock,design,bench`` on the sources of commit ``c0c1578``). They took 55 s of
RTL simulation, one thread a run, which is above the guide of 40 s. The top's mutants check caught
30 of 30 and 19 of 20 in control logic on the top before the leakage mask
(CI), and a draw in the search, its preamble store and ``prach_leak_limit``
catches 29 of 30 and 19 of 20 (run eco1-09). The tile's own draw catches
27 of 30 and 17 of 20 (run tile-10). Two more draws of each level, rerun with
the checks of that time, catch 28 and 28 of 30 in the tile (18 and 17 of 20
in control logic) and 29 and 27 of 30 at the top before the leakage mask (16
and 17 of 20). Every survivor is listed under Known misses. Coverage reaches
99.0% of lines and 98.2% of branches (run eco1-13).

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - run
     - test, cases
     - content
   * - 1
     - ``detect``, ``type_a``
     - type A, formats 0 to 2, several beams, reports word for word
   * - 2
     - ``detect``, ``type_b``
     - type B, format 3, images at ±du and ±2du, with random idle cycles
       in the spectrum, 20 samples beyond a block's 839th and stray samples
       of other beams and tags, all to be discarded
   * - 3
     - ``detect``, ``beams``
     - mask 0x3F with 8 tiles, beams switched off between occasions, and
       both occasions again on one buffer, so a masked tile holds an
       earlier spectrum
   * - 4
     - ``detect``, ``noise_only``, ``full_scale``, ``near_threshold``
     - noise only on two roots of very different du at one threshold, a
       full-scale spectrum, loads at the edge of full scale beside
       rounding steps of the load and of IFFT outputs 1 and 2, and a
       preamble just over 1.5 times below the threshold whose top product
       digit is 4
   * - 5
     - ``ring``, ``ring_write``
     - register map, malformed frames, phases of the two clocks, and
       configuration written while occasions and jobs run, with reads
       carrying a nonzero filler in both data bytes
   * - 6
     - ``reports``, ``workload``
     - random backpressure with every report in order, then ``rpt_ready``
       held low (16 reports kept, the rest dropped and counted)
   * - 7
     - ``occasions``, ``overrun``, ``no_job``, ``workload``
     - back-to-back occasions (busy buffer, dropped), an abandoned
       occasion, an occasion with no job, a third occasion while both
       buffers are owned, a tag repeated after a short last beam, and a
       walk of every bit of every root list entry, in which three skipped
       roots fill the list on both buffers and a stuck or inverted bit of
       the staging, committed or buffer copy turns a skipped root into a job
   * - 8
     - ``resets``, ``type_a``
     - both resets alone and together, at minimum length, from a random
       start state, in mid-traffic and at every cycle of a ring frame, and
       ``rst_n`` inside tile 3's load before an exact detection
   * - 9
     - ``adjacent``, ``adjacent``, ``window_edges``, ``window_edges_b``,
       ``leak_type_a``, ``leak_type_b``, ``mask_keeps``, ``two_sources``,
       ``mask_distance_two``, ``mask_allowance``, ``low_peaks``,
       ``mask_distance_three``, ``mask_own_image``
     - one report for each preamble sent, counted from what was sent, with
       zero-delay peaks kept in their own main windows, sidelobe leaks of
       strong preambles masked, and weaker genuine preambles kept or masked
       by their distance from the leakage bound
   * - 10
     - ``workload``, ``workload``
     - back-to-back roots of one occasion with every beam. It prints
       ``FIGURE root_cycles`` (mean report spacing of consecutive roots,
       2,400 expected) and gives the activity for power.
   * - 11
     - ``detect``, ``sets_a``, ``sets_b``, ``tile_rounding``,
       ``image_windows``, ``tile_steps``
     - the restricted-set ranges that the other cases miss, one-LSB
       rounding steps of tile 0's load and IFFT, every preamble store entry
       reporting an image window, and the load and output-3 twiddle steps of
       every tile

Model tests
-----------

``tests/test_model.py`` holds the model's tests. The last run
(``python3 -m pytest -q tests/test_model.py`` at commit ``c0c1578``) gave
60 passes:

- ``test_root_spectrum_is_dft_of_sequence``, the root spectrum against a
  direct DFT for u = 1, 28, 129, 300 and 710, and the tests of the phase
  recurrence and of the rounding ties of the root and twiddle tables
- the IFFT against NumPy and a single tone, the bank mapping, the load's
  rounding by 10 bits, the report's energy field (E_v >> 12, saturated) and
  ``test_full_scale_spectrum_saturates_load_and_ifft``, which clips at full
  scale and not at the cases' level
- ``test_restricted_set_zones_never_overlap`` and
  ``test_zone_check_catches_a_moved_shift``, the zone check of every range
  and its failure on a bad input, and the type B extra runs
- ``test_review_example_of_u28`` and ``test_every_shift_detected_as_itself``,
  every cyclic shift at delay 0 and at N_CS - 1, type A and type B
- ``test_noise_only_false_alarms_comparable_across_du``, noise-only false
  alarms on u = 415 and u = 439 at one threshold
- ``test_adjacent_preamble_near_threshold_single_report``, every shift of
  u = 344 alone at zero delay, 5 dB above the receiver threshold of 122, one
  report each in all 75 trials
- ``test_adjacent_preamble_single_report_up_to_20_db``, the same trials from
  5 to 20 dB above that threshold in steps of 1 dB, one report each, on the
  first five seeds and on the seeds 500 to 504 (Leakage mask)
- ``test_adjacent_preamble_strong_signal_single_report``, every shift of the
  same root alone at 20 dB SNR a sample, one report each
- ``test_case_files_replay_through_model``, every one of the 27 cases against
  its expected reports
- the bin positions and the occasion rules (masked beams, a repeated beam,
  a busy buffer)
- the occasion spacing of the spectrum port: four occasions of 64 jobs
  back to back lose occasions 2 and 3, and 153,600 cycles apart all four
  run and the last search ends inside 1 ms

Other checks
------------

These run in CI (``make check``) unless marked planned.

- A short four-state simulation of ``prach_top`` (``make four-state``): both
  resets at their minimum lengths, then 6,840 cycles of idle inputs and one
  spectrum block, in which ``rpt_valid``, ``ring_out_valid``, ``scan_out``
  and the valid and first bits of every tile port must never be unknown. A
  clock-gate wrapper whose gate ignores its enable outside scan is refused
  (``make four-state-refuses``). No job runs in it yet, so unknowns during
  jobs are not covered.
- A scan shift simulation through the eight chains of the placed tile
  netlist (``make scan-shift``), with the kit's cell models: the pattern
  must leave each chain after exactly its length (505 or 506 flops),
  inverted where the length is odd. A netlist with one broken link is
  refused (``make scan-shift-refuses``).
- A reset window simulation of the top's synthesized netlist, with the
  tiles in RTL (``make reset-window``, after ``make top-synth``). Our models
  of the kit's flops and clock gates take an unknown when their input
  changes in the 40 ps before a clock edge, except synchronizer stages,
  which settle to a random 0 or 1. ``ring_clk`` runs at five ``clk``
  periods, with its edges half a ``clk`` period from those of ``clk``.
  Four sweeps drop a reset pin 20 ps before chosen edges:

  - ``ring_rst_n`` before each of 76 ``clk`` edges, from before the ring
    sender takes a frame to after its return is pushed into the transmit
    FIFO. Tile 0 may take only frames that the host sent, none twice, and
    the sweep must see the frame both lost and sent, and its return both
    made and lost.
  - ``rst_n`` around the ``clk`` edges at which the report queue offers the
    first, a replacing and the last report of a one-root job: the edge
    before each, the offer edge and the two after (12 trials, ``rpt_ready``
    high).
  - ``ring_rst_n``, and then ``rst_n``, before each ``ring_clk`` edge from
    three before the first byte of an INFO read's return is launched to two
    after the last (9 trials each).

  A calibration run without a reset gives the edges and the expected
  reports and bytes. ``rpt_*`` and ``ring_out_*`` are sampled as the L1
  controller and the host take them. No sample may show an unknown valid,
  or an unknown data bit while valid is set, no unknown may reach a tile's
  ring port, and no register outside the synchronizers may take an unknown.
  Before the fall the ports must match the calibration, and no report or
  byte may be taken at an edge after it. At the first edge after the fall
  the data must still be the report or byte that the calibration took
  there. A write sent after each release must come back whole. Each sweep
  fails unless its trials see each report both taken and stopped, or the
  return lost, cut and whole, a report or byte offered at the edge after a
  fall, and the synchronizer behind the port asserting at the first edge
  after the fall in some trials and at the second in others. A netlist
  whose reset synchronizers clear both stages at once is refused
  (``make reset-window-refuses``) with window hits in the report queue, the
  ring transmitter and the ring sender or return, and unknowns on the tile
  chain. The models have no wire or cell delays, so the check shows only
  which registers a reset can reach inside a setup window, and the edge
  20 ps after a fall always finds valid low, so a receiver's setup-time
  allowance is never exercised. It does not sweep the releases, a fall
  inside both clocks' windows at once, or a report that waits with
  ``rpt_ready`` low.

These run in ``make signoff``, outside CI, on the routed levels:

- The scan shift simulation of the whole top (``make top-scan-shift``): the
  nine chains are traced through the top's netlist and the tile's netlist in
  every instance, and each must shift the pattern out after exactly its
  traced length. A top netlist with one rewired link is refused.
- Flat timing of both levels (``make flat-timing``) in both modes at SS and
  FF, by tile port group in the four placed contexts, with core skew across
  both levels against 100 ps. A tile SPEF whose clock net is 40 times too
  resistive is refused.
- The top's targets (``make top-targets``): channels between the tiles, the
  SLVT share of each level and of the whole, and the tile's utilization. A
  wide channel, an all-SLVT tile and an oversized hold allowance are refused.
- The flow's settings and the placed design held to the floorplan and scan
  targets (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers).
- The tile's placed run (utilization at 53%, taps), its clock tree run
  (SRAM-to-register skew at every corner, hold buffer count) and the power
  and IR checks at both levels on the activity of bench run 10.

Known misses
------------

Sign-off keeps its open items in ``signoff/pending`` alone and refuses a
second list, so the testbench's known misses are kept here.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - miss
     - figure and reason
   * - tile mutants 12, 29, 30
     - 27 of 30 caught in the tile's own draw (run tile-10). They change
       nothing at ``prach_top``'s ports: no ring byte without a frame start
       reaches a tile, the reset term of ``g_twiddle_mult[1]``'s clock gate
       clocks only flops without reset, and a stale ``east_root_first``
       meets ``root_valid`` low. Only a bench of the tile alone could see 12
       and 30.
   * - tile control mutants 99, 109, 112
     - 17 of 20 caught (tile-10). Extra spectrum writes end with the complete
       word, the stray profile write after reset is overwritten by stage 5
       before any readout, and extra reads return the same word.
   * - top control mutant 109
     - 19 of 20 caught (CI). The tile load's reset stuck at 0 in ``rst ||
       job_start`` is not seen, because valid clears on the first reset edge
       and the SRAM enables have reset priority.
   * - tile draw ``--seed 1``: mutants 10, 24, 93, 107
     - 27 of 30 caught and 18 of 20 in control logic (mutant 30, a twiddle
       product bit of butterfly output 3, is now caught by ``tile_steps`` in
       run 11). None changes an output. Mutant 10 clears bit 0 of the
       square sum in ``prach_tile_power.sv`` (line 91) only when that sum is
       odd, so
       ``total >> 4`` and the saturation test are the same. Mutant 24 raises
       set A bank 0's write enable only in reset, while its chip enable is
       held low. Mutant 93 keeps ``in_frame`` of the tile ring node set after
       byte 3, which the idle cycle after every frame on the chain clears.
       Mutant 107 leaves sample 837 instead of 0 in lane 3 of the spectrum
       buffer's last word, which the load never reads. A rerun of the draw
       with the new checks catches 28 of 30 and 18 of 20.
   * - tile draw ``--seed 2``: mutants 5, 27, 96, 105, 108
     - 28 of 30 caught and 17 of 20 in control logic (mutant 104, a read
       byte 2 passed through the tile ring node, is now caught by the
       nonzero filler of every ring read). Mutant 105 holds the clock gate
       of set A bank 1 open, while the macro's own chip enable is unchanged,
       so it changes power only. Sign-off sets it aside in one run and leaves
       it a survivor in another, when its analysis does not finish. Mutant 5 holds bit 1 of
       ``east_root_occasion`` at 1, which no tile reads and which the top
       leaves open after the last tile. Mutant 27 writes set A whenever the
       last tag stage holds stage 2 or 4 (``prach_fft_control.sv``, line
       173), which outside a write happens only after a ``root_first``
       inside those stages, and the scheduler never issues one. Mutant 96
       raises set B's write enable only in reset, with its chip enable low.
       Mutant 108 lets a start byte count as a frame byte, which matters only
       while ``in_frame`` is set at a frame start, and the idle cycle between
       frames on the chain clears it. A rerun of the draw with the new
       checks catches 28 of 30 and 17 of 20.
   * - top draw ``--seed 1``: mutants 18, 94, 95, 108, 110
     - 26 of 30 caught and 16 of 20 in control logic. Mutant 16, bit 1 of
       committed root entry 28 stuck at 1, is now caught by the root list
       walk of run 7, and mutants 5 and 7, low partial product bits of tile
       6's load and tile 7's output 3 twiddle, by ``tile_steps`` in run 11.
       None of the rest changes an output. Mutant 18 holds bit 9 of the
       search's ``fetch_delay`` at 0, and a window holds at most 290 bins
       (N_CS = 237), so the delay is always below 512. Mutant 94 clears bit
       4 of ``starts_left - 1`` in the +2du engine, which only type B uses,
       and a type B root has at most 11 shifts. Mutants 95 and 108 make the
       clear of ``dbb_start`` at a parameter start happen in every idle cycle
       or never; the scheduler takes the parameters in the cycle of done,
       and ``dbb_start`` is read only when ``nbb_shift`` is above 0, which
       recomputes it. Mutant 110 keeps tile 4's FFT tag clock running, and
       the tag registers then hold the same stage as when it stops. A rerun
       of the draw with the new checks catches 29 of 30 and 16 of 20.
   * - top draw ``--seed 2``: mutants 13, 23, 29, 94, 97, 106
     - 26 of 30 caught and 17 of 20 in control logic (mutant 24, bit 5 of
       the delay in store entry 4 inverted, is now caught by
       ``image_windows`` in run 11). Mutant 13 stops a write from clearing
       tile 6's ``STATUS``, whose misalignment bit no input at the ports
       sets, because the top starts the sum stream in step with the readout
       windows and a reset clears the bit in every tile. Mutant 23 lets the
       ring sender pop a word while a frame is still leaving, which needs two
       words in the receive FIFO, and at the legal rate of one frame per five
       ``ring_clk`` cycles the core sends each frame long before the next
       arrives. Mutant 29 makes every read of tile 3's set A bank 1 also
       write, but the read returns the old word and the next stage or load
       rewrites every spoiled word before it is read. Mutant 94 blocks an
       update of ``active_v`` in the zone scan, where the stream's branch
       that takes over does not assign it either. Mutant 97 turns tile 1's
       profile reads into writes of a stale power, and each bin is read once
       a job and written again by the next job's last stage before its next
       read. Mutant 106 changes the reset value of the FFT butterfly
       counter, which every stage start sets to 0 before use. A rerun of the
       draw with the new checks catches 27 of 30 and 17 of 20.
   * - release 1.2 tile draw (tile-17): mutants 11, 27, 90, 93, 102, 115
     - 28 of 30 and 16 of 20 in control logic caught by the top's bench.
       None changes an output at ``prach_top``'s ports. A bench of the tile
       alone (``tb/prach_tile_tb.sv``, an extra bench of the tile's sign-off)
       now drives ring bytes without a frame start, a reset in the cycle of a
       root start and a dropped byte held through a reset, and checks the
       tile's east edge against the frame rule and the reset values. It
       catches mutant 11 (``in_frame`` kept after byte 3, so a lone byte
       leaves the tile), 27 (``east_root_first`` out of reset) and 90 (the
       ring byte gate without its reset term, so the east data keeps a byte
       from before the reset). Each failed that bench with the mutant applied
       by hand. Sign-off counts an extra bench outside the release bars
       only, so a release draw still lists them. Three stay survivors.
       Mutant 93 never raises ``unity_index``, so every butterfly goes
       through the multipliers, whose product by one equals the unity path's
       result for all 2^19 inputs (*Review of the tile's power recovery* in
       the design review); it changes power only. Mutant 102 writes the
       spectrum buffer's word at every sample, and the last write of each
       word is the complete one. Mutant 115 gives ``square_valid`` a reset
       value of 1, and the stray profile write that follows a reset is
       overwritten by stage 5 before any readout. A check of each intent (the
       unity flag follows every butterfly whose twiddles are exactly one, two
       writes of a spectrum buffer at least three cycles apart, no profile
       write between a reset and the next job) failed with its mutant, but
       it reads inside the tile or at its SRAM pins. Sign-off refuses a bench
       that binds into the design, and it simulates a mutant on the
       flattened design, where such a check cannot stand. The tile's
       ring-and-reset bench uses resets of 8 cycles, not the top's minimum.
   * - release 2.0 tile draw (tile-23): mutants 19 and 92
     - 26 of 30 and 15 of 20 in control logic caught by the top's bench.
       Mutant 19 inverts bit 1 of the drain counter's next value, and the
       counter then steps 2, 1, 0, 3, 6, 5, 4, 7, still 8 idle cycles, so it
       is equivalent. Mutant 92 holds ``step == 0`` of the twiddle unit at
       false, so ``unity_index`` is never raised and, as with mutant 93 of
       release 1.2, only power changes.
   * - release 2.0 tile release draw (tile-24): mutants 11, 19, 28, 29; 90,
       92, 101, 113, 116
     - 26 of 30 and 15 of 20 in control logic caught by the top's bench under
       the release bars. Mutants 11 (``in_frame`` kept after a frame byte)
       and 90 (the ring byte gate without its reset term) are of the kinds
       that the tile-alone bench catches outside the bars (release 1.2's 11
       and 90). Mutant 19 is the equivalent drain counter above and 92 the
       unity flag that changes power only. Mutant 28 holds the reset of
       ``g_twiddle_mult[1]`` off, whose only reset flop, ``unity_late``, is
       loaded by the first butterfly before its result is written. Mutant 29 keeps
       ``east_root_first`` out of reset, which meets ``root_valid`` low, as
       release 1.2's 27. Mutant 101 writes a spectrum word at every sample,
       and the last write of each word is the complete one (release 1.2's
       102). Mutant 113 gives ``square_valid`` a reset value of 1, whose stray
       profile write stage 5 overwrites before any readout (release 1.2's
       115). Mutant 116 raises the load's read at every sample, and the extra
       reads return the same word. The tile-alone bench was not run against
       this draw.
   * - bench: reports across a reset, the search reset while it finishes
     - Found in the review of the 800 ps change. No run resets the core
       while the report queue's skid entry holds a report, and reports that
       leave outside a case's window are not compared, so a lost reset of
       ``skid_valid`` passes every run (from a random start it sends a stale
       report after power-on reset). No run resets the search during its
       finish sequence or readout. A scratch lockstep of the old and new
       queue and a scratch differential bench of the search, with those
       resets, showed no fault in the design. The bench is locked.
   * - bench: small errors in the noise products
     - A probe that replaces the search's 5 times multiple of the noise
       count by 4 times passes every run, ``near_threshold`` included (commit
       ``c0c1578``), since every case keeps its decisions at least 1.5 times
       from the threshold and that error moves a product by at most 1.25
       times. ``near_threshold`` in run 4 fails a product of its preamble 5
       raised 1.52 times or more, as when the top digit 4 is taken as 7 Nc,
       and one of its preamble 14 lowered 1.73 times or more. The digit 4
       taken as 7 Nc passed every run before and fails run 4 with the change
       made by hand (commit ``c0c1578``). The compare was checked exactly
       over every 7-bit chunk and 11-bit count outside the bench.
   * - leakage mask draw: mutants 13 and 101
     - Drawn in the search, its preamble store and ``prach_leak_limit``:
       26 of 30 (mutant 21 by a hung bench) and 17 of 20 caught with the
       bench of runs eco1-07 and eco1-08. Mutants 1, 15, 16, 90 and 102 are
       now caught by ``low_peaks``, ``mask_distance_three`` and
       ``mask_own_image``, each of which failed the bench with its mutant
       applied by hand. That leaves 29 of 30 and 19 of 20 (run eco1-09).
       Mutant 13 widens the first shift step of ``u_second_limit`` to offset
       1023 only, a peak one bin below the second source. That peak is the
       last bin of its window and the source the first bin of the next, and
       a last bin is never taken below a larger successor, so the source is
       never the stronger. A sweep of ``prach_leak_limit`` alone over every
       offset fails with the change made to the module, but the drawn
       mutant, in the second limit alone, passes it, and no run reaches
       offset 1023. Mutant 101 holds ``cur_zone`` at 1 around the commit,
       and the window generator raises ``bin_last`` only together with
       ``bin_zone`` and ``bin_valid``, so the mutant changes no signal. The
       top's own draw of release 1.3 no longer draws either.
   * - top draw of release 1.3: mutant 24
     - Drawn in the whole top with the tiles' RTL: 29 of 30 and 20 of 20
       caught (one by a hung run). Mutant 24 removes the lower saturation of
       ``prach_fft_scale`` in the unity path of tile 1's output 3. The scale
       takes a 19-bit sum, so the rounded value is at least
       (-2^18 + 2) >> 2 = -65,536 and the branch below it is never taken. No
       test can fail it.
   * - leakage mask, exact ties
     - A source replaced on equal peaks (``>=``) and floor(M / 2^k) in place
       of floor((M - 1) / 2^k) change a decision only where two 32-bit values
       are exactly equal, which no case sets up. Both passed the bench as
       hand-made mutants before ``mask_distance_two`` and
       ``mask_allowance`` were added, and were not run again (run record of
       the leakage mask).
   * - leakage mask, fractional Doppler
     - A strong preamble at half a subcarrier of Doppler shift also puts true
       correlation peaks into other preambles' windows, which the mask does
       not remove (specification, Leakage mask). No test sends one.
   * - sustained occasion spacing
     - Four occasions 153,600 cycles apart (614,400 cycles) are tested in the
       model's schedule only, since the bench runs in under 40 s.
   * - unknowns during jobs
     - The four-state simulation checks the control outputs after reset, not
       while jobs run.
   * - ``NUM_BEAMS``
     - Only 8 is simulated, since the bench may not override parameters.
