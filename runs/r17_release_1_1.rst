.. ============================================================================
.. r17_release_1_1.rst  Release 1.1 from a clean checkout
.. ============================================================================

=========================================
Run 17: Release 1.1
=========================================

Run 17 is the release run of 1.1. A clean clone of commit 1909d6c was built
with ``make signoff RELEASE=1`` in an empty folder with an empty HOME, so
the flow ran from synthesis to GDS, then the sign-off command with the
release bars (``--release``, under which nothing may be open), then the
project's own checks. The run took 56 minutes: the flow on eight threads, the sign-off command on
six cores.

::

  PASS  mutants      2 of 2 items passed, 1513 s
  PASS  clocks       13 of 13 items passed, 2138 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tif: 30 passed; not applicable: frozen, antenna, levels, faults

The synthesized netlist and the routed DEF are byte for byte those of run
16, so every figure of run 16 (runs/r16_clock_gating.rst) holds for the
release, and the record check found them within its bounds.

1 Own Checks
============

The project's own checks of ``make signoff`` all passed on the release
database, as given in the table below.

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
make targets             hold buffers 6.58%, clk_core skew 63.3 ps at SS, SLVT 12.85%,
                         longest chain 336 flops, SRAM input hold +15.3 ps at FF, gate
                         enable setup +122.8 ps at SS and hold +44.5 ps at FF, own
                         shift hold +5.6 ps at FF; every check PASS
make scan-shift          SCAN SHIFT PASS: 32 chains, on the final netlist
make xcheck              XCHECK PASS on the RTL and the synthesized netlist: control
                         outputs and 156 gated clocks known for 800 cycles after reset
make sram-idle           36 of 36 runs pass, no qualified read unknown
make mutant-proof        five proofs pass (mutants 12, 19, 25, 28 and 93)
=======================  ==============================================================

CI (``bash .ci/run``) passed 14 of 14 steps in 843 s on commit 9f95a89,
whose changes after 1909d6c are documents only.

2 Views and ECO
===============

``make views`` built the hand-off views from the release database. Each
standalone constraints file sets what the committed file of its mode sets,
at every corner, and the Liberty models carry no arc related to scan_clk.
The pin lists equal the committed ones, which the sign-off command's
rebuilt check also found. The worst slacks of the comparison sessions with
the views' parasitics were +55.5 ps setup and +17.8 ps hold in func, and
+14.3 ps hold in shift, where these sessions leave out the gated registers
(Integration Notes, section 8).

``make eco`` then ran on the release database with the parasitics of this
sign-off. It found no setup or hold miss and one slew over the flow's own
repair limit of 250 ps, which it mended by resizing one cell and routing two
nets again, with no router violation left. As in release 1.0, the ECO
database is not signed off and is not part of the release.

::

  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  [INFO FLW-0020] ECO changed 1 cells and routes 2 nets again
  [INFO FLW-0021] ECO routing left 0 violations

3 Not Checked
=============

The views' Liberty models are of the functional mode only, and the SRAM
figures rest on typical-only views, as in release 1.0.
