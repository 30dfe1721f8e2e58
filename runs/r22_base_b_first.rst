.. ============================================================================
.. r22_base_b_first.rst  First sign-off of base B, power missed
.. ============================================================================

===========================================
Run 22: Base B with Spare Flops on the Tree
===========================================

Run 22 failed its power goal. Its whole sign-off passed 28 checks, and the
goals failed on standard-cell power: 10.339 mW against at most 10.24 mW.
Run 23 took the fix of section 2.

Run 22 is the first layout of base B, release 1.2 with the 40 spare groups
of the TIF Design Plan, section 6.6, built at commit a57ad64 from a clean
checkout with ``make signoff`` and ``--record``. The spare flops had their
clock pins on the ungated clk_core net from placement on, so the tree took
them as sinks. The run was stopped during the project's own checks once
the sign-off command had failed.

1 Result
========

Sign-off gave these lines::

  FAIL  goals        6 of 7 items passed, 0 s
          fail stdcell_power_mw: 10.339 (at most 10.24)
  SIGNOFF FAIL tif (not signed off): 28 passed; failed: goals

The power groups against run 20 (release 1.2) are given in the table below,
in mW at the testbench workload.

==================  =======  =======  =======
Group               Run 20   Run 22   Change
==================  =======  =======  =======
clock               3.108    3.219    +0.111
sequential          5.070    5.131    +0.061
combinational       2.010    1.989    -0.021
leakage             1.279    1.274    -0.005
standard cells      10.188   10.339   +0.151
==================  =======  =======  =======

2 Cause and Fix
===============

The 40 spare flops clock every cycle on the ungated tree. Their clock pins
account for the sequential rise, about 1.5 uW a flop, and the tree grew
branches out to the groups, some with a leaf buffer for two spare flops
alone, which account for the clock rise. The extra sinks also raised the
clk_core skew at SS from 62.5 to 74.2 ps in the project's check.

A flop with a tied clock is an unclocked register, which sign-off refuses.
The fix keeps the spare flops clocked, but on gated leaves: their clock pins
leave the net while the tree is built and are then hung on the nearest leaf
behind a clock gate (commit bd52695). At the workload of run 22 the 156
gated branches run in 1.1% of the cycles at the median and 4.6% on average.
An ECO that uses a spare flop moves its clock to an ungated leaf.
