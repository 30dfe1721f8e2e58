.. ============================================================================
.. r28_records.rst  Run records of base B and the metal revision
.. ============================================================================

===========================================
Run 28: Records of Base B and the Revision
===========================================

Run 28 wrote the run records of release 1.3 with ``signoff run --record``,
so that no figure of runs/signoff.csv is written by hand. Both runs read
the databases of build/tif, rebuilt from base_b/ with base B's hashes and
with the revision's hashes of run 26, at commit b8fd7dd.

==========================  ======================  ======================
Figure                      Base B (tif-base)       Revision (tif)
==========================  ======================  ======================
verdict                     SIGNOFF PASS, 29        SIGNOFF PASS, 30
                            checks                  checks
setup, SS                   +68.2 ps                +64.1 ps
hold, worst corner          +12.2 ps                +12.2 ps
standard-cell power         10.164 mW               10.173 mW
synthesized cells           42,488                  42,497
excepted / timed endpoints  24,998 / 43,546         25,002 / 43,554
==========================  ======================  ======================

Base B's configuration names it tif-base since run 27, so each has rows of
its own. The revision's rows moved from the figures of run 23 (setup
+68.2 ps, 10.164 mW) to its own, which run 26 had passed within the 2% of
the record check. The record check itself reads these rows in the release
run of 1.3 (run 31).
