=============
Design review
=============

The plan was reviewed against the requirements before design work. Every
finding came with a failing case worked through the plan, and the plan was
fixed for each one. A second review of the plan worked five more cases.
Bench runs (numbered 1 to 11) and cases are those of the verification plan
in the detector specification, and model tests are in
``tests/test_model.py``. "planned" marks a test or run that does not exist
yet. The model tests named here ran (59 passes at commit ``bf2ada2``), and
all eleven bench runs pass on the RTL.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core reset while beam 3 of occasion 1 streams leaves that occasion
       incomplete forever. Its buffer stays owned and every later occasion
       is dropped. A masked beam that never arrives, or an occasion with no
       job, does the same.
     - high
     - The scheduler decides once per occasion at its first sample. A busy
       buffer drops the whole occasion, a beam counts 839 samples from
       ``spec_first``, masked beams are not waited for, an incomplete
       occasion is abandoned at the next boundary, and an occasion with no
       job releases its buffer at once.
     - bench run 8 (resets in mid-traffic, then normal detection), run 3 on
       case ``beams``, and run 7 on cases ``overrun`` and ``no_job``
   * - 2
     - With mask 0x3F and 8 tiles, tiles 6 and 7 add buffers never written
       since reset. The sum turns unknown in simulation and full-scale noise
       in silicon. A beam switched off keeps adding its old spectrum.
     - high
     - Each job carries its active beams on ``_root_beams``, and a tile whose
       bit is clear adds zero.
     - bench run 3 on case ``beams``, reports checked against the model,
       with both occasions also sent on one buffer
   * - 3
     - u = 28, type A, N_CS = 15. Preamble 5 (C_v = 195) at delay 0 peaks at
       bin 786.002, but its zone began at bin 787. Bin 786 fell in preamble
       4's -du image, so 9 of the root's 18 preambles went astray at delay 0.
     - high
     - Each bin takes its nearest position, so a zone starts half a position
       before its zero-delay position.
     - model tests ``test_review_example_of_u28`` and
       ``test_every_shift_detected_as_itself`` (pass), and bench run 9 on
       cases ``window_edges`` and ``window_edges_b``
   * - 4
     - Type A, N_CS = 46. Root u = 415 leaves 16 noise bins and u = 439
       leaves 523, so one threshold is 32.7 times (15 dB) apart on two roots
       of one list.
     - high
     - Count the noise bins and detect when 16 E_v Nc > T Ns.
     - model test ``test_noise_only_false_alarms_comparable_across_du``
       (passes), and bench run 4 on case ``noise_only``
   * - 5
     - The last job of an occasion is searched until about 3,210 cycles after
       its start, but the next occasion re-read the registers at 2,400. Bins
       214 to 1,023 and every compare used the new threshold and N_CS.
     - medium
     - A descriptor latched at issue travels with each job, two deep at the
       window generator and search.
     - bench run 5 on case ``ring_write``, a set committed while an
       occasion streams and again while a job runs
   * - 6
     - ``ring_rst_n`` alone in mid-frame zeroes the write pointer while the
       read pointer stays at 3, so the core reads 13 stale entries.
       ``rst_n`` alone replays delivered bytes. Without a frame mark every
       later frame is parsed from the wrong byte and can write any register.
     - high
     - Each FIFO is reset as a unit by either reset. Nothing is accepted and
       ``ring_out_valid`` is low during either reset. The first byte after an
       idle cycle is marked and travels as ``_ring_first``. The ring return
       waits for the reset to come back from the last tile.
     - bench run 8, each reset alone and both together, at every cycle of
       a ring frame, then a write and a read
   * - 7
     - The report queue pointers sit behind a gate opened by push or pop.
       During reset the gate stays shut, the pointers stay unknown, and so
       does ``rpt_valid``.
     - high
     - The clock gate wrapper opens while its domain's reset is asserted.
     - planned: four-state simulation, no control output unknown after reset
   * - 8
     - At 150 x 125 um and 53%, 2,724 um² remain for about 3,100 um² of
       cells, hold buffers and taps. Five channels of 14 um beside 85.9 um of
       macro columns need 156 um of width.
     - medium
     - Outline first estimated at 160 x 128 um, and set at 160 x 135 um after
       128 um placed at 56.1%. The outline counts hold buffers and taps, and
       channels are at least 14 um or get taps by script. The die is
       720.36 x 290.52 um.
     - run tile-05: 52.1% placed, 53.2% with the hold allowance, and the tap
       rule passes in the early sign-off check (tile-01 showed the 128 um
       outline at 56.1%)
   * - 9
     - On the stock macro tree the 14 SRAM clocks spread by 165 ps. With
       50 ps of fakeram hold, 9,600 hold buffers still failed, and a macro
       tree without insertion delay raised flop skew to 110 ps.
     - high
     - Each SRAM clock pin is balanced with the registers of its own
       address, data and output, at most 20 ps apart at every corner. Each
       SRAM's wrapper gate is balanced as a gated branch beside its macro,
       since the gate stands between the tree and the pin. Hold repair may
       use HB cells.
     - runs tile-06 to tile-08: on the routed tile every SRAM is within 14 ps
       of each of its registers at SS and FF, flop skew is 17.5 ps, 1,952 HB
       hold cells, and sign-off's hold at FF is +11.6 ps
   * - 10
     - The fakeram Liberty charges 1.345 pJ a clock edge, 2.86 mW a macro if
       its clock never stops, and sign-off adds the macro power on top. That
       is 58 mW of macros a tile (about 3.6 W/mm²) against a grid planned for
       1.5 W/mm².
     - high
     - Each SRAM wrapper gates its clock to its access cycles. The drop is
       split 0.75% in the tile and 2.25% at the top, and the bumps are
       chosen for about 2.2 W/mm².
     - planned: power and IR sign-off at both levels on the activity of
       bench run 10, with the bump plan in its run record

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 25 20 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - Type A, N_CS = 15, du = 100. The preamble with C_v = 15 at delay 0
       peaks at bin 1,005.69. Bin 1,005 is the last bin of the adjacent
       preamble's window (C_v = 30), and the leak into it gave a false
       report of that preamble.
     - high
     - Shadowing. A window's first bin is ignored when the bin before it is
       larger, and its last bin when the bin after it is larger. Bin 1,005
       is below bin 1,006, so it no longer counts. The leakage mask takes
       the sidelobes that shadowing leaves.
     - model tests ``test_adjacent_preamble_near_threshold_single_report``
       (one report a preamble at 5 dB above a receiver threshold),
       ``test_adjacent_preamble_single_report_up_to_20_db`` (5 to 20 dB) and
       ``test_adjacent_preamble_strong_signal_single_report`` (20 dB SNR a
       sample), and bench run 9 on cases ``adjacent``, ``leak_type_a`` and
       ``leak_type_b``
     - confirmed, fixed. Shadowing removes the leak into bin 1,005. Bin
       1,004, the neighbour's second-to-last bin, lies in the first sidelobe
       (about -13 dB). With shadowing alone it gave a second report from
       7 dB above the threshold, and the leakage mask removes it (Review of
       the leakage mask).
   * - 2
     - Four occasions sent back to back. Buffer 0 stays owned until about
       158,800 cycles (6,712 + 63 x 2,400 + 900), so occasions 2 and 3 find
       both buffers busy and are dropped.
     - high
     - Occasions start at least 153,600 cycles apart at the spectrum port
       and alternate buffers. In the worst case a buffer is released at
       305,700 cycles, before its next occasion at 307,200.
     - bench run 7 on case ``overrun``, back to back with the drop
       expected, and bench run 10 for ``root_cycles`` at 2,400. Model tests
       ``test_back_to_back_occasions_lose_two_of_four`` and
       ``test_occasions_at_the_port_spacing_all_run`` (four occasions of 64
       jobs at that spacing, none dropped, the last search inside 1 ms). The
       bench does not run 614,000 cycles, so the spacing is tested in the
       model's schedule only
     - confirmed, rule added at the port. A violation is dropped and
       flagged
   * - 3
     - One occasion per period with one tag. Beam 0 is cut short, and the
       next period's beam 0 with the same tag completed the old occasion
       with new data.
     - high
     - Beams ascend within an occasion. A ``spec_first`` of an active beam
       not above the last one starts a new occasion and abandons the
       incomplete one, whose buffer is released first.
     - model test ``test_repeated_beam_abandons_and_restarts`` (passes) and
       bench run 7 (a tag repeated after a short last beam)
     - confirmed, fixed in the occasion rules
   * - 4
     - With bytes forwarded one at a time, the return path (21 ``clk``
       cycles) and a frame's time on the ring (5 ``ring_clk`` cycles) nearly
       coincide. The transmitter can run dry inside a frame, splitting it,
       or start the next frame without an idle cycle, merging two.
     - high
     - The transmit FIFO holds whole frames. The ring side sends four bytes
       back to back and at least one idle cycle before the next frame.
     - bench run 5 (a burst of reads at every phase of the two clocks),
       and a port check in every run that each ``ring_out`` frame is four
       bytes followed by an idle cycle
     - confirmed, fixed in the ring transmitter
   * - 5
     - The configuration was read live, so a ring write could change the
       root list of a running occasion, and a list half written over the
       ring could be sampled.
     - medium
     - Ring writes go to staging registers, and ``COMMIT`` copies them to
       the committed set. Each buffer has its own copy, taken from the
       committed set when its occasion opens and kept until its last job.
     - bench run 5 on case ``ring_write``, with a root staged and not
       committed. Planned: a half-written list before ``COMMIT``
     - confirmed, fixed in the register map

