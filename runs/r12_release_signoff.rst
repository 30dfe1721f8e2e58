.. ============================================================================
.. r12_release_signoff.rst  Whole sign-off of the release build
.. ============================================================================

=================================
Run 12: Release Build Sign-off
=================================

The block was rebuilt from committed files at commit c2b2b15 (RTL frozen
at 0b4b886) in its own build folder with ``make TIF_BUILD=build/rel1
final``, which took 3 minutes 50 seconds on six threads, and given one
whole sign-off run with ``--record``, which took 40 minutes on six cores.
The verdict was SIGNOFF OPEN: 27 checks passed and the one failure, the
all-module mutant draw, is on the pending list.

::

  OPEN  mutants      fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
  PASS  sdc          22 of 22 items passed
  SIGNOFF OPEN tif (not signed off): 27 passed; open: mutants

The run 04 column gives the own checks of the 05:28 block where run 04's
database was not checked. The project's own checks ran on the run 12
database and all passed: the
target checks, the scan shift simulation through all 32 chains and the
four-state check of the synthesized netlist. The figures are given in the
table below, against run 04.

===============================  ===================  ===================
Figure                           Run 04               Run 12
===============================  ===================  ===================
synthesized cells                50,787               50,569
setup, func SS                   +27.1 ps             +25.5 ps
hold, func FF                    +13.2 ps             +18.3 ps
hold, shift FF                   +13.7 ps             +13.6 ps
hold, func TT (own check)        .                    +35.1 ps
hold, shift TT (own check)       .                    +26.5 ps
clk_core skew SS (own check)     80.7 ps (05:28)      62.7 ps
clk_d2d skew SS (own check)      .                    2.8 ps
insertion clk_core SS            261 ps (05:28)       272.7 ps
hold buffers                     2.00% (05:28)        2.59% (2,771)
SLVT share                       12.5% (05:28)        12.1%
SRAM input hold FF               +23.1 ps (05:28)     +16.8 ps
longest scan chain               334                  336
die (um)                         350.514 x 73.44      350.622 x 73.44
utilization after routing        56.1%                56.9%
power                            60.0 mW              59.9 mW
IR drop                          0.78%                0.68%
router violations                0                    0
coverage, lines and branches     100 / 99.4%          100 / 99.4%
mutants, all and control         21/30, 17/20         21/30, 16/20
===============================  ===================  ===================

The sign-off figure clock_skew_ns read 122.9 ps. It is not judged, and it
spans scan_clk over both trees in the shift mode, where the clk_d2d tree
runs about 110 ps shorter than the clk_core tree. Each functional domain
stays within the 80 ps target. No sign-off was run on an ECO database,
since nothing was left for an ECO to repair.
