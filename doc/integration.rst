.. ============================================================================
.. integration.rst  TIF integration notes for the die
.. ============================================================================

======================
TIF Integration Notes
======================

1 The Block
===========

TIF is the TLB-invalidation filter of one compute die. It is delivered as
one flat hard block, ``tif``, in ASAP7, with nine SRAM macros and 54,848
standard cells after routing in release 1.6 (57,710 in release 1.7), taps
and fill not counted (run 41, ``make targets``). It runs on clk_core at
1.125 GHz (1.25 GHz in release 1.7) and on clk_d2d at 1.0 GHz, and
register groups that load under one condition are clocked through
integrated clock gates (section 4.1). The die-to-die adapter abuts its
north edge, and the mesh stop column stands across a channel from its
south edge. The behavior at the ports and registers is given in the TIF
Interface Specification, and the pipeline, floorplan and budgets in the
TIF Design Plan.

This edition of the notes is for releases 1.6 (clk_core at 1.125 GHz) and
1.7 (1.25 GHz), the two products of the current RTL. Both are signed off:
the whole sign-off of run 40 gave SIGNOFF PASS for each, and so did the
release runs of run 41 from a clean checkout of commit 3fb9f12. Their
function changes at the ports (reset numbers in DOWN, ERROR bit 0, reset
timing) are given in the TIF Interface Specification, section 8, and their
figures in section 11. Sections 1 to 10 keep the figures of the runs that
they name, which belong to earlier releases of the same outline, pins, grid
and constraints.

Release 1.2, commit ce09c81, was signed off as follows. Its release run,
run 21, rebuilt the block from a clean checkout of that commit and gave
SIGNOFF PASS under the release bars, and the project's own checks passed on
the same database. The routed DEF of run 21 is byte for byte that of run
20, a whole sign-off of the same RTL and flow that gave SIGNOFF PASS, so
the figures below, which name run 20 and the tool that gave each, hold for
release 1.2. The hand-off views were built from run 21. Release
1.1, commit 1909d6c, was signed off from run 17 with the figures of run 16,
and release 1.0, commit 6294d84, from run 15. The figures of 1.1 quoted
below for comparison are those of run 16 unless another run is named.

Function, ports and TRACKER_DEPTH 30 are those of release 1.0. The RTL was
frozen at commit 0b4b886 and changed once after that for release 1.0, in
commit fca0b49. The way results and the summary mask now load only after a
read, because the idle read data runs (``make sram-idle``) showed registers
taking the unknown data that an idle SRAM may drive.

The RTL was changed again for release 1.1, for power. The sign-off power
report of run 15 gave 22.75 mW in the standard cells at the testbench's
workload, of which the registers took 14.14 mW and the clock trees
6.31 mW, and the 5,899 tracker flops alone 8.0 mW, although most registers
hold their value in most cycles. Every register with an enable held it
through a multiplexer and was clocked in every cycle. In release 1.1 such
groups of registers are clocked through clock gates instead (the TIF Design
Plan, section 4.7). Neither change moved the outline or a pin.

Release 1.2 changes the layout only. The scan chains are re-ordered after
the clock tree, the link tree's scan_clk is delayed to meet the core tree
in shift, and the flow repairs setup after the tree to a wider margin
(the TIF Design Plan, sections 4.8 and 5.4). The RTL, the netlist of
synthesis, the outline, the pins and the constraints are those of release
1.1.

The block uses the read data of an SRAM only in the cycle after an enabled
read, and never after an idle cycle or a write. A memory, or a memory
model in a parent's simulation, may therefore drive its read data unknown
in those cycles, as the kit's behavioral model does. The TIF Design Plan,
section 3, states the rule, and the idle read data runs hold the design to
it.

1.1 Outline
-----------

The outline is given in the table below. The die is the block's boundary,
and the core lies 2.16 um inside it on every side. The die, the core and
both pin rows are fixed values of the flow's settings from RTL freeze on,
so a change of the netlist or an ECO moves neither the die edge nor a pin.

===============================  =============================
Quantity                         Value
===============================  =============================
die                              350.622 x 73.440 um
die area                         25,749.7 um2
core                             346.302 x 69.120 um at
                                 (2.160, 2.160) um
core area                        23,936.4 um2
core aspect                      5:1
utilization at the floorplan     49.0% (run 16)
utilization after routing        54.8% (run 16)
standard-cell area               8,364.9 um2 (run 16)
macro area                       4,660.3 um2
signal routing layers            M2 to M7, clocks M4 to M7
pin layer                        M5
supply pin layer                 M7
===============================  =============================

Utilization is the area of the standard cells and the macros over the core
area. At the floorplan it counts the synthesized netlist with flops at
scan size, and the flow's floorplan step of run 16 measured 49.0%, with
7,080.0 um2 of standard cells. The outline was derived at 52% for the
netlist of release 1.0 and is kept for release 1.1, because the parent's
floorplan and both neighbors' pin lists hold it. The clock gates took out
the hold multiplexers, so the gated netlist starts lower in the same core
(49.1% for the first synthesis of release 1.1, the TIF Design Plan, section
6.1). The floorplan check holds the figure to a band of 47% to 51%, centred
on the gated netlist, and outside the band the outline would have to be
derived again. The utilization after routing and the standard-cell area
are those of the sign-off of run 16. The first counts every cell but fill,
taps included, and the second leaves taps and fill out.

The abstract marks every layer up to M7 as occupied over the whole outline,
so the parent can route over the block on M8 and M9 only. The nine macros
stand in one row along the north core edge, with a gap of 90 um in the
middle of the row under the die-to-die pins (the TIF Design Plan, section
6.2).

2 Pins
======

2.1 Placement by Edge
---------------------

Signal pins are placed on M5 on the north and south edges only, and the
east and west edges carry none. Each pin is 0.024 um wide and 0.084 um deep
and stands on an M5 track. Each row has a fixed first position and pitch,
given in the table below.

=====  ====  ============  ====================  ===================  ========
Edge   Pins  First x (um)  Pitch (um)            x range (um)         y (um)
=====  ====  ============  ====================  ===================  ========
south  461   9.708         0.720 (15 M5 tracks)  9.708 to 340.908     0.042
north  264   130.956       0.336 (7 M5 tracks)   130.956 to 219.324   73.398
=====  ====  ============  ====================  ===================  ========

