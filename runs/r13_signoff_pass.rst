.. ============================================================================
.. r13_signoff_pass.rst  Whole sign-off from a clean checkout
.. ============================================================================

===========================================
Run 13: Sign-off Pass from a Clean Checkout
===========================================

Commit 24ea6e6 was cloned into an empty folder beside a copy of the locked
files, and ``make signoff`` was run there with an empty HOME. It built the
block from synthesis to GDS, ran the whole sign-off on six cores and then
the project's own checks. The sign-off took 38 minutes and ended as
follows.

::

  PASS  mutants      2 of 2 items passed, 1230 s
  PASS  sdc          22 of 22 items passed, 2281 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The flow is deterministic at a fixed thread count, so the routed block has
the figures of run 12 (setup +25.5 ps at SS, hold +13.6 ps in shift mode at
FF, 50,569 synthesized cells, 0 router violations), which the record check
held to runs/signoff.csv. The difference from run 12 is the testbench: the
mutant stage caught 28 of 30 over all modules and 20 of 20 in control
logic, against 21 of 30 and 16 of 20. The two survivors change no output
that the ports show. One holds an in-flight entry that the matching
lookup's own command already keeps, and the other guards a pair bit that
never gates a completion.

The project's own checks on the same database are given in the table
below.

===============================  ======================
Check                            Result
===============================  ======================
hold-buffer share                2.59%, under 8%
hold at TT, func and shift       +35.1 and +26.5 ps
clock skew SS, clk_core          62.7 ps, under 80
clock skew SS, clk_d2d           2.8 ps
insertion delay SS, clk_core     272.7 ps, under 350
SLVT share                       12.1%, under 28%
longest scan chain               336 flops, under 400
scan shift, 32 chains            pass
four-state check after reset     pass
===============================  ======================