Review of the leakage mask
==========================

The leakage mask was reviewed from the detector specification alone, with
the cases below worked through a floating-point model written from the text.
The review saw the first form of the mask, whose noise term was
(P_v Nc - 2 Ns). The allowance A, which rounds Nc to a power of two, came
after it and was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - u = 28, type A, N_CS = 15, shift 2 alone at zero delay and half a
       subcarrier of Doppler shift. Its energy also lands at +-2du and
       beyond (about -9.5 dB of the peak), in other preambles' windows, 36
       bins and more from both sources. Ten preambles are reported, against
       eleven without the mask.
     - high
     - None. These are true correlation peaks and not leakage, and a
       search without the mask reports them too. The plan lists it under
       what the mask gives up.
     - not covered by a test
     - open, listed
   * - 2
     - u = 344, shift 1 at delay 0 with shift 2 at delay 14 one position
       before it, both at 0 dB. Shift 1's first bin is shadowed, its peak
       moves to a sidelobe 20 dB down, and the mask removes it. It is found
       in 3 of 5 trials, against 5 of 5 without the mask.
     - medium
     - None. The loss is listed in the plan, with the model's figures for
       a weaker neighbour at delays 0 to 14 and 0 to -20 dB.
     - the weaker-neighbour table of ``scripts/leakage_table.py``
     - open, listed
   * - 3
     - u = 6, type B, shift 2 at half a subcarrier takes both sources. A
       second preamble (shift 6, -8 dB) then leaks into shift 7, which is
       reported in 4 of 5 trials.
     - medium
     - None. Listed with the third strong preamble.
     - bench case ``two_sources`` (two strong preambles without Doppler,
       both masked) covers the two sources, not the split
     - open, listed
   * - 4
     - Two edge bins of adjacent windows exactly equal. Neither is shadowed
       and neither preamble is masked, since M_j > P_v is strict.
     - low
     - None. Listed in the plan.
     - not covered by a test
     - open, listed
   * - 5
     - The widths and the sign of the mask's terms were not given. An
       unsigned excess wraps and escapes the mask.
     - low
     - The plan gives the widths (A 34 bits, a signed excess) and the form
       without a multiplier.
     - bench run ``adjacent`` and every case with noise-only preambles
       below the allowance
     - fixed in the plan
   * - 6
     - The mask section pointed to the adjacent sweep as below, and the
       sweep's THRESHOLD (122) differs from the bench case's (192).
     - low
     - Both stand. The sweep uses the receiver threshold and the bench case
       the threshold of the other N_CS = 15 cases, as its case notes say.
       The pointer was removed.
     - model test ``test_adjacent_preamble_single_report_up_to_20_db``
     - fixed in the plan