Every pin is listed with its name, direction, layer, position and side,
from west to east, in two generated files committed with the design.
``doc/pins/pins_south.txt`` is the list for the mesh stop and
``doc/pins/pins_north.txt`` the list for the die-to-die adapter, and these
lists are the reference for each neighbor. The sign-off command compares
them with the lists rebuilt from the routed block, so a moved or renamed
pin fails sign-off.

The south edge carries the mesh ports, the scan ports, clk_core and
rst_core_n. Its groups are given in the table below, with the x range of
each group taken from the list.

====  ================================================  ====  ==================
Step  Group, west to east                               Pins  x (um)
====  ================================================  ====  ==================
1     scan_in[0], scan_out[0] to scan_in[15],           32    9.708 to 32.028
      scan_out[15], in pairs
2     mesh_ack_valid, mesh_ack_data[0] to [95],         98    32.748 to 102.588
      mesh_ack_credit
3     mesh_req_valid, mesh_req_data[0] to [95],         98    103.308 to 173.148
      mesh_req_credit
4     rst_core_n, scan_mode, clk_core, scan_en,         5     173.868 to 176.748
      scan_clk
5     mesh_inv_valid, mesh_inv_data[0] to [95],         98    177.468 to 247.308
      mesh_inv_credit
6     mesh_rsp_valid, mesh_rsp_data[0] to [95],         98    248.028 to 317.868
      mesh_rsp_credit
7     scan_in[16], scan_out[16] to scan_in[31],         32    318.588 to 340.908
      scan_out[31], in pairs
====  ================================================  ====  ==================

The row is symmetric about clk_core, which is pin 231 of 461 and stands at
x = 175.308 um, the M5 track nearest the middle of the die. The ingress
ports lie west of it and the egress ports east of it, each above the logic
that it feeds.

The north edge carries the die-to-die port, clk_d2d and rst_d2d_n. Its
groups are given in the table below.

====  ================================================  ====  ==================
Step  Group, west to east                               Pins  x (um)
====  ================================================  ====  ==================
1     d2d_rx_valid, d2d_rx_data[0] to [127],            131   130.956 to 174.636
      d2d_rx_credit[0] and [1]
2     rst_d2d_n, clk_d2d                                2     174.972 to 175.308
3     d2d_tx_valid, d2d_tx_data[0] to [127],            131   175.644 to 219.324
      d2d_tx_credit[0] and [1]
====  ================================================  ====  ==================

clk_d2d stands at the same x as clk_core. The row lies inside the central
macro gap, which spans 130.473 to 220.473 um, and inside the middle third
of the edge.

2.2 Supply Pins
---------------

VDD and VSS are pins on the M7 straps of the block's power grid, in the DEF
and in the abstract. They are given in the table below for run 16. The
straps run north to south over the full core height, from y = 2.151 um to
y = 71.289 um.

=====  ======  ==========  ==========  ==================  ===========
Net    Straps  Width (um)  Pitch (um)  Centres, x (um)     Length (um)
=====  ======  ==========  ==========  ==================  ===========
VDD    32      0.544       10.800      5.152 to 339.952    69.138
VSS    32      0.544       10.800      4.160 to 338.960    69.138
=====  ======  ==========  ==========  ==================  ===========

Every VSS strap stands 0.992 um west of its VDD strap. The parent must
connect its M8 grid to all 64 straps, because the block's IR drop was
computed with every strap as an ideal source (section 3). The grid from the
M1 rails to M7, with its layers, widths and pitches, is given in the TIF
Design Plan, section 6.5.

3 Power
=======

The block has one supply domain at 0.70 V nominal. The sign-off of run 16
gave 47.85 mW in functional mode at TT, with the activity of the
testbench's workload run, against 60.35 mW for release 1.0. The power by
group is given in the table below for both runs.

=====================  ===========  ===========
Group                  Run 16 (mW)  Run 15 (mW)
=====================  ===========  ===========
SRAM macros, estimate  37.61        37.61
registers              5.06         14.14
clock trees            3.10         6.31
combinational          2.08         2.30
standard cells         10.24        22.75
total                  47.85        60.35
=====================  ===========  ===========

The standard cells are the registers, the clock trees and the combinational
logic together. The clock gates account for the fall in the registers and
the clock trees. The SRAM clocks are not gated, so the macro power is the
same in both runs. The SRAM views are typical only, and the macro power is
what those views and the specification's macro powers give, so the macro
share is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out.

The static IR drop of run 16, computed by the sign-off command, is given in
the table below against the limit of 3% of the supply (21 mV). Each rail is
fed by ideal sources at its 32 M7 pin shapes. Each macro draws the power
of the table above, which is its power from the views plus the power that
the specification's limits assume (1.2 mW for each 256x64 macro, 0.9 mW
for each 256x34 and 0.7 mW for the 256x32), so both figures are estimates.

=====  ========  =========  ====================================
Rail   Drop      Drop (mV)  Worst point
=====  ========  =========  ====================================
VDD    0.74%     5.16       clkbuf_sram_8 at (274.70, 70.47) um
VSS    0.68%     4.75       clkbuf_sram_2 at (76.30, 71.28) um
=====  ========  =========  ====================================

The drop of the parent's grid down to the M7 pins adds to the block's own,
so the parent must hold its share within the die's IR-drop limit less the
block's 0.74%.

4 Clocks
========

4.1 Sources
-----------

The block takes three clocks, listed in the table below. clk_core and
clk_d2d are asynchronous to each other, and every signal between them
passes a Gray-pointer FIFO or a two-stage synchronizer inside the block.

========  ==================  =========  ========  =====================  ================================
Clock     Source              Frequency  Period    Pin                    Trees driven
========  ==================  =========  ========  =====================  ================================
clk_core  die fabric          1.125 GHz  888.9 ps  south, x = 175.308 um  core domain
clk_d2d   die-to-die adapter  1.0 GHz    1000 ps   north, x = 175.308 um  link side of the die-to-die port
scan_clk  test controller     100 MHz    10 ns     south, x = 176.748 um  both trees, in shift mode
========  ==================  =========  ========  =====================  ================================

The root of each tree is a clock multiplexer that selects scan_clk while
scan_mode is 1. Below the root, each group of registers that loads under
one condition is clocked through its own integrated clock gate
(ICGx2_ASAP7_75t_R), which stands at the head of the group's subtree. The
routed block holds 156 gates, and 7,487 of its 10,468 registers (71.5%)
stand behind them. A gate's enable is the load condition of its group, and
its test enable is scan_en, so every gate is open in scan shift (section
7.4). The SRAM clocks, the synchronizers, the reset synchronizers and the
Gray pointers are not gated.

