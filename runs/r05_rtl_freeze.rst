.. ============================================================================
.. r05_rtl_freeze.rst  RTL freeze and the outline it fixes
.. ============================================================================

=====================
Run 05: RTL Freeze
=====================

The RTL is frozen at commit 0b4b886. From here an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
here or in a later run record.

The freeze follows the first whole sign-off (run 04), in which the bench,
coverage (100% of lines and 99.4% of branches), gate simulation and
equivalence passed, the timing fixes of commit 0b4b886 that followed it,
and two checks of the RTL against the protocol models' findings. The first found no
hole in the in-flight compare against the lookup in TGT, because a FILL
that matched an entry at IN always joins and never allocates. The second
found that a locked victim always leaves its lock when its eviction ends,
since no reset silences an eviction entry. Neither needed a change.

The outline that 52% starting utilization gives at this RTL is given in
the table below, from the routed block of run 04. Utilization is the
standard-cell and macro area of the scan-inserted synthesized netlist over
the core area, as the floorplan step sizes it.

==============================  ======================
Figure                          Value
==============================  ======================
die width x height              350.514 x 73.440 um
die area                        25,742 um2
core width x height             346.194 x 69.120 um
core area                       23,929 um2
utilization at the floorplan    52.0%
utilization after routing       56.1%
macro area                      4,660 um2
==============================  ======================

Coverage is run in CI from this commit on.
