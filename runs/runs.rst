.. ============================================================================
.. runs.rst  Table of layout and sign-off runs
.. ============================================================================

========
TIF Runs
========

1 Run Table
===========

Each run that decided something is listed in the table below with the
commit of its RTL and scripts, the last stage it reached and its main
figures. Slack is the worst over both clocks in ps, from the flow's own
timer at the stage named unless the stage is a sign-off run. Overflow is
the global router's, DRC is the router's count of violations, and area is
the standard-cell area in um2 without macros.

===  =======  ================  ======  =======  ======  ========  ===  =======  ====================
Run  Commit   Stage             WNS     TNS      Hold    Overflow  DRC  Area     Record
===  =======  ================  ======  =======  ======  ========  ===  =======  ====================
01   4e8d34e  synthesis         -219    .        .       .         .    6,866    r01_tracker_depth
02   cd34ee9  placement         -161.8  -15,142  .       0         .    7,847    r02_first_placement
03   5759ae8  sign-off timing   -174.8  -101.6k  -12.8   .         0    .        r03_first_route
04   b207022  sign-off, whole   +27.1   0        +13.2   0         0    8,664    r04_first_signoff
05   0b4b886  RTL freeze        .       .        .       .         .    .        r05_rtl_freeze
10   f11a207  sign-off timing   +25.5   0        +13.6   36 edges  0    8,848    r10_closure_fixes
11   f11a207  ECO               +23.9   0        +13.1   .         0    8,848    r11_first_eco
12   c2b2b15  sign-off, whole   +25.5   0        +13.6   .         0    8,848    r12_release_signoff
13   24ea6e6  sign-off PASS     +25.5   0        +13.6   .         0    8,848    r13_signoff_pass
14   e4a7e5a  sign-off PASS     +61.6   0        +3.7    .         0    8,890    r14_closure_fixed_outline
15   6294d84  sign-off PASS     +61.6   0        +3.7    .         0    8,890    r15_release_1_0
16   c492a24  sign-off PASS     +58.1   0        +3.1    .         0    8,365    r16_clock_gating
17   1909d6c  sign-off PASS     +58.1   0        +3.1    .         0    8,365    r17_release_1_1
18   f0ca1dd  sign-off timing   +63.4   0        +13.3   .         .    7,969    r18_scan_order_trials
19   cedcc81  sign-off FAIL     +76.2   0        +12.1   .         0    8,142    r19_scan_order
20   a964a90  sign-off PASS     +63.4   0        +13.3   .         0    7,969    r20_scan_order_fixed
21   ce09c81  sign-off PASS     +63.4   0        +13.3   .         0    7,969    r21_release_1_2
22   a57ad64  sign-off FAIL     +64.9   0        +11.9   .         0    8,048    r22_base_b_first
23   bd52695  sign-off PASS     +68.2   0        +12.2   .         0    8,155    r23_base_b
24   f735b42  revision partial  -640.1  -669.3   +12.2   .         0    8,155    r24_metal_revision
25   b6a4f93  revision partial  +64.1   0        +12.2   .         0    8,155    r25_metal_handover
26   376dc47  sign-off PASS     +64.1   0        +12.2   .         0    8,155    r26_release_1_3
27   e1ad0ce  sign-off FAIL     +68.2   0        +12.2   .         0    8,155    r27_base_b_at_head
28   b8fd7dd  sign-off PASS     +64.1   0        +12.2   .         0    8,155    r28_records
29a  b8fd7dd  grade partial     -36.3   -50.3    +11.0   .         0    8,403    r29_grade_1250
29b  b8fd7dd  grade partial     +40.6   0        +12.4   .         0    8,223    r29_grade_1250
29c  9b5e0e9  grade partial     +23.1   0        +6.9    .         0    8,390    r29_grade_1250
30   8b24d07  sign-off PASS     +23.1   0        +6.9    .         0    8,390    r30_grade_signoff
31   5c3a18c  sign-off PASS     +23.1   0        +6.9    .         0    8,390    r31_release_1_4
32a  a654db1  grade partial     +28.8   0        +8.3    .         .    8,348    r32_clock_tree_cause
32b  a654db1  grade partial     +29.4   0        +14.3   .         .    8,343    r32_clock_tree_cause
32c  a654db1  grade partial     +21.2   0        +11.6   .         .    8,304    r32_clock_tree_cause
32d  dc1b8cb  grade partial     +12.8   0        +11.4   .         .    8,446    r32_clock_tree_cause
32e  a70ccb3  grade partial     +14.2   0        +11.0   .         .    8,265    r32_clock_tree_cause
32f  2d31bd4  grade partial     +22.2   0        +14.2   .         .    8,337    r32_clock_tree_cause
33   c8aa151  sign-off PASS     +22.2   0        +14.2   .         0    8,337    r33_release_1_5
34a  5d98651  partial           +58.3   0        +11.5   .         .    8,162    r34_repair_layouts
34b  64d484b  grade partial     +31.1   0        +12.0   .         .    .        r34_repair_layouts
34c  be59bd1  partial           +20.6   .        .       .         .    8,247    r34_repair_layouts
34d  be59bd1  grade partial     +19.0   .        .       .         .    8,167    r34_repair_layouts
35a  07743b9  sign-off groups   +68.8   0        +12.3   .         0    8,169    r35_repair_signoff
35b  07743b9  grade groups      +37.0   0        +8.5    .         0    8,239    r35_repair_signoff
36a  2dd8898  partial           +41.2   .        .       .         .    8,318    r36_inflight_mend_layouts
36b  2dd8898  grade partial     +4.2    .        .       .         .    8,364    r36_inflight_mend_layouts
37   17b2887  sign-off, whole   +48.9   0        +11.3   .         0    8,318    r36_inflight_mend_layouts
38   473b6dd  sign-off OPEN     +48.9   0        +11.3   .         0    8,318    r36_inflight_mend_layouts
39d  32967e2  trial             +29.9   .        .       .         0    8,155    r39_goal_closure
39l  32967e2  grade trial       +10.9   .        +8.9    .         0    8,367    r39_goal_closure
40a  32967e2  sign-off PASS     +44.4   0        +6.2    .         0    8,155    r39_goal_closure
40b  32967e2  sign-off PASS     +10.9   0        +8.9    .         0    8,367    r39_goal_closure
41a  3fb9f12  sign-off PASS     +44.4   0        +6.2    .         0    8,155    r39_goal_closure
41b  3fb9f12  sign-off PASS     +10.9   0        +8.9    .         0    8,367    r39_goal_closure
===  =======  ================  ======  =======  ======  ========  ===  =======  ====================

