.. ============================================================================
.. r34_1125_full_layer.rst  First full-layer layout of the 1.125 GHz product
.. ============================================================================

==============================================
Run 34: The 1.125 GHz Product as a Full Layout
==============================================

Run 34 is the first layout of the 1.125 GHz product from rtl/ by the flow,
in place of the metal revision of base B. The flow of commit 5d98651
(``make FLOW_CORES=8 final``) took the RTL of that commit, which is still
release 1.3's function, from synthesis to the routed final database in
about five minutes. Sign-off then ran its placement, slack and power
checks alone on it (``signoff run signoff/tif.toml --only
placement,slack,power -j 6``, 14 minutes), and the project's own target
checks, the outline and pin compare with release 1.3 and spare reach ran
on the same database::

  PASS  placement    4 of 4 items passed, 20 s
  PASS  slack        42 of 42 items passed, 317 s
  PASS  power        4 of 4 items passed, 522 s
  SIGNOFF PARTIAL tif (not signed off): 3 passed

  ok    every pin of the base abstract equal in the revision's (0 missing, 0 added, 0 changed)
  ok    outline SIZE 350.622 BY 73.44 ; (base SIZE 350.622 BY 73.44 ;)
  ok    every macro at its base place (0 differ)
  targets passed

1 Figures
=========

The figures of the layout are given in the table below beside those of
release 1.3 (run 26), from sign-off (S) or from the project's own checks
(P). The standard-cell power is sign-off's power_mw less macro_power_mw.

=================================  =====================  =====================  ====================
Figure                             Run 34                 Release 1.3            Limit or goal
=================================  =====================  =====================  ====================
setup, SS / TT / FF (S)            +58.3 / +170.6 /       +64.1 / +170.5 /       0 ps
                                   +224.2 ps              +225.7 ps
hold, func, SS / TT / FF (S)       +57.0 / +35.0 /        +40.3 / +27.2 /        0 ps
                                   +16.5 ps               +12.2 ps
hold, shift, SS / TT / FF (S)      +39.1 / +23.9 /        +34.4 / +22.6 /        0 ps
                                   +11.5 ps               +12.2 ps
standard-cell power, TT (S)        10.169 mW              10.173 mW              at most 10.24 mW
clock power, TT (S)                3.072 mW               3.044 mW               .
standard-cell area, spares (S)     8,161.7 um2            8,154.8 um2            at most 8,199.9 um2
hold buffers (P)                   2.08%, 2,022           2.56%, 2,500           under 8%, goal 3.5%
clk_core skew / insertion, SS (P)  60.9 / 314.2 ps        62.8 / 308.6 ps        80 / 350 ps
clk_d2d skew / insertion, SS (P)   8.2 / 232.4 ps         7.9 / 215.5 ps         80 / 350 ps
SRAM input hold, FF (P)            +16.1 ps               +10.5 ps               0 ps
SLVT share (P)                     13.11%                 14.73%                 28%
scan chains (P)                    32, at most 336 flops  32, at most 336 flops  400 flops
scan enable hold, FF (P)           +23.2 ps               .                      0 ps
synthesized cells                  42,506                 42,497                 about 49,000
=================================  =====================  =====================  ====================

Both goals are met with little in hand: 0.071 mW of power and 38.2 um2 of
area. The tree builder made 850 clk_core buffers, against 922 in base B
and 986 in release 1.5, and the clock power is 0.028 mW over release
1.3's. The worst setup path at SS runs inside the tracker
(u_tracker.g_entry[26].kind[0] to trk_avail_general[4]), and the worst
hold is the shift mode's mesh_req_data[34] into the ingress pin register
at FF. The abstract's pins, the macro places and both pin lists equal
release 1.3's, and the bad case of the outline and pin compare was
rejected.

2 Not Checked
=============

Only the placement, slack and power checks of sign-off ran, so the goals
check was not run, and the rest of sign-off (function, gate simulation,
equivalence, structure, crossings, DRC, LVS, IR drop, clocks, electrical,
constraints, rebuilt views and record) is still to be run on the layout.
The scan shift simulation, the four-state check, the idle read data runs
and the mutant proofs did not run either. The layout holds the RTL of
commit 5d98651, without the repair of the die-to-die reset handling, whose
added flops will cost part of the small margins on both goals.
