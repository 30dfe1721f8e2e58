=====================================
TIF Protocol Models
=====================================

1 Design
========

The filter's protocol is checked by two Murphi models with the Rumur model
checker before the RTL of the lookup pipeline and the tracker is final. The
message model (``model/tif_messages.m``) holds two dies that exchange the
die-to-die messages of the specification, with their cores, resets and
presence. The pipeline model (``model/tif_pipeline.m``) holds one die's
lookup pipeline cycle by cycle, with the sharer set, the in-flight table and
the tracker. Both are run at the smallest size at which requests collide. A
message that a state does not expect stops the check with an error.

1.1 Message Model
-----------------

The message model contains the parts listed in the table below.

===================  ========================================================
Part                 Contents
===================  ========================================================
Dies                 two, each with one core, one bucket and one sharer set
Keys                 two keys of the one bucket, two ways, so no eviction
Die-to-die link      a request and a response channel in each direction,
                     each in order, the two classes independent, one
                     request-class credit with further words queued at the
                     sender, the response class always accepted
Mesh                 FILL, TLBI and SYNC looked up when issued, INV to the
                     core, FILL_GRANT delivered on its own, unordered with INV
Sharer table         valid, registered and core vector for each key
In-flight table      one local entry for each key, with the waiting cores and
                     one ANNOUNCE leg for each remote die
Tracker              two entries for TLBI and SYNC, one reserved for the RINVs
                     of the remote die, held in age order
Summary              one bit for each remote die, all ones after the walk
Link notices         DOWN with its reset number and UP on both classes, the
                     latest notice and DOWN number of each class kept for
                     each peer in the link domain
rst_core_n           queued request words discarded, DOWN sent, core domain
                     and mesh stop cleared, TLBs of the cores kept, walk, UP
                     sent
rst_d2d_n            all channels emptied, every die down until its notice,
                     every die sends its own state
PRESENT              one bit cleared once by software, open legs end with
                     error
Broadcast mode       after rst_core_n, until software enables filtering once
                     no core holds a translation from before the reset
Sticky error         one bit for each core, set by an errored TLBI entry
===================  ========================================================

Each run allows one upset: one rst_core_n of either die, or one rst_d2d_n, or
one clear of a PRESENT bit. The die that was reset may be reset once more
while a word that it sent before the first reset still waits at the head of
the peer's request queue. Each die issues one FILL and one TLBI in a run,
followed by the SYNC of its core.

A request-class DOWN that finds no credit is owed and merges with the DOWN of
a later reset. The model has two dies, so the credits of a die's port are
those of its one peer. Reset numbers are kept modulo 4 instead of 256, and a
lead of the response class by 1 counts as ahead (the analogue of 1 to 127).
This is enough because the lead is bounded by the request-class credits plus
one. A word that waits at the peer's head holds the only credit, so the lead
is 1 when such a word is taken. A lead of 2 arises only while a DOWN is in
flight, when no word of the old reset remains. Every number starts at 3, so
the first core reset wraps to 0.

1.2 Pipeline Model
------------------

The pipeline model advances one clock edge per step, with even cycles for
reads and odd cycles for table writes. A request enters IN in any cycle. A
lookup that enters IN in an even cycle spends the next cycle in its slot wait
and is compared again there. RD reads the set, TGT merges and allocates in
the odd cycle, and the write is made in the odd cycle after TGT. ISS sends one
INV a cycle, oldest entry first. The parts are listed in the table below.

===================  ========================================================
Part                 Contents
===================  ========================================================
Cores and keys       two cores, three keys of one set, two ways
In-flight table      three entries (free, announcing, waiting for a way,
                     ready for replay, replaying, held after completion)
Tracker              two entries for TLBI, SYNC and eviction, one for RINV
Mesh queue           two requests deep, in order
Die-to-die input     one RINV, ANNOUNCE_ACK and RACK at any time
Peer epoch           recorded by the RINV when it leaves the input, carried
                     through the slot wait, RD and TGT into its tracker
                     entry, which is silent once the epoch differs
Bypasses             in-flight compare at IN with every entry and with the
                     allocation of the lookup in TGT, compare again in the
                     slot wait, pending table write forwarded to the next
                     lookup, hold of a completed entry matched by a lookup in
                     RD or TGT
Stalls               slot wait, lost slot, entry availability at IN counting
                     RD and TGT, replay of a waiting FILL
===================  ========================================================

A run allows three mesh requests and one RINV. The peer's epoch steps once,
at any time after the RINV has left the input and before its entry
completes.

2 Properties
============