Both functional clocks must run while a reset is asserted, because every
register but the reset synchronizers resets synchronously, and a gated
register with a reset takes it through the enable of its gate, which opens
during the reset. The four-state check (``make xcheck``) passed on the RTL
and database of run 16, with no gated clock unknown after reset.

Two gates take their enable straight from an input port. mesh_req_valid
and mesh_ack_valid open the gates of the ingress pin registers, so these
two inputs meet the setup and hold of a gate enable as well as those of a
flop (section 6.5).

4.2 Insertion Delay and Skew
----------------------------

The insertion delay of each tree must stay at or below 350 ps at every
corner, so that it matches the mesh stop's tree, and the skew within 80 ps,
both measured in functional mode from the clock pins. The SRAM clock pins
are tapped early from the clk_core tree on purpose, to give the SRAM inputs
part of their hold without buffers, and that offset counts inside the 80 ps
(the TIF Design Plan, section 5.5). The taps are taken only from tree nets
with no gate between them and the root. The clock arrivals measured by the
project's own timing check (``make targets``) on the routed block of run 20
are given in the table below, counted from the clock pin. The skew counts
the SRAMs as sinks and the clock pins of the gates as none, and the
insertion delay is that of the latest sink.

========  ======  =================  ===============  =========  ==============
Clock     Corner  Registers (ps)     SRAMs (ps)       Skew (ps)  Insertion (ps)
========  ======  =================  ===============  =========  ==============
clk_core  SS      279.8 to 321.0     258.5 to 276.2   62.5       321.0
clk_core  TT      204.6 to 236.9     190.6 to 199.8   46.3       236.9
clk_core  FF      160.9 to 189.7     152.6 to 157.2   37.2       189.7
clk_d2d   SS      208.6 to 213.6     .                5.1        213.6
clk_d2d   TT      153.3 to 157.7     .                4.4        157.7
clk_d2d   FF      120.0 to 126.4     .                6.4        126.4
========  ======  =================  ===============  =========  ==============

clk_core reaches 9,721 registers and the 9 SRAMs, and clk_d2d reaches 747
registers. The SRAMs are clocked 3.6 to 21.4 ps ahead of the earliest
register at SS and 3.7 to 8.3 ps ahead at FF. The target of 50 ps at SS is
withdrawn, because the register spread leaves no room for it inside the
80 ps, and hold repair keeps every SRAM input at +12.8 ps or more at FF.

In shift mode scan_clk drives both trees through their multiplexers, and
every gate is open. A chain of three buffers on the scan_clk branch to the
link tree's multiplexer brings the link tree level with the core tree in
shift, so that the capture paths between them need no hold buffers for the
difference (the TIF Design Plan, section 4.8). The functional clocks do not
pass it. The same check measures the arrivals in the table below. The
layout timer passes no clock through a gate whose test enable is held at 1,
so the check holds the gates' test enables at 0 before it reads the shift
constraints, as the layout flow does, and reaches all 10,468 registers, as
sign-off does. No limit applies to scan_clk, and shift mode is timed with
this spread, hold included (section 6.5).

========  ======  =================  ===============
Clock     Corner  Registers (ps)     SRAMs (ps)
========  ======  =================  ===============
scan_clk  SS      330.1 to 371.2     308.8 to 326.5
scan_clk  TT      237.4 to 269.7     223.4 to 232.7
scan_clk  FF      184.3 to 213.1     176.0 to 180.6
========  ======  =================  ===============

In release 1.1 (run 16) the shift spread at SS was 268.3 to 379.0 ps, with
the link tree at the early end.

4.3 Mean Arrival
----------------

The port budgets of section 6.2 count from the mean clock arrival at the
block's registers. The sign-off helper computes that mean over the
registers of each clock, without the macros and the clock gates, each taken
midway between its early and late arrival. The means of run 20, as the
sign-off command reports them, are given in the table below in ps.

========  =====  =====  =====  =====
Clock     Mode   SS     TT     FF
========  =====  =====  =====  =====
clk_core  func   304.5  224.9  180.4
clk_d2d   func   214.8  159.6  128.8
scan_clk  shift  354.3  257.5  203.6
========  =====  =====  =====  =====

In run 16 (release 1.1) the scan_clk means were 355.7, 258.3 and 204.2 ps.

The committed constraints name, for each clock, the register whose arrival
lies nearest that mean at every corner (``at_mean_arrival`` of the sign-off
helper), and count each port budget from its arrival. The standalone
constraints of section 8 hold the same budgets as numbers for each corner.
In the functional timing of run 16 at SS, for example, the reference
register of clk_core is u_tracker.g_entry[11].awaited[30], a gated flop,
which its clock reaches 335.9 ps late, so the late input delay of a mesh
input stands there at 775.9 ps.

The registers on port paths lie close to the mean. The sign-off of run 16
found them within 11.3 ps of it on clk_core and within 1.9 ps on clk_d2d at
SS, against limits of 44.4 ps and 50 ps, and within 82.1 ps on scan_clk in
shift mode. The neighbor's launch and capture clocks should therefore
arrive at its port flops with a like delay from the clock source.

5 Resets and Bring-up
=====================

5.1 Resets
----------

The block has two resets, both active low and asynchronous. Each enters
both clock domains through a reset synchronizer of two flops on the
domain's clock, without an asynchronous set. Its output is asserted at the
second edge of its clock after the pin falls and released at the second
edge after the pin rises, so it changes only at an edge of the clock of
every register that it reaches (the TIF Design Plan, section 4.3). Both
clocks must run while a reset is asserted. The minimum lengths are
those of the TIF Interface Specification, sections 8.1 and 8.2, which are
given in the table below.

==========  ===================================  =========================================
Reset       Minimum length                       Resets
==========  ===================================  =========================================
rst_core_n  32 cycles of clk_core and 32 cycles  the core domain, and the mesh stop with it
            of clk_d2d (32 ns)
rst_d2d_n   32 cycles of clk_d2d and 32 cycles   the link side of the die-to-die port, the
            of clk_core (32 ns)                  FIFO pointers and every die-to-die credit
==========  ===================================  =========================================

rst_d2d_n must be asserted on all four dies together. rst_core_n of one die
may be asserted alone at any time, and the other dies carry on. The mesh
stop must be reset with rst_core_n, because the request and acknowledgment
credits that the block returns after the reset assume that the mesh stop's
counts start from zero.

