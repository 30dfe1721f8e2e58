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

2 Clock Gating Review
=====================

The clock gating of release 1.1 (plan, section 4.7) changed the architecture,
so the changed plan was reviewed in the same way by one reviewer who had no
part in it and was given only the requirements and the plan. The reviewer
worked enable timing at SS, hold at FF, scan shift and capture through the
gates, the reset of each domain and the FIFO storage of each clock. The
findings are listed in the table below with the fix taken and the run or
check that covers each. Every listed run and check passes on the release
commit of 1.1, 1909d6c, except where the table says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A way's write data register gated on the TGT valid keeps an
       evicting tag across a core reset, and the table walk then writes that
       locked tag into every set.
     - high
     - The way registers are not gated. They load in every cycle, so the
       walk's invalid tags reach the SRAMs (plan, section 4.7).
     - bench runs ``test=reset_core`` and ``test=reset_both``, each with an
       eviction as the last TGT before the core reset; idle read data runs
       (``make sram-idle``). A copy of the RTL that writes the last TGT's
       tag in the walk fails both runs and passed the bench of release 1.2.
   * - G2
     - An SRAM clock tap chosen behind a clock gate stops the SRAM clock
       whenever the gate closes.
     - high
     - Taps are searched only on buffer nets whose path to the root has no
       gate, the flow stops (FLW-19) if a chosen tap has another root, and
       gate clock pins are not counted as registers in the offset or skew.
     - clock-tree stage of every layout run (FLW-16 lines); ``make targets``
       skew
   * - G3
     - If the one-hot allocation register held its bit, the entry's gates
       would reopen in every cycle and reload awaited over its INV_ACKs.
     - high
     - The one-hot register has a reset, is cleared in every cycle without
       an allocation and is not gated (plan, section 2.7).
     - every bench run; bench run ``test=saturate``
   * - G4
     - Enables taken from the TGT outcome (the allocation valid, the
       in-flight open) miss the gate's earlier clock at SS.
     - medium
     - The in-flight, ingress, lookup and summary enables use registered
       supersets where the exact condition is late. The enable paths are
       timed by the clock-gating checks at SS and FF in every run.
     - clock-gating slack at SS and FF in the run record of release 1.1
   * - G5
     - The field "single" was not defined, and a status bit loaded only at
       allocation would miss a link reset.
     - low
     - single is defined in the tracker's field table; the entry state bits,
       silent among them, are not gated (plan, sections 2.7 and 4.7).
     - bench run ``test=reset_link``
   * - G6
     - As written, a vector that loses one bit per acknowledgment could not
       be gated without a hold multiplexer.
     - low
     - A group's registers may take a function of their own value when the
       gate opens; only an unassigned branch is a hold (plan, section 4.7).
     - synthesis cell count of release 1.1
   * - G7
     - Hold at the gate rests on the enable being launched after the gate's
       clock, which the skew budget does not give.
     - low
     - Clock-gating hold is timed at SS, TT and FF by sign-off and reported
       in the run record.
     - sign-off slack check, every mode and corner
   * - G8
     - The exception table did not cover the gates, and the reason given for
       holding the test enables in the flow's shift analysis was wrong.
     - low
     - The plan states the layout timer's behaviour as the reason, and the
       exception table is brought to release 1.1 (plan, sections 4.7 and
       7.4).
     - exception report of release 1.1
   * - G9
     - The four-state check did not look at gated clocks.
     - low
     - Every gate output is checked in the high phase of its clock after
       reset; a bad case with an unreset enable fails on that gate.
     - ``make xcheck``, ``make xcheck-broken-gate``
   * - G10
     - The plan gave no figures of release 1.1 for cells, area,
       utilization, insertion delay or power, and the utilization could fall
       below the floorplan check's band.
     - low
     - The figures of the first synthesis and the layout runs of 1.1 are in
       the plan, and the floorplan check's band is derived again (plan,
       sections 1.1 and 6.1).
     - floorplan check; runs of release 1.1

