.. ============================================================================
.. r19_scan_order.rst  First sign-off with chains re-ordered, power missed
.. ============================================================================

=========================================
Run 19: Scan Order by the Clock Tree
=========================================

Run 19 failed its power goal. Its whole sign-off passed every check but
the goals, where the standard-cell power read 10.46 mW against at most
10.24 mW. The cause and the fix, which run 20 took, are in section 4.

Run 19 is the first layout of release 1.2. The RTL, the bench, the outline
and both pin rows are those of release 1.1. The flow re-orders every scan
chain after the clock tree, depth first over the tree (plan, section 5.4),
delays scan_clk to the link tree in shift (plan, section 4.8), counts the
flow's scan_en delay from the mean register arrival (plan, section 7.2),
and repairs setup to 40 ps instead of 30 (run 18). The block was built
with ``make final`` on eight threads in 2 minutes 53 seconds and given one
whole sign-off run with ``--record`` on six cores. The project's own checks
ran on the same database.

1 Flow
======

The synthesized netlist is that of release 1.1. The floorplan and placement
stages ran again because their settings file changed, and the placement
came out a little different from run 16's, so the tree and the SRAM taps
are not those of run 16 either. After the tree the flow logged these lines.

::

  [INFO FLW-0030] 32 scan chains re-ordered by clock arrival, chain wire 33301 um (was 17065 um)
  [INFO FLW-0035] scan_clk mean arrival at the fast corner: core tree less link tree 47.6 ps
  [INFO FLW-0036] 3 buffers on scan_clk to the link tree, core tree less link tree now 5.2 ps

Before repair after the tree, 740 hold endpoints were under the flow's
15 ps margin, against 9,772 in run 16, and repair inserted 1,462 buffers
there against 3,757. The flow's report of those endpoints by kind
(hold_endpoints.rpt) gives 282 SI pins, 23 of them behind a scan input
port, 309 data pins behind other ports, 160 other data pins, 320 SRAM pins
and 15 scan enable pins. The chains keep their flops, lengths,
domains and ports, and the longest holds 336 flops, the shortest 247.
``make targets`` traced all 32 chains of the routed block and found each
equal, flop by flop, to the list that the flow wrote, and ``make
scan-shift`` shifted a pattern through all 32 on the final netlist.

2 Hold Buffers
==============

Hold repair inserted 2,641 buffers, 2.62% of the standard-cell area,
against 6,899 (6.58%) in run 16. They fall into the classes given in the
table below (``make hold-classes``).

=========================================  ==============  ==============
Class                                      Run 16          Run 19
=========================================  ==============  ==============
scan path between flops                    4,169, 330.1    378, 29.7
scan input port to the first flop          95, 7.9         68, 5.8
nets untimed at sign-off                   791, 65.9       287, 23.1
shift capture between the two trees        537, 44.0       344, 29.9
data port path                             920, 73.3       871, 68.4
SRAM input                                 254, 19.7       249, 19.6
functional path within one domain          133, 9.9        444, 37.1
total                                      6,899, 550.8    2,641, 213.4
=========================================  ==============  ==============

Each cell gives the buffers and their area in um2. The scan paths now need
a tenth of their buffers. Of the 378 that are left, 344 serve a step
between different gates' branches, mostly where a chain moves from one
branch of the tree to the next. The untimed class fell with the scan_en
budget: only 3 of its buffers reach scan enable pins, and the rest lie on
logic that neither sign-off mode times. The capture class holds the paths
from the transmit FIFO words into its read data registers, which lost
their margin once the link tree came level with the core tree. The
functional class grew by 311 buffers, the worst of them at FF from
u_tracker.tracker_used[7] to u_ingress.cfg_rsp_value[15] with +30.2 ps,
and the growth was not analysed path by path. The data port
paths are unchanged in kind, their registers being gated and later than the
mean arrival.

3 Results
=========

The figures of run 19 are given in the table below against run 16, from
sign-off (S) or from the project's own checks on the same database (P).

==============================================  ====================  ====================
Figure                                          Run 16 (1.1)          Run 19
==============================================  ====================  ====================
power, standard cells (S)                       10.24 mW              10.46 mW (goal missed)
power, registers / clock trees / comb. (S)      5.06 / 3.10 / 2.08    5.08 / 3.28 / 2.11
hold buffers (P)                                6,899, 6.58%          2,641, 2.62%
standard-cell area (P)                          8,364.9 um2           8,142.2 um2
standard cells after routing (P)                56,712                53,963
setup, func SS (S)                              +58.1 ps              +76.2 ps
hold func SS / TT / FF (S)                      +51.3 / +34.7 /       +51.4 / +32.4 /
                                                +15.7 ps              +14.4 ps
hold shift SS / TT / FF (S)                     +34.4 / +17.1 /       +32.3 / +22.0 /
                                                +3.1 ps               +12.1 ps
hold at a scan port, shift FF (P)               +5.6 ps               +12.6 ps
scan_en change, setup SS / hold FF (P)          .                     +5,315.7 / +27.9 ps
gate enable setup SS / hold FF (P)              +122.8 / +44.5 ps     +108.4 / +32.8 ps
clk_core skew SS / TT / FF (P)                  63.3 / 46.9 / 37.8    71.0 / 54.2 / 45.0
clk_d2d skew SS / TT / FF (P)                   5.9 / 4.8 / 6.5       19.3 / 13.1 / 9.9
insertion, clk_core / clk_d2d at SS (P)         323.6 / 213.9 ps      315.5 / 206.0 ps
scan_clk registers in shift at SS (P)           268.3 to 379.0 ps     327.2 to 377.0 ps
SRAM clock offset at SS (P)                     3.0 to 20.6 ps        2.3 to 21.3 ps
SRAM input hold at FF (P)                       +15.3 ps              +12.7 ps
chains, longest / shortest (P)                  32, 336 / 247         32, 336 / 247
chain wire, flop to flop                        17.4 mm               33.3 mm
SLVT share (P)                                  12.85%                15.15%
==============================================  ====================  ====================