5.2 Bring-up Order
------------------

When both resets end together, the block brings itself up in the order of
the table below, without any action of software.

=====  ====================================================================
Step   Event
=====  ====================================================================
1      after rst_core_n ends, the mesh acknowledgment credits (8) are
       returned, one a cycle
2      after rst_d2d_n ends, the die-to-die credits (8 per class) are
       returned, and the port sends DOWN on both classes while the table
       walk runs. Every other die counts as down until its UP arrives
3      the table walk writes all 256 sets, one write every two cycles, and
       ends 513 cycles after the reset
4      the mesh request credits (8) are returned, one a cycle
5      the port sends UP on both classes and forwards arriving messages
       again
=====  ====================================================================

The core reset and the walk together last at least 544 cycles of
clk_core (about 480 ns). While rst_core_n is asserted the port sends DOWN
on both classes, numbered as the specification says, and drops every
arriving message but DOWN and UP. The
rules for DOWN and UP on the other dies are given in the TIF Interface
Specification, section 8.1. The mesh request credits are the sign that the
block can take requests, so the mesh stop needs no other ready signal.

6 Constraints
=============

6.1 Modes
---------

The block is timed in two modes, each with its own constraint file, listed
in the table below. Their standalone forms, one file for each mode and
corner, are given with the views (section 8).

=====  ==================================  =========  =======  ==========================================
Mode   File, release 1.6 / 1.7             scan_mode  scan_en  Clocks
=====  ==================================  =========  =======  ==========================================
func   constraints/tif_func.sdc /          0          0        clk_core 888.9 / 800 ps, clk_d2d 1000 ps
       constraints/tif_1250_func.sdc
shift  constraints/tif_shift.sdc /         1          1        scan_clk 10 ns on both trees
       constraints/tif_1250_shift.sdc
=====  ==================================  =========  =======  ==========================================

In both modes the setup uncertainty is 27 ps on clk_core and 30 ps on
clk_d2d and scan_clk, the hold uncertainty is 8 ps, and the on-chip
variation is a 5% derate on cells and wires. The SRAM arcs carry a 10%
derate because their views are typical only. Sign-off times setup and hold
in both modes at SS (0.63 V, 100 C), TT and FF.

6.2 Port Budgets
----------------

The external delays of the functional mode are given in the table below.
Each counts from the mean arrival of its clock at the block's registers
(section 4.3), and each minimum delay is 0 ps.

======================================  ========  ===========  ==========================
Ports                                   Clock     External     Driver or load
======================================  ========  ===========  ==========================
mesh inputs (request, acknowledgment,   clk_core  440 ps of    BUFx2_ASAP7_75t_R
invalidate and response credits)                  888.9 ps
mesh outputs                            clk_core  440 ps       10 fF
die-to-die inputs (rx, tx credits)      clk_d2d   400 ps of    BUFx2_ASAP7_75t_R
                                                  1000 ps
die-to-die outputs                      clk_d2d   400 ps       5 fF
rst_core_n                              clk_core  440 ps       BUFx2_ASAP7_75t_R
rst_d2d_n                               clk_d2d   400 ps       BUFx2_ASAP7_75t_R
scan ports of chains 0 to 28            clk_core  440 ps       BUFx2_ASAP7_75t_R, 10 fF
scan ports of chains 29 to 31           clk_d2d   440 ps       BUFx2_ASAP7_75t_R, 10 fF
======================================  ========  ===========  ==========================

The scan ports have two budgets. In functional mode they stand among the
mesh ports on the south edge and cross the same channel to the mesh stop,
so they keep the mesh budget of 440 ps, and the sign-off limits hold them
to it. The 4 ns of shift mode is the tester's budget and applies only while
the tester clocks the chains (the TIF Design Plan, section 7.2).

In shift mode every data port, reset and scan port has an external delay of
4 ns of the 10 ns scan_clk period, with the same drivers and a load of 10 fF
on every output. The resets carry these budgets, but the bound of section
6.3 takes their place, so they are timed by that bound alone. The clock
pins that a mode does not use (scan_clk in functional mode, clk_core and
clk_d2d in shift mode) carry a budget that constrains nothing, because the
multiplexers deselect them.

6.3 Timing Exceptions
---------------------

The two files hold 14 exceptions, ten in functional mode and four in shift
mode, and each carries its reason as a comment beside it. They are given in
the table below with the endpoints that each one covers in the routed block
of run 16, as ``make exception-report`` counts them. A path exception is
counted for the check that it applies to. A case analysis matches no path,
and the count in parentheses gives the pins that it holds. In shift mode
the report holds the test enables of the 156 clock gates at 0 for its
count, as the flow's shift analysis does (section 7.4), so that the
registers behind the gates are timed as the sign-off command times them.

=====  ========================================  ===========================================  =========
Mode   Exception                                 Covers                                       Endpoints
=====  ========================================  ===========================================  =========
func   case analysis, scan_mode at 0             the clock multiplexers and the synchronizer  0
                                                 bypass gates
func   case analysis, scan_en at 0               the SE pin of every scan flop and the test   (10,617)
                                                 enables of the clock gates
func   max delay 1,777.8 ps to the SI pins       the SI pin of every scan flop                10,460
func   no hold to the SI pins                    as the max delay                             10,460
func   max delay 888.9 ps from the resets        the set pins of the eight synchronizer       12
                                                 flops and four bypass gate inputs
func   no hold from the resets                   the set pins of the eight synchronizer       8
                                                 flops
func   max delay 888.9 ps, clk_core to clk_d2d   16 pointer synchronizer first stages, 58     77
                                                 tx FIFO output bits, the walk_done
                                                 synchronizer and 2 synchronizer set pins
func   max delay 888.9 ps, clk_d2d to clk_core   16 pointer synchronizer first stages, 60     78
                                                 rx FIFO output bits and 2 synchronizer set
                                                 pins
func   no hold between the two clocks, each way  as the max delay of the same direction       77 and 78
shift  case analysis, scan_mode at 1             the clock multiplexers and the synchronizer  0
                                                 bypass gates
shift  case analysis, scan_en at 1               the SE pin of every scan flop                (10,472)
shift  max delay 10 ns from the resets           1,734 register D pins, 49 clock gate         1,872
                                                 enables, 81 SRAM address and enable pins
                                                 through the bypass, and 8 set pins
shift  no hold from the resets                   as the max delay                             1,872
=====  ========================================  ===========================================  =========

