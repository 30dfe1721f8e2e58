.. ============================================================================
.. r11_first_eco.rst  First ECO round on the routed block
.. ============================================================================

=============================
Run 11: First ECO Round
=============================

The ECO stage (``make eco``, flow/eco.tcl) was run on the final database of
run 10, with the SS, TT and FF parasitics that sign-off had extracted from
it. It reads the database and the three SPEF files, times the functional
mode of the flow at the three corners, removes the fill, repairs, places
the new and resized cells with all others locked, routes again only the
nets whose pins or cells changed, and fills. The flow's final report and
GDS merge then run on the result as the flow variant ``eco``, and the
database, DEF and GDS are copied to build/tif/eco/.

1. First Trial
==============

The first trial repaired hold to the flow's margin of 15 ps. Timed on the
extracted parasitics, the block had 13.1 ps of hold at its worst end, and
five ends fell under the margin:

::

  [INFO RSZ-0046] Found 5 endpoints with hold violations.
      final |     169 |     542 |            0 |    +0.2% |  20.666 |   0.000 | u_rst_core_d2d.stages\[1\]$_DFF_PN1_/D
  [INFO FLW-0020] ECO changed 713 cells and routes 1358 nets again

The repair also padded ends that already met the margin, so 542 hold
buffers and 169 resized cells came in for five ends. The flow's margin
covers the gap between estimated and routed wires, which extracted
parasitics do not have. The ECO therefore keeps 5 ps, the loss that timing
at the top showed against a block alone, and repairs only the ends that
miss it (``-hold_missed_only``).

2. Second Trial
===============

With that margin hold needed no change. repair_design buffered two nets
whose slew exceeded the flow's 250 ps limit less its 20% margin, and the
router closed the four nets it took again:

::

  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  [INFO FLW-0020] ECO changed 2 cells and routes 4 nets again
  [INFO FLW-0021] ECO routing left 0 violations

The figures of both trials are given in the table below. Slack before the
ECO is its own timer on the sign-off parasitics, after it the flow's final
report.

========================  ==============  ==============
Figure                    First trial     Second trial
========================  ==============  ==============
setup before the ECO      +23.9 ps        +23.9 ps
hold before the ECO       +13.1 ps        +13.1 ps
cells changed             713             2
nets routed again         1,358           4
router violations after   0               0
setup, final report       +17.4 ps        +17.4 ps
run time                  39 s            35 s
========================  ==============  ==============

3. Not Checked
==============

The ECO database was not given to sign-off, and its parasitics were not
extracted again, so the slack after the ECO rests on the flow's final
report. The ECO times the functional mode only. Its hold buffers can only
add delay, so they cannot break shift-mode hold, whose setup has over 4 ns
to spare.
