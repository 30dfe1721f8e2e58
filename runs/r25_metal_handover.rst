.. ============================================================================
.. r25_metal_handover.rst  Metal revision with bit 1 taken at the hand-over
.. ============================================================================

==================================================
Run 25: Discard Status at the Hand-Over, on Base B
==================================================

Run 25 made the reworked change of release 1.3 on base B's routed database
(run 23): bit 1 of ERROR is returned as it stands in the cycle that the
CFG_RSP is handed to the response port and cleared one cycle later from
registers alone (TIF Interface Specification, section 6.1; TIF Design
Plan, section 9.2). It ran with the RTL patch of commit 62701f8, the change
list and stage of commit b6a4f93, and the equivalence of commit f300298.
Sign-off ran in groups, without the function checks, whose bench was being
brought to the new rule. The whole sign-off is run 26.

1 Stage
=======

The stage checked base B's hashes, took 30 spare gates and 4 spare flops,
and routed 72 nets again in 40 seconds::

  ok    def equals the recorded base
  ok    gds equals the recorded base
  [INFO FLW-0040] metal ECO uses 34 spares and routes 72 nets again
  [INFO FLW-0041] metal ECO routing left 0 violations

The request decode took group 18 under the mesh_req pins, the
acknowledgment decode groups 09 and 12, the set and hold logic groups 21,
24 and 25, and the address compare groups 27 and 30 beside the response
registers.
The first attempt hung one new flop on a tree net above the last level,
which drives five flops besides buffers and clock gates, and ``make
targets`` failed on it::

  clk_core SS: skew 106.8 ps over 80, from spare_30_sdfh_0/CLK (201.9) to
  u_tracker.g_entry[20].clean$_DFF_P_/CLK (308.6)

The stage now takes only nets that drive flops alone, and the four flops
stand on leaves 49, 58, 60 and 62 of the ungated clk_core tree.

2 Checks
========

The checks in the table below ran on the revision.

=====================================  =======  ==================================================
Check                                  Result   Lines
=====================================  =======  ==================================================
make eco-components                    pass     0 components added, removed, moved, re-mastered
                                                or changed in status
make eco-layers                        pass     every layer below M1 and every marker equal;
                                                M2 to M7 and V1 to V6 changed
make eco-lef-pins                      pass     727 pins of base B's abstract, 0 changed
make eco-equiv                         pass     patched RTL against its synthesis, mode replace,
                                                14 s; routed netlist against that synthesis,
                                                mode strict, register by register, 6 s
bad cases                              fail as  spare_00_aoi21_0 moved by one site; a gate
                                       they     polygon moved; clk_core's pin shape moved by
                                       must     0.036 um; address bit 2 for bit 3 in the
                                                compare (NOT-EQUIVALENT, exit 1)
make targets (TARGETS_STAGE=metal)     pass     hold func SS/TT/FF +37.0/+24.3/+10.5 ps, shift
                                                +34.8/+23.0/+10.5 ps; clk_core skew SS/TT/FF
                                                62.8/46.9/42.2 ps, insertion SS 308.6 ps;
                                                hold buffers 2.56%
sign-off slack                         pass     setup +64.1 ps at SS, hold +12.2 ps at FF
sign-off power                         pass     standard cells 10.173 mW, goal 10.24 mW
sign-off frozen, equiv, rtl,           pass     each group on its own run
structure, electrical, clocks
=====================================  =======  ==================================================

eqcheck proves the revision in two steps (TIF Design Plan, section 9.4). A
one-step proof of the routed netlist against the patched RTL found no
relation between the registers in 900 s, with the hints of either
synthesis, since neither synthesis is the netlist that the revision
changed. In the second step the four spare flops carry the names of the
registers they stand for, as the stage lists them in spare_names.txt.

3 Timing
========

Every path through the spare gates starts at a register. The paths to the
new endpoints at SS, from an own timing session with the revision's
parasitics, are given in the table below.

==============================  ================================  ========
Endpoint                        Start                             Slack
==============================  ================================  ========
u_egress.rsp_data_q[1]/D        cfg_rsp_status                    +83.5 ps
discard_flag (spare_24)         pin_ack_opcode[2]                 +225.4 ps
discard_last (spare_21)         pin_ack_opcode[2]                 +274.4 ps
cfg_rsp_error_read (spare_30)   cfg_rsp_status                    +393.1 ps
cfg_rsp_valid_last (spare_27)   cfg_rsp_valid                     +613.9 ps
==============================  ================================  ========

The shortest new path, cfg_rsp_valid to cfg_rsp_valid_last through one
inverter, holds with +161.5 ps at SS, and ``make targets`` gives +10.5 ps
at FF for the whole block, as on base B.

The new loads cost base B's slowest path 12 ps: the same session gives
+79.9 ps on base B and +67.9 ps on the revision at u_way3.victim_q, whose
path starts at request opcode bit 3, which a spare OAI21 now reads behind
its BUFx4. Tapped at the register's QN in the first attempt, it cost 35 ps.

4 Exceptions
============

The record check of sign-off failed on one figure::

  fail excepted_endpoints: 25002, recorded as 24998 (within 0.02)

``make exception-report`` on base B and on the revision shows the cause:
the reset exceptions of shift mode cover 1,872 endpoints on base B and
1,874 on the revision, the D inputs of discard_flag and discard_last, which
the core reset reaches through the scan-mode bypass. The sign-off command
counts them under both exceptions, so 4 more. This was expected (review
row M7), and runs/signoff.csv now records 25,002 excepted and 43,554 timed
endpoints for the revision. Every other group that ran passed: size,
crossings, placement, macros, grid, routing, IR, DRC, LVS, corners,
parasitics, SDC, constrained, exceptions and rebuilt.
