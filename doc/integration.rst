.. ============================================================================
.. integration.rst  TIF integration notes for the die
.. ============================================================================

======================
TIF Integration Notes
======================

1 The Block
===========

TIF is the TLB-invalidation filter of one compute die. It is delivered as
one flat hard block, ``tif``, in ASAP7, with nine SRAM macros and about
50,000 standard cells. It runs on clk_core at 1.125 GHz and on clk_d2d at
1.0 GHz. The die-to-die adapter abuts its north edge, and the mesh stop
column stands across a channel from its south edge. The behavior at the
ports and registers is given in the TIF Interface Specification, and the
pipeline, floorplan and budgets in the TIF Design Plan.

The block is not yet signed off. Every figure below names the run that gave
it, and the runs are those of the block's run table.

1.1 Outline
-----------

The outline of run 04 is given in the table below. The die is the block's
boundary, and the core lies 2.16 um inside it on every side.

===============================  =============================
Quantity                         Run 04
===============================  =============================
die                              350.514 x 73.44 um
die area                         25,742 um2
core                             346.194 x 69.12 um
utilization after routing        56.1%
routing layers used              M2 to M7
pin layer                        M5
supply pin layer                 M7
===============================  =============================

The core is sized for 52% utilization at the floorplan, and the floorplan
of the last full flow run on the RTL of 07:00 measured 52.0%. The block uses
every layer up to M7, and the abstract marks each layer that it uses as
occupied over the outline, so the parent can route over the block on M8 and
M9 only. The nine macros stand in one row along the north core edge,
with a gap of 90 um in the middle of the row under the die-to-die pins
(the TIF Design Plan, section 6.2).

2 Pins
======

2.1 Placement by Edge
---------------------

Signal pins are placed on M5 on the north and south edges only, and the
east and west edges carry none. Each pin is 0.024 um wide and 0.084 um deep.
The groups are placed by the flow's pin script from west to east in the
order of the tables below, and the routed DEF of run 04 holds them in that
order. The exact order and position of every pin on each edge is written by
the flow's views target (section 8), and that list is the one given to each
neighbor.

The south edge carries the mesh ports, the scan ports, clk_core and
rst_core_n. Its 461 pins are spread evenly from 2.0 um inside the west die
corner to 2.0 um inside the east corner, at a pitch of 0.753 um in run 04.
The groups are given in the table below.

====  ================================================  ====  ==================
Step  Group, west to east                               Pins  x in run 04 (um)
====  ================================================  ====  ==================
1     scan_in[0], scan_out[0] to scan_in[15],           32    1.98 to 25.36
      scan_out[15], in pairs
2     mesh_ack_valid, mesh_ack_data[0] to [95],         98    26.12 to 99.18
      mesh_ack_credit
3     mesh_req_valid, mesh_req_data[0] to [95],         98    99.95 to 173.00
      mesh_req_credit
4     rst_core_n, scan_mode, clk_core, scan_en,         5     173.77 to 176.75
      scan_clk
5     mesh_inv_valid, mesh_inv_data[0] to [95],         98    177.52 to 250.57
      mesh_inv_credit
6     mesh_rsp_valid, mesh_rsp_data[0] to [95],         98    251.34 to 324.40
      mesh_rsp_credit
7     scan_in[16], scan_out[16] to scan_in[31],         32    325.16 to 348.49
      scan_out[31], in pairs
====  ================================================  ====  ==================

The row is symmetric, so clk_core is pin 231 of 461 and stands exactly at
the middle of the edge (x = 175.26 um). The ingress ports lie west of it
and the egress ports east of it.

The north edge carries the die-to-die port, clk_d2d and rst_d2d_n. Its 264
pins are spread evenly over 86 um centred on the middle of the edge, which
keeps them within the middle third and over the central macro gap, at a
pitch of 0.327 um. The groups are given in the table below.

