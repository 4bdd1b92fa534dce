=========================
quinebaug-prach interface
=========================

The detector is seen through four interfaces of ``prach_top``, all on its
west edge: the spectrum input and the report output on ``clk``, the register
ring on ``ring_clk``, and scan. Inside, ``NUM_BEAMS`` instances of
``prach_tile`` form a chain, and every tile bus enters a tile on its west
edge and leaves it on its east edge. The arithmetic and the schedule behind
these ports are in the detector specification (``doc/plan.rst``).

``NUM_BEAMS`` is a parameter of ``prach_top`` (8 planned, 6 to 8 accepted).


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``spec_valid``
     - in
     - 1
     - ``clk``
     - a spectrum sample is present
   * - ``spec_first``
     - in
     - 1
     - ``clk``
     - the sample is subcarrier 0 of a beam block
   * - ``spec_beam``
     - in
     - 3
     - ``clk``
     - beam of the sample, which is also the tile that stores it
   * - ``spec_occasion``
     - in
     - 2
     - ``clk``
     - occasion tag, bit 0 selects the spectrum buffer
   * - ``spec_i``, ``spec_q``
     - in
     - 16 + 16
     - ``clk``
     - sample, two's complement
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a report is offered
   * - ``rpt_data``
     - out
     - 40
     - ``clk``
     - report, fields under Reports
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the L1 controller takes the report
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - bits 0 to 7 ``clk``, bit 8 ``ring_clk``
     - scan chain inputs. Bits 0 to 7 go to tile 0's ``west_scan_in``, and
       bit 8 is not read until scan insertion
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - scan chain outputs. Bits 0 to 7 come from the last tile's
       ``east_scan_out`` (0 in the RTL), and bit 8 is 0 until scan
       insertion


Tile ports
==========

