.. ============================================================================
.. interface.rst  TIF ports, messages, registers and ordering
.. ============================================================================

==========================================
TIF Interface Specification
==========================================

1 Overview
==========

TIF is the TLB-invalidation filter of one compute die. It receives fill,
invalidation and synchronization requests from the die's 64 cores over the
mesh stop, tracks which cores and which remote dies may hold translations of
each address space, and sends invalidations only to those. Remote dies are
reached over the die-to-die port. This document specifies everything that is
visible at the block's ports and configuration registers. The sizes and the
pipeline behind it are derived in the TIF Design Plan.

An address space is named by a 32-bit key, ``{VMID[15:0], ASID[15:0]}``.
Dies are numbered 0 to 3 and cores 0 to 63.

2 Ports
=======

The block's ports are listed in the table below. Every data port is
registered at the pin. Directions are seen from the block.

===================  ====  =====  =========  =======================================
Port                 Dir   Width  Clock      Function
===================  ====  =====  =========  =======================================
clk_core             in    1      .          die fabric clock, 1.125 GHz
rst_core_n           in    1      async      core-domain reset, active low
clk_d2d              in    1      .          die-to-die clock, 1.0 GHz
rst_d2d_n            in    1      async      link reset, active low
mesh_req_valid       in    1      clk_core   request message valid
mesh_req_data        in    96     clk_core   request message
mesh_req_credit      out   1      clk_core   one request credit returned
mesh_ack_valid       in    1      clk_core   acknowledgment valid
mesh_ack_data        in    96     clk_core   acknowledgment message
mesh_ack_credit      out   1      clk_core   one acknowledgment credit returned
mesh_inv_valid       out   1      clk_core   invalidation valid
mesh_inv_data        out   96     clk_core   invalidation message
mesh_inv_credit      in    1      clk_core   one invalidation credit returned
mesh_rsp_valid       out   1      clk_core   response valid
mesh_rsp_data        out   96     clk_core   response message
mesh_rsp_credit      in    1      clk_core   one response credit returned
d2d_rx_valid         in    1      clk_d2d    received message valid
d2d_rx_data          in    128    clk_d2d    received message
d2d_rx_credit        out   2      clk_d2d    one credit returned, per class
d2d_tx_valid         out   1      clk_d2d    transmitted message valid
d2d_tx_data          out   128    clk_d2d    transmitted message
d2d_tx_credit        in    2      clk_d2d    one credit returned, per class
scan_clk             in    1      .          scan shift clock, 100 MHz
scan_mode            in    1      static     1 selects scan_clk on both trees
scan_en              in    1      scan_clk   1 shifts the scan chains
scan_in              in    K      scan_clk   scan chain inputs
scan_out             out   K      scan_clk   scan chain outputs
===================  ====  =====  =========  =======================================

Bit 0 of ``d2d_rx_credit`` and ``d2d_tx_credit`` belongs to the request
class and bit 1 to the response class. K is the number of scan chains, given
in the TIF Design Plan. In functional mode ``scan_mode`` and ``scan_en`` must
be held at 0.

3 Credit Links
==============

Every message link is a valid and credit link. The sender may assert valid
only while it holds a credit, and spends one credit for each cycle in which
valid is high. The receiver returns one credit for each cycle in which its
credit output is high. After the receiver's reset ends, it returns its full
credit count, one credit a cycle. The sender's count is zero after its reset.

The credit counts returned by TIF are given in the table below. TIF accepts
up to 15 credits from each of its receivers, and a larger count is an error
of the neighbor.

====================  =======================  =======
Link                  Returned after           Credits
====================  =======================  =======
mesh request          table walk ends          8
mesh acknowledgment   rst_core_n ends          8
die-to-die request    rst_d2d_n ends           8
die-to-die response   rst_d2d_n ends           8
====================  =======================  =======

The mesh request credits are returned only after the table walk of section 8
has ended, so no request can be accepted while the tables are uninitialized.
A mesh acknowledgment is always accepted and its credit returned within a few
cycles, because acknowledgments only free state. A die-to-die credit is returned when its message leaves the receive FIFO
for the core domain, or at once when the message is dropped. A receive FIFO
can fill while the core domain waits for a read slot or a reserved entry,
and the port then returns no credit of that class until a word leaves.

