.. ============================================================================
.. r39_goal_closure.rst  Power and area goals of releases 1.6 and 1.7
.. ============================================================================

============================================
Run 39: Power and Area Goals of 1.6 and 1.7
============================================

Run 39 closes the power and area goals that both products missed on the
layouts of run 36 (commit 2dd8898, netlists of commit 7804363). Each trial
started from the floorplan of run 36 and ran the flow to the final layout
at FLOW_CORES=5; the run-36 flow rebuilt at 5 threads gave the same DEF as
at 8. Sign-off's power and placement checks ran alone on the trials named
(S), the grade's also its slack check; the other figures are the flow's.

1 Cause
=======

Against the layouts of run 35, release 1.6 of run 36 took 0.317 mW more
combinational power and 150 um2 more area, at equal clock and register
power. Counted by the names of the cells that sign-off's power check
lists, the growth lies in the repair buffers (+0.154 mW) and the hold
buffers (+0.088 mW), which had grown from 1,745 to 3,223. Of the 3,223,
``make hold-classes`` counts 1,074 on port paths, 562 on scan paths, 555
at SRAM inputs, 474 on functional paths and 372 on shift capture paths
between the two trees. The clk_core tree took 46.4 mm of wire against
37.6 mm, and its gated register groups were spread wherever their data
drew them. Hold and setup repair follow that spread: the later a gated
group's leaf, the more its port and scan paths need hold buffers.

2 Trials of the 1.125 GHz Product
=================================

The layout tool prices power from placement on with set_opt_config
-area_per_power (tools/placement.tcl); from a price of 1 its placer lines
the registers of one clock gate up behind it. -spend_slack 1 has placement
and setup repair give slack beyond the margin for area and power. The
price of speed in area was 20 in both products (tools/repair.tcl).

====  ===============================  =======  =====  ======  ===========  ==========  =========
Run   Settings                         Tree     Hold   Flow    Area (S)     Power (S)   Clock (S)
                                       wire     bufs   slack
====  ===============================  =======  =====  ======  ===========  ==========  =========
36a   as run 36                        46.4 mm  3,223  +41.2   8,317.9 um2  10.312 mW   2.979 mW
39a   -area_per_power 1                42.5 mm  2,897  +39.9   8,276.7 um2  10.040 mW   2.848 mW
39b   -spend_slack 1                   45.4 mm  3,129  +32.6   8,241.4 um2  10.299 mW   3.058 mW
39c   both                             42.8 mm  2,534  +34.7   8,199.6 um2  10.072 mW   2.882 mW
39d   both, default area price         42.8 mm  2,492  +29.9   8,155.3 um2  9.988 mW    2.882 mW
39e   both, area price 5               42.8 mm  2,633  +21.4   +19 on 39d   .           .
39f   as 39d, hold repaired after      42.8 mm  2,573  +34.4   +7 on 39d    .           .
      global routing alone
====  ===============================  =======  =====  ======  ===========  ==========  =========

Tree wire is the clk_core tree's at the tree stage, hold buffers are those
that the tree and global-route stages added, and flow slack is the worst
setup slack of the flow's final report in ps. The goals are 10.24 mW and
8,199.9 um2. Lining the registers up (39a) cut the tree's wire by 8% and
the hold buffers by a tenth; giving slack for area (39b) cut area alone;
both (39c) just met the area goal, and the default price of speed (39d)
took 45 um2 more off the repair, leaving +29.9 ps in the flow. 39f asked
whether the hold buffers that the tree stage adds on estimated wires are
wasted once global routing has the wires: hold repair after global routing
alone added about as many (2,573), so they are not. 39d is the setting of
release 1.6 (flow/grade_1125.mk).

3 Trials of the 1.25 GHz Grade
==============================

====  ===============================  =======  =====  ======  ===========  ==========  =========
Run   Settings                         Tree     Hold   Flow    Area (S)     Power (S)   Clock (S)
                                       wire     bufs   slack
====  ===============================  =======  =====  ======  ===========  ==========  =========
36b   as run 36                        44.3 mm  3,094  +4.2    8,363.9 um2  11.482 mW   3.403 mW
39g   -area_per_power 1                42.4 mm  3,159  +20.8   8,520.3 um2  11.384 mW   3.184 mW
39h   and -spend_slack 1               43.1 mm  3,189  -2.4    +150 on 36b  .           .
39i   39g, default area price          42.4 mm  3,009  +17.8   +140 on 36b  .           .
39j   39g, area price 5                42.4 mm  3,131  -2.2    +75 on 36b   .           .
39k   -area_per_power 0.5, given       45.2 mm  2,446  +3.8    +50 on 36b   .           .
39l   39g, setup repair to 5 ps        42.4 mm  3,067  +6.6    8,366.7 um2  11.148 mW   3.177 mW
      after the tree