Found sound: the k(d) table, recomputed from the kernel at every d from 1 to
512 (at least 3.03 dB of margin, least at d = 195); windows of one or two
bins, which no table entry gives (the smallest window is 18 bins, the
smallest Nc 13); the circular distance across bins 1,023 and 0; the settle
order and the update of the two sources; and sources that are complete
before the readout. With a Doppler shift of a whole subcarrier a lone
preamble gives one report, type A and type B.

Review of the tile's power recovery
===================================

The clock gates, the squarers' operand isolation and the multipliers' unity
path of release 1.2 were reviewed from the change and the specification
(*Clock gating* in the plan, *Tile ports* in the interface specification).
The cases were worked cycle by cycle and run in the simulator, with the
release 1.1 RTL beside each of the eight tiles in every bench run (every
valid word, SRAM access, IFFT result and power value compared), a tile-alone
random bench with jobs cancelled inside the IFFT and resets in traffic, and
every 19-bit input of the unity path against the multiplier. No functional
fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - The first text said that an east data port keeps its last valid word
       while the bus is idle. Tile 1's ring output takes the idle byte that
       entered after a frame, and the first sum of a burst carries the held
       idle word.
     - medium
     - The specification now says that idle data is not defined and must
       not be used. The top already takes the sum only with its valid.
     - not covered by a test (the bench sees the top's ports, whose
       reports depend only on valid words)
     - fixed in the specification
   * - 2
     - 321 new registers make every tile chain 496 flops long, outside the
       455 to 456 that the tile scan shift simulation accepts.
     - medium
     - The simulation's bounds and the plan's chain figures follow the
       rebuilt tile.
     - ``make scan-shift``
     - fixed
   * - 3
     - The gate table named two gates by the wrong path, and named the
       unity path's scaler as a gate.
     - low
     - Paths corrected.
     - not covered by a test
     - fixed in the plan
   * - 4
     - The profile fetch term of the sum gate never opens it alone before a
       valid bin, since ``west_sum_valid`` was high the cycle before.
     - low
     - Term removed. A mutant of a gate enable that changes only idle data
       changes no output, and stays a survivor if drawn.
     - bench, every run
     - fixed, survivors listed

