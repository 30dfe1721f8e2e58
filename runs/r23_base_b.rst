.. ============================================================================
.. r23_base_b.rst  Sign-off of base B, SIGNOFF PASS
.. ============================================================================

=================================
Run 23: Base B Signed Off
=================================

Run 23 signs off base B, the base layers of release 1.3: release 1.2 with
40 spare groups (TIF Design Plan, section 6.6), the spare flops on gated
leaves. ``make signoff`` ran with ``--record`` from a clean checkout of
commit bd52695, before the RTL change of release 1.3 landed, in 70 minutes
on six cores, and every step passed::

  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS tif: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks then passed on the same database: ``make
targets``, the scan shift through all 32 chains of the final netlist, the
four-state check of the RTL and the synthesized netlist, 36 of 36 idle read
data runs and the five mutant proofs. The RTL, the bench and the function
are those of release 1.2. runs/signoff.csv holds this run's figures.

1 Base B
========

The flow logged these lines at the tree::

  [INFO FLW-0038] 40 spare flop clock pins set aside for the tree
  [INFO FLW-0015] clk_core registers at the slow corner: 283.5 to 319.5 ps
  [INFO FLW-0043] 40 spare flops on gated leaves, 10.7 um from the leaf driver on average
  [INFO FLW-0030] 32 scan chains re-ordered by clock arrival, chain wire 33157 um (was 17345 um)

The spare reach of ``make targets``::

  spare area          82.23 um2 (1.02% of 8072.55 um2 logic)
  worst distance      19.62 um  _74468_ at (238.545, 2.295)
  beyond 20.0 um      0

The content hashes of the routed DEF and of the GDS, with its dates as
zeros, are committed in eco/base_b.sha256. A second build of the same
commit in another folder gave the same two hashes.

2 Figures
=========

The figures of run 23 against release 1.2 (run 20) are given in the table
below. Slacks are in ps, sign-off's unless marked (own).

=====================================  ==========  ==========
Figure                                 Run 20      Run 23
=====================================  ==========  ==========
standard-cell power (mW)               10.188      10.164
cell area (um2, spares included)       7,969.0     8,154.8
hold buffers                           2,580,      2,500,
                                       2.64%       2.56%
setup, func SS                         +63.4       +68.2
hold, func SS / TT / FF                +56.0 /     +39.3 /
                                       +33.3 /     +26.4 /
                                       +13.3       +12.2
hold, shift SS / TT / FF               +32.0 /     +34.4 /
                                       +21.3 /     +22.6 /
                                       +13.3       +12.2
SRAM input hold, FF (own)              +12.8       +10.5
clk_core skew SS / TT / FF (own)       62.5 /      62.8 /
                                       46.3 /      46.9 /
                                       37.2        42.2
clk_core insertion SS (own)            321.0       308.6
clk_d2d skew SS (own)                  5.1         7.9
SLVT share                             13.28%      14.73%
IR drop                                0.77%       0.90%
gate enable setup SS / hold FF (own)   +106.5 /    +125.5 /
                                       +39.8       +41.1
=====================================  ==========  ==========

Detailed placement moved the cells that the groups cover, so the tree, hold
repair and the chain order after the tree ran on a new placement, and base
B is a layout of its own. Hold at TT fell by 6.9 ps and the SLVT share rose
by 1.45 points, which setup repair after the tree took to meet the new
placement. The cell area rose by 186 um2, of which 82 are the spares and
the rest is repair. Every goal and limit of release 1.2 holds.