3 Scan Order Review
===================

The scan order after the tree, the delay chain on scan_clk to the link tree
and the flow's budget on scan_en of release 1.2 (plan, sections 4.1, 4.8,
5.4 and 7.2) changed the clock and scan architecture, so the changed plan
was reviewed in the same way by one reviewer who had no part in it and was
given only the requirements, the plan and the integration notes. The
reviewer worked shift, capture, the link chains, the chain list of the
hand-off and the ECO stage against it on paper, from the arrivals of run
16. The findings are listed in the table below with the fix taken and the
run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The flow times scan_en on clk_core, which reaches the link flops'
       enable pins only as a crossing, and the delay chain raises the link
       tree in shift by about 48 ps at FF. The change of scan_en between
       shift and capture then has no hold check at about 740 link enable
       pins in any analysis.
     - high
     - The project's timing check sets scan_en free in shift on scan_clk,
       with the budget of the other scan ports, and times every SE pin of
       the scan flops and the clock gates at SS, TT and FF. It fails below
       0 ps. The flow's shift analysis still holds scan_en at 1 (plan,
       section 7.2).
     - ``make targets`` (targets-scan-enable) on the release database;
       ``make targets-bad-scan-enable``
   * - S2
     - Groups chosen by arrival alone can part at the tree root, where the
       5% derate on the unshared clock paths costs about 17 ps at FF, so a
       step with the clock in hand by a few ps still misses the repair
       margin. The start rule adds one step against the clock in every
       chain.
     - medium
     - The groups follow the tree depth first, so neighbors share the
       longest clock path that the column allows, and the start rule is
       kept because the scan input budget counts from the mean arrival
       (plan, section 5.4).
     - hold buffers by class (``make hold-classes``) and the scan port
       hold slacks of ``make targets`` in the run records of release 1.2
   * - S3
     - One chain list cannot describe both the placed and the routed
       netlist once the order changes after the tree, and the views had no
       chain list.
     - medium
     - The flow writes the re-ordered list as a file of its own, each
       stage's checks read the list of that stage, the scan check compares
       every chain of the layout flop by flop with it, and the views carry
       the final list (plan, section 5.4).
     - ``make targets`` (targets-scan) on the final database; ``make
       targets-bad-scan`` with two flops swapped; ``make views``
   * - S4
     - The plan did not say what the ECO stage does to the chain order and
       the list.
     - medium
     - The ECO times func only, never re-orders a chain, and its buffers
       keep the order, so the final list holds for the ECO database (plan,
       section 5.4). A functional ECO that adds a register is out of scope.
     - ``make eco`` on the release database
   * - S5
     - The integration notes gave the link tree as the earlier one in
       shift, capture slacks of run 14 and the hold buffers of the stitch
       order.
     - low
     - The clock, capture and hold sections of the integration notes give
       the figures of release 1.2.
     - run records of release 1.2
   * - S6
     - "Ends near the earliest flop" met the rule against ending on a
       crossing flop, and the 6 ps band of arrival was not defined.
     - low
     - The chain ends on its last flop that takes no data from the other
       domain, and the depth-first order has no band (plan, section 5.4).
     - ``make targets`` (targets-scan)
   * - S7
     - The plan did not say whether the 350 ps insertion limit applies in
       shift, where the link tree now rises to the core tree's delay.
     - low
     - The skew and insertion limits apply in func to clk_core and clk_d2d
       from their pins, and scan_clk is reported without a limit (plan,
       section 4.1).
     - ``make targets`` (targets-clock)

4 Spare Cell and Metal Revision Review
======================================

