.. ============================================================================
.. r26_release_1_3.rst  Release 1.3 signed off from a clean checkout
.. ============================================================================

===============================
Run 26: Release 1.3 Signed Off
===============================

Run 26 is the release run of 1.3. ``make signoff RELEASE=1`` ran from a
clean checkout of commit 376dc47, with an empty build folder, on six cores.
It built base B from the committed RTL and flow, checked its hashes, made
the metal revision on it, built the revision's views and signed it off with
signoff/tif_eco.toml under the release bars::

  ok    def equals the recorded base
  ok    gds equals the recorded base
  [INFO FLW-0040] metal ECO uses 34 spares and routes 72 nets again
  [INFO FLW-0041] metal ECO routing left 0 violations
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tif: 31 passed; not applicable: antenna, levels, faults

The revision's DEF has the same hash as run 25's (09629e78...), so every
figure of run 25 holds for it. The project's own checks
then passed on the same database, and ``make signoff`` ended with status 0
after 84 minutes.

1 Sign-Off Figures
==================

The figures of the revision against base B (run 23) are given in the table
below.

==============================  ==============  ==============
Figure                          Base B          Release 1.3
==============================  ==============  ==============
setup, SS / TT / FF             +68.2 ps        +64.1 / +170.5 /
                                                +225.7 ps
hold, func, SS / TT / FF        +39.3 / +26.4   +40.3 / +27.2 /
                                / +12.2 ps      +12.2 ps
hold, shift, SS / TT / FF       +34.4 / +22.6   +34.4 / +22.6 /
                                / +12.2 ps      +12.2 ps
standard-cell power             10.164 mW       10.173 mW
total power                     47.78 mW        47.79 mW
standard-cell area              8,154.8 um2     8,154.8 um2
static IR drop                  0.90%           0.90%
registers                       10,468          10,472
excepted / timed endpoints      24,998 /        25,002 /
                                43,546          43,554
mutant score, all / control     86.7% / 95%     86.7% / 95%
==============================  ==============  ==============

The area counts every spare, used or not, so it does not change. The power
rises by 9 uW with the four flops on ungated leaves and the new wires. The
setup slack falls by 4 ps on the path from request opcode bit 3, whose
buffer drives a spare gate now (run 25, section 3). The two new reset
registers add 4 excepted endpoints and the four new flops 8 timed ones;
runs/signoff.csv holds these counts from run 25's exception report, and
this run's record check passed on them. Sign-off counts 86 nets rerouted
against base B where the stage routed 72 again. The detailed router may
move the wires of neighbouring nets while it routes the touched ones, and
the 14 others were not traced.

2 Own Checks
============

The project's own checks ran on the revision after sign-off, in the same
``make signoff``. Their results are given in the table below.

=====================================  =======  ==================================================
Check                                  Result   Lines
=====================================  =======  ==================================================
make targets (TARGETS_STAGE=metal)     pass     hold func SS/TT/FF +38.4/+25.3/+10.5 ps, shift
                                                +34.8/+23.0/+10.5 ps; clk_core skew SS/TT/FF
                                                62.8/46.9/42.2 ps, insertion SS 308.6 ps;
                                                clk_d2d skew SS 7.9 ps, insertion 215.5 ps;
                                                hold buffers 2.56% (2,500); SLVT 14.73%; SRAM
                                                input hold at FF +10.5 ps; worst cell 19.6 um
                                                from a spare group
scan shift of the revision's netlist   pass     SCAN SHIFT PASS: 32 chains
four-state check, patched RTL and      pass     control outputs and 156 gated clocks known for
its synthesis                                   800 cycles after reset
idle read data runs, patched RTL       pass     36 of 36 runs pass, 0 qualified reads unknown
mutant proofs                          pass     each proof by k-induction, DONE (PASS)
make eco-components                    pass     0 added, removed, moved, re-mastered or
                                                changed in status
make eco-layers                        pass     layers below M1 and markers unchanged
make eco-lef-pins                      pass     0 missing, 0 added, 0 changed
make eco-equiv                         pass     EQUIVALENT (exit 0) in both steps
bad cases of the four                  fail as  spare_00_aoi21_0 moved by one site; the moved
                                       they     gate polygon; clk_core moved by 0.036 um; the
                                       must     wrong address bit, NOT-EQUIVALENT (exit 1)
=====================================  =======  ==================================================