The path exceptions cover 21,250 endpoints in functional mode and 3,744 in
shift mode, 24,994 in all, of which 12,495 are distinct, and both modes
together time 43,546 endpoints, as the sign-off command of run 16 counts
too. The sign-off command counts 24,998 excepted endpoints, 4 more than the
report, because the four bypass gate inputs have a setup path only and it
counts them under the hold false path from the resets as well. Release 1.3
adds 4: in shift mode the core reset reaches the D inputs of the two
registers of the metal change that it resets (discard_flag and
discard_last), under both reset exceptions, so the report gives 24,998 and
the sign-off command 25,002. In shift
mode the resets reach 1,190 fewer D pins than in release 1.0, because the
load conditions that carried a reset into hold multiplexers now reach the
49 gate enables instead.

No functional path hides under them. In functional mode scan_en is held at
0, so no value at an SI pin reaches a register, and the equivalence check,
run with scan_en at 0, finds the routed netlist equal to the RTL. That
check stands in for a proof of the hold false path to the SI pins, which
lies inside one clock and which the sign-off command does not prove. The
reset bounds keep each release within one cycle of the pin, and the
synchronizer absorbs it, so its hold is not checked. In shift mode the
tester holds scan_clk still while a reset is released. Only the Gray
pointers, walk_done and the FIFO words cross between the clocks. A FIFO
word is read only after its write pointer has crossed, so it has been
stable for at least two cycles of the reading clock, and the bound of one
clk_core period keeps the pointer bits and the words within one capture
cycle of each other. The case analysis selects the mode, and the SE pins
and gate test enables that it holds are timed in neither mode (section
7.4).

6.4 Use in the Parent
---------------------

The port budgets are the block's half of each interface. The parent's half
of a mesh input is the mesh stop's clock-to-output and the channel wire,
which must fit in 440 ps, and its half of a mesh output is the channel wire
and the mesh stop's setup, which must fit in the same figure. The adapter's
halves must fit in 400 ps in the same way. The minimum external delay is
0 ps, so the block meets hold for every outside path whose delay is not
negative against the aligned clocks.

The parent can time the block in one of two ways.

- With the timing models of section 8, which hold the block's internal
  paths, the parent needs only its own clocks and the settings of
  scan_mode and scan_en. The models are made in functional mode, so shift
  mode is timed with the netlist.
- With the netlist and parasitics, timed flat, the parent must apply the
  block's exceptions of section 6.3 to the block instance. The standalone
  constraints of section 8 hold them with their reasons. The port delays,
  drivers and loads are then replaced by the real neighbors. In shift mode
  a timer that, like the layout tool's, passes no clock through a gate
  whose test enable is held at 1 must hold the test enables of the gates
  at 0 (section 7.4).

6.5 Timing Results
------------------

The worst slack of each mode and corner of run 20 is given in the table
below, in ps. Setup comes from the sign-off command. Hold comes from the
sign-off command and from the project's own timing check (``make
targets``), each on the same routed block with its own extraction.

=====  ======  ===============  ==============  ==================
Mode   Corner  Setup, sign-off  Hold, sign-off  Hold, own check
=====  ======  ===============  ==============  ==================
func   SS      +63.4            +56.0           +57.6
func   TT      +168.5           +33.3           +34.7
func   FF      +223.7           +13.3           +12.8
shift  SS      +4,894.0         +32.0           +32.4
shift  TT      +5,212.3         +21.3           +21.3
shift  FF      +5,375.7         +13.3           +12.8
=====  ======  ===============  ==============  ==================

The worst setup path of functional mode at SS runs from
u_tracker.g_entry[0].valid to the tracker's availability register
u_tracker.trk_avail_general[4].

In functional mode the worst hold path at SS and TT runs from
u_lookup.rd_core[5] to u_lookup.tgt_core[5], and at FF from a write data
register of way 1 to its vector SRAM. In shift mode sign-off finds a scan
step between two tracker entries' info fields at SS, a step into
u_tracker.stage_onehot[21] at TT and the same SRAM input as in functional
mode at FF. The worst scan port path of the project's check at FF, into
the first flop of a chain, has +27.1 ps, against +5.6 ps for scan_in[9]
in run 16, whose sign-off figure was +3.1 ps (run 18 gives the cause). The
two tools agree within 1.6 ps in both modes.

The project's check also times the enables of the 156 clock gates. Their
worst setup slack is +106.5 ps at SS, from u_lookup.tgt_present[0] to the
gate of u_tracker.u_cur_pending_gate, and their worst hold slack is
+39.8 ps at FF, from the mesh_ack_valid port to the gate of the ingress
acknowledgment pin register. The change of scan_en between shift and
capture, which both sign-off modes hold constant, is timed by the same
check in shift with scan_en free on scan_clk and the budget of section 6.2
at every SE pin of the flops and the gates: its worst setup slack is
+5,270.0 ps at SS and its worst hold slack +27.9 ps at FF.

The hold buffers of the same block, counted by the project's own check, are
given in the table below. Hold buffers are the cells that the hold repair
inserted, and the share is taken of the standard-cell area without taps and
fill. Release 1.2 holds the share to at most 3.5%, within the
specification's 8%.

============================  ==================  ==================
Figure                        Run 16 (1.1)        Run 20
============================  ==================  ==================
hold buffers                  6,899               2,580
hold-buffer area              550.8 um2           210.3 um2
standard-cell area            8,364.9 um2         7,969.0 um2
share of standard-cell area   6.58%               2.64%
============================  ==================  ==================

In release 1.1 the scan chains were ordered by position, so neighbors on a
chain often sat on different gates' subtrees, and 4,169 buffers served scan
paths. Release 1.2 orders each chain depth first over the clock tree after
the tree is built (the TIF Design Plan, section 5.4), and 407 buffers serve
scan paths. The largest class left is the data port paths, 812 buffers,
whose registers are gated and arrive later than the mean arrival that the
port budgets count from, and the capture paths between the two trees keep
455, because in shift the trees share only the scan_clk pin and the 5%
derates of both insertions, about 19 ps at FF, are not returned (``make
hold-classes``, run 20).

7 Software and Neighbors
========================

7.1 Boot Sequence
-----------------

After every core reset, software must bring the filter into service in the
order below. Requests wait in the mesh stop until the request credits
follow the table walk, so the walk needs no wait of its own. The registers
are given in the TIF Interface Specification, section 6.

