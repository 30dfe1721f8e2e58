.. ============================================================================
.. r16_clock_gating.rst  First layout and sign-off with clock gates
.. ============================================================================

=========================================
Run 16: Clock Gating
=========================================

Run 16 is the first layout of release 1.1, in which register groups that
load under one condition are clocked through integrated clock gates (plan,
section 4.7). The outline, both pin rows, TRACKER_DEPTH 30 and the bench are
those of release 1.0. The block was built with ``make final`` on eight
threads in 3 minutes 42 seconds and given one whole sign-off run with
``--record`` on six cores. The project's own checks ran on the same
database.

1 Reason for the RTL Change
===========================

The RTL was frozen for release 1.0 and is changed here for power. The
sign-off power report of run 15, at TT in func with the workload of the
bench, gave 60.35 mW, of which 37.61 mW in the SRAM macros (an estimate),
14.14 mW in the registers, 6.31 mW in the clock trees and 2.30 mW in the
combinational logic. By instance the 5,899 tracker flops took 8.0 mW, the
1,312 in-flight flops 1.8 mW and the 1,373 die-to-die flops 1.7 mW, though
most of them hold in most cycles. Every register with an enable held its
value through a multiplexer, and every register was clocked in every cycle.

2 Gates
=======

The first synthesis of the gated RTL gave 42,497 cells, 10,468 registers
and 10,875 um2, against 50,818 cells for the RTL of release 1.0 on the same
tools. 7,487 registers (71.5%) stand behind 156 gates of 8 to 176 flops.
The synthesis estimate of the layout missed the clock by 91 ps with ideal
clocks, against 79 ps for release 1.0, and layout closed it.

The tree builder balanced the gated branches against the free ones. With
placement parasitics at SS, the gated flops arrived at a median of 236.6 ps
and the free ones at 229.9 ps. Before the tree each gate is moved to the
centre of its registers (FLW-18), by 39.7 um on average, because global
placement had left the gates of the tracker entries up to 180 um from
their groups, which span the tracker region bit by bit.

3 Hold Buffers
==============

Hold repair inserted 6,899 buffers (6.58% of the standard-cell area), more
than twice the 3,055 of release 1.0. They sit mostly on the scan inputs of
gated flops, where the chain's previous flop stands next to them on another
gate's subtree.

::

  1030 u_tracker.g_entry[].key[]$_DFF_P_/SI
   478 u_tracker.g_entry[].awaited[]$_DFF_P_/SI
   307 u_d2d.u_tx_req_fifo.memory[][]$_DFF_P_/SI
   306 u_d2d.u_rx_req_fifo.read_data[]$_DFF_P_/D
   276 u_tracker.g_entry[].info[]$_DFF_P_/SI

In release 1.0 neighbouring flops shared a leaf buffer, so a scan path
between them had almost no skew. Now the stitch, which runs after global
placement and orders flops by position, joins flops of different gates,
whose subtrees differ by up to about 20 ps, and a scan path has no logic
to absorb it. The share stays under the 8% limit.

4 Shift Endpoints
=================

The layout timer passes no edge through a gate whose test enable is held at
1, so the flow's shift constraints hold the gates' test enables at 0. ``make
shift-endpoints`` then finds the flow's shift analysis timing exactly the
hold endpoints of sign-off's shift mode at SS, 21,542 of them. With the
mode's own constraints the flow's timer times 6,294 and the comparison
fails (``make shift-endpoints-bad``).

5 Results
=========

The figures of run 16 are given in the table below against run 15, the
release run of 1.0. Power, setup and hold are from sign-off (S), the rest
from the project's own checks on the same database (P).

