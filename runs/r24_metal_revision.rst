.. ============================================================================
.. r24_metal_revision.rst  Metal revision on base B, logic checks only
.. ============================================================================

=========================================
Run 24: Discard Status in Metal on Base B
=========================================

Run 24 made the change of release 1.3 on base B's routed database (run 23)
with the metal-only stage and the change list eco/discard_status.tcl, in
the working tree of commit f735b42 with the change list, the stage and the
configuration that commit 74c014f committed. It checked the result in part.
The whole sign-off of the revision was not run.

1 Stage
=======

The stage checked base B's hashes, took 26 spare gates and one spare flop,
and routed 59 nets again in 30 seconds::

  ok    def equals the recorded base
  ok    gds equals the recorded base
  [INFO FLW-0040] metal ECO uses 27 spares and routes 59 nets again
  [INFO FLW-0041] metal ECO routing left 0 violations

The gates came from groups 09 (acknowledgment decode, west band), 12, 18
(request decode, under the mesh_req pins), 19, 21, 22, 24 and 27 (address
compare and read path, near the response registers). The spares used are
listed in the release notes, section 4.2.

2 Checks
========

The checks in the table below ran on the revision.

=====================================  =======  ==================================================
Check                                  Result   Lines
=====================================  =======  ==================================================
make eco-components                    pass     131,024 components, 0 added, removed, moved,
                                                re-mastered or changed in status
make eco-layers                        pass     every layer below M1 and every marker equal;
                                                M2 to M7 and V1 to V6 changed
sign-off equiv (patched RTL's          pass     6 of 6 items
synthesis against the routed netlist)
sign-off rtl                           pass     7 of 7 items; 8 of 32,257 points rest on
                                                random runs, as on base B
sign-off structure                     pass     7 of 7 items
sign-off frozen                        fail     ports, placement, base_layers, pins, pin_order
                                                and outline: 0 changes each; every routing
                                                layer reported, because the configuration
                                                froze them by mistake
make targets (TARGETS_STAGE=metal)     pass     hold func SS/TT/FF +38.3/+25.2/+10.5 ps, shift
                                                +34.8/+23.0/+10.5 ps; clk_core skew SS/TT/FF
                                                62.9/46.9/42.2 ps, insertion SS 308.7 ps;
                                                hold buffers 2.56%; 32 chains traced equal to
                                                the list; worst cell 19.6 um from a group
sign-off slack                         fail     setup -640.1 ps at SS and -109.7 ps at TT on
                                                2 endpoints; hold +12.2 ps at FF
sign-off power                         pass     standard cells 10.168 mW, goal 10.24 mW
make eco-equiv                         no       eqcheck found no relation between the
                                       answer   registers within its 900 s budget (exit 2)
=====================================  =======  ==================================================

The frozen table of signoff/tif_eco.toml listed M1 to M7 and V1 to V6 as
layers to keep, which a metal change must change; the list was removed in
commit 74c014f and the check was not run again. eqcheck paired the
registers by name and behaviour and then found 7,958 points that differ,
with mesh_inv_data among them, which the revision does not touch, so the
search failed before it reached the change. The same job on base B's placed
netlist against the base RTL, with the unused spares left out, passed in
17 seconds in CI. eco-equiv-bad, the setup timing and power of the
revision, and its views were not run. The own hold, skew and insertion
figures are those of base B within 0.5 ps, since the new register hangs on
an ungated leaf beside its spare.

3 Setup Miss
============

The worst path at SS runs from the request address register to the new
register's D::

  0.7837 ^ rebuffer8959/Y (INVx1_ASAP7_75t_R)        address multiplexer out
  0.9005 v spare_24_nor2_0/Y (NOR2x1_ASAP7_75t_R)
  1.0094 ^ spare_27_nand2_0/Y (NAND2x1_ASAP7_75t_R)
  1.1064 ^ spare_24_nand2_3/Y (NAND2x1_ASAP7_75t_R)
  1.3315 ^ spare_27_aoi21_0/Y (AOI21x1_ASAP7_75t_R)
  1.5108 v spare_18_nor2_1/Y (NOR2x1_ASAP7_75t_R)
  1.6969 ^ spare_19_nor2_3/Y (NOR2x1_ASAP7_75t_R)
  1.7142 ^ spare_27_sdfh_0/D                         required 1.0741, slack -0.6401

The address leaves its multiplexer at 784 ps, so the compare of the read's
own address in the same cycle cannot close whatever the placement. The
gates also zig-zag between groups 24, 27, 18 and 19 (x from 252 to 171 and
back), since each took the spare nearest its sources alone. The change
list must take the clear and the read value from the response registers a
cycle later; the specification of bit 1 then changes for a discard in the
read's cycle.
