Power of the tile at release 1.1 (tile-15)
==========================================

This record breaks down the power of the tile's release run tile-15, the
whole sign-off of ``make signoff RELEASE=1`` on a clean clone of commit
``7da14a8``, as the starting point of a power-recovery release. Sign-off
computes the power at TT on the activity of the routed netlist in the bench
run ``test=reports,cases=workload``, which takes 68,603 cycles (64.6 us) for
two occasions of eight roots. Nothing was rebuilt for this record. The tables
of the first five sections are printed by the generator from the run's
sign-off folder of the tile (``build/signoff/prach_tile`` in the clone)::

    python3 scripts/power_breakdown.py build/signoff/prach_tile

It reads ``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``
and ``layout/final.v``. It stops with a message on a missing file or figure,
a short line, an instance that is missing from the netlist or from the power
table, an unknown pin or a netlist line that it can't read. We saw it fail on
truncated copies of the netlist and of the power table, on a cut line, a
removed figure, a missing activity file, an added instance, a renamed pin, a
garbled pin line and a netlist without ``endmodule``.

Power groups
------------

==========================================  ======
figure                                      mW
==========================================  ======
power_mw                                    32.164
internal_power_mw                           11.577
switching_power_mw                           2.743
leakage_power_mw                             1.844
clock_power_mw                               1.282
sequential_power_mw                          2.187
combinational_power_mw                       2.673
macro_power_mw                              26.022
logic power (power_mw - macro_power_mw)      6.141
macros at the workload, Liberty             10.022
macro allowance (macro_power_mw - Liberty)  16.000
sum of instances.tsv                        16.164
==========================================  ======

``power_mw`` is the sum of every instance's power (16.164 mW) plus a fixed
allowance of 16.000 mW that sign-off adds for the static IR check: 2.0 mW for
each of the two 256x128 macros and 1.0 mW for each of the twelve others, as
the specification's IR target states. The allowance depends on no activity.
``macro_power_mw`` holds both the allowance and the macros' Liberty power at
the workload (10.022 mW), so the logic power is 6.141 mW, which is exactly
the sum of the clock (1.282), sequential (2.187) and combinational
(2.673 mW) groups. Leakage is 1.844 mW, and 1.805 mW of it is the fakeram
models' fixed 0.129 mW a macro. Standard cells leak 0.040 mW.

Power by unit
-------------

Logic, repair buffers and hold cells are given to the units of the registers,
clock gates and macros that their fan-out reaches, split evenly among those
units, so the cell counts hold fractions. The clock tree row holds the clock
buffers and all 42 clock gates. The units' registers include their own clock
pin power.

========================================  =========  =====  ==============  ==========  ======  ======  =====
unit                                      registers  logic  repair buffers  hold cells  macro   total   cells
========================================  =========  =====  ==============  ==========  ======  ======  =====
spectrum buffers (u_spec_buf)                     -  0.001           0.001       0.001   0.427   0.429    540
spectrum writer (u_spec_writer)               0.031  0.009           0.003       0.000       -   0.043    357
load and conjugate multiply (u_load)          0.225  0.220           0.032       0.001       -   0.479   3106
butterfly (u_butterfly)                       0.379  0.202           0.078       0.001       -   0.660   2115
twiddle multiplier 1 (g_twiddle_mult[1])      0.177  0.329           0.102       0.000       -   0.609   3390
twiddle multiplier 2 (g_twiddle_mult[2])      0.174  0.337           0.073       0.000       -   0.583   3362
twiddle multiplier 3 (g_twiddle_mult[3])      0.178  0.344           0.089       0.000       -   0.612   3338
twiddle table (u_twiddle)                     0.142  0.087           0.007       0.001       -   0.237   1801
scale (u_scale)                               0.056  0.011           0.001       0.000       -   0.068    236
FFT bank control (u_fft_control)              0.263  0.088           0.065       0.000       -   0.416   1209
FFT set A (u_fft_a)                               -  0.035           0.061       0.053   4.414   4.563    506
FFT set B (u_fft_b)                               -  0.031           0.000       0.050   3.281   3.362    309
power unit (u_power)                          0.087  0.233           0.049       0.000       -   0.369   4207
profile banks (u_profile)                         -  0.003           0.002       0.005   1.900   1.911    341
readout and sum adder (u_readout)             0.194  0.008           0.000       0.000       -   0.202    687
ring node (u_ring_node)                       0.055  0.000           0.000       0.000       -   0.055    181
port registers                                0.225  0.008           0.009       0.004       -   0.245    422
clock tree                                        -      -               -           -       -   1.282    369
cells that drive only output ports                -  0.011           0.017       0.010       -   0.038    371
sum                                           2.187  1.957           0.587       0.128  10.022  16.164  26848
========================================  =========  =====  ==============  ==========  ======  ======  =====

