The top and its ECO on the release 1.2 tile
===========================================

Release 1.2 changes only the tile, but its timing views change, so the top
of release 1.0 was rebuilt on them by ``make top-gds`` and release 1.1's
ECO was carried onto it by ``make eco-gds``. The flows were the committed
ones at each step. Figures below are the router's own (extracted at its
detailed route) unless a sign-off run is named.

The rebuilt top
---------------

With the tile's new views the top's tree came out differently. It now reaches the tiles' clock pins at 403 to
427 ps at SS (release 1.1: 508 to 542 ps) and the top's registers at 663 to
741 ps (785 to 861 ps). The top has 30,206 cells and 2,546 hold cells,
against 29,062 and 1,522 in release 1.1, with +27.4 ps setup and +8.3 ps
hold in the flow. The hold cells, by the pins that they pad:

=================================  ===========  ===========
hold cells ahead of                release 1.1  release 1.2
=================================  ===========  ===========
``u_config.g_copy.root`` D          379          1,188
``u_config.commit_root`` D          110          371
``u_detector`` SI                   195          194
``u_detector`` D                    12           151
``u_config.g_stage_root`` SI        132          117
``u_scheduler`` D                   187          117
other                               507          408
all                                 1,522        2,546
=================================  ===========  ===========

The committed root list
-----------------------

``u_config`` keeps the root list three times: 64 staging entries with a
gate each, the committed set behind ``u_commit_gate``, and two buffer
copies behind ``g_copy[b].u_gate``. The copies load the committed set with
no logic between them, so each of their 1,280 D pins has a clock-to-output
of data time against 24 ps of hold (8 ps uncertainty and the flow's 16 ps
margin), and needs padding wherever its branch is not clocked earlier than
the committed set's. The tree balances the three gated branches within a
few ps either way (fast corner, at the tree: staging 367.4, committed
372.5, copies 371.8 and 372.8 ps median), so nearly every copy bit is
padded. These cells switch only when a root list is committed: all 1,561
hold cells of release 1.1's top took 0.007 mW together.

We tried to fix the skew in the top's tree, timing each variant at the tree
stage. The count is the hold repair of that stage, the skew is that of the
top's registers at SS from the stage's clock report:

==============================================  ==========  ==========
variant after the tree                          hold cells  skew SS ps
==============================================  ==========  ==========
as built                                        2,203       78.0
copies' gates one tap buffer higher             1,338       100.2
copies' gates two tap buffers higher            1,079       102.2
copies' gates and branch roots in SLVT          1,115       118.2
one BUFx12f ahead of the commit gate            1,577       78.0
as above, and one ahead of the staging gates    1,503       84.4
as above, two ahead of the staging gates        1,148       98.6
==============================================  ==========  ==========

At SS these registers are the top's earliest, so moving the copies earlier
widens the skew, and delaying the staging gates moves them to the latest.
One buffer ahead of the commit gate left the skew as it was, and the routed
top then had 1,888 hold cells (658 fewer). But the ECO on it failed: at
the ECO's placement density of 0.85 it missed setup by 254 ps in the flow,
and at 0.70 (below) its fix stage could not legalize the repaired change
(3,155 sites short). So the top's tree was left unchanged,
and the hold cells stay. A fix belongs in the next change of the top, which
may give the copies a tree of their own or one logic level.

The ECO
-------

On the rebuilt top the ECO of release 1.1 missed setup: -67.4 ps in the
flow, and -52.6 ps at sign-off on 9 endpoints, from
``noise_allowance[9]`` to ``u_second_limit.leak_low_sum[13]`` (eco1-10, a
whole run stopped after its power and IR checks, which passed; only slack
had failed). Its paths ran through the new adders' full adders with
9 to 11 fF of wire each, and chains of slew buffers between them. The ECO's
cells fill the column's free rows, mostly the 4 um west strip. The global
placer spread them at a target density of 0.85, and the legalizer then
moved 325 cells over 12 rows, up to 36 um. At 0.70 it moved 154:

=====================  ==========  ==========
ECO placement density  0.85        0.70
=====================  ==========  ==========
cells moved > 12 rows  325         154
setup, flow (ps)       -67.4       -17.3
setup, sign-off (ps)   -52.6       +8.0
hold, sign-off (ps)    -           +6.4
cells added            5,512       4,789
=====================  ==========  ==========

A density of 0.95 gave -32.1 ps in the flow. A timing-driven spread stopped
the placer with an internal error, and letting the fix stage trade more area
for slack gave -73.3 ps. The flow now places the ECO at 0.70. Sign-off's
setup of +8.0 ps (``signoff run --only slack``) lies on
``u_first_limit.leak_low_sum[16]`` into ``leak_limit_over``, and its hold of
+6.4 ps on ``commit_root`` into the copies, both below release 1.1's +16.4
and +6.5 ps.