Found sound: the alignment of ``unity_next`` and ``unity`` with the
butterfly's sum registers and the multipliers' product stage in every stage,
at the first and last butterfly, across back-to-back stages, drains and a job
start inside the IFFT; the unity path against the product for all 2^19
inputs and the extremes; every new gate opening in reset with ``scan_en`` as
its test enable; and the four-state check on the changed tile.

Review of the twiddle hold and the bank write-data gates
========================================================

The fourth power change holds the twiddle registers while the next twiddle
is exactly one, and gives each bank's write data its own gate (*Clock
gating* in the plan). It was reviewed from the change and the same sections
of the specification. In the simulator the release 1.2 tile before this
change ran beside the changed one, in 11 random tile runs of 400,000 cycles
(resets inside a job, 40 to 60 cancels a run, back-to-back jobs, ``scan_en``
pulses) and in the 11 runs of the top-level bench with all eight tiles. No
SRAM write (enable, address or data), read, twiddle that a product used,
result or tile output differed. Two enable mutants (``active & ~unity``
for the twiddle gate, ``write_set_a`` for the bank gates) changed both
writes and outputs in that comparison.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - The plan said that a twiddle of one is never loaded. The twiddle
       registers do load one in reset and in the first three active cycles
       after a reset, while ``unity`` is still low. No butterfly reaches the
       multiplier in those cycles.
     - low
     - The plan now says that the registers are not loaded when the next
       twiddle is exactly one.
     - not covered by a test
     - fixed in the plan
   * - 2
     - In reset and with ``scan_en`` high every gate opens, and the partial
       products then load the held twiddle where they loaded one before. The
       difference lasts two cycles after reset, or until the next twiddle
       that is not one after a scan pulse, and no result takes it.
     - low
     - None needed, since the unity path or a later product replaces it.
     - bench, every run
     - no fault