The IFFT's five stages share one butterfly, one twiddle table and the three
twiddle multipliers, and stages alternate between sets A and B. The power of
one stage can therefore not be read from the instance table. The IFFT is the
butterfly, the three multipliers, the twiddle table, the scale, the bank
control and both sets, 11.11 mW together, of which the logic is 3.19 mW.

Cell kinds and threshold voltage
--------------------------------

=========================  =====  ========  =========  =======  ======  ======
kind                       cells  internal  switching  leakage  total   share
=========================  =====  ========  =========  =======  ======  ======
clock buffers                327     0.534      0.653    0.000   1.187   7.3 %
clock gates                   42     0.053      0.041    0.001   0.095   0.6 %
registers (scan flops)      3647     1.879      0.302    0.006   2.187  13.5 %
hold cells (HB)              851     0.016      0.060    0.000   0.076   0.5 %
hold buffers (hold*, BUF)    322     0.032      0.020    0.000   0.052   0.3 %
repair buffers              1913     0.074      0.508    0.006   0.587   3.6 %
other logic                19732     0.811      1.120    0.027   1.957  12.1 %
macros                        14     8.178      0.040    1.805  10.022  62.0 %
physical cells             50914     0.000      0.000    0.000   0.000   0.0 %
sum                        77762                                16.164
=========================  =====  ========  =========  =======  ======  ======

Physical cells are left out below, and the share counts standard cells only.

==========  =====  ==============  =======  =======  ======
threshold   cells  share of cells  dynamic  leakage  total
==========  =====  ==============  =======  =======  ======
RVT (_R)    17013          63.4 %    4.095    0.002   4.097
LVT (_L)     6977          26.0 %    1.131    0.008   1.138
SLVT (_SL)   2844          10.6 %    0.876    0.030   0.906
macros         14               -    8.218    1.805  10.022
==========  =====  ==============  =======  =======  ======

Clock gating
------------

A register is behind a gate when its clock net leads back through buffers
to a clock gate. The clock duty is the CLK pin's toggle rate over the clk
port's (2.1254e9 toggles/s, a duty of 1.0). The clock pin power is an estimate:
the generator fits each flop type's internal power to its clocked cycles and
its Q toggles by least squares, which gives 1.18 fJ per clocked cycle and
1.50 fJ per Q toggle for ``SDFHx1`` in RVT, and takes the first term.

========================================  =========  =============  =======  ==========  ===========================  ===============
unit                                      registers  behind a gate  share    clock duty  Q toggles per clocked cycle  clock pin power
========================================  =========  =============  =======  ==========  ===========================  ===============
spectrum writer (u_spec_writer)                 160            144   90.0 %       0.112                        0.043            0.022
load and conjugate multiply (u_load)            630            600   95.2 %       0.167                        0.361            0.133
butterfly (u_butterfly)                         558            558  100.0 %       0.231                        0.477            0.166
twiddle multiplier 1 (g_twiddle_mult[1])        246            246  100.0 %       0.308                        0.410            0.096
twiddle multiplier 2 (g_twiddle_mult[2])        246            246  100.0 %       0.308                        0.412            0.095
twiddle multiplier 3 (g_twiddle_mult[3])        246            246  100.0 %       0.308                        0.412            0.096
twiddle table (u_twiddle)                       219            219  100.0 %       0.308                        0.294            0.088
scale (u_scale)                                  68             68  100.0 %       0.308                        0.485            0.027
FFT bank control (u_fft_control)                310            277   89.4 %       0.450                        0.292            0.175
power unit (u_power)                            514            508   98.8 %       0.076                        0.229            0.049
readout and sum adder (u_readout)               250            116   46.4 %       0.564                        0.041            0.178
ring node (u_ring_node)                          42              0    0.0 %       1.000                        0.002            0.053
port registers                                  158              0    0.0 %       1.000                        0.070            0.201
all registers                                  3647           3228   88.5 %       0.298                        0.267            1.377
========================================  =========  =============  =======  ==========  ===========================  ===============