4 Mesh Messages
===============

4.1 Format
----------

All mesh messages share one 96-bit layout, given in the table below. Fields
that a message does not use are sent as zero and ignored on receipt.

=======  ========  ===========================================================
Bits     Field     Use
=======  ========  ===========================================================
95:92    opcode    message type, section 4.2
91:86    core      requesting core, or destination core of INV and responses
85:84    status    responses only: 0 success, 1 error
83:80    .         reserved, zero
79:72    tag       INV and INV_ACK: the tracker entry
71:64    address   CFG_WRITE, CFG_READ and CFG_RSP: register address
63:32    key       FILL, TLBI, INV, FILL_GRANT: ``{VMID, ASID}``
31:0     data      CFG_WRITE: write data, CFG_RSP: read data
=======  ========  ===========================================================

4.2 Opcodes
-----------

The opcodes are listed in the table below. A message on mesh_req or
mesh_ack with an opcode that is not listed for its port is discarded, its
credit is returned, and bit 1 of ERROR is set (section 6.1).

======  ============  ==============  ===========================================
Code    Message       Port            Meaning
======  ============  ==============  ===========================================
1       FILL          mesh_req        core wants to walk and install key
2       TLBI          mesh_req        invalidate key everywhere, posted
3       SYNC          mesh_req        complete every older TLBI of this core
4       CFG_WRITE     mesh_req        write a configuration register
5       CFG_READ      mesh_req        read a configuration register
8       INV_ACK       mesh_ack        core has dropped every translation of tag
9       INV           mesh_inv        drop every translation of key, then ack
12      FILL_GRANT    mesh_rsp        core may walk and install key
13      SYNC_DONE     mesh_rsp        every TLBI older than the SYNC is complete
14      CFG_RSP       mesh_rsp        completion of CFG_WRITE or CFG_READ
======  ============  ==============  ===========================================

4.3 Core Obligations
--------------------

The filter is correct only if every core follows these rules.

1. A core installs translations of a key only after FILL_GRANT with success
   status. A grant with error status must not be installed, and the core may
   send FILL again.
2. A core acknowledges every INV with INV_ACK carrying the INV's tag, after it
   has dropped every translation of the key, and never waits for one of its
   own requests to do so.
3. A core that receives INV(K) while its FILL(K) is outstanding acknowledges
   at once, discards the FILL_GRANT of that FILL when it arrives, and only
   then sends a new FILL. The invalidate and response ports are not ordered
   with each other, so an INV can overtake a grant. A new FILL sent before
   the discarded grant arrives could join the old in-flight entry and be
   answered by the grant that the core throws away.
4. A core has at most one FILL of a key outstanding.
5. A core has at most one SYNC outstanding.

5 Die-to-Die Messages
=====================

5.1 Format
----------

All die-to-die messages share the 128-bit layout in the table below.

=======  ============  =======================================================
Bits     Field         Use
=======  ============  =======================================================
127      class         0 request, 1 response
126:124  type          message type, section 5.2
123:122  source        sender's die number, written by the adapter
121:118  destination   one bit a die, read by the adapter; DOWN and UP: 0xf
117:110  tag           RINV, RACK: tracker entry; ANNOUNCE, ANNOUNCE_ACK:
                       in-flight entry, both of the origin die; DOWN: reset
                       number, section 8.1; UP: zero
109      bucket_clean  RACK only
108      status        RACK only: always sent as 0; a received 1 ends the leg
                       with error
107:32   .             reserved, zero
31:0     key           RINV and ANNOUNCE: ``{VMID, ASID}``
=======  ============  =======================================================

The adapter delivers a message to every die whose destination bit is set,
except the sender, and overwrites the source field with the sender's die
number. It delivers each class in order between any two dies, and keeps the
two classes independent, so a response can overtake a request and the
reverse.

5.2 Types
---------

The message types are listed in the table below.

