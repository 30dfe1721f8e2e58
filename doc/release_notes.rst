.. ============================================================================
.. release_notes.rst  TIF releases: contents, estimates and weaknesses
.. ============================================================================

========================
TIF Release Notes
========================

1 Releases 1.6 and 1.7
======================

Releases 1.6 and 1.7 carry the function repair of the die-to-die port and
the resets (section 1.1) on both products. Release 1.6 is the 1.125 GHz
product and replaces release 1.3. It can no longer be a metal revision of
base B, so it is a full-layer layout of ``rtl/`` by the flow, closed at
888.9 ps. Release 1.7 is the 1.25 GHz grade and replaces release 1.5. Both
keep the outline, macro places, pins, pin lists, spare grid and scan chains
of release 1.3, and software sees the changes of section 1.1 only. Both are
laid out by the flow of commit 32967e2, whose placement prices power, so
that the registers of each clock gate stand lined up behind it (TIF Design
Plan, section 11.7).

1.1 Function Changes
--------------------

The changes are given in the table below. Each rule is stated in the TIF
Interface Specification and the TIF Design Plan, sections 4.3, 4.4 and
4.6.

==================================  ================================================================
Change                              Reason
==================================  ================================================================
DOWN carries a reset number; a      two resets of one die aliased in the one generation bit of each
class without credit sends one      class, and a receiver could not pair the classes' notices
DOWN for every reset since its      (specification, section 8.1)
last
a request word taken while its      work still in the receive FIFO when the response-class DOWN
die's response class is ahead is    arrived was answered after the reset, and its answer could
silenced                            complete a reused tag
ERROR bit 0 counts fill legs        a fill's ANNOUNCE leg that ended with error, or a miss granted
                                    at once with error, left bit 0 clear
reset synchronizers of two flops    an output asserted between clock edges fed state that only the
on the domain's clock               other reset clears, such as the port's notice state and FIFO
                                    pointers
three-bit epoch up to the tracker   three steps could bring a two-bit epoch back to a waiting
                                    word's value (design review, section 7)
a DOWN on one class binds the       after a link reset the walk could end between the two classes'
other to a DOWN of the same number  first notices
adapter bound of 200 ns a message   a message sent just before the DOWN was taken crosses after it
==================================  ================================================================

A reset now reaches the logic at the second clock edge after its pin
falls, so an output port may still send in the first two cycles after the
pin falls (specification, section 8.3).

1.2 Figures
-----------

The figures of the two releases are given in the table below beside those
of the releases they replace, 1.3 from run 26 and 1.5 from run 33. The
figures of 1.6 and 1.7 are from run 40 (S: sign-off, P: the project's own
checks on the same database).

==============================  ===============  ===============  ===============  ===============
Figure                          1.3, 1.125 GHz   1.6, 1.125 GHz   1.5, 1.25 GHz    1.7, 1.25 GHz
==============================  ===============  ===============  ===============  ===============
setup, SS / TT / FF (S)         +64.1 / +170.5   +44.4 / +180.6   +22.2 / +141.6   +10.9 / +130.5
                                / +225.7 ps      / +238.6 ps      / +191.4 ps      / +185.7 ps
hold, func, SS / TT / FF (S)    +40.3 / +27.2 /  +39.9 / +26.7 /  +45.9 / +27.8 /  +53.5 / +37.8 /
                                +12.2 ps         +15.3 ps         +14.2 ps         +15.4 ps
hold, shift, SS / TT / FF (S)   +34.4 / +22.6 /  +8.4 / +8.0 /    +34.9 / +22.8 /  +31.9 / +18.8 /
                                +12.2 ps         +6.2 ps          +14.2 ps         +8.9 ps
standard-cell power (S)         10.173 mW        9.988 mW         11.304 mW        11.148 mW
clock power (S)                 3.044 mW         2.882 mW         3.280 mW         3.177 mW
standard-cell area (S)          8,154.8 um2      8,155.3 um2      8,337.3 um2      8,366.7 um2
hold buffers (P)                2.56%, 2,500     2.53%, 2,492     2.32%, 2,349     2.98%, 3,033
synthesized cells (S)           42,497           43,125           42,592           44,074
==============================  ===============  ===============  ===============  ===============

1.3 Open Items and Weaknesses
-----------------------------

- Both releases passed their whole sign-off with the record (run 40) and
  their release runs from a clean checkout (run 41, SIGNOFF PASS tif and
  tif-1250), each with every one of the project's own checks passing.
  Nothing is open.
- The thinnest hold of release 1.6 is in the shift mode, +6.2 ps at FF,
  between the two trees, against +12.3 ps on the layout of run 35; the
  flow repairs hold to 15 ps on its own estimate.
- Release 1.7 meets setup by +10.9 ps at SS, since its repair after the
  tree aims at 5 ps (TIF Design Plan, section 11.7); the figure rests on the
  flow's estimate reading 7.4 to 7.7 ps below sign-off's, measured on two
  layouts.