The properties of the two models are given in the table below. Liveness is
checked in Rumur's sense: from every reachable state a state must be
reachable in which no FILL and no SYNC is outstanding. In the message model
every die must also count the other up in that state.

=========  ===============================  ===================================
Model      Property                         Meaning
=========  ===============================  ===================================
messages   translation survives TLBI and    when SYNC_DONE is sent with
           SYNC (ownership)                 success, no core of the two dies
                                            holds a translation of a key that
                                            it held when the SYNC's core issued
                                            TLBI of that key
messages   SYNC_DONE before an older TLBI   SYNC_DONE follows the completion of
           completed (order)                every TLBI of its core
messages   summary covers every holder      a die that holds, or has been
                                            granted, a key has its bit set in
                                            the other die's summary while that
                                            die is running and both count each
                                            other present
messages   answer to work sent before a     a running die never takes a RACK
           core reset                       or ANNOUNCE_ACK that answers a
                                            RINV or ANNOUNCE that it sent
                                            before its latest rst_core_n
messages   unexpected message errors        RACK or ANNOUNCE_ACK without an
                                            open leg from a die counted up,
                                            FILL_GRANT without a FILL, two
                                            grants or SYNC_DONEs to one core,
                                            channel overflow
pipeline   translation survives TLBI and    as above, for the two cores of the
           SYNC, RACK while a core holds    die and for a RINV's RACK
           the key (ownership)
pipeline   FILL_GRANT before the            a grant with success only once the
           announcement of its key          key's ANNOUNCE round has completed
                                            and its entry is still valid
pipeline   every holder is in the vector    a core that holds or has been
           or has an INV open               granted a key is in the key's
                                            vector, or an INV to it is open
pipeline   one live in-flight entry a key   the compare never lets two live
                                            entries hold one key
pipeline   FILL joins an in-flight entry    a join finds its own key
           of another key
pipeline   RACK for a RINV sent before a    a RINV entry sends RACK exactly
           peer reset, RINV sent after the  when the peer's epoch has not
           peer reset left without RACK     stepped since the RINV left the
                                            input
messages   every FILL and SYNC completes    liveness, as above
           and every die is up again
pipeline   every FILL and SYNC completes    liveness, as above
=========  ===============================  ===================================

3 What the Models Leave Out
===========================

The models were cut to finish within five minutes on four threads. They leave
out the following.

- The message model has one core a die, so two cores of one die never meet
  on a fill. The pipeline model covers that case.
- The message model looks a mesh request up when it is issued, so the mesh
  request queue and its head-of-line wait are not modeled. INV reaching the
  core and its INV_ACK reaching the filter are one step. Entries and fills
  complete as soon as they can, because the delay of a real completion is the
  delay of the message it sends.
- The message model allows one upset a run, and a second core reset of the
  same die only while a word from before the first waits at the peer's head.
  A core reset during a link reset, core resets of both dies, a PRESENT clear
  after a reset, and a second reset while only the request-class DOWN is in
  flight are not checked.
- The message model has one request-class credit, so it never holds more
  than one word of a die in flight and checks reset numbers only up to a
  lead of 2. The response class has no credit limit.
- The message model assumes the timing rule of section 7, so a response-class
  DOWN, the answers ahead of it and the requests toward a die in reset are
  never slower than the reset and walk.
- The message model has no eviction and no lock, and cores do not drop
  translations on their own.
- The message model takes SYNC_DONE's check when SYNC_DONE is sent, which is
  stricter than on arrival.
- The pipeline model has one die. ANNOUNCE_ACK and RACK arrive at any time,
  and the remote die's summary is not modeled.
- The pipeline model has no summary macro, so the forwarding of a summary
  word being modified is not checked, nor the epoch that an ANNOUNCE records
  for its summary slot. It has no errors, no resets of its own, no broadcast
  mode and one set.
- The pipeline model has no notices. Its peer epoch steps once, and only
  while the RINV is taken, so a RINV taken while the peer's response class
  is ahead is left to the message model.

4 Running
=========

``make model`` builds and runs both models and every broken rule of section
6, in ``build/model``. It runs outside CI. Rumur's C is compiled with
``-O2 -mcx16`` and the verifier runs on four threads. A check that times out
after 300 s or crashes fails. The figures of the last run are given in the
table below.

=============  ==========  ========  =========================================
Model          States      Time (s)  Result
=============  ==========  ========  =========================================
tif_messages   4,020,949   250       no error found, liveness proved
tif_pipeline   8,834,665   148       no error found, liveness proved
=============  ==========  ========  =========================================