Run 01 is synthesis alone at five tracker depths, and its line gives depth
30 with the area of synthesis. Run 02 placed the first full netlist without
scan stitching, and its area is that of the scan-size cells at the
floorplan. Run 10's overflow counts the global-route edges over their adjusted
capacity after repair, each with free tracks left, and its detailed route
had no violations. Run 11 was the ECO stage on run 10's database, and its
slack is the ECO's own timer on the extracted parasitics. Run 03 timed a routed
block with the sign-off timing group alone, so it gives no area. Its worst
setup figure is in the shift mode, where the reset ports reached every
register, and its functional setup and hold passed at every corner. Run 18
gathers trials on run 16's placement, and its line gives the last of them
(18d), which ran the flow of commit f0ca1dd from the clock tree on and was
timed with the slack and power checks of sign-off alone. Run 19 failed
only its goal on standard-cell power.
Run 22 failed only its goal on standard-cell power. Run 24 is the metal
revision on run 23's database with some sign-off groups alone (equivalence,
RTL, structure, frozen, slack and power) and the project's component, layer
and target checks. Run 25 is the reworked revision, with every sign-off
group but the function checks and goals run in groups; run 26 is the
release run of 1.3 from a clean checkout, on the same revision byte for
byte.
Run 27 ran base B's sign-off at the head of release 1.3 and failed its
record and lock checks. Run 28 is the two record runs of release 1.3, and
its line gives the revision. Run 29 gathers the first layouts of the 1.25
GHz grade, timed by sign-off's slack, power and goals checks alone. Run 30
is the grade's sign-off with its record, and run 31 the release run of both
products from one clean checkout; its line gives the grade, and release
1.3 gave the figures of run 26 again. Run 32 gathers the trials of the
grade's clock tree and repair, each timed by sign-off's placement, slack
and power checks alone: 32a to 32c on the flow of a654db1 with the tree
and margin settings of their record, 32d to 32f rebuilt from synthesis.
Run 33 is the release run of release 1.5 beside release 1.3; its line
gives the grade. Run 34 gathers the layouts of the function repair,
each timed by some sign-off checks alone: 34a is the first full-layer
layout of the 1.125 GHz product from rtl/, on the RTL of release 1.3;
34b the grade on the first repaired RTL; 34c and 34d the 1.125 GHz
product and the grade on the repaired RTL, whose slack is the flow's at
the final stage. Run 35 is both products on the repaired RTL with every
reset synchronizer at its pin, timed by every sign-off group that does not
run the testbench; 35a is release 1.6 and 35b release 1.7. Run 36 is
both products after the in-flight table's mend, timed by sign-off's
placement and power checks alone, with the flow's slack. Run 37 is the
whole sign-off of release 1.6 on the layout of 36a, and run 38 the same
with its record, which gave SIGNOFF OPEN with the goals open as listed.
Run 39 gathers the trials that closed the power and area goals, on the
netlists of run 36, each from the floorplan to the final layout; the
lines give the two chosen, 39d for release 1.6 with the flow's slack and
39l for release 1.7 with sign-off's slack check alone. Run 40 is the
whole sign-off of both products with their records, on the layouts of
commit 32967e2 built in a clean checkout: 40a release 1.6, 40b release
1.7. Run 41 is the release run of each product from a clean checkout
of commit 3fb9f12, under the release bars and with the records compared:
41a release 1.6, 41b release 1.7.