Setup gained 18.1 ps, with the higher repair margin. Where a slack fell,
the figures and causes are these.

- Hold in func at FF (-1.3 ps), and the SRAM input hold at FF (-2.6 ps).
  The worst end at FF is an input of u_way2.u_tag_ram, from its write
  register, which the flow's hold repair takes to its 15 ps margin in its
  own timing. Both releases end within 3 ps of that margin, on different
  pins, because the placement moved.
- Hold in func at TT (-2.3 ps), on the port path from mesh_req_valid to
  its pin register, whose gate puts it later than the mean arrival that
  the port budget counts from. Sign-off finds the same endpoint at SS.
- Hold in shift at SS (-2.1 ps), on the scan step from
  u_tracker.g_entry[25].valid to u_tracker.sdone_out_status, which the flow
  also repaired to its margin.
- Gate enable setup at SS (-14.4 ps) and hold at FF (-11.7 ps). The worst
  setup path now starts at u_d2d.view_peer_up[0] and ends at the same gate
  as in run 16, and the worst hold is the same path as in run 16, from
  mesh_ack_valid to the ingress acknowledgment gate. Both keep over 30 ps.
  The differences come with the new placement and tree, and were not
  analysed further.
- Skew rose by 7.7 ps for clk_core and by 13.4 ps for clk_d2d at SS. The
  tree was built on the new placement, and the SRAM taps, which count as
  sinks, stand 21.3 ps before the earliest register in the worst case. The
  link tree's earliest sink is a pointer synchronizer's first stage at
  186.8 ps, against 206.0 ps for the latest. Both stay under the 80 ps
  limit, and the insertion delays fell.
- The SLVT share rose from 12.85% to 15.15%, because setup repair to 40 ps
  swaps more cells to SLVT. The limit is 28%.

In shift at SS the registers of both trees now arrive within 49.8 ps of
each other, against 110.7 ps in run 16, because the link tree's scan_clk
runs through the three buffers of section 4.8 of the plan.

The capture paths between the two trees in shift, with scan_en at 0, are
given in the table below in ps (``make capture-crossings``), all 151
endpoints counted, against the same check run on the routed block of run
16.

=======================================  ======  =====  ==========  ==========
Capture endpoints                        Launch  Ends   Run 16      Run 19
                                                        SS / FF     SS / FF
=======================================  ======  =====  ==========  ==========
pointer synchronizers, first stage       core    16     +103.5 /    +61.0 /
                                                        +46.2       +23.4
walk_done synchronizer, first stage      core    1      +101.5 /    +130.7 /
                                                        +54.8       +59.7
u_tx_req_fifo and u_tx_rsp_fifo output   core    58     +106.9 /    +62.2 /
registers                                               +48.8       +21.9
pointer synchronizers, first stage       link    16     +167.2 /    +99.6 /
                                                        +57.3       +38.6
u_rx_req_fifo and u_rx_rsp_fifo output   link    60     +153.2 /    +104.1 /
registers                                               +58.4       +39.9
=======================================  ======  =====  ==========  ==========

The paths launched on the core tree lost the difference of the trees that
they had in hand, and those launched on the link tree kept positive slack
with fewer hold buffers than in run 16, where repair had made up the
difference. Their setup slack is 9.48 ns or more at SS.

4 Sign-off and the Power Miss
=============================

The whole sign-off with ``--record`` took 40 minutes on six cores.

::

  PASS  slack        42 of 42 items passed, 592 s
  PASS  power        4 of 4 items passed, 849 s
  PASS  clocks       13 of 13 items passed, 2394 s
  FAIL  goals        6 of 7 items passed, 0 s
          fail stdcell_power_mw: 10.46 (at most 10.24)
  SIGNOFF FAIL tif (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The power by group against trial 18d of run 18, which ran the same flow
from the tree on, on run 16's placement, is given in the table below in mW.

==========================  =========  ========
Group                       Trial 18d  Run 19
==========================  =========  ========
clock trees                 3.108      3.275
registers                   5.070      5.075
combinational logic         2.010      2.110
standard cells              10.188     10.460
==========================  =========  ========

The clock trees took 0.17 mW more. Run 19's tree has 1,230 buffers against
1,035 in run 16's, 234 more of them BUFx6f. The synthesized netlist and the
placement scripts are those of run 16, but the placement is not: the layout
tool's timing-driven placement reads the setup margin too, and at 40 ps it
placed the block differently (a legalized wire length of 445,153 um against
442,846 um). A placement from synthesis with the margin at 30 ps is byte for
byte run 16's. The tree builder then built a larger tree on the new
placement, and setup repair to 40 ps took more area in the logic.

The fix keeps the setup margin at 30 ps up to placement and sets 40 ps for
the repairs after the tree (TIF_REPAIR_SETUP_MARGIN, read in modes.tcl),
which is the flow of trial 18d. Run 20 builds that flow from synthesis.

5 Not Checked
=============

The power figures rest on the bench's workload in a simulation without
delays, so glitch power is left out, and the SRAM figures on typical-only
views. The functional class of hold buffers was not analysed path by path.
