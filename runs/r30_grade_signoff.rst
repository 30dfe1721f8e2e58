.. ============================================================================
.. r30_grade_signoff.rst  The 1.25 GHz grade signed off and recorded
.. ============================================================================

=========================================
Run 30: The 1.25 GHz Grade Signed Off
=========================================

Run 30 is ``make GRADE=1250 signoff RECORD=1`` at commit 8b24d07, on the
grade's layout rebuilt from the committed settings (the DEF and GDS hashes
of run 29c, 593bc029... and 06554f24...). It built the grade's views,
signed it off with signoff/tif_1250.toml, wrote the grade's rows of
runs/signoff.csv and ran the project's own checks::

  PASS  slack        42 of 42 items passed, 640 s
  PASS  power        4 of 4 items passed, 1340 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS tif-1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first try of the run stopped in the views: the reader of the
standalone constraints ran the grade's file line by line and could not
find the file that it sources. The reader now splices the sourced file in
place (commit 8b24d07), and the run was started again.

1 Figures
=========

The sign-off figures and the project's own checks on the same database
are given in the table below.

==============================  ======================  =======================
Figure                          Result                  Limit or goal
==============================  ======================  =======================
setup, SS / TT / FF             +23.1 / +128.2 /        0 ps
                                +181.4 ps
hold, func, SS / TT / FF        +24.9 / +18.2 /         0 ps
                                +11.4 ps
hold, shift, SS / TT / FF       +12.4 / +7.8 / +6.9 ps  0 ps
standard-cell power, TT         11.681 mW               at most 11.8 mW
standard-cell area              8,390.0 um2             below 8,600 um2
static IR drop                  0.98%                   3%
hold buffers (own)              2.42%, 2,443            under 8%, goal 3.5%
clk_core skew, SS / TT / FF     65.5 / 52.1 / 46.4 ps   80 ps
(own)
clk_core insertion, SS (own)    331.0 ps                350 ps
clk_d2d skew / insertion, SS    8.3 / 214.3 ps          80 / 350 ps
(own)
SRAM input hold, FF (own)       +12.9 ps                0 ps
SLVT share (own)                21.59%                  28%
scan chains (own)               32, at most 336 flops   400 flops
gate enable setup, SS (own)     +65.3 ps                0 ps
lookup / invalidate interval    2.0 / 1.0 cycles        2.0 / 1.0
request to first invalidate     6 cycles                6
mutants, all / control          86.7% / 95%             85% / 70%
==============================  ======================  =======================

Every own check passed on the same database: ``make targets`` (the
figures above, with spare reach: every logic cell within 20 um of a
complete group), the shift simulation through all 32 chains, the
four-state check on the RTL and the synthesized netlist, 36 of 36 idle
read data runs, the five mutant proofs, and the outline and pin compare
with release 1.3 (727 pins, 9 macros and the outline equal), whose bad case
was rejected. The whole target took 92 minutes beside other runs.

The hold buffers by class beside release 1.3's are in the release notes,
section 1.3. Not run here: the grade's equivalence in eqcheck outside
sign-off (sign-off's equiv and rtl checks passed), and the release bars,
which run 31 applies.