====  ================================================  ====  ==================
Step  Group, west to east                               Pins  x in run 04 (um)
====  ================================================  ====  ==================
1     d2d_rx_valid, d2d_rx_data[0] to [127],            131   132.25 to 174.78
      d2d_rx_credit[0] and [1]
2     rst_d2d_n, clk_d2d                                2     175.12 to 175.40
3     d2d_tx_valid, d2d_tx_data[0] to [127],            131   175.74 to 218.27
      d2d_tx_credit[0] and [1]
====  ================================================  ====  ==================

The positions depend on the die width, so a change of the outline moves
every pin. The views target writes the list again from each routed block.

2.2 Supply Pins
---------------

VDD and VSS are pins on the M7 straps of the block's power grid, listed in
the table below for run 04. The straps run north to south over the full
core height.

=====  =======  ==========  ==========  ==================  ==============
Net    Straps   Width (um)  Pitch (um)  Centres, x (um)     Length (um)
=====  =======  ==========  ==========  ==================  ==============
VDD    32       0.544       10.800      5.152 to 339.952    69.138
VSS    32       0.544       10.800      4.160 to 338.960    69.138
=====  =======  ==========  ==========  ==================  ==============

Every VSS strap stands 0.992 um west of its VDD strap. The parent must
connect its M8 grid to all 64 straps, because the block's IR drop was
computed with every strap as an ideal source. The grid from the M1 rails to M7, with its layers,
widths and pitches, is given in the TIF Design Plan, section 6.5.

3 Power
=======

The block has one supply domain at 0.70 V nominal. The power of run 04 at
the testbench's workload activity was 60.0 mW, of which 37.6 mW is given by
the SRAM views. The SRAM views are typical only, so that share is an
estimate.

The static IR drop of run 04 was 0.78% (5.5 mV) of the supply, computed with
the M7 pins as ideal sources and the macro powers that the specification's
limits assume (1.2 mW for each 256x64 macro, 0.9 mW for each 256x34 and
0.7 mW for the 256x32). The drop of the parent's grid down to the M7 pins
adds to the block's own, so the parent must hold its share within the
die's IR-drop limit less the block's 0.78%.

4 Clocks
========

4.1 Sources
-----------

The block takes three clocks, listed in the table below. clk_core and
clk_d2d are asynchronous to each other, and every signal between them
passes a Gray-pointer FIFO or a two-stage synchronizer inside the block.

========  ==================  =========  ========  ============  ================================
Clock     Source              Frequency  Period    Pin           Trees driven
========  ==================  =========  ========  ============  ================================
clk_core  die fabric          1.125 GHz  888.9 ps  south middle  core domain
clk_d2d   die-to-die adapter  1.0 GHz    1000 ps   north middle  link side of the die-to-die port
scan_clk  test controller     100 MHz    10 ns     south         both trees, in shift mode
========  ==================  =========  ========  ============  ================================

The root of each tree is a clock multiplexer that selects scan_clk while
scan_mode is 1. The block has no clock gates, so both trees run whenever
their clock runs. Both functional clocks must run while a reset is asserted,
because every register but the reset synchronizers resets synchronously.

4.2 Insertion Delay and Skew
----------------------------

The insertion delay of each tree must stay at or below 350 ps at every
corner, so that it matches the mesh stop's tree, and the skew within 80 ps.
The figures measured by the project's own clock check on the routed block
of run 12 are given in the table below. The insertion delay
is that of the latest sink.

========  ======  ==============  =========  =====
Clock     Corner  Insertion (ps)  Skew (ps)  Sinks
========  ======  ==============  =========  =====
clk_core  SS      272.7           62.7       9,729
clk_core  TT      202.3           48.3       9,729
clk_core  FF      163.9           41.4       9,729
clk_d2d   SS      162.3           2.8        747
clk_d2d   TT      118.5           2.6        747
clk_d2d   FF      94.1            2.7        747
========  ======  ==============  =========  =====

