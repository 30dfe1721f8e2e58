.. ============================================================================
.. r21_release_1_2.rst  Release 1.2 from a clean checkout
.. ============================================================================

=========================================
Run 21: Release 1.2
=========================================

Run 21 is the release run of 1.2. A clean clone of commit ce09c81 was built
with ``make signoff RELEASE=1`` in an empty folder with an empty HOME, so
the flow ran from synthesis to GDS, then the sign-off command with the
release bars (``--release``, under which nothing may be open), then the
project's own checks. The run took 66 minutes: the flow on eight threads,
the sign-off command on six cores.

::

  PASS  slack        42 of 42 items passed, 588 s
  PASS  power        4 of 4 items passed, 1005 s
  PASS  mutants      2 of 2 items passed, 1750 s
  PASS  clocks       13 of 13 items passed, 2566 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tif: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF is byte for byte that of run 20, so every figure of run 20
(runs/r20_scan_order_fixed.rst) holds for the release, and the record check
found them within its bounds.

1 Own Checks
============

The project's own checks of ``make signoff`` all passed on the release
database, as given in the table below.

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
make targets             hold buffers 2.64% against the goal of 3.5%, standard-cell
                         area 7,969.0 um2, clk_core skew 62.5 ps at SS, SLVT 13.28%,
                         longest chain 336 flops, SRAM input hold +12.8 ps at FF, gate
                         enable setup +106.5 ps at SS, scan_en hold +27.9 ps at FF;
                         every check PASS
make scan-shift          SCAN SHIFT PASS: 32 chains, on the final netlist, through the
                         order that the flow wrote after the tree
make xcheck              XCHECK PASS on the RTL and the synthesized netlist: control
                         outputs and 156 gated clocks known for 800 cycles after reset
make sram-idle           36 of 36 runs pass, no qualified read unknown
make mutant-proof        five proofs pass (mutants 12, 19, 25, 28 and 93)
=======================  ==============================================================

CI (``bash .ci/run``) passed 14 of 14 steps in 948 s on commit ce09c81 in a
clean clone with an empty HOME.

2 Views and ECO
===============

``make views`` built the hand-off views from the release database. Each
standalone constraints file sets what the committed file of its mode sets,
at every corner, and the Liberty models carry no arc related to scan_clk.
The pin lists equal the committed ones, which the sign-off command's
rebuilt check also found, and the chain list of the views equals the list
that run 20's flow wrote. The worst slacks of the comparison sessions with
the views' parasitics were +58.4 ps setup and +15.1 ps hold in func, and
+15.1 ps hold in shift, where these sessions leave out the gated registers
(Integration Notes, section 8).

``make eco`` then ran on the release database with the parasitics of this
sign-off. It found no setup or hold miss and one slew over the flow's own
repair limit of 250 ps, which it mended by changing two cells and routing
three nets again, with no router violation left. The project's scan check
traced the 32 chains of the ECO database and found them equal to the chain
list, flop by flop. As in the releases before, the ECO database is not
signed off and is not part of the release.

::

  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  [INFO FLW-0020] ECO changed 2 cells and routes 3 nets again
  [INFO FLW-0021] ECO routing left 0 violations

3 Not Checked
=============

The views' Liberty models are of the functional mode only, and the SRAM
figures rest on typical-only views. The ECO database is not signed off and
is not part of the release.
