.. ============================================================================
.. r20_scan_order_fixed.rst  Sign-off of release 1.2 with the placement of 1.1
.. ============================================================================

=========================================
Run 20: Scan Order, Placement of 1.1
=========================================

Run 20 is the whole sign-off of the flow of release 1.2. It is run 19's
flow with the setup margin at 30 ps up to placement and at 40 ps for the
repairs after the tree (run 19, section 4). The RTL, the bench, the outline
and both pin rows are those of release 1.1. The block was built with ``make
final`` on eight threads in 3 minutes 11 seconds and given one whole
sign-off run with ``--record`` on six cores. The project's own checks ran
on the same database.

1 Flow
======

The placement from synthesis is byte for byte that of run 16, and the
routed DEF is byte for byte that of trial 18d of run 18, so the tree and
the SRAM taps are those of release 1.1. After the tree the flow logged
these lines.

::

  [INFO FLW-0030] 32 scan chains re-ordered by clock arrival, chain wire 32100 um (was 17354 um)
  [INFO FLW-0035] scan_clk mean arrival at the fast corner: core tree less link tree 38.1 ps
  [INFO FLW-0036] 3 buffers on scan_clk to the link tree, core tree less link tree now -3.4 ps

Before repair after the tree, 647 hold endpoints were under the flow's
15 ps margin, against 9,772 in run 16, and repair inserted 1,425 buffers
there against 3,757. The flow's report of those endpoints by kind
(hold_endpoints.rpt) gives 299 SI pins, 19 of them behind a scan input
port, 310 data pins behind other ports, 150 other data pins, 162 SRAM pins
and 28 scan enable pins. The chains keep their flops,
lengths, domains and ports, and the longest holds 336 flops, the shortest
247. ``make targets`` traced all 32 chains of the routed block and found
each equal, flop by flop, to the list that the flow wrote, and ``make
scan-shift`` shifted a pattern through all 32 on the final netlist.

2 Hold Buffers
==============

Hold repair inserted 2,580 buffers, 2.64% of the standard-cell area,
against 6,899 (6.58%) in run 16. They fall into the classes given in the
table below (``make hold-classes``), each cell giving the buffers and their
area in um2.

=========================================  ==============  ==============
Class                                      Run 16          Run 20
=========================================  ==============  ==============
scan path between flops                    4,169, 330.1    407, 31.8
scan input port to the first flop          95, 7.9         91, 8.1
nets untimed at sign-off                   791, 65.9       223, 17.5
shift capture between the two trees        537, 44.0       455, 39.1
data port path                             920, 73.3       812, 67.3
SRAM input                                 254, 19.7       264, 20.2
functional path within one domain          133, 9.9        328, 26.3
total                                      6,899, 550.8    2,580, 210.3
=========================================  ==============  ==============

The scan paths now need a tenth of their buffers. Of the 407 that are
left, 377 serve a step between different gates' branches, mostly where a
chain moves from one branch of the tree to the next. The untimed class fell
with the scan_en budget: 8 of its buffers reach scan enable pins, and the
rest lie on logic that neither sign-off mode times.

The capture class fell from 537 to 455 buffers, and not to zero. In run 16
all of them served paths from the link tree into the core tree: 434 into
the read data registers of the receive FIFOs and 103 into pointer
synchronizers. In run 20 those are 299 and 49, and paths the other way,
which had the link tree's lead in hand in run 16, take 83 and 24. The two
trees share only the scan_clk pin and its buffer in shift, so the 5%
derates apply to nearly the whole insertion of both, about 19 ps at FF,
and no reconvergence credit returns them. Level trees remove the
difference of their means, not that derate, so these paths keep their
buffers for that reason. A false path or multicycle path on them would need
a proof or a bench assertion, and none is taken.

The functional class grew by 195 buffers. Its worst path at FF, from
u_d2d.u_rx_rsp_fifo.read_data[1] to u_tracker.rack_q_clean, has +26.3 ps.
Each buffer is counted by its worst path, so a buffer moves between classes
when another path through it changes, and the growth was not analysed path
by path. The data port paths are unchanged in kind: their registers are
gated and arrive later than the mean arrival that the port budgets count
from.

3 Results
=========

The figures of run 20 are given in the table below against run 16, from
sign-off (S) or from the project's own checks on the same database (P).

==============================================  ====================  ====================
Figure                                          Run 16 (1.1)          Run 20
==============================================  ====================  ====================
power, standard cells (S)                       10.24 mW              10.19 mW
power, registers / clock trees / comb. (S)      5.06 / 3.10 / 2.08    5.07 / 3.11 / 2.01
power, total, of which SRAM macros (S)          47.85, 37.61 mW       47.81, 37.62 mW
hold buffers (P)                                6,899, 6.58%          2,580, 2.64%
hold-buffer area (P)                            550.8 um2             210.3 um2
standard-cell area (P)                          8,364.9 um2           7,969.0 um2
standard cells after routing (P)                56,712                52,373
setup, func SS (S)                              +58.1 ps              +63.4 ps
hold func SS / TT / FF (S)                      +51.3 / +34.7 /       +56.0 / +33.3 /
                                                +15.7 ps              +13.3 ps
hold shift SS / TT / FF (S)                     +34.4 / +17.1 /       +32.0 / +21.3 /
                                                +3.1 ps               +13.3 ps