Plan section 6.6 (spare cells), chapter 9 (base B, the discard status
change and the ECO stage), the specification of ERROR bit 1 and the RTL
patch were read by one fresh reviewer before base B was built, with the
requirements and the plan alone. The change was then reworked to take bit 1
at the response hand-over (rows M9 to M16), and the reworked specification,
plan, patch, change list and stage were read by a second fresh reviewer
before the revision's sign-off. The findings are listed in the table
below. Both reviewers found the patch equal to the specification and the
change list equal to the patch, gate by gate.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A spare flop with its clock tied low is an unclocked register, which
       sign-off's constraint check refuses.
     - high
     - Every spare flop is clocked. On the ungated tree they broke the
       power goal (run 22), so they stand on the nearest gated leaf, and an
       ECO moves a used one to an ungated leaf (plan, section 6.6).
     - runs 22 and 23 (constrained, goals)
   * - M2
     - The band under the macros is 26.04 um tall, over a 26 um grid cell,
       so the grid gave 51 groups and 1.22% of the area, not 41.
     - medium
     - Grid cells of at most 27 um: 40 groups, 82.2 um2, 1.0%, worst cell
       19.6 um from a group.
     - ``make targets`` (targets-spares), run 23
   * - M3
     - The change takes 26 gates, not 24, and its anchors span 190 um of the
       strip, so four groups near the ingress cannot hold it.
     - medium
     - Each gate takes the spare nearest the drivers of its inputs; the
       plan gives 26 gates from the groups nearest each anchor.
     - run 24 (spares_used.txt, eight groups)
   * - M4
     - The GDS carries the time it was written, so its hash changes with
       every build.
     - medium
     - The GDS is hashed with its dates as zeros, the DEF as it is.
     - ``make base-check``; two builds of base B gave the same hashes
   * - M5
     - Base B is a new layout, not release 1.2 with cells added, so the
       chain order and the figures of 1.2 do not carry over.
     - medium
     - Base B is signed off as a layout of its own, with its own chain list
       (plan, section 6.6).
     - run 23
   * - M6
     - The plan gave no test of bit 1.
     - medium
     - The bench's config and reset runs test discards on each port, back
       to back, after reset and with no discard, a refused write to ERROR,
       two reads of ERROR in consecutive cycles, and discards at R - 4 to
       R around the response of a read sent alone, held by the response
       credits, behind other responses and behind three fills. Four fault
       copies of the RTL (clear at execution, hand-over discard lost, one
       returned early, no clear) each fail the bench.
     - bench runs ``test=config``, ``test=reset_core``, ``test=reset_both``
   * - M7
     - The new register's D is reached from rst_core_n through the scan-mode
       bypass, so the shift mode's reset exceptions gain endpoints.
     - low
     - Expected; the record holds 25,002 excepted endpoints for the
       revision, 4 more than base B: the two reset registers of the change
       under both reset exceptions of shift mode.
     - ``make exception-report`` on the revision (run 25), sign-off record
   * - M8
     - The plan offered a spare of a larger group for setup, but every group
       holds the same x1 cells.
     - low
     - A spare BUFx2 that takes part of a load serves instead (plan,
       section 9.3).
     - none needed
   * - M9
     - The reworked change takes bit 1 from the response registers, and the
       path to the response port's data register bit 1 falls from +343 ps
       to +74 ps at SS, crossing between groups 27 and 24 twice.
     - medium
     - Accepted: it meets setup with the whole uncertainty; a later change
       can keep the read gates in one group.
     - sign-off slack on the revision (run 25)
   * - M10
     - The stage wrote its database before it failed on routing
       violations, so a second make took it as finished.
     - medium
     - A database with violations is written under another name.
     - not run: no case forces a routing violation
   * - M11
     - A DRC report left by an earlier run would be counted again.
     - low
     - The report is deleted before routing.
     - not run, as M10
   * - M12
     - Tapping opcode bit 3 behind its buffer still loads the slowest path
       of the block: its slack falls by 12 ps at SS.
     - low
     - The cost is recorded; the change list's note was corrected.
     - run 25 (own timing session), sign-off slack
   * - M13
     - A rewired pin named by the change list is not checked to carry the
       register's output, so another synthesis could rewire the wrong pin.
     - low
     - The stage stops unless the pin lies on the register's QN net.
     - every ``make eco-metal``; ``make eco-equiv``
   * - M14
     - An anchor behind a cell assumes the cell's polarity.
     - low
     - None in the stage.
     - ``make eco-equiv`` (strict, register by register)
   * - M15
     - Every touched net is routed again in full, four clock leaves and the
       anchors included, which changes base B's wires beyond the new loads.
     - low
     - Accepted: skew and hold are measured on the revision.
     - ``make targets`` on the revision (run 25), sign-off
   * - M16
     - The plan's wording of the clear left out the count of the cycle,
       and called the core reset a register output.
     - low
     - Corrected (plan, section 9.2).
     - none needed