1. Write DIE_ID with this die's number.
2. Write PRESENT with one bit for each remote die that takes part. PRESENT
   resets to zero, so a TLBI accepted before this write reaches no remote
   die.
3. Wait for the CFG_RSP of both writes before any core sends FILL or TLBI.
   A write takes effect only for the requests behind it in the request
   queue, and the requests of other cores can reach the queue ahead of it.
4. Start normal traffic. The filter is in broadcast mode, and every TLBI
   reaches all 64 cores and every present remote die that is up.
5. Write CTRL.filter_enable with 1 once every core's TLB has been
   invalidated since the reset ended.

The PRESENT rules of the TIF Interface Specification, section 6, bind
software at run time as well. A bit must be cleared on both dies of a pair.
A cleared bit may be set again only after every core of the die that sets
it has been invalidated, as after a reset. The bit of the die's own number
is ignored.

7.2 Die-to-Die Adapter
----------------------

The filter is correct only if the adapter meets the obligations of the TIF
Interface Specification, sections 3, 5.1 and 8.1, which are the following.

- It delivers a message to every die whose destination bit is set, except
  the sender.
- It overwrites the source field with the sender's die number.
- It delivers each class in order between any two dies. The two classes are
  independent, and either may overtake the other.
- It delivers every message within 200 ns of its sending while the
  receiver returns credits. A die's core reset and walk last at least
  480 ns (435 ns at 1.25 GHz), and an answer or request that another die
  sent before it took this die's DOWN crosses the adapter after that DOWN,
  so it arrives during the walk, is dropped here and cannot reach a
  reused tag.
- It sends only while it holds a credit of the class, and returns no more
  than 15 credits of a class to the block.
- It holds no more words of one class from a die than the credits that it
  has returned to that die, so that at most 23 request-class words of one
  die are on their way to another, well inside the 127 that the reset
  numbers of section 8.1 can tell apart.
- It supplies clk_d2d and asserts rst_d2d_n on all four dies together.

7.3 Mesh Stop
-------------

The mesh stop must meet the credit rules of the TIF Interface Specification,
section 3. It asserts valid only while it holds a credit, starts from zero
credits after rst_core_n, and returns no more than 15 credits on the
invalidate and response links. The block returns 8 credits on the request
link and 8 on the acknowledgment link, and always accepts acknowledgments.

The invalidate and response links are not ordered with each other, and the
mesh stop need not order them. Every core behind it must follow the core
obligations of the TIF Interface Specification, section 4.3, which cover
grants, INV_ACK, a FILL overtaken by an INV, and the number of FILLs and
SYNCs outstanding.

7.4 Test
--------

The block has 32 scan chains, whose domains are given in the table below
with the flop counts of run 20. Chains never mix the two clock domains.

=========  ==========  ===========  ================================
Chains     Domain      Scan flops   Scan ports
=========  ==========  ===========  ================================
0 to 28    clk_core    9,717        scan_in[0:28], scan_out[0:28]
29 to 31   clk_d2d     743          scan_in[29:31], scan_out[29:31]
=========  ==========  ===========  ================================

The longest chain of run 20 holds 336 flops and the shortest 247, so a
pattern shifts in 336 cycles of scan_clk (3.36 us). In shift mode the reset
synchronizers pass their pins straight through, so the tester must hold
rst_core_n and rst_d2d_n high while it shifts.

The flops of each chain are chosen after global placement, and their order
is set after the clock tree is built, depth first over the tree (the TIF
Design Plan, section 5.4). The order in shift, from scan_in to scan_out, is
the chain list ``tif_scan_chains.txt`` of the views (section 8), one header
line ``chain INDEX DOMAIN FLOPS`` for each chain followed by its flops, one
a line. Every scan flop's SI takes the QN of the flop before it, so a
pattern bit inverts at each flop. The project's scan check traces each
chain of the routed block and compares it with the list flop by flop, and
the shift simulation shifts a pattern through all 32 chains of the final
netlist.

scan_en is also the test enable of every clock gate. While it is 1, in
shift, every gate is open and every flop shifts. In capture, with scan_en
at 0, each gate follows its functional enable, so a flop behind a gate
captures only in a cycle in which its group would load, and holds its
value otherwise. The pattern generator must model the gates for this. In
functional mode scan_mode and scan_en must be held at 0, because scan_en
at 1 would select the SI pins and hold every gate open.

The layout timer passes no clock through a gate whose test enable is held
at 1, although the gate's output then follows its clock. With the shift
constraints alone it would leave every gated flop unclocked and without
hold repair, so the flow's shift analysis holds the test enables of the
gates at 0, while the scan flops still see scan_en at 1. ``make
shift-endpoints`` found the flow's shift analysis of run 16 timing exactly
the hold endpoints of sign-off's shift mode at SS, 21,542 of them, and the
comparison fails with the mode's own constraints (``make
shift-endpoints-bad``). The sign-off command reaches every register in
shift mode with the committed constraints.

The block is timed in functional and shift mode only. Capture, with
scan_mode at 1, scan_en at 0 and one pulse of scan_clk, has no mode of its
own. Its clocks are those of shift mode, with scan_clk on both trees, which
the delay chain on the link tree's scan_clk branch brings level (section
4.2). A gate passes the clock with the same delay whichever of its enables
opens it, and a flop behind a closed gate holds its value. The setup and
hold checks of the scan flop's D input do not depend on scan_en, so shift
mode also times every capture path from register to register at the
scan_clk rate, the paths between the two trees included. With scan_mode at
1 the reset synchronizers are bypassed, so no synchronizer path crosses the
trees in capture, and the crossings are those given in the table below.
Their slacks, in ps, come from ``make capture-crossings`` on the routed
block of run 20, which times them with the shift constraints, scan_en at 0
and the parasitics of the project's own extraction. The setup slack of
every crossing is 9.45 ns or more at SS.

=======================================  ===========  =========  ========  ========
Capture endpoints                        Launch tree  Endpoints  Hold, SS  Hold, FF
=======================================  ===========  =========  ========  ========
pointer synchronizers, first stage       clk_core     16         +78.0     +26.0
walk_done synchronizer, first stage      clk_core     1          +76.0     +33.7
u_tx_req_fifo and u_tx_rsp_fifo output   clk_core     58         +77.7     +27.6
registers
pointer synchronizers, first stage       clk_d2d      16         +134.1    +52.0
u_rx_req_fifo and u_rx_rsp_fifo output   clk_d2d      60         +160.0    +63.2
registers
=======================================  ===========  =========  ========  ========