Every bus of ``prach_tile`` enters on the west edge into a register and
leaves on the east edge from a register, so it takes two cycles per tile. The
widths below are per port, and the west and east ports of a bus have the
same width. A name that begins with an underscore stands for ``west`` +
name (input) and ``east`` + name (output). ``clk`` and ``scan_en`` are on the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 27 9 9 7 48

   * - port
     - dir
     - bus
     - width
     - meaning
   * - ``_spec_valid``, ``_spec_first``
     - in, out
     - spectrum
     - 1, 1
     - as the top's ``spec_valid`` and ``spec_first``, after the occasion
       rules
   * - ``_spec_beam``, ``_spec_occasion``
     - in, out
     - spectrum
     - 3, 2
     - beam and tag of the sample
   * - ``_spec_i``, ``_spec_q``
     - in, out
     - spectrum
     - 16, 16
     - sample
   * - ``_root_valid``, ``_root_first``
     - in, out
     - root
     - 1, 1
     - root sample present, subcarrier 0 of the job (starts the job)
   * - ``_root_occasion``
     - in, out
     - root
     - 2
     - tag of the job's occasion, bit 0 selects the buffer to load
   * - ``_root_beams``
     - in, out
     - root
     - 8
     - active beams of the job, a tile with its bit clear adds zero
   * - ``_root_i``, ``_root_q``
     - in, out
     - root
     - 12, 12
     - root sample R(k)
   * - ``_sum_valid``, ``_sum_data``
     - in, out
     - sum
     - 1, 32
     - summed profile bin, east = registered west + this tile's bin
   * - ``_ring_valid``, ``_ring_first``, ``_ring_data``
     - in, out
     - ring
     - 1, 1, 8
     - ring byte, frame start on byte 0
   * - ``_rst_n``
     - in, out
     - control
     - 1
     - core reset, active low (the west input register is the tile's reset)
   * - ``_tile_id``
     - in, out
     - control
     - 3
     - tile ID in, own ID + 1 out
   * - ``west_scan_in``
     - in
     - scan
     - 8
     - scan chains 0 to 7
   * - ``east_scan_out``
     - out
     - scan
     - 8
     - scan chains 0 to 7, tied to 0 in the RTL until scan insertion
   * - ``clk``
     - in
     -
     - 1
     - core clock
   * - ``scan_en``
     - in
     -
     - 1
     - shift enable

Every tile port is on ``clk``.

The data of the spectrum, root and sum buses (every bit but ``_valid`` and
``_first``) is defined only in cycles in which the bus's ``_valid`` is high,
and ``_ring_data`` only with ``_ring_valid`` high. In other cycles it may
hold or change, and a receiver must not use it.

Each edge has 130 bus pins. Apart from the sum, the only logic between the
west and east registers is the ring node, which may change a frame addressed
to it, and the ID increment. Tile 0 gets ``west_tile_id`` = 0 and
``west_rst_n`` from the top's synchronized core reset.

The spectrum writer of a tile takes samples whose ``_spec_beam`` equals its
ID. Sample k of a block (counted from ``_spec_first``, k = 0 to 838) goes to
word k >> 2, lane k & 3 (lane 0 in bits [31:0], each lane {I[15:0], Q[15:0]})
of buffer ``_spec_occasion[0]``. A word is written when all its samples have
arrived. The last word holds samples 836 to 838 with lane 3 at 0.


Resets
======

Both resets are active low and asynchronous at the pins, and both clocks must
run while either is low.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 64 ``clk`` cycles
     - every core register, including the staging and committed
       configuration, open and waiting occasions, buffer ownership, jobs and
       descriptors, the search, the report queue, ``STATUS``, ``DROPS``, the
       tiles' ``STATUS`` and ``JOBS``, the ring nodes and frames on the tile
       chain, and through the cross reset both ring FIFOs and the ring
       receiver and transmitter
     - SRAM contents, which no job reads before they are rewritten, and the
       per-buffer configuration copies, which an occasion writes when it
       opens, before any use
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (16 ns)
     - both ring FIFOs, the ring receiver and transmitter
     - every core register, occasions, jobs, reports, and frames already on
       the tile chain

The lengths are derived in the detector specification (Clocks, modes and
resets).

No port accepts a transfer while the logic behind it is in reset:

- ``spec_*`` is ignored while ``rst_n`` is low. After ``rst_n`` rises,
  samples are accepted once the reset has returned from the last tile, from
  the rising ``clk`` edge 2 ``NUM_BEAMS`` + 4 after the rise (20 for 8
  tiles). Samples at earlier edges are ignored.
- ``rpt_valid`` falls as soon as ``rst_n`` falls, with no ``clk`` edge
  between, and stays low until the first report after reset. ``rpt_ready``
  is ignored meanwhile. No report is transferred at an edge after the fall,
  except at an edge within the L1 controller's setup time of the fall, which
  may see ``rpt_valid`` either way. ``rpt_data`` changes only on ``clk``
  edges, so a report taken there is the offered report, whole.
- ``ring_in_*`` is ignored while either reset is low. Bytes are accepted
  from the fifth rising ``ring_clk`` edge after the later of the two resets
  rises, and the first valid byte accepted starts a frame.
- ``ring_out_valid`` falls as soon as either reset falls and stays low
  while either is low. A frame on ``ring_out`` is cut there. A byte taken
  at an edge within the host's setup time of the fall is a byte of the
  frame, whole, since ``ring_out_data`` changes only on ``ring_clk`` edges.


Spectrum input
==============

A sample is transferred on every rising ``clk`` edge with ``spec_valid``
high. There is no ready, and cycles with ``spec_valid`` low may fall anywhere.
A block is one beam's 839 subcarriers of one occasion, k = 0 to 838 in
ascending order, starting with ``spec_first``. ``spec_beam`` and
``spec_occasion`` stay constant through a block.

The active beams of an occasion are ``BEAMS`` & ((1 << ``NUM_BEAMS``) - 1)
of the configuration committed when the occasion opens. Samples of other
beams do not reach the tiles.

Occasion rules
--------------

These rules apply to each sample with ``spec_first`` high, in order:

1. When an occasion is open and the sample's tag differs from it, or its
   beam is active in the open occasion and not above the last active beam
   seen, the sample is a boundary. The open occasion closes. If it is
   incomplete and owns its buffer, it is abandoned (``STATUS[1]``) and its
   buffer is released in the same cycle. A dropped occasion closes with
   neither.
2. When no occasion is open (including after a boundary in the same cycle)
   and the beam is active in the committed set, the sample opens an
   occasion with that tag. The occasion uses buffer ``spec_occasion[0]``.

   - If that buffer is still owned by an earlier occasion, the new occasion is
     dropped whole (``STATUS[0]``). None of its samples pass, it gets no job,
     and its configuration copy is not taken. It stays open, as dropped,
     until the next boundary, with the active beams of the committed set
     for rule 1.
   - Otherwise the occasion owns the buffer, its configuration copy is taken
     from the committed set, and the block starts.

3. When the sample has the open occasion's tag and a beam active in it and
   above the last active beam, the block of that beam starts.
4. Any other ``spec_first`` sample (an inactive beam) starts nothing, and its
   block is discarded. With another tag such a sample still closes the open
   occasion by rule 1, and with the open occasion's tag it is ignored.

A block passes 839 samples from its ``spec_first``. The following samples are
discarded: those after the 839th, those whose beam or tag differs from the
current block, those of a dropped occasion or of an inactive beam, and those
with no block (after reset or after a boundary until the next block).

An occasion is complete when every active beam has passed 839 samples.
Complete occasions wait for their jobs in completion order, at most one per
buffer. A buffer is released 900 cycles after the issue of its occasion's
last job, or one cycle after the occasion is found to have no further job,
whichever is later, and in the same cycle when its occasion is abandoned.
The scheduler takes up a complete occasion once the one before it has no
further job, and finds its end after passing its remaining roots, under 430
cycles each, or in the cycle after it takes the occasion up with
``PREAMBLES`` or ``ROOTS`` at 0.
An occasion that opens in the cycle after a release takes the buffer.

Front-end rules
---------------

- Within an occasion, the beams come in ascending order, each with its 839
  samples from ``spec_first``.
- Occasions start (first ``spec_first``) at least 153,600 cycles apart.
- Consecutive occasions alternate ``spec_occasion[0]``. An occasion on the
  same buffer as the one before it starts at least 307,200 cycles after it.

Within these rules no occasion is dropped. A repeated tag (one occasion per
period, say) is handled by the beam order, so an occasion whose beam 0 was cut
short is abandoned when the next beam 0 arrives, and never completed with the
next period's data.


Reports
=======

A report is transferred on a rising ``clk`` edge with ``rpt_valid`` and
``rpt_ready`` both high. Once ``rpt_valid`` is high it stays high with
``rpt_data`` unchanged until the transfer, except by a reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [39:38]
     - occasion tag
   * - [37:32]
     - preamble index (first + v)
   * - [31:22]
     - delay in bins, the offset of the strongest window's peak within that
       window
   * - [21:19]
     - kind of the strongest window (0 main, 1 +du, 2 -du, 3 +2du, 4 -2du)
   * - [18:0]
     - energy, usat(E_v >> 12, 19)

Reports of one job leave in ascending preamble index, and jobs in issue order
(occasions in completion order, roots in list order). A job gives at most 18
reports. Which preambles are reported follows the search's rule
(*quinebaug-prach detector specification*, Window generator and search). The
rule includes the leakage mask, which withholds a preamble whose peak lies
within the sidelobe leakage of one of the job's two strongest window peaks
(Leakage mask).

Reports wait in a queue of 16 entries, and ``rpt_ready`` may stay low for any
time. A report that finds 16 entries held at the start of its cycle is
dropped, even when one leaves in that cycle. ``DROPS`` then counts up
(saturating at 255) and ``STATUS[2]`` is set. The search does not wait for
the port.


Register ring
=============

Frames
------

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - [7]
     - write (1) or read (0)
   * - 0
     - [6]
     - served, set by the node that served the frame
   * - 0
     - [5:4]
     - 0, ignored by the nodes
   * - 0
     - [3:0]
     - node, 0 to 7 for tile k, 8 for the top
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - data[15:8]
   * - 3
     - [7:0]
     - data[7:0]

On ``ring_in``, a frame is a run of valid bytes on consecutive ``ring_clk``
cycles, and frames are separated by at least one idle cycle. Only complete
frames are taken. A longer run passes its first four bytes as a frame and
the rest is discarded, and a run shorter than four bytes is discarded. A
frame cut by a reset leaves a short run after the release, which is
discarded.

On ``ring_out``, each frame leaves whole, as four bytes on consecutive
``ring_clk`` cycles with at least one idle cycle before the next frame.
Frames leave in the order they were received. Only a reset can cut a frame on
``ring_out``, and a receiver must discard a run shorter than four bytes.

Service
-------

The frame passes the top's node (8) and then tiles 0 to ``NUM_BEAMS`` - 1. A
node serves a frame whose node field is its own and whose served bit is 0:

- A read replaces bytes 2 and 3 with the register's value. Both halves come
  from one sample of the register.
- A write sets the register from bytes 2 and 3 in one cycle, as byte 3
  passes, ignoring bits beyond its width. The frame returns with the data
  it carried.
- Both set the served bit. Other frames pass unchanged.

The top's node delays each byte by 3 ``clk`` cycles and a tile's node by 2.

Every frame taken on ``ring_in`` returns once on ``ring_out`` unless a reset
intervenes. It returns with served at 0 when no node served it (node
``NUM_BEAMS`` to 7 or 9 to 15, or served already set on entry).

The ring has no backpressure. Input is at most one frame per five
``ring_clk`` cycles. The core side sends each frame onto the chain as four
bytes on consecutive ``clk`` cycles and leaves at least one idle cycle
before the next, and the transmitter sends at the same rate as the input,
so the FIFOs of four words do not overflow at any legal input rate.

Top registers (node 8)
----------------------

Staging registers take effect only through ``COMMIT``. Reads return the
staging value with unused bits at 0. Every register, staging and committed,
resets to 0, so after reset no occasion opens until a mask is committed.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``SET``
     - read/write, staging
     - [0] set type (0 A, 1 B), [1] format group (0 formats 0 to 2, 1
       format 3), [7:4] zeroCorrelationZoneConfig
   * - 0x01
     - ``PREAMBLES``
     - read/write, staging
     - [6:0] preamble count, 1 to 64. Values above 64 act as 64, and 0
       gives no job.
   * - 0x02
     - ``BEAMS``
     - read/write, staging
     - [7:0] active beam mask, bit n for beam n
   * - 0x03
     - ``THRESHOLD``
     - read/write, staging
     - [15:0] threshold T, unsigned Q12.4
   * - 0x04
     - ``ROOTS``
     - read/write, staging
     - [6:0] root list length, 1 to 64. Values above 64 act as 64, and 0
       gives no job.
   * - 0x05
     - ``COMMIT``
     - write
     - any write copies every staging register to the committed set in one
       cycle, and reads 0
   * - 0x08
     - ``STATUS``
     - read, write 1 to clear
     - [0] occasion dropped, [1] occasion abandoned, [2] report dropped
       (sticky)
   * - 0x09
     - ``DROPS``
     - read, any write clears
     - [7:0] reports dropped, saturating
   * - 0x0A
     - ``INFO``
     - read
     - [3:0] ``NUM_BEAMS``
   * - 0x40 + i
     - ``ROOT[i]``
     - read/write, staging
     - [9:0] physical root u of list entry i (i = 0 to 63). Values of 0
       and of 839 or above are skipped.

An occasion takes the committed set when it opens and keeps a copy (one
per spectrum buffer) until its last job. Each job's descriptor is latched from
that copy at issue.

Tile registers (node = tile ID)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``STATUS``
     - read, write 1 to clear
     - [0] sum misalignment (readout and ``west_sum_valid`` disagreed),
       sticky
   * - 0x01
     - ``TILE_ID``
     - read
     - [2:0] tile ID
   * - 0x02
     - ``JOBS``
     - read
     - [7:0] jobs started, wraps. Every ``root_first`` counts, also that of
       a job whose ``root_beams`` bit is clear.

``STATUS`` and ``JOBS`` reset to 0.

At both levels, unknown addresses read 0 and ignore writes, and the frame is
still marked served.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ring write to a staging register while occasions and jobs run
     - no effect on any occasion or job until ``COMMIT``
   * - ``COMMIT`` in the same cycle as an occasion opens
     - the occasion takes the set committed before that write
   * - ``COMMIT`` after part of a root list is written
     - the committed set holds whatever staging holds, so the host writes
       the whole list before ``COMMIT``. A half-written list is never seen
       by an occasion otherwise
   * - ``COMMIT`` while an occasion runs
     - the running occasion keeps its copy, and the next occasion takes the
       new set
   * - the per-buffer configuration copies
     - not addressable on the ring and not reset, so only an occasion's
       opening writes them, before any use
   * - ring write while a job runs
     - none on the job, whose parameters were latched in its descriptor at
       issue from the occasion's copy
   * - two frames to one register
     - the last write in ring order wins, and a read returns the value left
       by every earlier frame in ring order
   * - read of ``STATUS``, ``DROPS`` or ``JOBS`` in the cycle of an event
     - returns the value before the event, and the event is kept
   * - clearing write to ``STATUS`` in the cycle a flag sets
     - the flag stays set
   * - clearing write to a tile's ``STATUS`` in the cycle of a misalignment
     - the bit stays set
   * - write to ``DROPS`` in the cycle a report is dropped
     - ``DROPS`` becomes 1
   * - spectrum of an occasion whose buffer is owned
     - the occasion is dropped whole (Occasion rules)
   * - boundary that abandons an occasion and opens one on the same buffer
     - the release comes first, so the new occasion takes the buffer
   * - tag repeated with beams not ascending
     - a boundary, so the open occasion closes and a new occasion opens
   * - an occasion completes while the other buffer's occasion has jobs
     - it waits, because occasions are served in completion order
   * - spectrum writer and a job's load on one buffer in one cycle
     - the write takes the buffer and the read is lost. The scheduler
       prevents it, because a buffer is owned until 900 cycles after its
       last issue and the last tile's last load read is before that
   * - report to a full queue
     - dropped, ``DROPS`` and ``STATUS[2]`` (Reports)
   * - ``root_first`` at a tile during its job
     - the tile restarts its job (the top does not issue jobs closer than
       2,400 cycles)
   * - frame to an absent node or with served already set
     - returns unchanged with served as it entered

Resets during transfers
=======================

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - reset during
     - lost
     - guaranteed after
   * - ``rst_n``, a spectrum block or occasion
     - the open occasion, waiting occasions and their jobs
     - no sample passes until the next ``spec_first`` of an active beam of
       the new committed set, which after reset is empty
   * - ``rst_n``, a job or search
     - the job, its search and its reports
     - no report of a job issued before the reset leaves
   * - ``rst_n``, a report offered
     - the queue, and the offered report unless the L1 controller takes it
       at an edge within its setup time of the fall
     - a report taken there is whole, and ``rpt_valid`` stays low until a
       new report
   * - ``rst_n``, a frame anywhere on the ring
     - the frame and every frame in the FIFOs or on the chain. A frame
       being sent on ``ring_out`` is cut
     - registers at reset values, and the first frame accepted after reset
       is served and returned whole
   * - ``ring_rst_n``, a frame being received or in the receive FIFO
     - that frame, whose tail after release is a short run and is discarded.
       A frame that the core side takes from the FIFO at the first rising
       ``clk`` edge after ``ring_rst_n`` falls, or at the second when the
       fall is within a setup time of the first, is not lost: it goes onto
       the tile chain whole, as in the next row
     - the first frame accepted after reset is served and returned whole
   * - ``ring_rst_n``, a frame on the tile chain
     - the return of the frame when it reaches the transmit FIFO while that
       is in reset. Whether it does is free.
     - the frame is served, and a write takes effect in full. The host reads
       back when no return came.
   * - ``ring_rst_n``, a frame in the transmit FIFO or on ``ring_out``
     - the frame, cut on ``ring_out`` if it had started
     - ``ring_out_valid`` low during reset, whole frames after
   * - either reset, at any cycle of a transfer between the clocks
     - only frames, as above
     - FIFO pointers of both sides reset together, so no stale word is read
       and no delivered word is replayed