5 Speed Grade Review
====================

Section 10 of the plan (the 1.25 GHz grade), with sections 9.1 and 9.4 as
changed for the frozen base, was read by one fresh reviewer with the
requirements, the limits of both grades and the plan, before the grade's
release run. The reviewer worked the cases on the grade's first routed
layout. The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The reset move followed buffers to a depth of four, but the clk_d2d
       synchronizer's second flop stood five buffers behind the port
       buffer, so its drivers moved to the pin and the flop stayed 186 um
       away. The plan also put the synchronizer in the central gap, where
       it stood by way 3.
     - high
     - The synchronizer is found by its instance name, the stage stops
       unless both of its flops move, and the buffers behind the port
       buffer are taken out (flow/cts_pre.tcl). The plan gives the real
       place (section 10.4).
     - FLW-0044 of every grade build; sign-off recovery slack at SS
   * - G2
     - Moving all four synchronizers to their pins puts up to 92 um of wire
       on the output of synchronizers whose released resets pass 19 or 20
       logic levels at +61 to +86 ps, and none of them had failed.
     - medium
     - Only the clk_d2d synchronizer of rst_core_n is moved, with the
       reset's bypass gate, by the grade's setting TIF_RESET_SYNC_AT_PIN.
     - sign-off slack of the grade
   * - G3
     - Scaling 1.3's power by the clock gives 11.30 mW, but the grade's
       first layout has 26% more clock buffers and more repair cells, and
       the workload power projects to 11.8 to 11.9 mW.
     - medium
     - The power is measured on each grade layout with the workload, and
       the plan gives the measured figure and its cause (section 10.6).
     - sign-off power and goals of the grade
   * - G4
     - The area margin is 197 um2, not 445, since the first layout already
       takes 8,402.8 um2.
     - low
     - The plan gives the grade's own figure (section 10.6).
     - sign-off goal cell_area_um2
   * - G5
     - The case for no RTL change and no useful skew rests on ideal-clock
       placement figures, which the early SRAM clocks move against it.
     - low
     - The plan cites the routed grade's sign-off slack by kind
       (section 10.4).
     - sign-off slack of the grade

6 Power Recovery Findings
=========================

