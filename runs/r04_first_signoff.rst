.. ============================================================================
.. r04_first_signoff.rst  First whole sign-off run
.. ============================================================================

==============================
Run 04: First Whole Sign-off
==============================

The routed block of 06:01 (RTL of commit b207022, TRACKER_DEPTH 30, 32
scan chains) was copied aside and given to one whole sign-off run, which
took 46 minutes on six cores. Twenty-three checks passed: lock, design,
size, structure, grid, LVS, equivalence, placement, coverage (100% of
lines, 99.4% of branches), bench, macros, routing, parasitics, slack in
both modes at SS, TT and FF, corners, power, gatesim, IR drop, DRC,
exceptions, clocks, constrained and goals. The verdict was SIGNOFF FAIL on
the checks below.

::

  FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
  FAIL  crossings    3 crossings with no [[crossing]] entry: scan_clk (clk_core) to clknet_0__011845_ (clk_d2d),
                     u_d2d.u_tx_req_fifo.u_write_pointer_sync.data_out[2] (clk_d2d) to scan_out[31] (clk_core), ...
  FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[28]
  FAIL  sdc          input_delay/func: scan_clk: [-0.2658, 0.1742] ns against the mean clock arrival at SS
                     input_delay/shift: clk_core, clk_d2d: [-0.3167, 3.683] ns
  FAIL  rtl          2507 of 10280 registers' next states differ from the RTL
  ERROR record       runs/signoff.csv has no row for tif

The rtl failure compares the layout with RTL edited after it was built, and
is not a fault of the layout. The crossings come from the scan outputs of
the three clk_d2d chains, which the functional constraints time against
clk_core, and from scan_clk, which reaches both tree-root muxes; scan_clk
is now listed as a static crossing. The scan_clk and clock-port budgets
are counted from the clock edge, because a reference pin behind the muxes
would close a loop through them, so they fall short by the mean latency.
The mutants that survived are listed in the report's mutants.csv, and the
control-logic draw passed with 17 of 20.

The main figures are given in the table below.

========================  ==============
Figure                    Run 04
========================  ==============
die                       350.514 x 73.44 um (25,742 um2)
core                      346.194 x 69.12 um
utilization after route   56.1%
setup, func SS            +27.1 ps
hold, func FF             +13.2 ps
hold, shift FF            +13.7 ps
power                     60.0 mW
IR drop                   0.78% (5.5 mV)
router violations         0
DRC stock markers         25,695 (14 rules that stock blocks break)
========================  ==============
