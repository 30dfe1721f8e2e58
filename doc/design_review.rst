.. ============================================================================
.. design_review.rst  Review findings on the TIF plan
.. ============================================================================

==========================
TIF Design Review Findings
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan added cases
S1 to S6. Each finding is listed in the table below with its severity, the
fix taken into the plan and the specification, and the model run, bench run
or layout run that covers it. Bench runs are named by their plusargs. Every
case held for the plan as written, and every listed run passes on commit
f97c669. The layout runs are recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clearing RACK from die 1 is overtaken by die 1's ANNOUNCE of another
       key of the same bucket, so die 0 clears a bit that covers a holder.
     - high
     - Each open RINV leg keeps an overtake bit per remote die; bucket_clean
       is ignored when it is set (specification section 7.5).
     - message model with independent classes; bench run ``test=remote``
   * - R2
     - The in-flight compare at IN misses a fill allocated one slot ahead in
       TGT, so a TLBI drops the filling core and a second FILL is granted
       before registration.
     - high
     - The IN compare covers the lookup in TGT, qualified by its allocation,
       and repeats during a slot wait.
     - pipeline model; bench run ``test=collide``
   * - R3
     - A full tracker stalls the pipeline that RINVs need, and every die
       waits for the others' RACKs.
     - high
     - Entry availability is decided at IN; mesh requests wait in their
       queue; each remote die has two reserved tracker and in-flight entries.
     - message model with full trackers; bench run ``test=saturate``
   * - R4
     - An in-flight entry completes and is reused between a FILL's compare
       at IN and its join at TGT.
     - high
     - A completing entry is held while a matching lookup is in RD or TGT;
       a join to a completed entry is a hit.
     - pipeline model; bench run ``test=collide``
   * - R5
     - Read-slot arbitration either breaks the six-cycle bound or starves
       remote traffic.
     - medium
     - Summary updates use the summary macro's odd cycles; mesh requests
       win, and a RINV that lost two slots takes the next.
     - figure ``request_to_invalidate_cycles`` with remote traffic in bench
       run ``test=workload``; the slot-wait bound in ``test=saturate``
   * - R6
     - A core reset of one die leaves other dies waiting for its RACK or
       ANNOUNCE_ACK forever.
     - high
     - A core reset takes the die off the link with DOWN, and UP follows the
       table walk; open legs to a down die end with error.
     - message model with core resets; bench run ``test=reset_core``
   * - R7
     - A RACK sent before a link reset completes a reused tag after it.
     - high
     - At a link reset every entry working for another die completes without
       its answer; a fill with an errored leg is granted with error.
     - bench run ``test=reset_link``
   * - R8
     - An absent die hangs every fill miss and every filtered TLBI.
     - high
     - Destinations and awaited acknowledgments are masked by presence;
       clearing a presence bit ends its open legs with error.
     - bench run ``test=presence``
   * - R9
     - A FILL that finds every way pinned by fills in flight is never
       replayed.
     - high
     - A waiting FILL is replayed when an eviction or any fill of its set
       completes.
     - pipeline model; bench run ``test=set_conflict``
   * - R10
     - A late SRAM clock makes hold at the SRAM inputs fail by 63 ps.
     - high
     - The SRAM clock pins are taken from a higher tree level, about 25 ps
       early at FF, with no delay cells. The level is chosen from the
       measured arrival of each tap.
     - clock tree run: hold slack at the SRAM pins by corner, hold-buffer
       count and area (run 14: +21.5 ps at FF, 2.84%)
   * - R11
     - The central gap cannot hold its units (105% density).
     - high
     - The gap is about 90 um wide and the summary macro stands at an end
       of the row.
     - placement run: density by floorplan region and congestion map
   * - R12
     - The budget used too small a clock-to-Q and lacked the TGT and ISS
       lines.
     - low
     - The budget table uses 100 ps and has TGT and ISS lines.
     - placed timing at SS, path by path against the budget table
   * - S1
     - A RINV finds no sharers because a local TLBI has just removed them,
       and RACKs before that TLBI's INV_ACKs; the reverse order fails too.
     - high
     - An invalidation entry completes only when every older invalidation
       entry of the same bucket has its own INV_ACKs (specification
       section 7.4).
     - message model; bench run ``test=remote``
   * - S2
     - An INV overtakes FILL_GRANT, and the core installs a key that the
       table no longer lists.
     - high
     - An INV cancels the core's outstanding FILL of the key; the core
       discards the later grant and fills again (specification section 4.3).
     - bench core models; bench run ``test=collide``
   * - S3
     - A die in broadcast mode reports bucket_clean while its cores hold
       untracked translations.
     - high
     - Every RACK carries bucket_clean = 0 while filtering is disabled.
     - bench run ``test=broadcast``
   * - S4
     - A leg opened between DOWN and UP is never completed.
     - high
     - From DOWN until UP on both classes no RINV or ANNOUNCE goes to that
       die, and every new leg to it ends at once with error.
     - message model; bench run ``test=reset_core``
   * - S5
     - Overlapping core resets lose DOWN or UP, and two dies hang.
     - high
     - The record of which dies are up is kept in the link domain, updated
       during a core reset, and every port sends its own state after a link
       reset.
     - message model with overlapping resets; bench run ``test=reset_both``
   * - S6
     - The error of a posted TLBI is lost when the TLBI completes before its
       SYNC arrives.
     - medium
     - Each core has a sticky error bit, set by any TLBI that completes with
       error and taken by the core's next SYNC.
     - bench run ``test=reset_link``