The 419 registers clocked at a duty of 0.95 or more form 80 groups (names
with the bit indices removed). These are the 25 with the most clock power,
counting the clock pins and an even share of the power of their leaf buffer:

==========================  =========  ==========  ===========================  =======================  =========  ==========  ===========
group                       registers  clock duty  Q toggles per clocked cycle  cycles without a change  clock pin  leaf share  clock power
==========================  =========  ==========  ===========================  =======================  =========  ==========  ===========
u_readout.sum_data                 32       1.000                        0.000                  100.0 %      0.040       0.018        0.058
u_readout.east_sum_data            32       1.000                        0.045                   95.5 %      0.041       0.016        0.057
u_readout.addend                   29       1.000                        0.049                   95.1 %      0.036       0.015        0.051
east_spec_q                        16       1.000                        0.098                   90.2 %      0.021       0.014        0.034
east_spec_i                        16       1.000                        0.098                   90.2 %      0.021       0.011        0.032
spec_q                             16       1.000                        0.098                   90.2 %      0.020       0.010        0.030
spec_i                             16       1.000                        0.098                   90.2 %      0.020       0.010        0.030
u_spec_writer.count                10       1.000                        0.005                   99.5 %      0.013       0.013        0.026
east_root_i                        12       1.000                        0.098                   90.2 %      0.015       0.010        0.025
root_q                             12       1.000                        0.098                   90.2 %      0.015       0.009        0.024
u_load.count                       10       1.000                        0.039                   96.1 %      0.013       0.011        0.023
east_root_q                        12       1.000                        0.098                   90.2 %      0.015       0.008        0.023
u_readout.job_cycle                12       1.000                        0.087                   91.3 %      0.015       0.008        0.023
root_i                             12       1.000                        0.098                   90.2 %      0.015       0.007        0.022
u_readout.bin                      10       1.000                        0.048                   95.2 %      0.013       0.006        0.018
u_load.load_index                  10       1.000                        0.039                   96.1 %      0.013       0.006        0.018
u_ring_node.jobs                    8       1.000                        0.000                  100.0 %      0.010       0.007        0.017
u_ring_node.east_ring_data          8       1.000                        0.003                   99.7 %      0.010       0.005        0.015
root_beams                          8       1.000                        0.000                  100.0 %      0.010       0.005        0.015
east_root_beams                     8       1.000                        0.000                  100.0 %      0.010       0.005        0.015
u_ring_node.address                 8       1.000                        0.000                  100.0 %      0.010       0.005        0.015
u_fft_control.butterfly             8       1.000                        0.074                   92.6 %      0.010       0.005        0.015
u_ring_node.ring_data               8       1.000                        0.004                   99.6 %      0.010       0.005        0.015
u_fft_control.tag_valid             7       1.000                        0.002                   99.8 %      0.009       0.006        0.015
u_readout.bank                      6       1.000                        0.001                   99.9 %      0.008       0.004        0.012
==========================  =========  ==========  ===========================  =======================  =========  ==========  ===========

All 419 take 0.828 mW this way. Tile 0's west sum bus carries only zeros in
the bench, so ``u_readout.sum_data`` never changes there.

Clock tree
----------

A leaf buffer drives clock pins of registers, gates or macros, and an upper
one drives only buffers. The gates' CLK pins see the clock at duty 1.0.