Found sound: every bank's write data in each cycle in which the bank is
written, during the load and in stages 1 to 4, and the alignment of the
twiddle gate's enable with the product gate and the butterfly's sum gate.
A mutant of either new enable that changes only data which is never written
or used changes no output, and stays a survivor if drawn.


Review of the release 1.3 top
=============================

The top of release 1.3 is built from the RTL that holds the leakage mask,
with two moves of clock pins after the tree and a new scan order between
leaves (*Top clock tree* and *Scan* in the plan), and the search's one
assertion now waits for the first reset. The review read both changes and
the plan's sections on the search and the top's clock, queried the routed
top of the first release run (top-21, whose layout top-22 repeats) for the
worst paths through the moved pins, and compared the top's synthesis
before and after the assertion change.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - The assertion changed the synthesized logic.
     - none
     - The flag feeds only the assertion, and the top's netlist is the same
       byte for byte before and after.
     - ``cmp`` of the two synthesized netlists
     - no fault
   * - 2
     - A reset of the core alone in the middle of a job lets a commit meet a
       pending source update.
     - none
     - The search and the window generator share the core reset, no bin is
       labelled again before a new job, windows are at least 18 bins long
       and the last commit follows bin 1023's by 3 cycles.
     - bench, resets run; tile gate simulation (22 runs)
     - no fault shown
   * - 3
     - The release record gave the reset coming back from the last tile as
       the reason the assertion fired. It fired in the resets run's random
       start, before any reset.
     - low
     - The record names the real cause. The commit message stays wrong.
     - gate simulation log of tile-19
     - fixed in the record
   * - 4
     - The moved clock pins break hold or setup on paths out of the copies or
       into the noise count's products.
     - none
     - Worst at sign-off: +15.6 ps hold at FF from the copies into the
       scheduler, +39.6 ps setup at SS into ``partial[3]``.
     - sign-off timing of top-21 and top-22
     - no fault shown
   * - 5
     - The clock tree stage takes the parent of a leaf without checking that
       its driver does not invert. Eleven leaves are driven by inverters, and
       a rebuild that put a moved pin under one would clock it on the other
       edge without an error.
     - medium (latent)
     - Not fixed in this release, since the released layout has no moved pin
       under an inverting leaf. Listed in the record of the top.
     - not covered by a test
     - open
   * - 6
     - The record of the top did not name the control layout for the copies'
       move, nor its cost in flow setup.
     - low
     - The record now names it and gives the 35 ps.
     - record review
     - fixed in the record

Found sound: only clock pins, one tap buffer and scan inputs within a
segment are reconnected, each segment keeps its flops and both ends, and
after the first reset the assertion checks what it checked before. The RTL
comment gives the reason ahead of the action, which was left as released.


Review of the 800 ps pipeline change
====================================