Most of the time goes to the liveness proofs (about 168 s of 250 s in the
message model, 100 s of 148 s in the pipeline model). Both runs together
take about 400 s of wall time.

5 Counterexamples
=================

Each trace below was found on a draft of the protocol rules. The rule that
fixed it is in section 7, and each becomes a testbench test.

5.1 ANNOUNCE_ACK Behind a DOWN
------------------------------

Die 1 fills K1 and sends ANNOUNCE to die 0, which sets the bit and sends
ANNOUNCE_ACK on the response class. rst_core_n of die 0 then asserts, and die
0 sends DOWN on both classes. Die 1 takes the DOWN of the request class
first and ends its open leg with error. The ANNOUNCE_ACK then arrives on the
response class for a leg that is no longer open. Legs to a die now end on the
DOWN of the response class, which follows every answer that the die sent
before going down. Work done for a die ends on the DOWN of the request class.

bench case d2d_announce_ack_behind_down: die 1 FILL(K), die 0 rst_core_n
after it has sent ANNOUNCE_ACK, with die 1's request class delivering DOWN
ahead of the response class; the fill is granted with success, and no
message is reported unexpected.

5.2 Answer Older Than the Walk
------------------------------

Die 0 fills K1, and die 1 answers its ANNOUNCE. rst_core_n of die 0 asserts
and ends, and the walk ends before the ANNOUNCE_ACK has arrived. Die 0 still
counts die 1 up, because that state is kept in the link domain, and takes the
ANNOUNCE_ACK for an in-flight entry that the reset cleared. With the tag
reused, it would complete a new leg before die 1 had seen the new ANNOUNCE.
The model now lets a walk end only once every peer has taken the die's DOWN
on both classes and the link toward the die holds nothing else that was sent
before. The specification must give this as a timing rule (section 7).

bench case d2d_answer_older_than_walk: die 0 FILL(K), die 0 rst_core_n at
its minimum length while die 1's ANNOUNCE_ACK is held in the link for the
longest delay the adapter allows; the ACK is dropped and die 0's next FILL
announces again.

5.3 PRESENT Cleared on One Die
------------------------------

Die 0 sends TLBI(K0) in broadcast mode and its RINV reaches die 1, which
has just enabled filtering and answers RACK with bucket_clean, so die 0
clears die 1's summary bit. Die 1 then clears its PRESENT bit of die 0 and
fills K1 without announcing it to die 0. Die 1 holds K1 while die 0 counts
die 1 present with its bit clear, and a TLBI(K1) with SYNC on die 0 would
complete with success. A PRESENT bit must be cleared on both dies, and the
protocol gives no guarantee between two dies once one has cleared the
other's bit.

bench case present_cleared_one_side: PRESENT of die 0 cleared on die 1 only,
then FILL(K) on die 1 and TLBI(K), SYNC on die 0; the bench expects the
specification's outcome for a one-sided clear and reports the SYNC_DONE
status.

5.4 PRESENT Restored by a Reset
-------------------------------

As in 5.3, die 1 fills K0 while die 0 is not present to it, and then
rst_core_n of die 1 restores the bit. Both dies now count each other present,
die 1's core still holds K0, and die 0's summary has no bit for die 1. A die
whose PRESENT bit was cleared may be set present again only under the rule of
section 7.

bench case present_restored_by_reset: PRESENT of die 0 cleared on die 1,
FILL(K) on die 1, rst_core_n of die 1, PRESENT rewritten, then TLBI(K) and
SYNC on die 0; die 1's core must receive INV(K) before SYNC_DONE.

5.5 FILL That Matched a Completed Entry
---------------------------------------

In the pipeline model, core 1's FILL(K2) announces in entry 0, and a RINV(K2)
and core 0's FILL(K2) and TLBI(K2) follow. The last ANNOUNCE_ACK of entry 0
arrives while core 0's FILL is in RD, so entry 0 is held. The RINV has
already invalidated K2's table entry, so core 0's FILL misses at TGT and
allocates entry 1. The TLBI was compared in IN and in its slot wait against
the held entry 0, because the compare with the lookup in TGT counted only a
FILL that matched nothing. At TGT it rewrote the vector to hold no core and
invalidated K2 while entry 1 was still announcing. Core 1 then filled K2
again, joined entry 1 without a table entry, and was granted while not in the
vector. The compare with the lookup in TGT now counts every FILL that
allocates, including one that matched a completed entry.

bench case fill_after_completed_entry_invalidated: FILL(K) core 1, RINV(K),
FILL(K) core 0 and TLBI(K) core 0 two cycles apart, with the last
ANNOUNCE_ACK of the first fill in the RD cycle of the second FILL; every core
that is granted K must receive INV(K) from a later TLBI(K).

