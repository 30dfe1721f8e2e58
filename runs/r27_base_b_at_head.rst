.. ============================================================================
.. r27_base_b_at_head.rst  Base B signed off again at the head of release 1.3
.. ============================================================================

=====================================
Run 27: Base B at the Head of 1.3
=====================================

Run 27 asked whether ``make signoff-base`` still signs off base B at the
head of release 1.3. It ran from a clean checkout of commit e1ad0ce with an
empty build folder. Base B was rebuilt, and every check passed but two::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 7 locked files are missing or changed: signoff/tif_1250.limits.toml
  FAIL  record       18 of 19 items passed, 0 s
          fail excepted_endpoints: 24998, recorded as 25002 (within 0.02)
  SIGNOFF FAIL tif (not signed off): 28 passed; failed: lock, record

The lock failure is the new grade's limits file, which the specification
added after e1ad0ce. The record failure is the one the reading of 1.3
foresaw. Base B's configuration and the metal revision's shared the name
tif and so one set of rows in runs/signoff.csv, and those rows held the
revision's 25,002 excepted endpoints. Base B has 24,998, since the
revision's two reset registers add four. No other figure moved: setup
+68.2 ps, hold +12.2 ps, standard-cell power 10.164 mW and area 8,154.8
um2, as in run 23. The project's own checks passed (targets, scan shift,
the four-state check, the idle read data runs and the mutant proofs).

Fix
===

Base B's configuration (signoff/tif.toml) is now named tif-base, and its
rows in runs/signoff.csv were written by ``signoff run --record`` on base
B's rebuilt database (run 28). The revision keeps the name tif, and its
rows were written the same way. Neither record was loosened. Base B is
built from its frozen source in base_b/, whose rebuild gave the recorded
DEF and GDS hashes.