- The power and area of both products moved with the draw of placement
  by more than their goals' margins until placement priced power (run 39).
  Lining the registers up leaves 40 to 45 um2 of area and 0.25 mW of power
  in hand at 1.125 GHz, and 23 um2 and 0.25 mW at 1.25 GHz; a change of
  the RTL draws the placement anew.
- The weaknesses of releases 1.5 (section 2.4) and 1.3 (section 4.3)
  stand.

2 Release 1.5
=============

Release 1.5 is the 1.25 GHz grade with its power recovered. It has the
function, outline, macro places, pins, pin lists, spares, scan chains and
resets of release 1.4, and the same synthesized netlist, floorplan and
placement. Its clock trees and repair are set on purpose (TIF Design Plan,
section 11). It replaces release 1.4 as the 1.25 GHz product, and release
1.3 stays the 1.125 GHz product. It is signed off by ``make GRADE=1250
signoff RELEASE=1`` from a clean checkout (run 33), in the same checkout
that rebuilt release 1.3 to its hashes and signed it off again.

2.1 Changes
-----------

The changes against release 1.4 are given in the table below.

==============================  ================================================================
Change                          Reason
==============================  ================================================================
wire estimate before the tree,  the tree builder sized its leaves by whatever estimate an
leaves aim at 50 ps at SS       earlier step left, and built 1,209 clk_core buffers where base
                                B's blind leaves had needed 922 (run 32)
setup repair to 15 ps after     0.06 mW and 39 um2 less than 20 ps, with +21.2 ps left
the tree, not 20 ps             at sign-off (run 32)
SRAM clocks tapped within 60    with 70 ps, routing took the skew at SS to 82.0 ps (run 32)
ps of the latest register
scan_en timed in the flow's     its change between shift and capture is timed there, as in the
shift analysis on scan_clk      scan enable check
shift analysis estimates the    its port budgets now count from the mean arrival on the routed
wires before its budgets        block
one complete constraint file    the flow, sign-off, the checks and the views read the same
per mode (constraints/          file
tif_1250_func.sdc and
tif_1250_shift.sdc)
==============================  ================================================================

No RTL change was made.

2.2 Figures
-----------

