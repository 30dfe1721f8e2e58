.. ============================================================================
.. r14_closure_fixed_outline.rst  Closure on the frozen outline
.. ============================================================================

==========================================
Run 14: Closure on the Frozen Outline
==========================================

Run 14 is the block with the outline and pin rows fixed as settings, the
SRAM clock taps chosen by measured arrival and the RTL of commit fca0b49,
whose way results and summary mask load only after a read. It was built
in build/fixed with ``make final`` on eight threads and given one whole
sign-off run with ``--record`` on six cores, which took 39 minutes. The
scripts are those of commit e4a7e5a. The verdict was as follows.

::

  PASS  clocks       13 of 13 items passed, 2337 s
  PASS  sdc          22 of 22 items passed, 2338 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tif: 29 passed; not applicable: frozen, antenna, levels, faults, record

1 Fixed Outline and Pins
========================

The die (350.622 x 73.44 um), the core (346.302 x 69.12 um at 2.16 um) and
both pin rows are now values in flow/config.mk. The south row starts at
9.708 um with a pitch of 0.720 um and the north row at 130.956 um with
0.336 um, both whole multiples of the M5 track. In run 13 the rows were
spread between the die corners, so their pitch fell between 15 and 16
tracks and the south pins moved by up to 7.7 um. The floorplan check found
52.1% utilization, inside its band of 50 to 54%, and every one of the 725
pins on its fixed position. Its failing case now also breaks the die, the
band and the pin rows.

2 Idle Read Data
================

The idle read data runs (``make sram-idle``) failed on the frozen RTL. With
the macros returning unknown data after an idle cycle or a write,
u_lookup.tgt_hit, tgt_entry_valid, tgt_locked, tgt_same_bucket,
tgt_hit_vector, tgt_victim_vector and u_summary.lookup_mask took unknown
values that the held-data runs of the same seeds did not, and from them the
tracker's stage_cores, stage_clean and entry clean flags. No valid stage
read them. Commit fca0b49 loads the way results only for a lookup that read
the ways and the summary mask only in the cycle after a lookup's read, and
all 36 runs then passed. The bench and the mutant draw were unchanged.

3 Setup on the Tracker
======================

The new netlist missed setup at SS on its first two layouts, each checked
with ``signoff run --only slack,clocks,electrical``. The failing paths were
the tracker's availability and sticky-error paths, of about 745 ps of logic,
between registers on the two halves of the clk_core tree, where the 5%
derates of sign-off spread the halves further than the flow's timer did.

::

  fail setup/func/SS: -0.018206 ns (at least 0), u_tracker.g_entry[13].kind[1]$_DFFE_PP_/QN
       to u_tracker.trk_avail_general[6]$_DFF_P_/D; 10 of 21435 endpoints miss
  fail setup/func/SS: -0.002341 ns (at least 0), u_tracker.g_entry[8].awaited[7]$_DFF_P_/QN
       to u_tracker.sticky[9]$_DFF_P_/D; 15 of 21435 endpoints miss

The first miss came from timing repair, which stopped at -55 ps after
global routing because it priced 1% of the period at about 2% of area. Its
settings now stand in tools/repair.tcl (area priced at 20, every reachable
end closed), and the second layout reached +8.8 ps after global routing.
That was too little against sign-off, so setup is now repaired to a margin
of 30 ps, and the flow's timer read +32.6 ps after global routing. Sign-off
then gave +61.6 ps.

4 Results
=========

The figures of run 14 are given in the table below against run 13. Hold,
skew, insertion and the SRAM input hold are from the project's own timing
check where the column says so, and from sign-off otherwise.

================================  ========================  ========================
Figure                            Run 13                    Run 14
================================  ========================  ========================
setup, func SS                    +25.5 ps                  +61.6 ps
hold, func SS / TT / FF           +54.4 / +34.6 / +18.3 ps  +47.1 / +31.6 / +19.8 ps
hold, shift SS / TT / FF          +40.1 / +26.2 / +13.6 ps  +28.4 / +17.7 / +3.7 ps
hold, TT, func / shift (own)      +35.1 / +26.5 ps          +31.8 / +19.2 ps
clk_core skew SS / TT / FF (own)  62.7 / 48.3 / 41.4 ps     60.0 / 47.0 / 40.0 ps
clk_d2d skew SS (own)             2.8 ps                    4.1 ps
clk_core insertion SS (own)       272.7 ps                  264.4 ps
SRAM offset at SS (own)           18.4 to 44.5 ps           28.5 to 41.2 ps
SRAM input hold FF (own)          +16.8 ps                  +21.5 ps
hold buffers (own)                2.59% (2,771)             2.84% (3,055)
synthesized cells                 50,569                    50,809
die                               350.622 x 73.44 um        350.622 x 73.44 um
core                              346.302 x 69.12 um        346.302 x 69.12 um
utilization at the floorplan      52.0%                     52.1%
utilization after routing         56.9%                     57.0%
standard-cell area                8,848 um2                 8,890 um2
power                             59.9 mW                   60.4 mW
IR drop                           0.68%                     0.82%
SLVT share (own)                  12.1%                     12.6%
longest scan chain (own)          336                       336
excepted endpoints                27,274                    27,276
================================  ========================  ========================

Setup gained from the repair margin, and hold in shift mode at FF lost
10 ps. Its worst path is now from the scan_in[7] port to the first flop of
its chain (u_ingress.pin_ack_opcode[0]), a port path whose pin moved with
the fixed south row, and it keeps +3.7 ps at sign-off and +5.2 ps in the
project's own check, whose extraction differs. The hold-buffer share rose
by 0.25 points and stays far under 8%.

The project's own target checks (hold by mode and corner, hold buffers,
skew and insertion, SLVT share, scan chains and SRAM input hold) passed on
the same database. The scan shift simulation, the four-state check, the
ECO stage and the hand-off views were not run on it; they belong to the
release run.