Release 2.0 registers the butterfly's first-level sums, gives the twiddle
multiplier three stages, moves the IFFT's tags and drain, rebuilds the
report queue's output stage around a skid entry, and reworks the search's
noise products and store reads. The review read the requirements, the plan
and the interface specification against the change from release 1.3, and
worked the schedule, the lockstep of the tiles, the report port's
valid/ready rules and resets in mid-pipeline through scratch simulations,
each seen to fail on a mutant first.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 20 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - The bench can't see a lost reset of ``skid_valid``. No run asserts
       ``rst_n`` while the skid entry holds a report, and reports that leave
       outside a case's window are not compared: from a random start state
       the faulty queue sends a stale word right after power-on reset and
       the run still passes. With ``rpt_ready`` low, two reports waiting and
       a 3-cycle reset, it then offers a report from before the reset.
     - medium
     - None in the design, which resets ``skid_valid``. The bench is locked,
       so the case stays a known miss of the bench (plan, Known misses).
     - scratch lockstep of the old and new queue, 3 x 170,000 random cycles
       with about 250 resets while the skid entry was full
     - open in the bench
   * - 2
     - The new skid gate and the queue's 14 storage gates open on their
       loads alone, without the reset term that the plan gives every gate.
     - low
     - Their registers have no reset and are read only after a load. The
       plan now states them as the exception.
     - four-state check, reading
     - fixed in the plan
   * - 3
     - Tile mutant 19 (a bit of the drain counter's next value inverted)
       survives the bench.
     - none
     - The counter then steps 2, 1, 0, 3, 6, 5, 4, 7, still 8 idle cycles in
       every drain, so the mutant is equivalent. With 6 or 7 idle cycles the
       first read of stages 2 to 5 meets the previous stage's last write and
       every run fails.
     - scratch scoreboard of bank reads, seen to fail at 6 idle cycles
     - no fault, survivor listed
   * - 4
     - The longer pipeline runs the profile writes into the readout, or the
       next job's load into stage 5's reads of set A.
     - none
     - Measured in every tile over all bench runs: profile writes 1,912 to
       2,167, first profile read 2,238, last read of set A 2,158, next load
       write 2,408. All 732 jobs, of both set types and both format groups,
       had the same schedule.
     - probe in every tile, 11 bench runs
     - no fault shown
   * - 5
     - A tile's sum loses lockstep with its neighbours.
     - none
     - Tiles 0 and 7 give the same ``east_sum_data`` in every cycle as
       release 1.3's tile.
     - differential run against release 1.3's tile files, 11 runs
     - no fault shown
   * - 6
     - The skid entry breaks the valid/ready rules: a drop in the cycle of a
       pop, ready falling while a report is offered, a reset with the skid
       entry full, a transfer in the first cycle after reset.
     - none
     - Old and new queue agree on ``rpt_valid``, ``rpt_data`` and
       ``dropped`` in every cycle, a 16-entry reference model agrees on
       order, loss, duplicates and drops, and ``rpt_ready`` toggled within a
       cycle moves no output.
     - scratch lockstep above, about 7,000 cycles with a drop and a pop
     - no fault shown
   * - 7
     - The radix-8 noise products or the carry-out compare differ from
       16 E Nc > T Ns at the ends of their ranges.
     - none
     - Exact for 400,000 random and boundary operands and for every 7-bit
       chunk times every 11-bit count.
     - scratch forcing of the product stage
     - no fault shown
   * - 8
     - A reset while the search finishes or reads out leaves the new
       registers stale.
     - none
     - 303 resets aimed at the finish sequence, the readout and the product
       stages gave no difference from release 1.3's search. The locked bench
       never resets the search in those phases, which is listed with the
       bench's known misses.
     - scratch differential bench, 600 jobs
     - no fault shown

Found sound as well: the twiddle multiplier against an arithmetic model of
rounding and saturation on every unity input, random starts of the bench
with the old and new blocks side by side, the tile-alone bench, and the scan
chains' 505 or 506 flops. The review did not run timing, sign-off or the
scan shift simulation.