==============================================  ====================  ====================
Figure                                          Run 15 (1.0)          Run 16
==============================================  ====================  ====================
power, total (S)                                60.35 mW              47.86 mW
power, standard cells (S)                       22.75 mW              10.24 mW
power, SRAM macros, estimate (S)                37.61 mW              37.61 mW
power, registers (S)                            14.14 mW              5.06 mW
power, clock trees (S)                          6.31 mW               3.10 mW
power, combinational (S)                        2.30 mW               2.08 mW
synthesized cells (S)                           50,809                42,488
standard cells after routing (P)                64,089                56,712
standard-cell area (P)                          8,889.6 um2           8,364.9 um2
utilization at the floorplan                    52.1%                 49.0%
clock gates, gated flops                        0, 0                  156, 7,487 (71.5%)
setup, func SS (S)                              +61.6 ps              +58.1 ps
hold func SS / TT / FF (S)                      +47.1 / +31.6 /       +51.3 / +34.7 /
                                                +19.8 ps              +15.7 ps
hold shift SS / TT / FF (S)                     +28.4 / +17.7 /       +34.4 / +17.1 /
                                                +3.7 ps               +3.1 ps
gate enable setup SS / FF (P)                   .                     +122.8 / +277.0 ps
gate enable hold SS / FF (P)                    .                     +98.3 / +44.5 ps
clk_core skew SS / TT / FF (P)                  60.0 / 47.0 / 40.0    63.3 / 46.9 / 37.8
clk_d2d skew SS / TT / FF (P)                   4.1 / 4.2 / 4.5       5.9 / 4.8 / 6.5
insertion, clk_core / clk_d2d at SS (P)         264.4 / 161.7 ps      323.6 / 213.9 ps
SRAM clock offset at SS (P)                     28.5 to 41.2 ps       3.0 to 20.6 ps
SRAM input hold at FF (P)                       +21.5 ps              +15.3 ps
hold buffers (P)                                3,055, 2.84%          6,899, 6.58%
SLVT share (P)                                  12.6%                 12.85%
==============================================  ====================  ====================

The worst enable path at SS runs from u_lookup.tgt_present[0] to the enable
of u_tracker.u_cur_pending_gate, with 122.8 ps of slack. The worst enable
hold at every corner is at the ingress pin-register gate, straight from the
mesh_ack_valid port, +44.5 ps at FF.

The insertion delay rose by 59 ps at SS, because each gate adds its own
delay and a subtree below it, and the tree is balanced to the gated
branches. The SRAM clocks are tapped at most 70 ps before the latest
register, so the later registers pull the taps up, and the offsets fell
from 28.5 to 41.2 ps to 3.0 to 20.6 ps. Hold repair kept the SRAM inputs
at +15.3 ps at FF. The worst shift hold at FF fell from +3.7 to +3.1 ps.
As in release 1.0 it is a scan input port path, now from scan_in[9] to the
first flop of its chain, u_tracker.g_pair_row[8].g_pair[28].same_bucket.
The port's early budget counts from the mean register arrival, and that
flop is on an ungated branch, so the later gated flops, 71.5% of the
registers, have most likely moved the mean away from it.

6 Sign-off
==========

The whole sign-off with ``--record`` took 47 minutes on six cores and
passed every check. It wrote the figures of this run to runs/signoff.csv.

::

  PASS  power        4 of 4 items passed, 1110 s
  PASS  mutants      2 of 2 items passed, 1855 s
  PASS  clocks       13 of 13 items passed, 2800 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tif: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals include the two of release 1.1: standard-cell power 10.24 mW
against 16.0, and 8,364.9 um2 of standard cells against 8,889.5. The IR drop
is 0.74% (5.16 mV). The command counts 24,998 excepted endpoints and 43,546
timed ones; ``make exception-report`` counts 24,994 and 43,546, the
difference of 4 being the bypass-gate inputs that have a setup path only
and are counted under the hold false path from the resets as well. Five
mutants survive, 26 of 30 over all modules and 19 of 20 in control logic,
and each is proven to change no output (``make mutant-proof``, plan section
8.3). The four-state check, the scan shift simulation through all 32 chains
and the 36 idle read data runs passed on the same RTL and database.

7 Not Checked
=============

The power figures rest on the bench's workload in a simulation without
delays, so glitch power is left out, and the SRAM figures on typical-only
views. The SRAM clocks are not gated, and the macro power is the same in
both runs.