On the routed block of run 16 (release 1.1), whose link tree was the
earlier one in shift, the same check gave +46.2 to +58.4 ps at FF. The
paths launched on the core tree then had the difference of the trees in
hand, and those launched on the link tree held their slack with hold
buffers, which level trees no longer need.

The pattern set must keep to the limits below.

- Capture is on scan_clk at 100 MHz or slower. At that rate the 151
  endpoints above need no mask, and both domains can capture in one
  pattern.
- No mode times capture at speed on clk_core and clk_d2d. A pattern that
  captures on the functional clocks must mask the 151 endpoints above or
  capture one domain only, because the two clocks are asynchronous and
  their crossings are bounded with no hold check.
- scan_en is held constant in both sign-off modes. It must change within
  the budget of the other scan ports, between 0 and 4 ns after a rising
  edge of scan_clk, counted as in section 6.2. The project's timing check
  times that change in shift, with scan_en free on scan_clk, at the 10,460
  SE pins of the scan flops and the 156 test enables of the gates: run 20
  gave +5,270.0 ps of setup slack at SS and +27.9 ps of hold slack at FF
  (section 6.5).

8 Hand-off Views
================

``make views`` writes the hand-off views of the final routed block into
``build/tif/views``, and ``make views VIEWS_FROM=eco`` writes them from the
ECO's database into ``build/tif/eco/views``. The files are given in the
table below.

==============================  ===========================================
File                            Content
==============================  ===========================================
tif.gds                         layout of the routed block
tif.lef                         abstract, with the signal pins, the supply
                                straps and M1 to M7 occupied
tif.v                           netlist with scan, without fill, decap and
                                tap cells
tif_SS.spef, tif_TT.spef,       parasitics of the routed block
tif_FF.spef
tif_SS.lib, tif_TT.lib,         timing model of each corner, made with the
tif_FF.lib                      standalone functional constraints of that
                                corner
tif_func_SS.sdc to              standalone constraints of section 6, one
tif_shift_FF.sdc                file for each mode and corner
tif_func_SS.check to            result of the comparison of each standalone
tif_shift_FF.check              file with the committed file of its mode
pins_north.txt, pins_south.txt  order, direction, layer, position and side
                                of every pin on the edge
tif_scan_chains.txt             the 32 scan chains in shift order, from
                                scan_in to scan_out (section 7.4)
==============================  ===========================================

ASAP7 has one set of extraction rules, so the three parasitics files are
one extraction, made by the layout tool from the final database with the
kit's rules. It is neither the sign-off command's extraction nor that of
the project's own check, so the slacks timed with it differ a little from
section 6.5. The comparison sessions give the worst slacks with the views'
parasitics. Those of the views of release 1.2, built from run 21, are given
in the table below, in ps. The comparison sessions read the shift
constraints as committed, so in shift the timer passes no clock through the
gates and these figures leave out the gated registers (section 6.4).

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   SS      +58.4   +59.4
func   TT      +171.8  +35.5
func   FF      +225.5  +15.1
shift  SS      +4,887  +33.5
shift  TT      +5,205  +21.7
shift  FF      +5,371  +15.1
=====  ======  ======  ======

Each timing model is written in a session that has only its own corner
loaded, and without the constraints' driving cells, so the parent's own
drivers set the input transitions. The layout tool infers a clock-gating
check where scan_clk meets clk_core in the tree-root multiplexer, which
would put scan_clk arcs into a functional model. A false path from scan_clk
keeps them out, since scan_clk is held still in functional mode and the
sign-off timer infers no such check, and the models of run 21, as those of
runs 15 and 17, had no arc related to scan_clk. The model writer leaves out path
exceptions that name their endpoints (``-to``), so the bound and the hold
false path to the SI pins are missing from the models, and their scan_in
arcs are timed as ordinary single-cycle paths, hold included, which is
tighter than the constraints.

The committed constraints count the port budgets from the register nearest
the mean clock arrival, which only the sign-off helper finds (section 4.3).
The standalone files hold the same constraints with every such budget
resolved to a number, and with each exception under its reason. Because
the mean arrival differs between corners, there is one file for each mode
and corner. Each file is read with the committed file of its mode in one
timing session on the final database, and ``make views`` stops unless both
set the same port delays, loads, drivers and exceptions and give the same
worst setup and hold slack for each clock.

The pin lists are committed in ``doc/pins``, since the outline and the pins
are fixed. Sign-off compares them with the lists rebuilt from the routed
DEF, so a moved or renamed pin fails sign-off until the lists are
regenerated.

9 Metal ECOs
============

9.1 Spare Map
-------------

The base layers of the block carry 40 groups of spare cells, so that a
change can be made in metal alone (TIF Design Plan, section 6.6). Each group
holds the 20 RVT cells in the table below, and every standard cell of the
block lies within 20 um of a group's center (19.6 um at the worst cell of
base B).

=========================  =====  ==============================================
Cell                       Count  Inputs and output in the base layers
=========================  =====  ==============================================
SDFHx1_ASAP7_75t_R         1      D, SI and SE tied low, CLK on the nearest
                                  leaf behind a clock gate, QN open
NAND2x1, NOR2x1            4, 4   inputs tied low, output open
INVx1                      3      input tied low, output open
AOI21x1, OAI21x1           1, 1   inputs tied low, output open
AOI22x1, OAI22x1           1, 1   inputs tied low, output open
XOR2x1, BUFx2              1, 1   inputs tied low, output open
TIEHIx1, TIELOx1           1, 1   TIELO drives the group's tie net, TIEHI open
=========================  =====  ==============================================

The cells are named ``spare_NN_KIND_I``, and the group's tie net
``spare_NN_low``. doc/spare_map.txt gives the center of each group. It is
generated by ``make spare-map`` and compared by sign-off with the map
rebuilt from the routed block. The groups stand on a grid of at most 27 um
a side: 9 in the band under the macros, 6 in the west end, 9 in the east
end, 8 in the central gap and 2 in each way's pin channel.

9.2 Steps of a Metal ECO
------------------------

Releases 1.6 and 1.7 are full-layer layouts of ``rtl/``, and their spare
groups stand on the same grid as base B's. A metal ECO of either is made on
its own routed database in the steps that made release 1.3's revision of
base B: the RTL change as a patch, a change list of spare cells named by
function and kind and wired to anchors of the database, the change made on
the routed database by a script, and a sign-off configuration with a
[frozen] table that keeps placement, base layers, pins, pin order, outline
and ports. A register that the change adds is not on a scan chain, and any
timing repair must use spares too.