6 Broken Rules
==============

Each patch under ``tests/cases`` breaks one rule of the protocol in a copy of
a model, and ``make model`` fails unless the model reports an error. The
results are given in the table below. The verifier runs on four threads, so
the number of states explored before the error varies from run to run.

==============================  ============  =====================================
Patch                           States        Error reported
==============================  ============  =====================================
model_no_overtake_bit           32,731        summary covers every holder
model_no_bucket_order           72,278        summary covers every holder
model_tlbi_skips_bucket_order   98,697        translation survives TLBI and SYNC
model_clean_in_broadcast        835,939       summary covers every holder
model_take_time_epoch           21,535        answer to work sent before a core
                                              reset
model_reset_generation_bit      37,730        answer to work sent before a core
                                              reset
model_no_tgt_compare            9,484         FILL_GRANT before the announcement
                                              of its key
model_no_entry_hold             8,944,678     every FILL and SYNC completes
model_no_fill_replay            7,558,237     every FILL and SYNC completes
model_epoch_at_entry            5,814         RACK for a RINV sent before a peer
                                              reset
==============================  ============  =====================================

The traces are these.

- model_no_overtake_bit: die 1's TLBI(K1) sends RINV to die 0, which finds
  no sharer and answers with bucket_clean. Die 0 then fills K1, and its
  ANNOUNCE reaches die 1 ahead of the RACK, which clears the bit while die 0
  is filling K1.
- model_no_bucket_order: die 1 fills K1, and die 0's TLBI(K0) sends RINV to
  die 1. Die 1's own TLBI(K1) sends INV to its core, which has been granted
  K1. The RINV(K0) then finds no sharer and is answered at once with
  bucket_clean, ahead of the older TLBI's INV_ACK, so die 0 clears die 1's
  bit while die 1's core still holds K1.
- model_tlbi_skips_bucket_order: die 0 has cleared PRESENT of die 1 and holds
  K0. Die 1's RINV(K0) sends INV to die 0's core, and die 0's own TLBI(K0)
  then finds no sharer and completes, so its SYNC_DONE is sent while the core
  still holds K0.
- model_clean_in_broadcast: die 0's core holds K0 through rst_core_n of die
  0. After the walk, die 1's RINV(K1) finds no valid entry on die 0, which is
  in broadcast mode, and bucket_clean clears die 0's bit while its core holds
  K0.
- model_take_time_epoch: a request-class word is answered even when it is
  taken while its sender's response class is ahead. Die 1 fills K1, and its
  ANNOUNCE waits at die 0's head. rst_core_n of die 1 asserts, and its
  request-class DOWN is owed for want of a credit. Die 0 takes the
  response-class DOWN, die 1's walk ends, and die 0 then takes the ANNOUNCE
  and answers it. Die 1 takes an ANNOUNCE_ACK for a fill that its reset has
  cleared.
- model_reset_generation_bit: the receiver flips one bit for each DOWN of a
  class instead of keeping its number. Die 1's ANNOUNCE waits at die 0's head
  while die 1 goes through two core resets, and the two request-class DOWNs
  merge into one that is still owed. Die 0 takes both response-class DOWNs,
  its response bit flips back, and die 1's response class no longer counts
  as ahead. Die 0 answers the ANNOUNCE, and die 1 takes the ANNOUNCE_ACK
  after its second walk.
- model_no_tgt_compare: core 0's FILL(K1) allocates in TGT while core 1's
  FILL(K1), two cycles behind, is compared in IN. Core 1's FILL sees K1 valid
  through the forwarded write and no fill in flight, and is granted before
  the ANNOUNCE round.
- model_no_entry_hold: core 1's FILL(K0) matches entry 0 in IN, entry 0's
  last ANNOUNCE_ACK arrives in the FILL's RD cycle and the entry is freed,
  and the FILL joins a free entry that is never granted.
- model_no_fill_replay: fills of K0 and K1 hold both ways, and core 0's
  FILL(K2) waits for a way. The fill of K0 completes, nothing replays the
  waiting FILL, and it is never granted.
- model_epoch_at_entry: the RINV entry takes the peer's epoch when it is
  written in TGT instead of when the RINV leaves the input. The epoch steps
  while the RINV is between IN and TGT, and the entry answers a RINV that was
  sent before the reset.

The patches are testbench tests as well.

bench case announce_overtakes_clearing_rack: as model_no_overtake_bit; die 1
keeps die 0's summary bit and a later TLBI(K1), SYNC on die 1 sends RINV to
die 0.