The SRAM clock pins are taken early from the tree on purpose
(the TIF Design Plan, section 5.5). The sign-off of run 04 measured a mean
clock arrival at the registers at SS of 265.8 ps on clk_core and 201.1 ps on
clk_d2d in functional mode, and 316.7 ps on scan_clk in shift mode. The port
budgets of section 6
count from the mean arrival, so the neighbor's launch and capture clocks
should arrive at its port flops with a like delay from the clock source.

5 Resets and Bring-up
=====================

5.1 Resets
----------

The block has two resets, both active low and asynchronous. Each enters
both clock domains through a two-stage reset synchronizer, which asserts at
once and releases after two edges of its clock. The minimum lengths are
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
once on both classes and drops every arriving message but DOWN and UP. The
rules for DOWN and UP on the other dies are given in the TIF Interface
Specification, section 8.1. The mesh request credits are the sign that the
block can take requests, so the mesh stop needs no other ready signal.

6 Constraints
=============

6.1 Modes
---------

The block is timed in two modes, each with its own constraint file, listed
in the table below. Both files are given with the views (section 8).

=====  =================  =========  =======  ============================================
Mode   File               scan_mode  scan_en  Clocks
=====  =================  =========  =======  ============================================
func   tif_func.sdc       0          0        clk_core 888.9 ps, clk_d2d 1000 ps
shift  tif_shift.sdc      1          1        scan_clk 10 ns on both trees
=====  =================  =========  =======  ============================================

In both modes the setup uncertainty is 27 ps on clk_core and 30 ps on
clk_d2d and scan_clk, the hold uncertainty is 8 ps, and the on-chip
variation is a 5% derate on cells and wires. The SRAM arcs carry a 10%
derate because their views are typical only. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS, TT and FF.

6.2 Port Budgets
----------------

The external delays of the functional mode are given in the table below.
Each counts from the mean arrival of its clock at the block's port
registers, and each minimum delay is 0 ps.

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

In shift mode every data port, reset and scan port has an external delay of
4 ns of the 10 ns scan_clk period. The paths from the resets are bounded to
one clk_core period in functional mode and to one scan_clk period in shift
mode, and their hold is not checked, because the synchronizers absorb the
release. The crossings between clk_core and clk_d2d are bounded to one
clk_core period without clock latency, and hold between the two clocks is
not checked.

6.3 Use in the Parent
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
  block's exceptions to the block instance: the bounds on the crossings
  between clk_core and clk_d2d, the bounds on the reset paths, and the
  bound on the scan inputs of the flops in functional mode. The port
  delays, drivers and loads are then replaced by the real neighbors.

Every exception in the two files carries its reason as a comment.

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
- It delivers every response within 400 ns of its sending. A die's core
  reset and walk last at least 480 ns, so an answer sent before another die
  took this die's DOWN is dropped here and cannot complete a reused tag.
- It sends only while it holds a credit of the class, and returns no more
  than 15 credits of a class to the block.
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

The block has 32 scan chains, whose domains are given in the table below.
Chains never mix the two clock domains.

=========  ==========  ================================
Chains     Domain      Scan ports
=========  ==========  ================================
0 to 28    clk_core    scan_in[0:28], scan_out[0:28]
29 to 31   clk_d2d     scan_in[29:31], scan_out[29:31]
=========  ==========  ================================

The longest chain of run 04 holds 334 flops, so a pattern shifts in 334
cycles of scan_clk (3.34 us). In shift mode the reset synchronizers pass their pins straight through, so
the tester must hold rst_core_n and rst_d2d_n high while it shifts. In
functional mode scan_mode and scan_en must be held at 0.

