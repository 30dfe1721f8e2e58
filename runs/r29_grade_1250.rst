.. ============================================================================
.. r29_grade_1250.rst  First layouts of the 1.25 GHz grade
.. ============================================================================

=====================================
Run 29: Layouts of the 1.25 GHz Grade
=====================================

Run 29 gathers the layouts that set the grade's flow settings (plan,
section 10). Each ran the flow of the grade from its synthesis, or from its
placement, into a build folder of its own, and was judged by sign-off's
slack, power and goals checks with ``-D build=``. The synthesis at 800 ps
gave 42,601 cells and a worst slack of -255 ps at ideal clocks and fan-out
wires, against -169 ps at 888.9 ps for base B's, on the same path through
the tracker's RINV queue.

1 Scan Trace
============

The first clock tree step stopped::

  [ERROR FLW-0031] scan chain 10 does not reach scan_out[10]

At 800 ps placement repair had buffered a functional load of the last flop
of chain 10, so its output net held two buffers, one toward scan_out[10]
and one toward logic. The trace after the tree followed the last buffer it
found and missed the port. It now follows every buffer branch
(flow/scan_order.tcl). Base B's flow is frozen and keeps its own copy.

2 Reset Recovery
================

The first routed layout (29a) missed setup only on the assertion of the
core reset into the clk_d2d synchronizer::

  fail recovery/func/SS: -0.036326 ns (at least 0), rst_core_n to u_rst_core_d2d.stages[1]$_DFF_PN1_/SETN; 2 of 8 endpoints miss

The reset's input delay of 400 ps counts from the mean register arrival,
331.9 ps, and the bound is one period from the clock edge, so 68 ps were
left for the path, which took 111 ps through the port buffer and four
repair buffers to the synchronizer at the north edge by way 3. The
synchronizer and the reset's bypass gate now move to the pin before the
tree, and the buffers behind the port buffer are taken out
(TIF_RESET_SYNC_AT_PIN, flow/cts_pre.tcl). A first version of the move
followed the buffers only four deep and missed the second flop (review
G1), and one moved all four synchronizers (review G2); both were replaced
before the layouts below.

3 Figures
=========

The layouts are given in the table below with sign-off's figures. 29a is
the first layout, with the margins of 1.125 GHz (30 ps up to placement, 40
ps after the tree). 29b moves the synchronizer and its bypass gate with
the same margins. 29c adds margins of 15 and 20 ps and is the grade's
setting.

=====================  ===========  ===========  ===========
Figure                 29a          29b          29c
=====================  ===========  ===========  ===========
setup, SS              -36.3 ps     +40.6 ps     +23.1 ps
                       (reset)
hold, worst corner     +11.0 ps     +12.4 ps     +6.9 ps
standard-cell power    12.039 mW    11.963 mW    11.681 mW
clock trees            3.866 mW     4.058 mW     3.560 mW
standard-cell area     8,402.8 um2  8,222.5 um2  8,390.0 um2
clk_core tree buffers  1,190        1,280        1,209
repair buffers         9,891        8,424        9,725
hold buffers           1,876        1,968        2,443
=====================  ===========  ===========  ===========

Release 1.3 took 10.173 mW, 3.044 mW of it in the trees, with 922 buffers
in the clk_core tree. The grade's register-to-register paths met by +56.6
ps or more on 29a, so the in-flight compare path that fails when 1.3's
layout is timed at 800 ps does not fail on the grade's own tree. With the
margins of 1.125 GHz the grade's placement needed a larger clock tree and
missed the power goal of 11.8 mW. A build of the tree with ``-may_skew 0``
on 29b's placement made the same 1,280 buffers, so the tree builder did not
spend them on skew on purpose. The cause of the larger trees was not
analysed further. The grade keeps 29c's margins, and a rebuild of it from
the committed settings gave 29c's DEF and GDS hashes.

Not run on these layouts: the whole sign-off, the project's own checks and
the views; the grade's sign-off run follows in run 30.