====  ============  ========  ===============================================
Code  Message       Class     Meaning
====  ============  ========  ===============================================
0     RINV          request   invalidate key on the receiving die
1     ANNOUNCE      request   the source die now holds or fills key
2     RACK          response  merged acknowledgment of one RINV
3     ANNOUNCE_ACK  response  the summary bit of the source die is set
4     DOWN          both      the sender's filter has left the link
5     UP            both      the sender's filter has rejoined the link
====  ============  ========  ===============================================

A message whose type is not listed for its class is discarded, and its
credit is returned.

6 Configuration Registers
=========================

Configuration is in-band. CFG_WRITE and CFG_READ travel on the mesh request
port and are executed in order with the requests around them: a write takes
effect for every request behind it in the queue. Each returns one CFG_RSP to
the requesting core, and the CFG_RSP of a write or of a refused access
carries data 0. An access to an address that is not listed, or a write
to a read-only register, returns CFG_RSP with error status and changes
nothing. The registers are listed in the table below. All are reset by
rst_core_n.

=======  ========  ====  =====  ==============================================
Address  Name      Bits  Reset  Function
=======  ========  ====  =====  ==============================================
0x00     CTRL      0     0      filter_enable: 0 broadcast mode, 1 filtering
0x01     DIE_ID    1:0   0      this die's number
0x02     PRESENT   3:0   0      remote dies present, one bit a die
0x03     STATUS    .     .      read only, section 6.1
0x04     ERROR     .     0      read only, sticky error bits, section 6.1
=======  ========  ====  =====  ==============================================

A PRESENT bit must be cleared on both dies of a pair, because a die that
has cleared the other's bit stops announcing to it, and the other die's
summary then no longer covers its holders. A cleared bit may be set again
only after every core of the die setting it has been invalidated, as after
a reset. A RACK or ANNOUNCE_ACK from a die whose PRESENT bit is clear is
dropped. The bit of the die's own number in PRESENT is ignored. Unused bits read as
zero and are ignored on write. PRESENT resets to zero, so after rst_core_n
software must write DIE_ID and PRESENT before it sends any FILL or TLBI. A
TLBI accepted before that reaches no remote die.

6.1 Status Registers
--------------------

STATUS and ERROR hold the fields in the table below.

==========  =====  ==========================================================
Register    Bits   Field
==========  =====  ==========================================================
STATUS      0      table walk done
STATUS      7:4    remote die up, one bit a die, as the core domain sees it;
                   the bit of the die's own number reads as 0
STATUS      15:8   tracker entries in use
STATUS      20:16  in-flight entries in use
ERROR       0      some remote leg, of a TLBI or of a fill, has completed
                   with error since last read; a miss granted at once with
                   error because a present die is down counts as one
ERROR       1      some message on mesh_req or mesh_ack has been discarded
                   since last read
==========  =====  ==========================================================

Reading ERROR clears both bits. The tracker count follows an INV_ACK or a
RACK within 8 cycles of clk_core. For a miss or a replayed fill granted at
once with error, bit 0 reads as set from the second cycle after its TGT
stage, which is cycle 5 after the FILL was valid at the pins when it waits
for no slot. A CFG_READ of ERROR that executes earlier, as one queued right
behind the FILL does, leaves that error to the next read.

A discard is counted in the cycle in which the message stands in the
port's input register, the cycle after it was valid at the pins. Bit 1
reads as set from the next cycle on. On mesh_req this is ahead of the
requests queued before the discarded one, so a CFG_READ of ERROR that was
queued ahead of a discarded request may already return its bit.

A configuration access executes in the cycle in which it stands at the head
of the request queue while no earlier CFG_RSP waits to leave. With an empty
queue that is the cycle after it was valid at the pins, the cycle in which
it stands in the input register. Its CFG_RSP is handed to the response port
in the cycle before it is valid on mesh_rsp, which is at least one cycle
after the execute cycle and later while the port's credits or other
responses hold it back.