The block is timed in functional and shift mode only. Capture, with
scan_mode at 1, scan_en at 0 and one pulse of scan_clk, has no mode of its
own. Its clocks are those of shift mode, with scan_clk on both trees, and at
SS the clk_d2d tree reaches its registers about 110 ps before the clk_core
tree. The setup and hold checks of the scan flop's D input do not depend on
scan_en, so shift mode also times every capture path from register to
register at the scan_clk rate, the paths between the two trees included.
With scan_mode at 1 the reset synchronizers are bypassed, so no
synchronizer path crosses the trees in capture, and the crossings are those
given in the table below. Their slacks come from a timing session of the
routed block of run 13 with the shift constraints and scan_en at 0, and are
an unofficial estimate. Shift mode gives the same figures at SS, and the
setup slack of every crossing is above 9.3 ns.

=======================================  ===========  =========  ========  ========
Capture endpoints                        Launch tree  Endpoints  Hold, SS  Hold, FF
=======================================  ===========  =========  ========  ========
pointer synchronizers, first stage       clk_core     16         +149.6    +78.3
walk_done synchronizer, first stage      clk_core     1          +129.5    +75.0
u_tx_req_fifo and u_tx_rsp_fifo output   clk_core     58         +181.3    +93.2
registers
pointer synchronizers, first stage       clk_d2d      16         +203.8    +74.5
u_rx_req_fifo and u_rx_rsp_fifo output   clk_d2d      60         +118.0    +46.4
registers
=======================================  ===========  =========  ========  ========

The pattern set must keep to the limits below.

- Capture is on scan_clk at 100 MHz or slower. At that rate the 151
  endpoints above need no mask, and both domains can capture in one
  pattern.
- No mode times capture at speed on clk_core and clk_d2d. A pattern that
  captures on the functional clocks must mask the 151 endpoints above or
  capture one domain only, because the two clocks are asynchronous and
  their crossings are bounded with no hold check.
- scan_en is held constant in both modes, so its change between shift and
  capture is timed in neither. It must change within the budget of the
  other scan ports, between 0 and 4 ns after a rising edge of scan_clk,
  counted as in section 6.2. An unofficial session with that budget on
  scan_en gives 4.89 ns of setup slack at SS and 216 ps of hold slack at FF
  over the 10,459 SE pins.

8 Hand-off Views
================

``make views`` writes the hand-off views of the final routed block into
``build/tif/views``, and ``make views VIEWS_FROM=eco`` writes them from the
ECO's database. The files are given in the table below.

==============================  ===========================================
File                            Content
==============================  ===========================================
tif.gds                         layout of the routed block
tif.lef                         abstract, pins and supply straps, M1 to M7
                                occupied
tif.v                           netlist with scan, without fill, decap and
                                tap cells
tif_SS.spef, tif_TT.spef,       parasitics of the routed block
tif_FF.spef
tif_SS.lib, tif_TT.lib,         timing model of each corner, made with the
tif_FF.lib                      functional constraints of that corner
tif_func_SS.sdc to              standalone constraints of section 6, one
tif_shift_FF.sdc                file for each mode and corner
pins_north.txt, pins_south.txt  order, layer and position of every pin on
                                the edge
==============================  ===========================================

ASAP7 has one set of extraction rules, so the three parasitics files are
one extraction. Each timing model is written in a session that has only its
own corner loaded, and without the constraints' driving cells, so the
parent's own drivers set the input transitions.

The committed constraints count the port budgets from the mean clock
arrival at the block's registers, which only the sign-off helper computes.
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

9 Known Limits
==============

The limits that the parent must allow for are these.

- The SRAM views are typical only. Every timing figure on a path through a
  macro, in the block and in its timing models, is an estimate, and the
  macro arcs carry a doubled derate to cover it. The macro share of the
  power is an estimate for the same reason.
- The IR drop was computed with ideal supplies at the M7 pins and with the
  per-macro powers of section 3, not with the SRAM views' own power.
- The views have not yet been written from a signed-off database.
- The block is not signed off. Its one open item, the mutant draw of the
  testbench, is listed with the block's status.
