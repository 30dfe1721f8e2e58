.. ============================================================================
.. r10_closure_fixes.rst  Scan ports, link chain clocking and SRAM clocks
.. ============================================================================

==================================================
Run 10: Scan Ports, Link Chain Clocking and Skew
==================================================

The block was rebuilt from synthesis to GDS on the RTL of commit f11a207,
with the flow and constraint changes below, in 3 minutes 45 seconds on 8
threads. The routed database was copied aside and given to sign-off
(slack, electrical, clocks and crossings) and to the target checks.

1. Causes
=========

The first whole sign-off (run 04) failed two layout checks. The port of
scan_out[28] sat on the net of its chain's last flop, beside the logic that
the flop feeds, because the chains are stitched after placement has
buffered the ports. The scan outputs of the three clk_d2d chains were timed
against clk_core in the functional constraints, so crossings saw clk_d2d
data reach clk_core ports:

::

  FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[28]
  FAIL  crossings    u_d2d.u_tx_req_fifo.u_write_pointer_sync.data_out[2] (clk_d2d) to scan_out[31] (clk_core)

The target checks measured 80.7 ps of clk_core skew at SS against the
80 ps limit. The registers spread over 28.5 ps, and every SRAM clock pin
hung on the root net through a BUFx6f, which clocked the SRAMs 52 ps ahead
of the earliest register (180.3 ps against 232.5 ps). Sign-off gave the RD
path (SRAM read to tgt_hit_vector) 52 ps of setup slack and the IN path
(to the SRAM address) 66 ps, so the SRAM clock could move later by about
15 ps at SS without either path coming near zero. Timed on the tree before
routing, a BUFx3 in place of the BUFx6f moved the SRAM clocks 17 ps later
at SS and 5 ps at FF, and a BUFx4 23 and 10 ps.

2. Fixes
========

* The stitch always puts the clk_d2d flops on the three highest-numbered
  chains, and stops if they do not fit within 400 flops a chain.
  tif_func.sdc times scan_in and scan_out of those chains against clk_d2d
  with the 440 ps scan budget, and the rest against clk_core.
* Every scan output gets a buffer that drives the port alone, in
  flow/port_buffers.tcl, sourced before the tree. The buffer and its port
  net are set dont_touch, so that later repair keeps them apart.
* The SRAM clock buffer is a BUFx3 (TIF_SRAM_CLOCK_BUFFER).
* The scan_clk budget in func mode and the clk_core and clk_d2d budgets in
  shift mode are shifted by the mean register arrival as a number, since a
  reference pin behind the clock muxes would close a loop.

The new synthesis changed the tree. The tap two levels above the channel
leaf is now a level-2 net, not the root net, so the SRAM clocks arrive
from a shorter wire than in run 04.

3. Results
==========

The figures before and after are given in the table below. Run 04's target
figures were measured on its snapshot of 05:31, its sign-off figures on
the database of 06:01.

===============================  ==============  ==============
Figure                           Run 04          Run 10
===============================  ==============  ==============
setup, func SS (sign-off)        +27.1 ps        +25.5 ps
RD path setup, func SS           +52.2 ps        +94.5 ps
IN path setup, func SS           +66.1 ps        +69.8 ps
hold, func FF (sign-off)         +13.2 ps        +18.3 ps
hold, shift SS / TT / FF         +31.9 / +21.5   +40.1 / +26.2
                                 / +13.7 ps      / +13.6 ps
clk_core skew SS / TT / FF       80.7 / 63.5     62.7 / 48.3
                                 / 54.8 ps       / 41.4 ps
SRAM clock ahead of the          52.2 ps         44.5 ps
earliest register, SS
SRAM input hold, FF              +23.1 ps        +16.8 ps
insertion delay, clk_core SS     261.0 ps        272.7 ps
hold buffers                     2.00%           2.59%
SLVT cells                       12.5%           12.1%
longest scan chain               334             336
electrical                       FAIL            PASS, 13 of 13
crossings                        FAIL            PASS, 8 of 8
slack                            PASS, 42 of 42  PASS, 42 of 42
clocks                           PASS            PASS, 13 of 13
router violations                0               0
===============================  ==============  ==============

Sign-off's clocks check gave 11.0 ps of port-register skew on clk_core at
SS (limit 44.4 ps) and 35.0 ps of clock-pin slew at TT (limit 60 ps). Its
unjudged clock_skew_ns figure rose from 94.6 to 122.9 ps. It appears to
take scan_clk over both trees in shift mode, where the clk_d2d tree is now
about 110 ps shorter than the clk_core tree at SS (50 ps in run 04). Shift
hold across the two trees is repaired by the flow and passes.

The shift hold of -2.3 ps at TT in the target checks of run 04 came from a
snapshot taken before the flow repaired hold in shift mode. The target
checks of run 10 pass at every corner. Hold buffers rose from 2,184 to
2,771 cells with the new RTL, far under the 8% limit.

4. Whole Sign-off
=================

A whole sign-off of the same database (identical DEF) passed every check
but mutants, which judges the testbench, so its verdict was OPEN. Its sdc
check passed the scan_clk budget in func mode and the clock-port budgets
in shift mode, which run 04 had failed. It gave 59.9 mW, 0.68% IR drop,
56.9% utilization and no router violation, and its exceptions note still
asks for a proof of the false hold path to the SI pins in func mode.

5. Not Checked
==============

The tap of the SRAM clock buffers is chosen by tree levels, and the new
synthesis moved it from the root net to a level-2 net. Another change of
the tree can move the SRAM clocks by tens of picoseconds, so the skew and
the SRAM input hold must be read again after every new synthesis.
