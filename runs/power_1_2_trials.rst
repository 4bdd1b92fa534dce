Tile power recovery trials (release 1.2)
========================================

The breakdown of release 1.1 (*Tile power at release 1.1*) put 6.141 mW of
the tile's 32.164 mW in logic. Its largest causes were the three twiddle
multipliers (1.80 mW), the clock tree (1.28 mW), registers clocked in every
cycle (the bus, sum and ring registers, 0.53 mW of clock pins) and the power
unit's squarers, which switched in every IFFT stage but only the last is
squared. We fixed each at its cause and measured the tile's layout with
``signoff run signoff/prach_tile.toml -D build=... --only power,slack`` on
eight threads. Neither layout had a whole sign-off run.

Runs
----

- t12a. Gates on the spectrum and root bus data (enable: west valid or the
  registered valid), the sum adder's registers and addend, and the ring
  node's byte registers, and the squarers' inputs held at zero while
  ``write_valid`` is low. Layout built by ``make tile-gds`` with
  ``TILE_BUILD=build/t12a``.
- t12b. As t12a, with the twiddle multipliers' unity path (sums whose
  twiddle is exactly one bypass the multipliers, 341 of 1,280 butterflies a
  job) and clock leaves built from BUFx4f and BUFx6f.

The final RTL drops the addend's fetch term from the sum gate, which the
review found redundant, and its layout was built but not measured.

Results
-------

==============================  ============  ======  ======
figure (TT, workload)           tile-15       t12a    t12b
==============================  ============  ======  ======
power_mw                        32.164        31.508  31.383
macro_power_mw                  26.022        26.027  26.019
logic power (difference)        6.141         5.482   5.364
clock_power_mw                  1.282         1.153   1.178
sequential_power_mw             2.187         1.895   1.839
combinational_power_mw          2.673         2.434   2.347
registers                       3,647         3,647   3,968
HB cells                        851           962     909
setup at SS, sign-off (ps)      +27.1         +34.9   +35.4
hold at FF, sign-off (ps)       +5.5          +4.2    +5.1
==============================  ============  ======  ======

By unit (the breakdown's attribution, t12b against tile-15): power unit 0.369
to 0.180 mW, port registers 0.245 to 0.102, readout and sum 0.202 to 0.111,
ring node 0.055 to 0.024, twiddle multipliers 1.804 to 1.617.

What limits it
--------------

The goal of 5.220 mW (15% below release 1.1) is missed by 0.144 mW at
12.7%. The unity path saved 0.19 mW in the multipliers, but its 321 new
registers and gates added leaves and upper tree buffers (clock 1.153 to
1.178 mW). The multipliers' partial products still switch whenever the
butterfly's sums change in the other 939 butterflies, and their repair
buffers take 0.20 mW. Setup repair on their quarter-width products is the
tile's tightest path (about 15 ps in the flow's estimate).

Hold at FF came out at +4.2 ps (t12a, on ``west_sum_data`` into the newly
gated ``u_readout.sum_data``, whose branch is clocked 23 ps after the mean
arrival) and +5.1 ps (t12b, on ``u_power.wd`` into ``u_profile[0]``). A hold
margin of 18 ps in place of 16 ps gave 138 more HB cells and cost 7 ps of
the flow's setup, and was not measured at sign-off.

Output port hold
----------------

The flow reads the tile's output-port hold 13 to 28 ps worse than sign-off
(mean 18.1 ps over 130 ports on release 1.1's routed tile). Both timers read
the same ``-reference_pin`` output delay, but sign-off times the reference
register's early arrival for hold, while the router's timer takes its late
arrival less CRPR, which at FF differs by 22.4 ps less 4.7 ps of CRPR on most
ports. Replaying the tree and routing stages with the sign-off reading
removed 56 to 88 HB cells on port paths, not the 840 that a first fan-out
count suggested: of the 1,063 hold-repair cells, 721 feed SRAM inputs, 159
scan inputs, 108 D pins and 74 output ports. Removing the difference also
lowered the ports' sign-off hold minimum from 19.8 to 7.9 ps, because the
global route estimate is optimistic at the ports by 9.4 ps on average. The
flow was not changed.

Fourth attempt: twiddle hold and bank write data
------------------------------------------------

The whole sign-off of the final three-attempt RTL (tile-16 below, layout
of commit ``dce8363``) measured 5.285 mW, still 1.2% short of the goal.
Two more causes were found in its activity, both of the kind the unity
path was meant to stop:

- The twiddle registers still loaded exactly one in every unity butterfly.
  In stage 4 every fourth butterfly is a unity one, so the multipliers'
  twiddle inputs changed twice around each of the 86 unity runs of a job
  while their products were not taken. The twiddle registers now have a
  gate of their own that stays closed while the next twiddle is one.
- ``bank_wd`` loaded the load sample into all four banks in every load
  cycle, though one bank is written a cycle. Its 136 registers and the 605
  buffers and hold cells behind them, up to the pins of both SRAM sets,
  took 0.35 mW in t12b. Each bank now has its own gate.

The first layout of this RTL (t12d) missed hold by 0.9 ps at sign-off on
``u_power.wd`` into ``u_profile[3]``, where global route had left 16 ps,
and setup fell to +25.6 ps on the twiddle registers into the products,
whose new gated branch came out about 45 ps after the products' branches.
The flow now repairs hold with 16 ps of clock uncertainty at the SRAM
clock pins in place of the SDC's 8 ps (t12f), and repairs setup to its
10 ps margin on routed wires too, not to zero (t12h). A gate per twiddle
output (t12g) was tried for the late branch and made setup worse, so it
was dropped. The layouts were built in fresh folders and measured with
``signoff run --only power,slack``. A layout built at four threads was
identical to one at eight.

==========================  =========  ======  ======  ======  ======
figure (TT, workload)       tile-16   t12d    t12f    t12g    t12h
==========================  =========  ======  ======  ======  ======
logic power (mW)            5.285      5.117   5.123   5.171   5.145
clock_power_mw              1.123      1.128   1.126   1.185   1.126
sequential_power_mw         1.836      1.775   1.775   1.769   1.776
combinational_power_mw      2.326      2.215   2.221   2.216   2.242
HB cells                    1,031      1,042   1,184   1,045   1,175
setup at SS (ps)            +35.1      +25.6   +27.0   +18.6   +32.1
hold at FF (ps)             +6.3       -0.9    +10.3   +7.1    +10.5
==========================  =========  ======  ======  ======  ======

From tile-16 to t12h the three multipliers went from 1.610 to 1.559 mW,
the bank control from 0.413 to 0.368 mW and the cells that drive the SRAM
pins of sets A and B from 0.217 to 0.138 mW. The layout of t12h is the one
that the committed flow builds, and its whole sign-off is tile-17.