The scripts, patches and checks of release 1.3's revision (base_b/, eco/,
tools/base_b/, flow/eco_metal.tcl, scripts/eco_checks.mk,
signoff/tif_eco.toml and signoff/tif_base.toml) stay in the tree as the
worked example. The current layouts do not need them, so neither the build
nor CI runs them. They run at commit efa7cfa, whose README gives the
commands: ``make signoff`` there rebuilds base B from base_b/ to its
recorded hashes, makes the revision, and signs it off.

10 Known Limits
===============

The limits that the parent must allow for are these.

- The SRAM views are typical only. Every timing figure on a path through a
  macro, in the block and in its timing models, is an estimate, and the
  macro arcs carry a doubled derate to cover it. The macro power of
  section 3 is an estimate for the same reason.
- The IR drop was computed with ideal sources at the 32 M7 pin shapes of
  each rail and with the per-macro powers of section 3, not with power
  that the SRAM views model.
- ASAP7 has one set of extraction rules, so the slow and fast corners use
  the same wire parasitics, and only the cells change between corners.
- The SRAM clocks are not gated, and 2,981 registers stay ungated, among
  them the key, bucket and write data registers of the four ways. The
  clock trees take 3.10 mW of the 47.85 mW of run 16.
- The tracker held more cells than its planned share at the first
  placement (33,415 against 22,000 planned, the TIF Design Plan, section
  1.1). The clock gates took the hold multiplexers out of its entries, and
  its cell count in run 16 was not taken.
- The timing models are made in functional mode only. Shift mode, and
  every path that the scan ports take in it, must be timed with the
  netlist and parasitics.
- Capture has no timing mode of its own, and scan_en is timed in neither
  mode. The limits of section 7.4 bind the pattern set.
- The hold margins at FF are small on input port paths, and they depend
  on the driver. With the constraints' BUFx2_ASAP7_75t_R, sign-off of run
  16 gives +25.2 ps from d2d_rx_valid in functional mode and +3.1 ps from
  scan_in[9] in shift mode. Without a driving cell, as in the sessions that
  write the models, an OpenROAD session with the views' parasitics gave
  +3.0 ps at FF on a mesh_ack_data path of run 14, and it was not repeated
  on run 16. Every input must therefore keep the minimum external delay of
  0 ps against the mean arrival of its clock with the parent's real
  driver.
- Sign-off compares the netlists with each other and with the RTL with
  scan_en and scan_mode at 0, and leaves the scan outputs out. The routed
  netlist is proven equal to the synthesized one. Against the RTL, the
  next states of 10,460 of the 10,468 registers are proven, and the other
  eight (tracker_used bits of the tracker among them) rest on 64 random
  runs of 20,000 cycles without a difference. The clock of every register,
  through its gate where it has one, is proven equal to the RTL. The
  project's own check traced all 32 chains of run 16 with no flop left
  out, and the shift simulation through all 32 chains (``make
  scan-shift``) passed on the same database.
- The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's
  metal and vias to the cells' pins without extracting devices and checked
  no antenna rule. It ran the DRC deck on 58 of the die's 288 windows and
  did not judge 27,203 markers in 13 rules that stock blocks break too.
  The macros are black boxes in these checks, taken as their LEF pins.

11 Releases 1.6 and 1.7
=======================

Release 1.6 is the 1.125 GHz product and release 1.7 the 1.25 GHz grade.
Each is a full-layer layout of ``rtl/`` by the same flow, closed at its own
constraints: ``make`` builds release 1.6 into build/tif and ``make
GRADE=1250`` release 1.7 into build/tif_1250, and ``make views`` (with
``GRADE=1250`` for 1.7) writes each one's hand-off views with the files of
section 8. Their outline, macro places, pins and both pin lists are those
of release 1.3 (``make grade-lef-pins``), so either drops into the same
place in the die. The 40 spare groups stand on the grid of section 9.1,
and every cell is within 20 um of a complete group in both.

11.1 What Differs for the Parent
--------------------------------

The differences that the parent must allow for are given in the table
below, from run 40.

==============================  ======================  ======================
Item                            Release 1.6             Release 1.7
==============================  ======================  ======================
clk_core                        1.125 GHz, 888.9 ps     1.25 GHz, 800.0 ps
mesh and other functional       440 ps                  400 ps
port budgets
constraints                     constraints/tif_func    constraints/tif_1250
                                .sdc, tif_shift.sdc     _func.sdc, _shift.sdc
clk_core skew / insertion, SS   53.1 / 311.9 ps         54.8 / 316.0 ps
clk_d2d skew / insertion, SS    7.2 / 234.2 ps          14.5 / 244.3 ps
standard-cell power, TT,        9.988 mW                11.148 mW
workload
clock tree power, TT, workload  2.882 mW                3.177 mW
timing models                   tif_SS/TT/FF.lib of     tif_SS/TT/FF.lib of
                                build/tif/views         build/tif_1250/views
==============================  ======================  ======================

The two releases' Liberty models, parasitics and standalone constraints
are their own and must not be mixed: their placements, clock trees and
repair differ, so every clock arrival and every internal arc differs.
Every reset synchronizer stands at its reset pin in both (TIF Design Plan,
section 4.3), and a reset reaches the logic at the second edge of each
clock after its pin falls.

11.2 Timing
-----------

The worst slack of each mode and corner (run 40) is given in the table
below, in ps, from the sign-off command.

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 1.6      Hold, 1.6       Setup, 1.7      Hold, 1.7
=====  ======  ==============  ==============  ==============  ==============
func   SS      +44.4           +39.9           +10.9           +53.5
func   TT      +180.6          +26.7           +130.5          +37.8
func   FF      +238.6          +15.3           +185.7          +15.4
shift  SS      +4,825.5        +8.4            +4,933.0        +31.9
shift  TT      +5,159.7        +8.0            +5,245.6        +18.8
shift  FF      +5,342.3        +6.2            +5,390.9        +8.9
=====  ======  ==============  ==============  ==============  ==============

The hold buffers take 2.53% of the standard-cell area in release 1.6
(2,492) and 2.98% in release 1.7 (3,033). The SRAM inputs hold by +14.1 ps
at FF in release 1.6 and by +15.3 ps in release 1.7.