bench case rinv_behind_local_tlbi: as model_no_bucket_order; die 0's RACK
waits for the INV_ACK of its older TLBI.

bench case local_tlbi_behind_rinv: as model_tlbi_skips_bucket_order; die 0's
SYNC_DONE waits for the INV_ACK of the older RINV.

bench case rinv_behind_owed_down: as model_take_time_epoch with a RINV that
waits in die 0's receive FIFO behind a RINV held by its INV_ACKs; die 1
reuses the tag after its walk, no RACK of the old RINV reaches die 1, and
die 1's SYNC_DONE waits for the RACK of its new RINV.

bench case two_resets_one_down: as model_reset_generation_bit with a RINV;
both response-class DOWNs of die 1 carry the same number, the old RINV gets
no RACK, and die 0 counts die 1 up only after the merged request-class DOWN
and the UP behind it.

bench case rinv_epoch_in_pipeline: a request-class DOWN of die 1 in each
cycle from IN to TGT of die 1's RINV; no RACK is sent.

bench case broadcast_rack_not_clean: as model_clean_in_broadcast; every RACK
sent in broadcast mode carries bucket_clean = 0.

bench case fill_fill_two_cycles: as model_no_tgt_compare; the second FILL
joins and is granted with the first.

bench case fill_fill_two_cycles_tlbi: FILL(K) then TLBI(K) two cycles apart;
the filling core stays in the vector and receives INV(K).

bench case last_ack_in_join: as model_no_entry_hold, with the last
ANNOUNCE_ACK placed in each cycle from IN to TGT of the joining FILL; the
FILL is granted every time.

bench case pinned_set_replay: as model_no_fill_replay, with four ways and
five keys; the fifth FILL is granted once any fill of the set completes.

7 Decisions
===========

The models had to settle the points below. Each is written as a rule of the
protocol.

1. A DOWN on either class from die D ends every leg open to D with error. A
   RACK or ANNOUNCE_ACK from D that then finds no open leg is dropped. Every
   request-class DOWN, and a response-class DOWN that leaves the response
   class ahead, silences the work in entries for D. No new leg is opened to
   D until D counts as up.
2. rst_core_n plus the table walk must last longer than the time that every
   other die needs to take this die's response-class DOWN, plus the time for
   every answer and every request that it sent or queued toward this die
   before that to arrive. The model assumes it. The request-class DOWN may
   lag without bound.
3. A PRESENT bit is cleared on both dies of a pair. Between two dies of which
   one has cleared the other's bit, the protocol gives no guarantee.
4. A die whose PRESENT bit was cleared is set present again only after every
   core of the die that sets the bit has been invalidated, as after a reset.
5. No leg is opened to a die that is not present, and no error is raised for
   it. Clearing a PRESENT bit ends the legs open to that die with error.
6. A response (RACK, ANNOUNCE_ACK) from a die whose PRESENT bit is clear is
   dropped.
7. PRESENT must be valid before the first TLBI after rst_core_n.
8. An entry that completes without an answer (after a DOWN or a link reset)
   still waits for its own INV_ACKs before its tracker entry is reused.
9. A core that discards a FILL_GRANT under the rule for INV during a fill
   sends its new FILL only after the discarded grant has arrived.
10. An entry counts as registered when it is valid and no live in-flight
    entry holds its key.
11. The compare of a lookup in IN with the lookup in TGT covers every FILL
    that allocates an in-flight entry in TGT, including a FILL that matched a
    completed entry and misses the table. A live entry is preferred to the
    allocation in TGT, and both to a held entry.
12. A FILL needs a free in-flight entry and a free tracker entry at IN, the
    latter for a possible eviction, counting the lookups in RD and TGT. A
    replay needs a free tracker entry.
13. A replayed FILL takes the read slot ahead of a mesh request, and a RINV
    that has lost two slots takes it ahead of both.
14. A FILL that misses with every way valid locks an unpinned victim, moves
    its vector to an eviction entry that sends the INVs, and waits. When the
    eviction is complete, the waiting fills are replayed and the first
    overwrites the locked way.
15. A FILL that joins an entry still waiting for a way is recorded in the
    in-flight entry only, and enters the vector when the replay allocates.
16. A TLBI or RINV that leaves no core in a locked entry clears both valid
    and lock.
17. The completion of any fill of a set, or of an eviction, replays every
    fill of that set that waits for a way.
18. A request-class word is silenced by the epoch recorded when it leaves
    the receive FIFO, one step back while its sender's response class is
    ahead. The entry compares that epoch when it is written and keeps the
    result.
