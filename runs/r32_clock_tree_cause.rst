.. ============================================================================
.. r32_clock_tree_cause.rst  Cause of the grade's larger clock trees
.. ============================================================================

============================================
Run 32: Cause of the Grade's Larger Trees
============================================

Run 32 gathers the trials behind release 1.5's clock tree, on the flow of
commit a654db1 with the settings named in each row. The trees were first
built alone on saved placements, each trial running the flow's tree stage
without timing repair, and then a few candidates were taken through the
whole flow from release 1.4's placement and timed by sign-off's placement,
slack and power checks (``signoff run --only placement,slack,power``).

1 The Cause
===========

The tree stage of release 1.4 built 1,209 clk_core buffers on its own
placement, as in run 29c. The same stage with release 1.3's settings built
922 on base B's placement, as base B did::

  release 1.3 settings, base B placement:
  [INFO CTS-0018]     Created 922 clock buffers.
  Latency 23.0 - 324.0 ps, skew 301.0 ps, largest slew at a register 44.8 ps
  release 1.4 settings, base B placement:
  [INFO CTS-0018]     Created 1125 clock buffers.
  Latency 23.0 - 330.5 ps, skew 307.5 ps, largest slew at a register 37.5 ps

Of the grade's settings only the reset step (TIF_RESET_SYNC_AT_PIN) moved
the tree: without it the grade's settings built 922 buffers, and with it
the 1.125 GHz settings built 1,125. The step removes buffers, which leaves
a wire estimate in the session, and a plain wire estimate before the tree
built 1,146. The tree builder sizes its leaves by the estimate that it
finds, so that base B's leaves, built without one, reached 44.8 ps against
an aim of 37.5 ps. Without an estimate the count was also erratic (922 at
888.9 ps and 1,264 at 800 ps on base B's placement). The grade's placement
added 84 to 123 buffers more at the same settings, since its gated
registers spread over 128 um against 102 um. A placement drawn with
another seed spread them over 104 um.

2 Candidates
============

The leaf slew aim was then set with -max_slew, and the session estimates
the wires before the tree. Three candidates were routed from release 1.4's
placement. Their figures are given in the table below.

==========================  =======  ========  ========  ========  ======  =======  =========
Candidate                   Clock    Std-cell  Area      Setup SS  Hold    Skew SS  Insertion
                            buffers  (mW)      (um2)     (ps)      (ps)    (ps)     SS (ps)
==========================  =======  ========  ========  ========  ======  =======  =========
release 1.4                 1,209    11.681    8,390.0   +23.1     +6.9    65.5     331.0
aim 50 ps, margin 20 ps     986      11.386    8,347.5   +28.8     +8.3     73.9     316.1
aim 55 ps, margin 20 ps     941      11.352    8,343.2   +29.4     +14.3    84.8     315.1
aim 55 ps, margin 15 ps     941      11.295    8,304.1   +21.2     +11.6    .        .
32d: aim 50, margin 15,     935      11.490    8,445.8   +12.8     +11.4    63.8     310.4
scan_en false in func
32e: aim 50, margin 15,     986      11.247    8,264.7   +14.2     +11.0    82.0     325.0
scan_en timed in shift
32f: 32e with SRAM taps     986      11.304    8,337.3   +22.2     +14.2    45.9     310.8
within 60 ps
==========================  =======  ========  ========  ========  ======  =======  =========

The first three candidates (32a to 32c) were routed from release 1.4's
placement; 32d to 32f were built from synthesis. Clock power was 3.287 and
3.208 mW on 32a and 32b. The aim of 55 ps failed the skew target at SS
(84.8 ps against 80 ps), so the aim is 50 ps, with the repair margin of
15 ps after the tree. The skew and insertion of 32c were not measured.

32d made scan_en a false path in the flow's functional constraints, which
floorplan and placement repair read, and drew a new placement and repair:
0.24 mW and 181 um2 more than 32e, over both goals. 32e keeps the
functional delay and times scan_en in the shift analysis, and has 1.4's
placement. Its tree equalled 32a's cell for cell, but its skew at SS was
82.0 ps::

  latency  clk_core   registers 9765  265.16  u_tracker.rack_q_tag[7]$_DFF_P_/CLK
                                      324.99  u_inflight.replay_own_way[0]$_DFF_P_/CLK
  latency  clk_core   macros    9     242.95  u_way0.u_vec_ram.u_macro/clk
                                      289.60  u_way3.u_tag_ram.u_macro/clk

Routing had put the latest registers, behind u_inflight's replay gate,
whose leaf stands 52 um from the gate, 9 ps later than the tree stage had
them, and the SRAM clocks of ways 0 and 2, way 3's vector macro and the
summary stood 18 to 24 ps ahead of the earliest register. 32f taps the
SRAM clocks within 60 ps of the latest register, not 70 ps. They come off
the leaf level, 7 to 19 ps after the earliest register at the tree stage,
and the layout has 195 hold buffers more than 32e, with 538 in the SRAM
input class against 384 in release 1.4. 32f is release 1.5.

3 Placement Draw
================

A placement of the grade with ``-random_seed 2`` was built and the tree
built alone on it. Release 1.4's settings built 1,072 buffers on it against
1,209 on the first draw, 11% apart, and an aim of 55 ps built 904 against
941, 4% apart. The aim of 50 ps was not built on the second draw.

4 Power Recovery
================

The layout tool's power recovery (repair_timing -recover_power 100) was
tried on release 1.4's and on the second candidate's routed database with
sign-off's parasitics. On 1.4's it took SLVT from 21.6% to 8.2% and
standard-cell power from 11.654 to 11.337 mW at a setup margin of 11 ps,
and changed nothing at 10, 12, 15 and 20 ps. On the candidate it changed
nothing at 2, 5, 8, 10 and 11 ps. After global routing it saw -4.6 ps and
changed nothing. It was left out of the flow.