The reading of release 1.4's layout and sign-off reports, against release
1.3's, gave the findings in the table below. Each is answered in the plan,
section 11, and covered by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The grade's clk_core tree has 1,209 buffers against base B's 922
       for the same sinks, 3.56 against 3.04 mW, and 331.0 ps of insertion
       delay at SS. Run 19 saw the same swing from a small change of
       placement, with no cause found.
     - high
     - The tree builder took its leaf slew aim and cluster sizes from the
       wire estimate that an earlier step left, and the grade's reset step
       left one. The session now estimates the wires before the tree and
       the leaves aim at 50 ps at SS (plan, sections 11.1 and 11.2).
     - tree trials and a second placement draw (run 32); sign-off clock
       power, own skew and insertion of release 1.5 (run 33)
   * - F2
     - The grade has 9,725 repair buffers against 7,079 in 1.3, with no
       reason given for each class.
     - medium
     - Each buffer is traced to the stage and repair that added it, and
       each class was taken out of 1.4's layout in turn. Only the 6 slew
       buffers after global routing served no limit; they come from the
       slew margin that the placement's slew buffers need (section 11.3).
     - the class removal on release 1.4's layout (run 32)
   * - F3
     - 298 hold buffers sit on nets that sign-off does not time, which
       were taken for the scan_en network.
     - medium
     - Only 11 lie on scan_en; the other 287 were misclassified by the
       class script, which now searches through the pin that ends a chain.
       The scan enable check needs 2 of the 11. The flow's shift analysis
       now times scan_en on scan_clk; its functional delay stays, since
       removing it re-drew repair at a cost of 0.24 mW. Release 1.5 has 30
       on scan_en, since the layout tool reads the enable later than
       sign-off does; they stay listed (section 11.4).
     - ``make hold-classes``; the scan enable check of release 1.5
   * - F4
     - SLVT rose from 14.7% to 21.6% of cells, and its leakage from 0.121
       to 0.182 mW, with no report of power by threshold class.
     - low
     - scripts/power_classes.py reports sign-off's power by group and by
       class for each release. The layout tool's power recovery gave
       0.32 mW back on 1.4 at one margin only and nothing on the 1.5
       candidates, so it is not in the flow (section 11.5).
     - run 32, section 4; sign-off power of release 1.5
   * - F5
     - Sign-off named tif_shift.sdc for the grade's shift mode while the
       grade's own shift file only sourced it.
     - low
     - Each grade and mode has one complete file, which the flow,
       sign-off, the checks and the views read (section 11.6).
     - sign-off sdc and constrained checks; the views' constraint check

7 Reset Notice Review
=====================

The function repair of releases 1.6 and 1.7 changed the architecture: DOWN
notices carry reset numbers, a request word taken while its die's response
class is ahead is silenced, fill legs count in ERROR bit 0, and each reset
synchronizer's output is clocked (Interface Specification, section 8.1;
plan, sections 4.3, 4.4 and 4.6). It was reviewed in one round by a
reviewer who had no part in it and read only the requirements, the
specification, the plan and the integration notes. The findings are given
in the table below. Each is fixed in the documents and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Die R resets, and its response-class DOWN reaches die D 399 ns
       later. D answers an older RINV of R just before it takes the DOWN,
       and the RACK needs another 400 ns, so it arrives after R's walk
       (490 ns) and completes a leg that R opened with the reused tag. A
       RINV that D sent just before it took the DOWN is answered after
       R's walk in the same way.
     - high
     - Such a message crosses the adapter after the DOWN, so each
       crossing must take less than half the reset and walk. The
       adapter's bound is 200 ns for every message, not 400 ns for the
       answers (specification, section 8.1; integration notes, section
       7.2).
     - the message model, which times out answers and requests sent
       before a reset (protocol models, section 3)
   * - N2
     - A word taken while its die's response class is ahead started one
       epoch step back. The request-class DOWN, the next response-class
       DOWN and the next request-class DOWN, in the five cycles before
       its tracker entry keeps a sticky silent bit, brought a two-bit
       epoch back to the word's value, and the word was answered.
     - high
     - The epoch has three bits from the FIFO to the tracker's allocation
       stage. Entries and summary slots compare in every cycle and keep
       the two low bits (plan, section 4.6).
     - the pipeline model's epoch at the entry; bench case notices_behind
   * - N3
     - After a link reset the walk ends between the two classes' first
       notices: DOWN(1) on one class and UP on the other. The die's
       numbers never match, so it never counts as up, and its requests
       are silenced until its next core reset.
     - high
     - A DOWN on either class binds the other class to a DOWN of the same
       number before its next UP (specification, section 8.1).
     - bench case first_notices
   * - N4
     - A CFG_READ of ERROR right behind a FILL that misses while a
       present die is down returns 0, and the text did not say when bit
       0 is set for such a fill.
     - low
     - The specification gives the cycle from which bit 0 reads as set
       for a miss or replay granted at once with error, and says that an
       earlier read leaves it to the next (section 6.1).
     - bench case fill_error
