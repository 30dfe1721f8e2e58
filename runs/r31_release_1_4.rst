.. ============================================================================
.. r31_release_1_4.rst  Releases 1.3 and 1.4 signed off from one checkout
.. ============================================================================

=================================================
Run 31: Releases 1.3 and 1.4 from One Checkout
=================================================

Run 31 is the release run of both products. A clean checkout of commit
0d37f3a, with ../shared beside it and an empty build folder, ran ``make
signoff RELEASE=1`` for release 1.3. The checkout was then moved to commit
5c3a18c, which adds only the grade's rows of runs/signoff.csv, and ``make
GRADE=1250 signoff RELEASE=1`` ran beside the first, each in its own build
and sign-off folder.

1 Release 1.3
=============

Base B was built from base_b/ and the metal revision on it, and both gave
their recorded hashes::

  ok    def equals the recorded base
  ok    gds equals the recorded base
  [INFO FLW-0040] metal ECO uses 34 spares and routes 72 nets again
  [INFO FLW-0041] metal ECO routing left 0 violations
  SIGNOFF PASS tif: 31 passed; not applicable: antenna, levels, faults

The record check passed on the rows that run 28 wrote. The project's own checks then passed on the
revision: targets, scan shift through all 32 chains, the four-state check
on the revision's RTL and netlist, 36 of 36 idle read data runs, the five
mutant proofs, the two reports of what the revision changed, the LEF pin
compare and the two-step equivalence proof, with the bad cases of the RTL
check, the pin compare and the proof rejected. The target ended with
status 0 after 88 minutes.

2 Release 1.4
=============

The grade was built from rtl/ with the grade's settings, and its routed DEF
and GDS had the hashes of run 30 (593bc029... and 06554f24...)::

  PASS  slack        42 of 42 items passed, 752 s
  PASS  power        4 of 4 items passed, 1878 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tif-1250: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks then passed on the grade with the figures of run
30: targets (hold buffers 2.42%, clk_core skew 65.5 ps and insertion 331.0
ps at SS, SLVT 21.59%, SRAM input hold +12.9 ps at FF, 32 chains of at
most 336 flops, spare reach), scan shift through all 32 chains, the
four-state check on the RTL and the synthesized netlist, 36 of 36 idle read
data runs, the five mutant proofs, and the outline and pin compare with
release 1.3, whose bad case was rejected. The target ended with status 0
after 94 minutes.

Not run in this run: the base B sign-off alone (run 28) and CI, which
passed 17 of 17 steps on commit 5c3a18c in a clean checkout of its own.