====  ===============================  =======  =====  ======  ===========  ==========  =========

The goals are 11.40 mW, 3.38 mW of clock power and 8,390 um2. At 800 ps the
lined-up registers cost timing: after the tree the worst slack was -210.9
ps against -189.5 on run 36's placement, and repair to 15 ps took the
area over its goal (39g), while giving slack away (39h, 39j) missed the
clock. Sign-off read 7.4 ps more setup slack than the flow's final report
on run 36's layout (+11.6 against +4.2 ps, sign-off's slack check alone),
and 7.7 ps more on release 1.6's (run 37, +48.9 against +41.2 ps), so
repair after the tree aims at 5 ps in the grade (39l): 8,366.7 um2, 11.148
mW and 3.177 mW, with +10.9 ps of setup and +8.9 ps of hold at sign-off.
A price of 0.5, given, does not line the registers up (39k). 39l is the
setting of release 1.7 (flow/grade_1250.mk).

4 The Products
==============

At commit 32967e2 the flow builds both products at FLOW_CORES=8 to the
DEFs of 39d and 39l, byte for byte, in build/ and in a clean checkout.

5 Sign-off with the Records (Run 40)
====================================

Run 40 is the whole sign-off of each product with ``--record``, in the
clean checkout of commit 32967e2 (``signoff run signoff/tif.toml
--record -j 6`` and the same with ``signoff/tif_1250.toml``). A release
run cannot write the record, so these runs wrote the rows named tif and
tif-1250 in runs/signoff.csv, which the release runs compare with::

  release 1.6 (47 minutes)
  PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
        structure, crossings, placement, macros, grid, routing, power, ir,
        drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
        constrained, exceptions, rebuilt, goals
  SIGNOFF PASS tif: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

  release 1.7 (49 minutes)
  SIGNOFF PASS tif-1250: 29 passed; not applicable: frozen, antenna,
  levels, faults, record

=============================  ==================  ==================  ==================
Figure (S)                     1.6                 1.7                 Limit or goal
=============================  ==================  ==================  ==================
setup, func, SS / TT / FF      +44.4 / +180.6 /    +10.9 / +130.5 /    0 ps
                               +238.6 ps           +185.7 ps
hold, func, SS / TT / FF       +39.9 / +26.7 /     +53.5 / +37.8 /     0 ps
                               +15.3 ps            +15.4 ps
hold, shift, SS / TT / FF      +8.4 / +8.0 /       +31.9 / +18.8 /     0 ps
                               +6.2 ps             +8.9 ps
standard-cell power, TT        9.988 mW            11.148 mW           10.24 / 11.40 mW
clock power, TT                2.882 mW            3.177 mW            1.7: 3.38 mW
standard-cell area             8,155.3 um2         8,366.7 um2         8,199.9 / 8,390
static IR drop                 0.77%               0.85%               3%
synthesized cells              43,125              44,074              .
=============================  ==================  ==================  ==================

The project's target checks (``make targets``) passed on equal layouts in
build/: hold buffers 2.53% (2,492) and 2.98% (3,033), clk_core skew and
insertion at SS 53.1 / 311.9 ps and 54.8 / 316.0 ps, SLVT 8.36% and
13.89%, SRAM input hold at FF +14.1 and +15.3 ps, 32 chains of at most 338
flops in both.

6 Release Runs (Run 41)
=======================

Run 41 is the release run of each product from a clean checkout of commit
3fb9f12, whose runs/signoff.csv holds the rows of run 40. The checkout
built both layouts again, to the same DEFs byte for byte, and ran ``make
signoff RELEASE=1``, then ``make GRADE=1250 signoff RELEASE=1``::

  release 1.6 (74 minutes with the project's checks)
  PASS  record      19 of 19
  SIGNOFF PASS tif: 30 passed; not applicable: frozen, antenna, levels,
  faults
  targets passed; SCAN SHIFT PASS: 32 chains; XCHECK PASS (RTL and
  netlist); idle read data runs, mutant proofs, spare reach, outline and
  pin compare and its bad case, reset paths and its bad case passed

  release 1.7
  PASS  record      19 of 19
  SIGNOFF PASS tif-1250: 30 passed; not applicable: frozen, antenna,
  levels, faults
  the same project checks passed (make's exit status 0)

The figures equal those of run 40, since the layouts are the same.