A CFG_READ of ERROR returns bit 0 as it stands in the cycle in which the
read executes, and clears it at the end of that cycle. It returns bit 1 as
it stands in the cycle in which its CFG_RSP is handed to the response port,
and clears it at the end of that cycle. An error counted in the execute
cycle, or a discard counted in the hand-over cycle, is not returned by that
read: its bit stays set and is returned by the next read. At the pins, the
CFG_RSP of a read of ERROR that is valid on mesh_rsp in cycle R returns in
bit 1 every discard of a message that was valid at the pins in cycle R - 3
or earlier and that no earlier read of ERROR returned; a message discarded
at the pins in cycle R - 2 or later is returned by the next read. A
CFG_WRITE to ERROR is refused with error status and clears nothing. Both
bits are cleared by rst_core_n, and a message at the pins while the core
domain is in reset is neither accepted nor counted.

Bit 1 is taken at the hand-over rather than at execution because it was
added by a metal-only change, whose small spare gates decode the ERROR
address within the clock period only from registers: the response
registers hold the address and status of the access, and the hand-over is
known from them one cycle later.

A die-to-die message that is discarded (section 5.2) does not set bit 1.

Bit 1 was added in release 1.3 by a metal-only change. Releases up to 1.2
and base B read it as zero.

7 Operation
===========

7.1 Hashing
-----------

Every die uses the same 11-bit bucket hash of a key.

