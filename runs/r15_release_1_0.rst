.. ============================================================================
.. r15_release_1_0.rst  Release 1.0 sign-off from a clean checkout
.. ============================================================================

=============================================
Run 15: Release 1.0 from a Clean Checkout
=============================================

Commit 6294d84 was cloned into an empty folder beside a copy of the locked
files, and ``make signoff`` was run there with an empty HOME. It built the
block from synthesis to GDS on eight threads, ran the whole sign-off on six
cores and then the project's own checks, in 58 minutes in all. The
sign-off ended as follows.

::

  PASS  clocks       13 of 13 items passed, 2310 s
  PASS  sdc          22 of 22 items passed, 2310 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tif: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF of run 15 is byte for byte the DEF of run 14, so every
layout and timing figure of run 14 holds for it, and the record check held
the run to the figures that run 14 wrote into runs/signoff.csv. The
project's own checks passed on the same database: the 13 target checks,
the scan shift through all 32 chains (``SCAN SHIFT PASS: 32 chains``), the
four-state check of the RTL and the netlist, the 36 idle read data runs and
both mutant proofs. The main figures are given in the table below, with the
tool that gave each.

===============================  ===========================  ==========
Figure                           Run 15                       Tool
===============================  ===========================  ==========
setup, func SS                   +61.6 ps                     sign-off
hold, func SS / TT / FF          +47.1 / +31.6 / +19.8 ps     sign-off
hold, shift SS / TT / FF         +28.4 / +17.7 / +3.7 ps      sign-off
hold, TT, func / shift           +31.8 / +19.2 ps             own check
hold buffers                     2.84% (3,055, 252.4 um2)     own check
clk_core skew SS / TT / FF       60.0 / 47.0 / 40.0 ps        own check
clk_core insertion SS            264.4 ps                     own check
SRAM input hold FF               +21.5 ps                     own check
SLVT share                       12.6%                        own check
longest scan chain               336                          own check
synthesized cells                50,809                       sign-off
die                              350.622 x 73.44 um           sign-off
utilization after routing        57.0%                        sign-off
power                            60.4 mW                      sign-off
IR drop                          0.82%                        sign-off
mutants, all and control         28 of 30, 20 of 20           sign-off
coverage, lines and branches     100%, 99.4%                  sign-off
===============================  ===========================  ==========

1 Views
=======

``make views`` was then run in the same checkout, on the database of run
15, in 11 minutes on four threads a step. It wrote the GDS, the LEF abstract, the scan-inserted netlist, the SPEF,
Liberty models for SS, TT and FF, and standalone constraints for each mode
and corner. Each of the six standalone files was read with the committed
file of its mode in one session and set the same 2,884 port delays (2,888
in shift), 359 loads, 366 drivers and the same exceptions, with the same
worst slacks, and the comparison results equal those of run 14's views. The
timing models carry no scan_clk arc. The pin lists equal the committed
ones, which the sign-off command's rebuilt check confirmed before.

2 ECO Stage
===========

The ECO stage (``make eco``) ran in the same checkout on the database of
run 15, with the sign-off parasitics of run 15, in 29 seconds. It found no
setup or hold miss (+55.4 ps and +14.4 ps by its own timer with the flow's
constraints) and one slew over the flow's own repair limit of 250 ps, on
the net of u_tracker.stage_cores[40], which sign-off, at the library's
limit of 320 ps, did not flag. It inserted one buffer (load_slew24079),
routed two nets again and left no routing violation. The same stage on
run 14's database gave the same DEF. The release database is the flow's
final one, not the ECO's, so the ECO database was not signed off, and the
buffer is not part of release 1.0.

3 CI
====

``bash .ci/run`` in a fresh clone of commit 6294d84 with an empty HOME
passed all 14 steps in 12 minutes.

::

  pass  function                 376 s
  pass  flow                      50 s
  pass  early                    122 s
  pass  sram-idle                 88 s
  14 passed, 0 failed