=============  =====  =====  ============================================================  =========  =====
clock          level  cells  kinds                                                         mean duty  power
=============  =====  =====  ============================================================  =========  =====
clk, duty 1.0  upper     23  BUFx6f_R 8, BUFx12f_R 6, BUFx12_R 2, BUFx5_R 2, 5 others          1.000  0.190
clk, duty 1.0  leaf      78  BUFx6f_R 31, BUFx12f_R 18, BUFx4f_R 12, BUFx3_R 6, 11 others      1.000  0.569
behind a gate  upper     39  BUFx12_R 8, BUFx6f_R 6, BUFx2_R 5, BUFx12f_R 5, 15 others         0.177  0.076
behind a gate  leaf     187  BUFx10_R 64, BUFx3_R 38, BUFx8_R 38, BUFx6f_R 31, 16 others       0.186  0.352
clk, duty 1.0  gates     42  ICGx1_R 28, ICGx8DC_SL 14                                         1.000  0.095
=============  =====  =====  ============================================================  =========  =====

The buffers at duty 1.0 take 0.759 mW, the gates 0.095 mW and the buffers
behind gates 0.429 mW, which adds up to the report's ``clock_power_mw``. With
the clock pins of the 419 registers clocked at duty 0.95 or more (0.529 mW),
1.382 mW of clock runs in every cycle, 22.5 % of the logic power.

Gate windows in the root schedule
---------------------------------

We ran the same workload in the simulator on the RTL of ``7da14a8``, with
the enables of tile 0's 42 clock gates dumped, and read the open cycles of
one job from the VCD (``tools/gate_windows.sh``, with
``scripts/gate_windows.py``)::

    tools/gate_windows.sh WORK build/signoff/prach_tile

Cycles count from ``root_first`` at tile 0's west port. A gate is open in a
cycle when its enable is high before the clock edge that ends it. The first
job of each train of jobs has no predecessor and the last no successor, so
one job's cycles are those of the first job before cycle 2,400 and those of
the last after it. The script fails unless every middle job's period holds
the same count. Rows of identical gates are merged below. The spectrum
column counts the open cycles while an occasion's spectrum is written,
before its first job. Each occasion takes one spectrum buffer (``[b]``).

===========================================  ==================================  ======  =======  ========  ======
gates                                        open cycles of one job              cycles  share    spectrum  duty
===========================================  ==================================  ======  =======  ========  ======
``u_spec_writer.g_lane[0..3]``               none                                0       0.0 %    210       0.008
``u_spec_writer.u_addr_gate``                1 to 837, one in four               210     8.8 %    210       0.057
``u_spec_buf[b]`` macro gate                 2 to 838, one in four               210     8.8 %    210       0.029
``u_load.g_spec[b]``                         3 to 839, one in four               210     8.8 %    0         0.026
``u_load.u_data_gate``, ``u_conj_mult``      1 to 845                            845     35.2 %   0         0.199
``u_fft_control.u_a_gate``                   7 to 1101, 1116 to 1627,            2,119   88.3 %   0         0.496
                                             1642 to 2153
``u_fft_control.u_data_gate``                7 to 845, then the writes of        1,863   77.6 %   0         0.436
                                             stages 1 to 4, 853 to 1897
``u_fft_a[0..3]`` macro gates                8 to 2154 (load one in four,        1,443   60.1 %   0         0.338
                                             then stages 1 to 5)
``u_fft_control.u_tag_gate``,                846 to 2160                         1,315   54.8 %   0         0.308
``u_butterfly.u_data_gate``, ``u_twiddle``,
``g_twiddle_mult[1..3]``, ``u_scale``
``u_butterfly.u_a_gate``                     848 to 1103, 1374 to 1629,          768     32.0 %   0         0.181
                                             1900 to 2155
``u_fft_control.u_b_gate``,                  853 to 1364, 1379 to 1890           1,024   42.7 %   0         0.240
``u_fft_b[0..3]`` macro gates
``u_butterfly.u_b_gate``                     1111 to 1366, 1637 to 1892          512     21.3 %   0         0.121
``u_power.u_square_gate``, ``u_data_gate``   1905 to 2160, 1906 to 2161          256     10.7 %   0         0.061
``u_power.u_addr_gate``                      1906 to 2161, 2237 to 3260          1,280   53.3 %   0         0.300
``u_profile[k]`` macro gates                 1907 to 2162, 2238 + 256k to        512     21.3 %   0         0.121
                                             2493 + 256k