``H(key) = key[10:0] ^ key[21:11] ^ {1'b0, key[31:22]}``

The sharer-table set of a key is ``H(key)[7:0]``, so every key of one bucket
falls into one set. The summary word of bucket b is ``b[10:3]`` and its die
mask is bits ``4*b[2:0]+3 : 4*b[2:0]`` of that word.

7.2 Fill
--------

A FILL(core, K) is looked up in the sharer table and the in-flight table.

- A hit on a valid, unlocked entry whose remote registration has completed
  sets the core's bit in the entry's vector. FILL_GRANT with success status
  is sent once the table write has been made.
- A FILL that meets an in-flight fill of K joins it, and is granted with it.
- A FILL leaves the request queue only when a free in-flight entry and a
  free tracker entry are available, even if it will hit or join.
- A miss while some present remote die is down is granted at once with
  error status. It writes no entry and sends no ANNOUNCE.
- A miss allocates a way (an invalid way first, then a victim that has no
  fill in flight), writes the entry, opens an in-flight entry and sends
  ANNOUNCE(K) to every present remote die. FILL_GRANT follows
  when every ANNOUNCE_ACK has arrived. A victim's cores receive INV before
  the new entry is used, as an eviction.
- A FILL that hits a locked entry, or finds every way pinned by fills in
  flight, waits in its in-flight entry and is replayed when an eviction or
  any fill in flight of its set completes.
- A fill whose ANNOUNCE leg to some die completes with error is granted with
  error status. Its entry stays unregistered, so the next FILL of the key
  announces again.

7.3 Invalidation
----------------

A TLBI(core, K) reads the sharer table and the summary. It sends INV(K) to
every core in K's vector and one RINV(K) to every present remote die that is
up and whose summary bit for H(K) is set. The entry's vector is rewritten to
hold only the cores with a fill of K in flight, and the entry is invalidated
when none remain. A locked entry (a victim under eviction) keeps its tag
until its eviction ends, so its bucket is not clean for a RINV meanwhile. In broadcast mode INV goes to all 64 cores and RINV to
every present die that is up.

A die that receives RINV(K) invalidates its own cores as a TLBI does, and
returns one RACK to the origin when every INV_ACK has arrived. RACK carries
bucket_clean = 1 when no valid entry of bucket H(K) remains in the set at
that lookup, while filtering is enabled. In broadcast mode bucket_clean is
always 0.

7.4 Completion Order
--------------------

Each TLBI, RINV and eviction holds one tracker entry. An entry is complete
when all of its own INV_ACKs have arrived, all its remote legs have ended
with RACK or with error, and every older invalidation entry of the same
bucket has all of its own INV_ACKs. A RINV entry sends its RACK only when it
is complete. The same-bucket rule covers a RINV that finds no sharer because
an older TLBI has just removed them, and the reverse.

A SYNC(core) takes a tracker entry that completes when every TLBI entry
older than itself is complete, and then sends SYNC_DONE to the core.

7.5 Summary
-----------

A summary bit of die D is set only when an ANNOUNCE from D arrives. The
receiving die opens a remote in-flight entry, writes the bit and only then
sends ANNOUNCE_ACK. A bit is cleared only by a RACK from D with
bucket_clean = 1. Each open RINV leg keeps one bit for every remote die,
which is set when an ANNOUNCE from that die for the leg's bucket passes the
summary, and bucket_clean of a RACK is ignored when the bit of its sender is
set. This covers an ANNOUNCE that overtakes a clearing RACK. The clears of
one TLBI are applied together, in one update of the summary word, once
every leg of that TLBI has ended.

7.6 Errors
----------

A die whose PRESENT bit is clear gets no leg at all, so it causes no error.
A leg to a present die ends with error when the die is down as the leg
opens, goes down while the leg is open, has its PRESENT bit cleared while
the leg is open, or when the link is reset. A remote die that is down
receives no RINV and no ANNOUNCE. A fill with an errored leg is granted with
error status, as in section 7.2.

Every core has a sticky error bit. A TLBI entry that completes with an
errored leg sets the bits of all 64 cores. A SYNC takes and clears its
core's bit when it is accepted, adds the error of every entry it waits for,
and returns SYNC_DONE with error status when any was set.

7.7 Broadcast Mode
------------------

After rst_core_n the filter is in broadcast mode. Every TLBI and RINV is sent
to all 64 cores and to every present remote die that is up, and every RACK
carries bucket_clean = 0. Fills are tracked as usual. Software sets
CTRL.filter_enable only after every core's TLB has been invalidated since
the reset ended.

8 Resets
========

8.1 Core Reset
--------------

rst_core_n resets the core domain, which is everything but the link side of
the die-to-die port, and the mesh stop. Its minimum length is 32 cycles of
clk_core and 32 cycles of clk_d2d.

While rst_core_n is asserted, the die-to-die port sends DOWN on both classes,
then drops every arriving message other than DOWN and UP and returns its
credit. Messages queued for transmission are discarded. DOWN and UP from
other dies still update the link-side record of which dies are up. A class
that has no credit when its DOWN is due sends it when a credit arrives, and
that one DOWN then stands for every reset since the class last sent DOWN.
DOWN and UP are sent with destination 0xf, to every die whatever PRESENT
holds, and the adapter drops the sender's own bit as for every message.

Each DOWN carries a reset number in its tag field, modulo 256. On the
request class it is the number of request-class DOWNs that the port has
sent since the link reset, this one included. On the response class it is
the number of the request-class DOWN that stands for the same reset: the
next one while the request class owes a DOWN, else the last one sent. The
request class owes a DOWN when it has sent UP, or nothing, since its last
DOWN; a DOWN not yet followed by UP stands for every later reset too,
since no request word follows it. Once either class has sent a DOWN, the other class sends
a DOWN of the same number before its next UP, even when the walk has ended
meanwhile. UP carries tag 0.

After rst_core_n ends, the filter walks all 256 sets, one write slot every
two cycles, writing every tag invalid and every summary word to all ones,
and then returns its mesh request credits. When the walk has ended, the
die-to-die port sends UP on both classes and forwards arriving messages
again.

A die that receives DOWN from die D, on either class, completes every open
leg to D with error and drops further messages of that class from D until
UP. A RACK or ANNOUNCE_ACK from D that arrives after that finds no open leg
and is dropped. The receiver keeps the reset number of the latest DOWN of
each class from D, both 0 after the link reset. D counts as up when the
latest notice on each class is UP and the two numbers are equal. D's
response class is ahead when its number exceeds the request class's by 1
to 127, modulo 256. The response class is always accepted and delivered
within less than one reset and walk (see below), so it never trails the
request class by more than one reset. The request class trails by no more
than the words of D in flight, however many resets D goes through
meanwhile, so the numbers never alias.

Work that D sent before a reset (a RINV or ANNOUNCE, in an entry or still
in the receive FIFO) is completed without an answer. Work in an entry is
silenced when the first DOWN of that reset arrives, and a request-class
word of D that leaves the receive FIFO while D's response class is ahead
was sent before that reset and is silenced as it is taken. Work that D sent
after its request-class UP is answered, even when the late response-class
DOWN of the same reset arrives afterwards. A silenced RINV still
invalidates its cores and waits for its own INV_ACKs before its tracker
entry is reused, and a silenced ANNOUNCE still sets its summary bit.
Clearing D's PRESENT bit ends the legs to D with error but does not
silence the work done for D, which still answers.

The reset and the walk together last at least 544 cycles of clk_core
(about 480 ns at 1.125 GHz and 435 ns at 1.25 GHz). Every answer or
request that another die sent before it took this die's DOWN must reach
this die within that time, so that it is dropped and cannot complete or
reach a reused tag. Such a message follows the DOWN across the adapter,
so the adapter must deliver each message within 200 ns while the receiver
returns credits, which it does throughout the reset and the walk.

8.2 Link Reset
--------------

rst_d2d_n is asserted on all four dies together. It resets the link side of
the die-to-die port, both sides of its FIFO pointers and all die-to-die
credit state. Its minimum length is 32 cycles of clk_d2d and 32 cycles of
clk_core. In the core domain every open remote leg completes with error, and
every entry working for another die completes without sending its answer, so
nothing sent before a link reset is answered after it. Tracker entries still
wait for their own INV_ACKs.

After rst_d2d_n ends, every die counts as down until its first UP, and the
port sends its own state on both classes: DOWN while rst_core_n is asserted
or the table walk runs, with reset number 1 on both classes, else UP.

8.3 Transfers at Reset
----------------------

No port accepts a transfer while the logic behind it is in reset: a credit
link returns no credit until its receiver is out of reset. The first cycle
after a reset ends may carry a transfer on any port that has credit.

A reset reaches the logic at the second edge of each clock after its pin
falls, and leaves it at the second edge after the pin rises. An output
port may therefore still send in the first two cycles of its clock after
the pin falls, a message decided before the reset with the configuration
of that time.

9 Requests That Meet
====================

The outcome where requests meet on one key, set, bucket, entry or port is
given in the table below.

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
FILL(K) then FILL(K), any cores            second joins the first's in-flight entry, one
                                           ANNOUNCE round, both granted together
FILL(K) then TLBI(K), two cycles apart     TLBI sends INV to the filling core, keeps its bit
                                           in the vector; the core cancels its fill (4.3)
TLBI(K) then FILL(K)                       FILL misses and announces again, or hits a later
                                           entry; the INV and the grant are unordered
Last ANNOUNCE_ACK while a joining FILL     the entry is held until the FILL has passed TGT;
is in RD or TGT                            the FILL is granted with the entry
Five keys of one set filled together       four allocate; the fifth waits and is replayed when
                                           any fill of the set completes, then evicts
ANNOUNCE(K2) overtakes clearing RACK       the RACK's bucket_clean is ignored, the bit stays set
RINV(K) while a local TLBI(K) awaits acks  the RACK waits for the TLBI's INV_ACKs (7.4)
TLBI of one core, then SYNC of another     order is free: the SYNC waits for it only if the
                                           TLBI was accepted first
Mesh request and RINV for one read slot    the mesh request wins; a RINV that has lost two slots
                                           takes the next; a replayed FILL goes before both
Responses of different kinds waiting       taken in turn by kind, section 10
ANNOUNCE and RACK for one summary word     applied one at a time, each over two write slots, a
                                           waiting clear before a waiting ANNOUNCE; the later
                                           write sees the earlier
CFG_WRITE PRESENT while legs are open      a cleared bit completes that die's open legs with
                                           error
=========================================  ===================================================

10 Latency and Throughput
=========================

The lookup pipeline accepts one lookup every two cycles. The tracker issues
one INV a cycle, oldest entry first. A mesh request that is valid at the pins
in cycle 0 and meets no older waiting request or die-to-die message for its
read slot and no older INV waiting to issue puts its first INV on the pins in
cycle 5, or in cycle 6 when it waits one cycle for the read slot.

The response port takes the three kinds of response in turn. When more than
one kind is waiting, it sends the first waiting kind after the kind that it
sent last, in the order FILL_GRANT, SYNC_DONE, CFG_RSP and then FILL_GRANT
again. After rst_core_n the kind sent last counts as CFG_RSP. The order
within one kind is free.