The figures of the three releases are given in the table below, those of
1.3 from run 26, of 1.4 from run 30 and of 1.5 from run 33 (S: sign-off,
P: the project's own checks on the same database).

==============================  ===============  ===============  ===============  ==========================================
Figure                          1.3, 1.125 GHz   1.4, 1.25 GHz    1.5, 1.25 GHz    Cause of the move from 1.4
==============================  ===============  ===============  ===============  ==========================================
setup, SS / TT / FF (S)         +64.1 / +170.5   +23.1 / +128.2   +22.2 / +141.6   repair to 15 ps after the tree, not 20 ps,
                                / +225.7 ps      / +181.4 ps      / +191.4 ps      and the SRAM clocks off the leaf level
hold, func, SS / TT / FF (S)    +40.3 / +27.2 /  +24.9 / +18.2 /  +45.9 / +27.8 /  a new tree and repair
                                +12.2 ps         +11.4 ps         +14.2 ps
hold, shift, SS / TT / FF (S)   +34.4 / +22.6 /  +12.4 / +7.8 /   +34.9 / +22.8 /  shift budgets counted from the mean
                                +12.2 ps         +6.9 ps          +14.2 ps         arrival on the routed block
standard-cell power (S)         10.173 mW        11.681 mW        11.304 mW        the smaller clock tree
clock power (S)                 3.044 mW         3.560 mW         3.280 mW         986 clk_core buffers, not 1,209
standard-cell area (S)          8,154.8 um2      8,390.0 um2      8,337.3 um2      fewer clock buffers
static IR drop (S)              0.90%            0.98%            0.92%            lower power
hold buffers (P)                2.56%, 2,500     2.42%, 2,443     2.32%, 2,349     fewer at the ports and in functional
                                                                                   paths, more at the later SRAM clocks
clk_core skew, SS / TT / FF     62.8 / 46.9 /    65.5 / 52.1 /    45.9 / 35.3 /    SRAM clocks off the leaf level
(P)                             42.2 ps          46.4 ps          33.0 ps
clk_core insertion, SS (P)      308.6 ps         331.0 ps         310.8 ps         two tree levels fewer
clk_d2d skew / insertion, SS    7.9 / 215.5 ps   8.3 / 214.3 ps   7.8 / 225.5 ps   a new tree
(P)
SRAM input hold, FF (P)         +10.5 ps         +12.9 ps         +14.3 ps         hold repair at the SRAM pins
SLVT share (P)                  14.73%           21.59%           17.63%           not traced
gate enable setup, SS (P)       +125.5 ps        +65.3 ps         +68.6 ps         a new tree
scan chains, longest (P)        32, 336 flops    32, 336 flops    32, 336 flops    none
synthesized cells (S)           42,497           42,592           42,592           none
==============================  ===============  ===============  ===============  ==========================================

2.3 Hold Buffers by Class
-------------------------

The hold buffers of 1.4 and 1.5 by the kind of path that each serves
(``make hold-classes``) are given in the table below. The class script now
follows a chain through a repair buffer or an inverter, so 1.4's figures
differ from those of section 3.3, where 287 of its buffers stood in the
untimed class.

=================================  ================  ================
Class                              Release 1.4       Release 1.5
=================================  ================  ================
scan path between flops            476               443
scan input port to the first flop  50                106
scan_en, untimed at sign-off       11                30
shift capture between the trees    426               339
data port path                     820               777
SRAM input                         384               538
functional path within one domain  276               116
total                              2,443             2,349
=================================  ================  ================

2.4 Weaknesses of 1.5
---------------------

The weaknesses of release 1.3 (section 4.3) and the open findings of
release 1.2 stand for 1.5, as they did for 1.4 (section 3.3). Of 1.4's own
weaknesses, the power margin, the unexplained clock trees and the
constraints that relied on sourcing are answered by 1.5. These stand or
are added.

- The power and area of the grade depend on the draw of its floorplan and
  placement repair. A change of the functional constraints of scan_en
  alone, which re-drew that repair, took 11.490 mW and 8,445.8 um2, over
  both goals (run 32). 1.5 meets its goals by 0.096 mW and 52.7 um2.
- The layout tool's power recovery could not be used: it gave 0.32 mW back
  on 1.4's layout at one setup margin and nothing at others or on 1.5's
  candidates (TIF Design Plan, section 11.5).
- 30 hold buffers sit on scan_en, where the scan enable check reads +30.4
  ps at FF. The layout tool reads the enable 10 to 14 ps later than the
  sign-off timer, so repair pads past the need.
- The SRAM clocks now stand after the earliest register, and the SRAM
  input class holds 538 hold buffers against 384.

2.5 Rebuilding Release 1.4
--------------------------

Release 1.4 is rebuilt from its release commit 5c3a18c by ``make GRADE=1250
final``. Its layout has the content hashes (``scripts/content_hash.py``)
DEF 593bc0294918c410f4b1a650330131526d5ab70f717d8b8f488e76a390bccd68 and
GDS 06554f24fdfced46c5c90f775a524202d86af421919dc7d44d854d4c1771030b, and
its sign-off configuration at that commit is tif-1250 with its record row
of run 30. Release 1.5 writes its own row of the same name.

3 Release 1.4
=============

Release 1.4 is the 1.25 GHz grade of TIF: the function of release 1.3,
ERROR bit 1 included, on a full-layer layout of its own with clk_core at
800 ps. Its outline, macro places, pins and both pin lists are those of
release 1.3, so either grade drops into the die. It is signed off by ``make
GRADE=1250 signoff RELEASE=1`` from a clean checkout (run 31), in the same
checkout that rebuilt release 1.3 to its hashes and signed it off again.
Release 1.3 stays the 1.125 GHz product. The grade's plan is the TIF Design
Plan, section 10.

3.1 Changes
-----------

The changes that make the grade are given in the table below. Everything
else is the flow of release 1.3.

=============================  =================================================================
Change                         Reason
=============================  =================================================================
clk_core 800 ps, port budgets  the specification's limits of the grade
400 ps (constraints/
tif_1250_func.sdc)
clk_d2d synchronizer of the    its assertion is bounded by one core period from the pin, and it
core reset at its pin          missed recovery by 36 ps where placement put it (run 29)
setup repair to 15 ps up to    with 1.125 GHz's 30 and 40 ps the grade took 11.96 mW, over its
placement, 20 ps after the     goal of 11.8 mW (run 29)
tree
scan trace after the tree      it now follows every buffer branch behind a chain's last flop
                               (run 29)
=============================  =================================================================

No RTL change was made for the grade.

3.2 Figures
-----------

The figures of the two grades are given in the table below, those of 1.3
from run 26 and those of 1.4 from run 30 (S: sign-off, P: the project's own
checks on the same database). Run 31 rebuilt both from one clean checkout.

==============================  ===============  ===============  ============================================
Figure                          1.3, 1.125 GHz   1.4, 1.25 GHz    Cause of the move
==============================  ===============  ===============  ============================================
setup, SS / TT / FF (S)         +64.1 / +170.5   +23.1 / +128.2   the period, 88.9 ps shorter, and repair to
                                / +225.7 ps      / +181.4 ps      20 ps after the tree in place of 40 ps
hold, func, SS / TT / FF (S)    +40.3 / +27.2 /  +24.9 / +18.2 /  a new placement and tree; hold repair ends
                                +12.2 ps         +11.4 ps         near its 15 ps margin at FF
hold, shift, SS / TT / FF (S)   +34.4 / +22.6 /  +12.4 / +7.8 /   the same, on scan steps
                                +12.2 ps         +6.9 ps
standard-cell power (S)         10.173 mW        11.681 mW        the clock, 11.1%, and larger clock trees
                                                                  (3.56 against 3.04 mW)
standard-cell area (S)          8,154.8 um2      8,390.0 um2      setup repair at the shorter period
static IR drop (S)              0.90%            0.98%            the higher power of the cells
hold buffers (P)                2.56%, 2,500     2.42%, 2,443     a new placement and tree
clk_core skew, SS / TT / FF     62.8 / 46.9 /    65.5 / 52.1 /    a new tree
(P)                             42.2 ps          46.4 ps
clk_core insertion, SS (P)      308.6 ps         331.0 ps         a new tree of more buffers
clk_d2d skew / insertion, SS    7.9 / 215.5 ps   8.3 / 214.3 ps   a new tree
(P)
SRAM input hold, FF (P)         +10.5 ps         +12.9 ps         hold repair at the SRAM pins
SLVT share (P)                  14.73%           21.59%           setup repair at the shorter period
gate enable setup, SS (P)       +125.5 ps        +65.3 ps         the period; the worst enable is now the
                                                                  in-flight announce gate's, from the RINV
                                                                  queue head
scan chains, longest (P)        32, 336 flops    32, 336 flops    none
synthesized cells (S)           42,497           42,592           synthesis at 800 ps
registers (S)                   10,472           10,472           none
excepted / timed endpoints (S)  25,002 / 43,554  25,008 / 43,561  a new netlist; the six and seven endpoints
                                                                  were not traced
mutants, all / control (S)      86.7% / 95%      86.7% / 95%      none: the same RTL and bench
==============================  ===============  ===============  ============================================

The setup figure of 1.4 is its worst path over all kinds; no kind of path
fails, and the reset recovery into the clk_d2d synchronizer, which failed
on the grade's first layout, passes with the synchronizer at its pin.

3.3 Weaknesses of 1.4
---------------------

The weaknesses of release 1.3 (section 4.3) stand for 1.4, since the
function is the same: bits 0 and 1 of ERROR are sampled in different
cycles, and the random and workload runs of the bench send no discards. Of
the metal revision's weaknesses, the 14 rerouted nets that were not traced
and the failed metal route that was never seen handled concern release 1.3
alone. The open findings of release 1.2 stand for both grades: the capture
paths between the two trees, the data port paths and the functional paths
keep hold buffers, and the depth-first chain order lengthens the chain
wire. The hold buffers of the two grades by class (``make hold-classes``)
are given in the table below.

=================================  ================  ================
Class                              Release 1.3       Release 1.4
=================================  ================  ================
scan path between flops            438               477
scan input port to the first flop  81                50
nets untimed at sign-off           186               298
shift capture between the trees    410               423
data port path                     874               710
SRAM input                         175               296
functional path within one domain  336               189
total                              2,500             2,443
=================================  ================  ================

These are added for 1.4.

- The standard-cell power of 11.68 mW leaves 0.12 mW under the goal of 11.8
  mW. The grade's clock trees take 3.56 mW against 3.04 mW in 1.3, more
  than the clock alone explains, and the cause of their larger size was
  not analysed (run 29).
- The setup margin at SS is smaller than 1.3's, and the worst hold at FF
  falls to an SRAM or port path near the flow's 15 ps hold margin.
- The functional constraints of the grade are a file that sets the period
  and the port budget and sources the constraints of 1.125 GHz. The views
  reader splices the sourced file in place, and a constraint file that
  sources anything else is not read so.
- The layout of 1.3 at 800 ps fails on the in-flight compare, through the
  late clock of the ingress pin register's gate. The grade's own tree does
  not, but no margin was set aside for it.

4 Release 1.3
=============

Release 1.3 adds bit 1 of ERROR, set when a message on mesh_req or
mesh_ack is discarded because its opcode is not listed for its port (TIF
Interface Specification, sections 4.2 and 6.1). It is made in metal alone
on base B, release 1.2 with spare cells, and signed off by ``make signoff
RELEASE=1`` from a clean checkout of commit 376dc47 (run 26), which
rebuilds base B, checks its recorded hashes, makes the revision and signs
it off. The hand-off views, the chain list and the pin lists are built from
the revision's database, and its LEF pins equal base B's.

4.1 Base B
----------

Base B (commit bd52695, run 23) is signed off. Against release 1.2 (run 20)
it has 40 spare groups of 20 RVT cells, 82.2 um2 or 1.0% of the standard
cells, every cell within 19.6 um of a group, and the spare flops on gated
leaves of the clk_core tree. Its layout is new, since detailed placement
moved the cells under the groups, and its figures moved as given in the
table below (runs/r23_base_b.rst gives them all).

==========================  =========  =========  ==============================================
Figure                      1.2        Base B     Cause
==========================  =========  =========  ==============================================
standard-cell power         10.188 mW  10.164 mW  the new placement; the spare flops cost little
                                                  on gated leaves
cell area                   7,969.0    8,154.8    82.2 um2 of spares and 104 um2 of repair
                            um2        um2
hold, func, TT              +33.3 ps   +26.4 ps   hold repair on the new placement, which leaves
                                                  ends at its 15 ps margin at FF, not at TT
hold, func and shift, FF    +13.3 ps   +12.2 ps   the same
SRAM input hold, FF (own)   +12.8 ps   +10.5 ps   the same, at an SRAM data pin
SLVT share                  13.28%     14.73%     setup repair after the tree on the new
                                                  placement
IR drop                     0.77%      0.90%      the new placement; not analysed further
==========================  =========  =========  ==============================================

4.2 The Metal Revision
----------------------

The RTL change is eco/discard_status.patch (commit 62701f8), and the metal
revision is made by the stage eco_metal with the change list
eco/discard_status.tcl (commit b6a4f93). Bit 1 leaves with the response of
a read of ERROR as it stands in the cycle that the response is handed to
the response port, and is cleared a cycle later from registers alone (TIF
Interface Specification, section 6.1). The first change list cleared it in
the read's execute cycle from the queue-head address and missed setup by
640 ps at SS (run 24).

The revision uses 30 spare gates and 4 spare flops from groups 09, 12, 18,
21, 24, 25, 27 and 30, and the stage routed 72 nets again with no
violation. The nets changed are the 34 outputs of the spares used, the 22
anchor nets of base B that they read (the pin, response and core reset
registers, and the buffer behind request opcode bit 3), the input of the
gate that forms bit 1 of the response port's data register, the 8 tie nets
of the groups used, and the 4 gated leaves that the spare flops left and the
4 ungated leaves they joined. Spares used and left, by type, are given in
the table below.

=========  ==========  ====
Type       Used        Left
=========  ==========  ====
SDFHx1     4           36
NAND2x1    7           153
NOR2x1     9           151
INVx1      8           112
AOI21x1    2           38
OAI21x1    2           38
AOI22x1    0           40
OAI22x1    1           39
XOR2x1     1           39
BUFx2      0           40
=========  ==========  ====

The figures of the revision against base B and release 1.2 are given in the
table below, from run 26 (S: sign-off, P: the project's own checks).

==============================  ===========  ===========  ===========  ===========================================
Figure                          1.2          Base B       1.3          Cause of the move from base B
==============================  ===========  ===========  ===========  ===========================================
setup, SS (S)                   +63.4 ps     +68.2 ps     +64.1 ps     a spare gate on the buffer of request
                                                                       opcode bit 3, which starts the slowest path
hold, func, SS / TT / FF (S)    +56.0 /      +39.3 /      +40.3 /      new wires on the anchor nets, within 1 ps
                                +33.3 /      +26.4 /      +27.2 /
                                +13.3 ps     +12.2 ps     +12.2 ps
hold, shift, SS / TT / FF (S)   +32.0 /      +34.4 /      +34.4 /      none
                                +21.3 /      +22.6 /      +22.6 /
                                +13.3 ps     +12.2 ps     +12.2 ps
standard-cell power (S)         10.188 mW    10.164 mW    10.173 mW    four flops on ungated leaves and new wires
standard-cell area (S)          7,969.0 um2  8,154.8 um2  8,154.8 um2  none: the spares are counted used or not
static IR drop (S)              0.77%        0.90%        0.90%        none
registers (S)                   10,468       10,468       10,472       the four registers of the change
excepted endpoints (S)          24,998       24,998       25,002       the two reset registers of the change under
                                                                       both reset exceptions of shift mode
hold buffers (P)                2.64%        2.56%        2.56%        none
clk_core skew, SS / TT / FF     62.5 /       62.8 /       62.8 /       none: each new flop is on a last-level
(P)                             46.3 /       46.9 /       46.9 /       leaf of the ungated tree
                                37.2 ps      42.2 ps      42.2 ps
clk_core insertion, SS (P)      321.0 ps     308.6 ps     308.6 ps     none
SRAM input hold, FF (P)         +12.8 ps     +10.5 ps     +10.5 ps     none
SLVT share (P)                  13.28%       14.73%       14.73%       none: the spares are RVT
==============================  ===========  ===========  ===========  ===========================================

4.3 Weaknesses of 1.3
---------------------

The weaknesses of release 1.2 (section 5.3) stand, and these are added.

- Bit 1 is sampled at the response hand-over and bit 0 at execution, so a
  read of ERROR reports the two bits as they stood in different cycles.
  The specification states both rules.
- The bench sends discards only in its config and reset runs. The random
  and workload runs check bit 1 only as zero, so there is no random mix of
  discards, reads of ERROR and response back-pressure.
- The revision's equivalence with the patched RTL is proven in two steps
  through the patched RTL's own synthesis, since eqcheck found no relation
  between the registers in one step within 900 s.
- The stage routes every touched net again in full, four clock leaves
  among them, and sign-off counts 86 rerouted nets against the 72 that the
  stage touched; the other 14 were not traced.
- No case forces a routing violation in the metal stage, so the handling of
  a failed route (review row M10) has not been seen to work.


5 Release 1.2
=============

Release 1.2 recovers area and power from the hold repair of release 1.1. It
is the commit that the README names as its release, ce09c81, signed off by
``make signoff RELEASE=1`` from a clean checkout of it (run 21), with the
hand-off views built from the same run. Function, ports, TRACKER_DEPTH 30, the clock
gates of 1.1, the outline, both pin rows and the pin lists are those of
release 1.1, and the bench is the locked bench of release 1.0.

5.1 Changes
-----------

The changes of release 1.2 are given in the table below.

=============================  =================================================================
Change                         Effect (run 20 against run 16)
=============================  =================================================================
scan order                     each chain keeps its flops and ports and is re-stitched after the
                               clock tree, depth first over the tree (Design Plan, section 5.4);
                               the scan paths need 407 hold buffers instead of 4,169
scan_clk to the link tree      three buffers on the scan_clk branch to the link tree's mux bring
                               both trees level in shift (Design Plan, section 4.8); the shift
                               spread of the registers at SS fell from 110.7 to 41.1 ps
scan_en in the flow            the flow counts scan_en's delay from the mean register arrival;
                               the buffers on nets that sign-off does not time fell from 791 to
                               223
setup margin                   the flow repairs setup to 40 ps after the tree instead of 30 ps,
                               and keeps 30 ps up to placement, so the placement is that of 1.1
hold buffers                   2,580 (2.64%) against 6,899 (6.58%); goal at most 3.5%
standard-cell area             7,969.0 um2 against 8,364.9 um2; goal below 8,200 um2
standard-cell power            10.19 mW against 10.24 mW; goal at most 10.24 mW
chain list                     the flow writes the re-ordered list as a file of its own, which
                               the scan check, the shift simulation and the views read
checks                         make targets reports the share against the goal, the scan port
                               paths and the change of scan_en in shift; make hold-classes
                               and make capture-crossings report the hold buffers by class
                               and the paths between the two trees
=============================  =================================================================

5.2 Figures That Moved the Wrong Way
------------------------------------

Every target of release 1.1 still holds, but the figures in the table below
are worse than in 1.1. The causes are given in the run record of run 20.

==========================  =========  =========  ============================================
Figure                      1.1        1.2        Cause
==========================  =========  =========  ============================================
hold, func, TT / FF         +34.7 /    +33.3 /    a lookup stage step at TT and an SRAM input
                            +15.7 ps   +13.3 ps   at FF, each near the flow's 15 ps hold
                                                  margin, on pins whose hold buffers changed
hold, shift, SS             +34.4 ps   +32.0 ps   the same, on a scan step
SRAM input hold at FF       +15.3 ps   +12.8 ps   the same, at an SRAM data pin
gate enable setup SS /      +122.8 /   +106.5 /   the same paths as in 1.1, not analysed
hold FF                     +44.5 ps   +39.8 ps   further
SLVT share                  12.85%     13.28%     setup repair to 40 ps after the tree
chain wire                  17.4 mm    32.1 mm    the depth-first order
==========================  =========  =========  ============================================

5.3 Estimates and Weaknesses of 1.2
-----------------------------------

The estimates of section 8 stand for 1.2 with the figures of run 20: power
47.81 mW, of which 37.62 mW in the macros, and IR drop 0.77%. The
weaknesses of section 6.3 stand, but for the first, which 1.2 replaces as
follows, and these are added.

- Hold in shift mode at FF is +13.3 ps at sign-off, at an SRAM input. The
  path from scan_in[9] of release 1.1 had +3.1 ps because the first flop of
  its chain sat on a long free branch, 28 ps later than the mean arrival
  that the port budget counts from, and because the 5% derates of the
  shared clock path, about 21 ps, are not returned for a port whose
  reference is a clock pin (run 18). The worst scan port path of the
  project's check now has +27.1 ps at FF.
- The data port paths keep 812 hold buffers. Their registers are gated and
  arrive later than the mean arrival that the port budgets count from.
- The capture paths between the two trees keep 455 hold buffers. In shift
  the trees share only the scan_clk pin, so the 5% derates of both
  insertions, about 19 ps at FF, are not returned, and level trees remove
  only the difference of their means.
- The SRAM clock offset target of 50 ps at SS is withdrawn (Design Plan,
  section 5.5). The taps stand 3.6 to 21.4 ps before the earliest register
  at SS.
- The chains' order follows the clock tree, so their wire nearly doubled.
  The scan shift simulation, the scan check and the views read the list
  that the flow wrote after the tree.
- The ECO stage, run on the release database of 1.2 (run 21), found no
  setup or hold miss and changed two cells for one slew above the flow's
  own limit of 250 ps, and its 32 chains equal the chain list. The ECO
  database is not part of the release.

6 Release 1.1
=============

Release 1.1 adds clock gating for power. It is the commit that the README
names, signed off by ``make signoff RELEASE=1`` from a clean checkout of it
(run 17), with the hand-off views built from the same run. Function, ports,
TRACKER_DEPTH 30, the outline, both pin rows and the pin lists are those of
release 1.0, and the bench is the locked bench of release 1.0.

6.1 Changes
-----------

The changes of release 1.1 are given in the table below.

=============================  =================================================================
Change                         Effect (run 16 against run 15)
=============================  =================================================================
clock gates                    156 integrated clock gates behind one wrapper, tif_clock_gate,
                               clock 7,487 of the 10,468 registers; the gates replace the hold
                               multiplexers (Design Plan, section 4.7)
way registers                  the key, bucket and write data registers of the ways load in
                               every cycle, without a hold multiplexer and without a gate
standard-cell power            10.24 mW against 22.75 mW at the workload; registers 5.06 mW,
                               clock trees 3.10 mW, combinational logic 2.08 mW
standard-cell area             8,364.9 um2 against 8,889.6 um2; 42,488 synthesized cells against
                               50,809
utilization at the floorplan   49.1% in the unchanged outline; the floorplan check's band moved
                               to 47% to 51%
flow                           each gate is moved to its registers before the tree; SRAM clock
                               taps are kept off gated paths; the flow's shift analysis holds the
                               gates' test enables at 0, so that it times the same 21,542 hold
                               endpoints as sign-off
checks                         the four-state check covers every gated clock; make targets
                               reports the slack at the gate enables; the mutant proofs model the
                               gate cell and cover five survivors
=============================  =================================================================

6.2 Figures That Moved the Wrong Way
------------------------------------

Every target of release 1.0 still holds, but the figures in the table below
are worse than in 1.0. The causes are given in the run record of run 16.

==========================  =========  =========  ============================================
Figure                      1.0        1.1        Cause
==========================  =========  =========  ============================================
hold buffers                2.84%      6.58%      scan paths between neighbouring flops of
                                                  different gates' subtrees
insertion, clk_core at SS   264.4 ps   323.6 ps   each gate's delay and subtree
SRAM clock offset at SS     28 to 41   3 to 21    the taps stay within 70 ps of the later
                            ps         ps         gated registers
SRAM input hold at FF       +21.5 ps   +15.3 ps   the smaller offset
hold, shift, FF             +3.7 ps    +3.1 ps    a scan input port path; the port budget
                                                  counts from the mean arrival, which the
                                                  gated registers moved
setup, func SS              +61.6 ps   +58.1 ps   a different netlist, same margin setting
==========================  =========  =========  ============================================

6.3 Estimates and Weaknesses of 1.1
-----------------------------------

The estimates of section 8 stand for 1.1 with the figures of run 16: power
47.86 mW, of which 37.61 mW in the macros, and IR drop 0.74%. The SRAM clocks
are not gated, so the macro power is that of 1.0. The weaknesses of section
8 stand, but for items 1, 2, 3, 8, 10 and 11, which 1.1 replaces as follows.

- Hold in shift mode at FF is +3.1 ps at sign-off, on the path from the
  scan_in[9] port to the first flop of its chain, for the reason of item 1.
- The tracker is still the largest unit by far. Its hold multiplexers are
  gone, but its pair matrices grow with the square of the depth.
- Sign-off's own clock_skew_ns figure reads 113.5 ps, for the reason of
  item 10. It is not judged.
- The SRAM clocks are not gated, because the read or write decision comes
  late in the IN cycle and the SRAM clocks are already taken early.
- The way registers are not gated, because their load conditions are the
  latest signals of their cycles.
- The tracker's pair registers (870 flops) and queue slots (300 flops) stay
  ungated, because each pair or slot loads under its own condition and
  forms a group of two to five flops.
- Five mutants of the draw survive the bench and are proven to change no
  output by k-induction (Design Plan, section 8.3). Mutant 12, which leaves
  one gate open in func, is proven for func only; in shift it would close
  that gate.
- The mutant proofs read a model of the kit's clock gate, which holds for
  enables that meet their setup at the gate. Sign-off times those checks.
- The ECO stage, run on the release database of 1.1 (run 17), found no
  setup or hold miss and resized one cell for a slew above the flow's own
  limit of 250 ps. The ECO database is not part of the release.
- The flat timer of OpenROAD passes no clock through a gate whose test
  enable is held at 1, so a parent that times shift with the committed or
  standalone shift constraints must hold the gates' test enables at 0, as
  the Integration Notes, section 6.4, say.

7 Release 1.0
=============

Release 1.0 is the first hand-off of TIF to chip integration. It is commit
6294d84, signed off by ``make signoff`` from a clean
checkout of it (run 15), with the hand-off views built from the same run.

7.1 Contents
------------

The release contains the items in the table below.

===========================  ================================================================
Item                         Where
===========================  ================================================================
RTL                          rtl/, one module per file, with the SRAM, clock mux,
                             synchronizer and FIFO wrappers
testbench                    tb/, 12 self-checking runs against a reference model, with
                             the macro models
constraints                  constraints/tif_func.sdc and tif_shift.sdc, and standalone
                             ones for each mode and corner in the views
flow                         flow/ (floorplan, pins, macros, power grid, scan, clock tree
                             and repair hooks, ECO and views), tools/ (synthesis and the
                             layout tool's settings)
sign-off configuration       signoff/tif.toml with the specification's limits
documents                    the Interface Specification, the Design Plan, the Integration
                             Notes, the design review and the protocol models
pin lists                    doc/pins/pins_north.txt and pins_south.txt
hand-off views               built by ``make views``: GDS, LEF, scan-inserted netlist,
                             SPEF, Liberty for SS, TT and FF, standalone constraints
===========================  ================================================================

7.2 Changes Since the Sign-off of Run 13
----------------------------------------

The outline and pin rows became fixed settings, and the pins moved onto
fixed M5 track pitches. The SRAM clocks are tapped from the tree by measured
arrival. The way results and the summary mask load only after a read, so
that unknown read data of an idle macro reaches no register. Timing repair
prices area lower and repairs setup to a 30 ps margin. The Liberty models no
longer carry scan clock arcs from the clock mux.

8 Estimates
===========

The figures in the table below rest on an abstract or typical-only model and
are estimates.

====================================  ============================================================
Figure                                Why it is an estimate
====================================  ============================================================
every slack on a path through an      the fakeram timing views are typical only, with a derate of
SRAM, the SRAM input hold, the        10% standing in for the corners
SRAM clock offset
power (60.4 mW), of which 37.6 mW     the macro powers are the specification's, and the SRAM
in the macros                         views are typical only
IR drop (0.82%)                       the 32 M7 straps of each rail are ideal sources, without the
                                      parent's grid and bumps, and the macro currents are the
                                      specification's
LVS                                   the kit has no LVS deck, so the metal was traced to the
                                      cells' pins and no device was extracted
DRC                                   the stock deck ran on a sample of windows, and 25,350
                                      markers in 14 rules that stock blocks break too are not
                                      judged
====================================  ============================================================

9 Known Weaknesses
==================

The weaknesses found so far are listed below. None fails a target.

1. Hold in shift mode at FF is +3.7 ps at sign-off, on the path from the
   scan_in[7] port to the first flop of its chain. It counts from the 0 ns
   early budget of the scan ports, so a tester with any hold margin of its
   own adds to it.
2. The tracker takes about 36,000 of the placed cells, far over its planned
   22,000, because every stored bit costs a flop, an inverter and a hold
   mux. The block total is near plan.
3. The block has no clock gates, so the clock power (6.3 mW) is not reduced.
4. The SRAM clock taps come in steps of 25 to 40 ps, so the offsets land at
   28 to 41 ps at SS against a target of 50 ps.
5. Capture at speed is not timed. Capture on scan_clk is covered by the
   shift mode's timing of every D pin (Integration Notes, section 7.4).
6. The Liberty models are of the functional mode only, and no model covers
   the shift mode.
7. The data outputs mesh_inv_data, mesh_rsp_data and d2d_tx_data are
   unknown in four-state simulation from reset until their first message,
   while their valid is low, because the data registers have no reset.
   Unwritten queue slots and a few other data registers without reset are
   unknown in the same way.
8. Two mutants of the draw survive the bench. Each is proven to change no
   output by a k-induction proof, since the equivalence tool gave no answer
   for them (Design Plan, section 8.3).
9. The protocol models are cut down to run within five minutes; the
   protocol model notes list what they leave out.
10. Sign-off's own clock_skew_ns figure reads 111 ps. It is not judged, and
    it spans scan_clk over both trees in shift mode, where the clk_d2d tree
    is about 100 ps shorter than the clk_core tree.
11. The ECO stage, run on the release database, found no setup or hold
    miss and added one buffer for a slew above the flow's own repair limit
    of 250 ps, which the library's limit of 320 ps does not need. The ECO
    database was not signed off and is not part of the release (run 15).