``u_readout.g_profile[k]``                   2239 + 256k to 2494 + 256k          256     10.7 %   0         0.061
===========================================  ==================================  ======  =======  ========  ======

The duty is the gate's GCLK toggle rate over the clk port's in
``activity.tcl``. The same ratio counted from our VCD agrees with it to the
third decimal for every gate, so the simulator's run and sign-off's run of the
routed netlist match. The workload's 16 jobs fill 38,400 of its 68,603
cycles (56.0 %). The rest is the reset, the configuration, the two spectra
(6,712 cycles each) and the idle time between the occasions, so a gate's
duty is about 0.56 times its share of the 2,400 cycles, plus its spectrum
cycles. At the full load of the specification (Job schedule, Occasions),
four occasions of 64 roots fill 57.8 % of the PRACH period with jobs, so
the duties there would be about 3 % above the workload's.

Where the units idle, per job of 2,400 cycles:

- The IFFT datapath gates (butterfly data, twiddle table, the three
  multipliers, scale and tag pipeline) open at the first issue (846) and close
  after stage 5's last result (2160), so they idle 1,085 cycles. They stay
  open through the four 7-cycle drains and through stage 5, in which the
  multipliers multiply by exactly one.
- The load idles after cycle 845, 65 % of the job. The spectrum buffer and
  its read registers open one cycle in four during the load, and the spectrum
  writer only while an occasion's spectrum arrives.
- Set A's gates open in 60 % and set B's in 43 % of the cycles. The bank
  control's A gate is open 88 % of the job.
- The power unit squares during stage 5 (1905 to 2160) only. The profile
  banks open for stage 5's writes and for their quarter of the readout
  (2238 to 3261), which reaches into the next job's load, and so do the
  readout's gates.

What the breakdown shows
------------------------

In order of size:

- The IR allowance, 16.0 mW, half of ``power_mw``. It is a fixed figure of
  the specification and holds no activity of this design.
- The macros at the workload, 10.02 mW. Sets A and B take 7.70 mW of it, in
  proportion to their clocked cycles, and every macro leaks 0.129 mW
  (1.80 mW).
- The IFFT logic, 3.19 mW of the 6.14 mW of logic: the three multipliers
  (1.80 mW), the butterfly (0.66), the bank control (0.42), the twiddle table
  (0.24) and the scale (0.07), all clocked through the 1,315 cycles from 846
  to 2160.
- The clock, 1.28 mW of tree and gates plus an estimated 1.38 mW of register
  clock pins. 1.38 mW of it runs in every cycle: 101 buffers on the ungated
  tree, the gates' own clock pins and 419 ungated registers, chiefly the port
  registers of the spectrum and root buses, the sum adder's registers and the
  counters of the load, readout and bank control.
- Then the load and conjugate multiply (0.48 mW), the power unit (0.37 mW),
  the port registers (0.25 mW) and the readout (0.20 mW).

88.5 % of the registers (3,228 of 3,647) are behind a clock gate.

What was not checked
--------------------

- Glitch power is left out, because the activity comes from a simulation
  without cell delays, and the macros' power is the fakeram models' Liberty
  figure, so both it and the IR allowance are estimates.
- The clock pin power of the registers is a fit, not a Liberty reading.
- The even split of shared logic gives the scan enable tree and other wide
  fan-out to every unit alike, whatever each unit's share of the loads.
- Tile 0 alone was measured. Its west sum bus is zero in the bench, so the
  sum adder toggles less than in tiles 1 to 7, and the other tiles see the
  same windows 2k cycles later by the specification (Tile cycles), which we
  did not simulate.
- The windows assume that every job of a train follows one schedule, which
  the middle jobs confirm. Jobs of a tile whose bit is clear in
  ``root_beams`` were not in the workload.