hold at a scan port, shift FF (P)               +5.6 ps               +27.1 ps
scan_en change, setup SS / hold FF (P)          .                     +5,270.0 / +27.9 ps
gate enable setup SS / hold FF (P)              +122.8 / +44.5 ps     +106.5 / +39.8 ps
clk_core skew SS / TT / FF (P)                  63.3 / 46.9 / 37.8    62.5 / 46.3 / 37.2
clk_d2d skew SS / TT / FF (P)                   5.9 / 4.8 / 6.5       5.1 / 4.4 / 6.4
insertion, clk_core / clk_d2d at SS (P)         323.6 / 213.9 ps      321.0 / 213.6 ps
scan_clk registers in shift at SS (P)           268.3 to 379.0 ps     330.1 to 371.2 ps
SRAM clock offset at SS (P)                     3.0 to 20.6 ps        3.6 to 21.4 ps
SRAM input hold at FF (P)                       +15.3 ps              +12.8 ps
chains, longest / shortest (P)                  32, 336 / 247         32, 336 / 247
chain wire, flop to flop                        17.4 mm               32.1 mm
SLVT share (P)                                  12.85%                13.28%
==============================================  ====================  ====================

Where a slack fell against release 1.1, the figures and causes are these.

- Hold in func at TT (-1.4 ps) and FF (-2.4 ps), and the SRAM input hold
  at FF (-2.5 ps). At TT the worst end is the step from u_lookup.rd_core[5]
  to u_lookup.tgt_core[5], and at FF an input of u_way1.u_vec_ram from its
  write register. The flow's hold repair takes both to its 15 ps margin in
  its own timing, and both releases end within 3 ps of that margin, on
  other pins, since the hold buffers around them changed.
- Hold in shift at SS (-2.4 ps), on the scan step from
  u_tracker.g_entry[3].info[8] to u_tracker.g_entry[22].info[9], which the
  flow also repaired to its margin.
- Gate enable setup at SS (-16.3 ps), on the same path as in run 16 from
  u_lookup.tgt_present[0] to the enable of u_tracker.u_cur_pending_gate,
  and gate enable hold at FF (-4.7 ps), on the same path from mesh_ack_valid
  to the ingress acknowledgment gate. Both keep over 39 ps. The cause was
  not analysed further.
- The SLVT share rose from 12.85% to 13.28%, with the setup repair to 40 ps
  after the tree. The limit is 28%.

Setup gained 5.3 ps, with the higher repair margin after the tree, and the
worst setup path is again the tracker's availability path, from
u_tracker.g_entry[0].valid to u_tracker.trk_avail_general[4]. The skew of
both trees and the insertion delays are a little lower than in run 16,
because the re-ordered chains moved some flops in legalization. The SRAM
taps are those of run 16. In shift at SS the registers of both trees now
arrive within 41.1 ps of each other, against 110.7 ps in run 16.

The capture paths between the two trees in shift, with scan_en at 0, are
given in the table below in ps (``make capture-crossings``), all 151
endpoints counted, against the same check run on the routed block of run
16.

=======================================  ======  =====  ==========  ==========
Capture endpoints                        Launch  Ends   Run 16      Run 20
                                                        SS / FF     SS / FF
=======================================  ======  =====  ==========  ==========
pointer synchronizers, first stage       core    16     +103.5 /    +78.0 /
                                                        +46.2       +26.0
walk_done synchronizer, first stage      core    1      +101.5 /    +76.0 /
                                                        +54.8       +33.7
u_tx_req_fifo and u_tx_rsp_fifo output   core    58     +106.9 /    +77.7 /
registers                                               +48.8       +27.6
pointer synchronizers, first stage       link    16     +167.2 /    +134.1 /
                                                        +57.3       +52.0
u_rx_req_fifo and u_rx_rsp_fifo output   link    60     +153.2 /    +160.0 /
registers                                               +58.4       +63.2
=======================================  ======  =====  ==========  ==========

The paths launched on the core tree lost the lead of the link tree that
they had in hand in run 16, and those launched on the link tree kept their
slack with 348 hold buffers against 537. Every setup slack of these paths
is 9.45 ns or more at SS.

4 Sign-off
==========

The whole sign-off with ``--record`` took 42 minutes on six cores and
passed every check. It wrote the figures of this run to runs/signoff.csv.

::

  PASS  slack        42 of 42 items passed, 523 s
  PASS  power        4 of 4 items passed, 773 s
  PASS  mutants      2 of 2 items passed, 1662 s
  PASS  clocks       13 of 13 items passed, 2484 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tif: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals are those of release 1.2: standard-cell power 10.188 mW against
at most 10.24, and 7,969.0 um2 of standard cells against below 8,200. The
standard-cell power of release 1.1 was 10.241 mW, so 1.2 takes 0.053 mW
less. The IR drop is 0.77% (5.36 mV), against 0.74% in run 16. Sign-off's
own clock_skew_ns figure, which spans scan_clk over both trees in shift,
reads 41.5 ps against 113.5 ps in release 1.1, because the two trees are
now level in shift. The excepted and timed endpoints are 24,998 and 43,546,
as in run 16. The four-state check, the 36 idle read data runs and the five
mutant proofs passed on the same RTL, and the scan shift simulation through
all 32 chains on this database.

5 Not Checked
=============

The power figures rest on the bench's workload in a simulation without
delays, so glitch power is left out, and the SRAM figures on typical-only
views. The functional class of hold buffers was not analysed path by path.
