.. ============================================================================
.. r34_repair_layouts.rst  Function repair and the layouts that followed it
.. ============================================================================

===========================================
Run 34: Function Repair and Its Layouts
===========================================

Run 34 gathers the layouts made while the RTL of releases 1.3 and 1.5 was
repaired, each timed by some sign-off checks alone. The repair mends four
faults of the die-to-die port and the resets, given in section 1. Section
2 gives the layouts, and section 3 the choice of layout for the 1.125 GHz
product that they led to.

1 Faults and Tests
==================

The faults, their causes and the tests that failed on the released RTL and
pass on the repaired one are given in the table below. The commit messages
of d545413 and f73a51c give each case step by step.

================================  ===========================================  ====================================
Fault                             Cause                                        Test
================================  ===========================================  ====================================
work sent before a remote die's   a word still in the receive FIFO took the    bench case stale_requests
reset answered after its DOWN     die's new epoch as it left the FIFO
two resets of one die alias in    one generation bit a class; the sender       bench cases reset_alias,
the peer view                     merged DOWNs with nothing to pair them by    alias_in_entry and down_numbers
ERROR bit 0 blind to fill legs    only the tracker's RINV legs set it          bench case fill_error
reset asserted between edges      the synchronizer output was asserted at the  ``make reset-paths``, 678 inputs on
feeds the other domain's state    pin's fall and fed state that only the       the released RTL, none after;
                                  other reset clears                           ``make reset-paths-bad``
================================  ===========================================  ====================================

On the released RTL each bench case stops at its own check, for example
``ANNOUNCE_ACK with tag 1 to die 1, for work sent before its reset``,
``STATUS bit of die 1 after the response-class UP of reset 1: 1, expected
0``, ``RACKs to die A's RINV(Y) after core 60 acknowledged: 1, expected
0``, ``response-class notices: "DOWN 0, UP, DOWN 0, UP", expected "DOWN 2,
UP, DOWN 2, UP"`` and ``ERROR bit 0 reads 0 after a fill granted with
error``; each passes on the repaired RTL.

The review of the change (design review, section 7) found three more
faults in the first repair, which the second commit mends: a two-bit epoch
that three steps could bring back to a word's value, a die that never
counts as up when the walk ends between the two classes' first notices
after a link reset, and an adapter bound that did not cover a message sent
just before the DOWN was taken. The protocol models took the new rules,
and their three new bad cases each give a counterexample.

2 Layouts
=========

The layouts are given in the table below. 34a ran before the repair, on
the RTL of release 1.3 (``signoff run signoff/tif.toml --only
placement,slack,power``). 34b is the grade on the first repaired RTL, with
sign-off's crossings, structure, slack, clocks, electrical and power
checks; its power check could not run, since the testbench of that commit
still refused a numbered DOWN. 34c and 34d are both products on the
repaired RTL of be59bd1, with sign-off's placement and power checks, the
power run on the testbench of the repair. 34e is the layout of 34d timed
by the 1.125 GHz configuration's power check.

=================================  =========  =========  =========  =========  =========
Figure                             34a        34b        34c        34d        34e
=================================  =========  =========  =========  =========  =========
clk_core (ps) of the constraints   888.9      800        888.9      800        888.9, on
the layout closed at                                                           34d
setup at SS (ps)                   +58.3 S    +31.1 S    +20.6 F    +19.0 F    .
hold, worst (ps)                   +11.5 S    +12.0 S    .          .          .
standard-cell area (um2)           8,161.7    .          8,246.9    8,167.4    8,167.4
standard-cell power, TT (mW)       10.169     .          10.865     11.061     10.130
clock power, TT (mW)               3.072      .          3.630      3.219      2.930
clk_core tree buffers              850        .          1,188      886        886
=================================  =========  =========  =========  =========  =========

S marks sign-off's slack and F the flow's own at its final stage. The
layout of 34d equals that of release 1.7; it was built again from a clean
folder as the 1.125 GHz product's (section 3), and its DEF matched.

3 The 1.125 GHz Product
=======================

On the repaired RTL the 1.125 GHz layout (34c) missed both of its goals,
by 0.625 mW and 47 um2. The excess is in its clock tree: 1,188 clk_core
buffers and 47.8 mm of tree wire against the grade's 886 and 35.9 mm, and
2,347 hold buffers against 1,857. The area by kind of cell against the
grade's layout is given in the table below (um2).

=====================  ========  ========  =======
Cells                  34d       34c       Change
=====================  ========  ========  =======
clock buffers          134.6     194.1     +59.4
hold buffers           155.2     194.5     +39.4
other buffers and      903.6     917.8     +14.2
inverters
registers and gates    3,898.7   3,899.9   +1.2
logic                  3,046.3   3,018.9   -27.4
=====================  ========  ========  =======

Its placement spread the gated register groups further: the lookup's RD
and TGT groups span 214 and 216 um, against 132 and 128 um in the grade.
The tree was built again on the same placement twice. Without timing
(``-no_timing``) it kept 47.8 mm of wire and 354 ps of latency, and with a
skew limit of 65 ps in place of 40 ps it kept 46.8 mm, so the tree settings
are not the cause. A placement without timing drive gave a tree of 1,125
cells with 125 ps of skew at the tree stage and 355.8 ps of insertion,
over the limit of 350 ps.

The grade's layout met every 1.125 GHz goal: 10.130 mW at the 1.125 GHz
workload (34e) and 8,167.4 um2. For one commit (400d7b0) the 1.125 GHz
product was therefore laid out under the grade's constraints. The next
RTL change re-drew both layouts until the cause of section 4 was found,
after which each product is closed at its own constraints again.

4 Reset Synchronizers at Their Pins
===================================

The reset synchronizer of two flops on the domain's clock (commit 0b28b01)
took the grade to 8,402.4 um2, with 9,782 repair buffers against 7,120.
Repair after the tree started from -300 ps on port paths and ended with
-43 ps of total slack left at u_rst_core_core.stages[0]/D, whose pin path
is bounded by one period from the rst_core_n budget, since placement had
left that synchronizer away from its pin. With every synchronizer moved to
its pin before the tree (commit 07743b9), the grade came to 8,239.2 um2
and the 1.125 GHz product, closed at its own constraints, to 8,168.6 um2
and 10.030 mW. Those are the layouts of run 35.

5 Not Checked
=============

34a to 34e ran parts of sign-off only. The whole sign-off of both products
is run 35.
