.. ============================================================================
.. r33_release_1_5.rst  Releases 1.3 and 1.5 signed off from one checkout
.. ============================================================================

=================================================
Run 33: Releases 1.3 and 1.5 from One Checkout
=================================================

Run 33 is the release run of both products. A clean checkout with
../shared beside it and an empty build folder ran ``make signoff
RELEASE=1`` for release 1.3 at commit a70ccb3. The checkout was then moved
to commit c8aa151, which changes only the grade's settings, goals and
checks, and the grade's runs followed, each product in its own build and
sign-off folder.

1 Release 1.3
=============

Base B was built from base_b/ and the metal revision on it, and both gave
their recorded hashes::

  ok    def equals the recorded base
  ok    gds equals the recorded base
  SIGNOFF PASS tif: 31 passed; not applicable: antenna, levels, faults

The record check passed on the rows that run 28 wrote. The project's own
checks then passed on the revision: targets, scan shift through all 32
chains, the four-state check on the revision's RTL and netlist, the idle
read data runs, the five mutant proofs, the two reports of what the
revision changed, the LEF pin compare and the two-step equivalence proof,
with the bad cases of the RTL check, the pin compare and the proof
rejected. A first start of the run was stopped with the grade's first run,
by hand, during the four-state check, and the run was started again in
the same checkout; the target then ended with status 0 after 47 minutes.

2 Release 1.5
=============

The grade was built from rtl/ with the grade's settings. Its routed DEF and
GDS have the content hashes ac562459... and 4f4aa7a6...
(``scripts/content_hash.py``), the same as run 32f built in a separate
folder. ``make GRADE=1250 signoff RELEASE=1 RECORD=1`` was refused by
sign-off, which writes a record only in a run of its own::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks of that target all passed on the layout. The
record was then written by ``signoff run signoff/tif_1250.toml --record``
on the same layout, in 49 minutes::

  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tif-1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The row was committed (f2d784e) and the checkout moved to it. The first
``make GRADE=1250 signoff RELEASE=1`` on it stopped when the machine's disk
filled during sign-off's bench and mutant compiles (``No space left on
device``), after its timing, electrical and extraction checks had passed.
Old build folders of earlier runs were removed, the views, the own checks'
outputs and the sign-off folder were deleted, and the target ran again on
the same layout::

  PASS  slack        42 of 42 items passed, 523 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tif-1250: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks passed again on the layout (``targets passed``, ``SCAN
SHIFT PASS: 32 chains``, the two four-state checks, the idle read data
runs, the five mutant proofs, spare reach and the outline and pin compare
with its bad case), and the target ended with status 0 after 83 minutes.

3 Figures
=========

The sign-off figures and the project's own checks on the same database are
given in the table below.

=================================  ======================  =======================
Figure                             Result                  Limit or goal
=================================  ======================  =======================
setup, SS / TT / FF                +22.2 / +141.6 /        0 ps
                                   +191.4 ps
hold, func, SS / TT / FF           +45.9 / +27.8 /         0 ps
                                   +14.2 ps
hold, shift, SS / TT / FF          +34.9 / +22.8 /         0 ps
                                   +14.2 ps
standard-cell power, TT            11.304 mW               at most 11.40 mW
clock power, TT                    3.280 mW                at most 3.38 mW
standard-cell area                 8,337.3 um2             at most 8,390 um2
static IR drop                     0.92%                   3%
clock pin slew, TT                 36.2 ps                 60 ps
mean clk_core arrival, SS          292.6 ps                .
hold buffers (own)                 2.32%, 2,349            under 8%, goal 3.5%
clk_core skew, SS / TT / FF (own)  45.9 / 35.3 / 33.0 ps   80 ps
clk_core insertion, SS (own)       310.8 ps                350 ps, goal 320 ps
clk_d2d skew / insertion, SS       7.8 / 225.5 ps          80 / 350 ps
(own)
SRAM input hold, FF (own)          +14.3 ps                0 ps
SLVT share (own)                   17.63%                  28%
scan chains (own)                  32, at most 336 flops   400 flops
gate enable setup, SS (own)        +68.6 ps                0 ps
scan enable hold, FF (own)         +30.4 ps                0 ps
lookup / invalidate interval       2.0 / 1.0 cycles        2.0 / 1.0
request to first invalidate        6 cycles                6
mutants, all / control             86.7% / 95%             85% / 70%
=================================  ======================  =======================

Every own check passed on the same database: ``make targets`` with the
grade's insertion goal, the shift simulation through all 32 chains, the
four-state check on the RTL and the synthesized netlist, the idle read
data runs, the five mutant proofs, spare reach and the outline and pin
compare with release 1.3, whose bad case was rejected. The bad case of the
insertion goal (300 ps) was seen to fail on the same reports.

4 Excerpts
==========

The clk_core trees by level, from ``scripts/clock_tree_levels.tcl`` on the
routed databases of 1.4 (run 30) and 1.5::

  release 1.4                                  release 1.5
  level  cells  leaves  sinks  wire_um         level  cells  leaves  sinks  wire_um
  8        194       4      4   6957.8         7        220       9      9   8631.4
  9        341     175   2036  14473.4         8        415     290   4734  17601.8
  10       670     660   7435  15129.1         9        402     402   5031  10778.4
  11        29      29    294    356.9
  total   1356                 45084.4         total   1133                 45510.2
  leaf_nets 873 sinks_per_leaf 11.20           leaf_nets 701 sinks_per_leaf 13.94

Sign-off's power of 1.5 by threshold class at TT on the workload, from
``scripts/power_classes.py``::

  class  instances  std cells  area um2  internal mW  switching mW  leakage mW  total mW
  LVT        30599       8277    1079.3       1.6274        2.5116      0.0128    4.1518
  RVT        83799      38873    6184.0       5.0956        0.6675      0.0059    5.7690
  SLVT       21015      10094    1074.0       0.5178        0.7188      0.1464    1.3831
  macro          9          -    4557.8      30.3426        0.0226      1.1601   31.5253
  clock_power_mw 3.2797  sequential_power_mw 5.6097  combinational_power_mw 2.4145
