kvms interface
==============

kvms is the paged KV-cache multicast server of one cluster. The sequencer sends
it gather descriptors and configuration packets on the descriptor link, the L2
controller writes lines into it on the write port, and kvms streams the key and
value lines of each gather to all enabled cores at once, one 256-bit line per
cycle. This document gives everything that is seen at the ports and registers.
The implementation is described in the plan.

All ports are synchronous to ``kv_clk`` unless stated otherwise. A transfer on a
valid/ready link happens at a rising edge of ``kv_clk`` at which both ``valid``
and ``ready`` are high. A sender may lower ``valid`` before its beat has been
taken. Bit 0 is the least significant bit of every field.

Ports
-----

Functional ports, all on the south edge, west to east in this order, each bus
bit-ascending:

=================== ========= ===== =================================================
Port                Direction Width Description
=================== ========= ===== =================================================
``desc_valid``      in        1     descriptor beat valid
``desc_ready``      out       1     descriptor beat accepted at this edge
``desc_data``       in        64    one packet per beat (see Descriptor link)
``kv_error``        out       1     sticky error flag (see Errors)
``wr_valid``        in        1     write beat valid
``wr_ready``        out       1     write beat accepted at this edge
``wr_first``        in        1     the beat is a packet header
``wr_data``         in        256   header or line data
``coreN_valid``     out       1     a line is on ``coreN_data`` in this cycle
``coreN_kv``        out       1     0 for a key line, 1 for a value line
``coreN_last``      out       1     last line of a gather
``coreN_data``      out       256   line data
``coreN_credit``    in        1     one-cycle pulse that returns one credit
=================== ========= ===== =================================================

The core group repeats for N = 0 (west) to 7 (east), in the order ``valid``,
``kv``, ``last``, ``data``, ``credit``. That is 2,406 pins. The exact order
is in ``flow/pin_order.txt``.

Clock, reset and test ports, on the west edge:

=================== ========= ===== =================================================
Port                Direction Width Description
=================== ========= ===== =================================================
``kv_clk``          in        1     functional clock, 850 MHz
``scan_clk``        in        1     scan shift clock, 100 MHz
``kv_rst_n``        in        1     reset, active low, asynchronous
``test_mode``       in        1     1 selects ``scan_clk`` and bypasses the reset synchronizer
``scan_en``         in        1     1 shifts the scan chains
``scan_in``         in        20    chain inputs: chains 0 to 15 run through the banks, 16 to 19 through the top
``scan_out``        out       20    chain outputs
=================== ========= ===== =================================================

In functional operation ``test_mode`` and ``scan_en`` are held at 0. Chains
``2k`` and ``2k+1`` run through bank ``k`` (``u_bank0`` in the west to
``u_bank7`` in the east). The kit's scan flop has only an inverted output, so a
chain may invert the data it shifts, and the chain order and inversions are
given with each netlist.

Timing at the ports, in ``kv_clk`` cycles of 1,176 ps:

=============================================== =====================================================
Ports                                           Budget outside kvms
=============================================== =====================================================
``desc_valid``, ``desc_data``, ``wr_*`` inputs  input delay at most 470 ps after the edge
``coreN_credit``                                input delay at most 530 ps after the edge
``coreN_*`` outputs                             output delay of 470 ps (the receiver's setup and wire)
``desc_ready``, ``wr_ready``, ``kv_error``      output delay of 470 ps
``scan_in``, ``scan_out``                       235 ps (20% of the period), held in functional operation
``kv_rst_n``                                    none, synchronized inside in both directions
=============================================== =====================================================

Memory organisation
-------------------

A line is 256 bits, half of one token's keys or values (64 bytes of FP8 per
token). A page is 32 lines, 16 tokens of one KV head. Each of the eight banks
holds 16 frames of one page each, so a line is addressed by bank (3 bits),
frame (4 bits) and line (5 bits). Line data is four 64-bit words, word ``w`` in
bits ``64w+63`` to ``64w``. Every word is stored with 8 check bits of a (72,64)
SEC-DED code.

The page table maps a (sequence, block) pair to a K page and a V page. It has
2,048 entries of 26 bits, each stored with 6 check bits of a (32,26) SEC-DED
code. The entry of (sequence ``s``, block ``b``) is held by bank ``b[2:0]`` at
index ``{s, b[6:3]}``, so consecutive blocks of a sequence live in consecutive
banks.

Page-table entry:

======= ============ ==================================================
Bits    Field        Meaning
======= ============ ==================================================
25      ``valid``    the entry maps a block
24:21   ``head``     KV head of the block
20:18   ``k_bank``   bank of the K page
17:14   ``k_frame``  frame of the K page
13:11   ``v_bank``   bank of the V page
10:7    ``v_frame``  frame of the V page
6:0     ``spare``    stored and checked, otherwise unused
======= ============ ==================================================

Reset and start-up
------------------

``kv_rst_n`` resets the whole block. It can fall and rise at any time and must
stay low for at least one cycle. In ``test_mode``, where the synchronizer is
bypassed, ``kv_rst_n`` must be low at two or more ``scan_clk`` edges. The block
synchronizes both edges, so its registers are reset from the third ``kv_clk``
edge after the fall up to the fourth edge after the rise, and run again from
the fifth. ``desc_ready`` and ``wr_ready`` are low from the second edge after
the fall until the clear below is done, so no beat is accepted at an edge at
which the logic behind a port is being reset. A beat accepted at the first or
second edge after the fall is lost with the rest of the block's state, and the
sequencer sends it again.

For example, with ``kv_rst_n`` falling between edges 0 and 1 and rising between
edges 4 and 5, beats can still be accepted at edges 1 and 2, the registers
reset at edges 3 to 8, and edge 9 is the first at which they run.

After the release every bank writes zeros into every line and page-table entry,
with correct check bits, which takes 256 cycles. Until every bank is done
``desc_ready`` and ``wr_ready`` stay low. They rise together, and the first
edge at which they are high is exactly the 265th after the rise of
``kv_rst_n``, 260 cycles after the first edge at which the registers run (edge
269 in the example above). The 260 cycles are the clear and four registers
between the banks and the ports, and they do not depend on where in the cycle
``kv_rst_n`` rises. After that every entry is invalid and every line reads as
zeros without an error. The first beat can be accepted in the first cycle in
which a ready is high.

Reset returns every register to its reset value (see Registers). A reset ends
every gather in flight. Lines of a gather cut by reset are not sent after the
reset, and the cut gather never sends a line with ``coreN_last`` set, so the
sequencer must tell the cores to drop it. A packet on the write port cut by a
reset is abandoned: after reset the port accepts and drops every beat until one
carries ``wr_first``. Lines already written stay written until the clear.

Descriptor link
---------------

Each beat on ``desc_data`` is one packet. Packets are handled in the order in
which they are accepted. Bits 63:60 give the kind:

====== ======================= ===========================================================
Kind   Packet                  Fields
====== ======================= ===========================================================
0x1    gather                  3:0 sequence, 10:4 first block, 14:11 block count minus 1, 18:15 KV head
0x2    register write          7:0 register address, 39:8 data
0x3    page-table write        3:0 sequence, 10:4 block, 36:11 entry
0x4    fence                   15:0 number of write packets
other  none                    accepted and dropped, sets ``kv_error``
====== ======================= ===========================================================

Bits not named are ignored. A gather covers ``count`` blocks (1 to 16) from the
first block upwards, modulo 128.

**Order on the link.** A gather is not started until every page-table write
accepted ahead of it has been written, and a page-table write is not written
until every page-table read (walk) of the gathers accepted ahead of it has been
done. A gather therefore always reads the table as the link order says, in both
directions. kvms acts on a packet in the cycle after the edge that accepts
it, so a register write accepted at edge 0 on an idle link takes effect at edge
1. Register writes take effect in link order, except that a ``core_enable``
write drops cores once it is accepted (see Registers). A packet that waits at
the head of the link (a fence, or a ``credit_init`` or ``core_enable`` write
waiting for its condition) holds back the packets behind it. A fence also drops
``desc_ready`` from the cycle after it is accepted until it passes. A waiting
register write does not, so up to three more beats can be accepted into the
link's queue behind it, to be acted on once it has taken effect.

**Fence.** A fence with count ``n`` holds the link, ``desc_ready`` low, until
``n`` complete write packets are at hand that no earlier fence has counted.
Every packet completed since reset is counted by exactly one fence, in the order
of completion, whether it completed before or after the fence was accepted, so
packets that complete beyond ``n`` count towards the next fence. The
sequencer must not let more than 65,535 complete packets go uncounted by a
fence. A write packet is complete when all its beats have been accepted and
the write of its last line has been granted to its bank. Packets complete in the
order in which their headers were accepted. A fence with
``n`` = 0 passes at once. A fence whose packets are complete when it reaches
an idle link keeps ``desc_ready`` low at the two edges after the one that
accepts it. An abandoned packet (see Write port) never completes
and is not counted, so a sequencer that abandons a packet must lower the count
of its next fence. The fence is the only ordering between the two ports: a gather
accepted after a fence reads the lines of the fenced packets as written, while
without a fence a gather may read a line before or after a write to it on the
write port (each line is read whole, either old or new). The sequencer must not
rewrite a frame from the edge at which a gather that reads it is accepted until
that gather has delivered its last line.

Registers
---------

Written by register-write packets. There is no read path. A register takes
the low bits of the data field, and the rest are ignored.

======= ================ ===== ======= =========================================================
Address Name             Width Reset   Meaning
======= ================ ===== ======= =========================================================
0x00    ``credit_init``  6     0       credits per core
0x01    ``core_enable``  8     0xFF    bit N enables core N
0x02    ``error_clear``  \-    \-      any write clears ``kv_error``
0x03    ``error_inject`` 21    0       bit flips for the next write (see Errors)
other   \-               \-    \-      write ignored
======= ================ ===== ======= =========================================================

**credit_init.** A write waits at the head of the link, holding it, until no
gather is in flight, every enabled core's credit counter equals the current
``credit_init`` and no returned credit is still on its way through the two
credit registers, that is, until every credit is home. It then sets
``credit_init`` and loads every counter with the new value. Since reset sets
both to 0, the condition holds right after reset, and nothing is sent until
the first ``credit_init`` write. While ``credit_init`` is 0 a write does not
wait for the gathers in flight, only for the credits, because no enabled core
can have been sent a line. A gather accepted after a reset and ahead of the
first ``credit_init`` write (a descriptor held valid across the reset, say)
therefore gets its credits from that write. After a reset in mid-traffic the
sequencer must write ``credit_init`` only once the cores have drained the lines
they hold. The credits that the cores return for those lines meet a
``credit_init`` of 0, so they are dropped and set ``kv_error``, which the
sequencer clears afterwards.

**core_enable.** A write is judged against the value that the
``core_enable`` writes accepted ahead of it leave, in link order (0xFF when
none has been accepted since reset), which is the value that it meets at the
head of the link. The sequencer can therefore tell from its own writes alone
whether a write drops cores. A write that sets no bit that is clear in that
value drops each core whose bit is 0 in it at the edge after the one that
accepts it, whatever packets accepted ahead of it still wait in the link, and
the core stays dropped until a write accepted later sets its bit.
From the next line sent on, no line waits for a dropped core's credit or takes
one from it, and no ``credit_init`` write waits for its counter. So a core that
has stopped returning credits can be dropped in the middle of a gather, and
while a gather, a ``credit_init`` write or a ``core_enable`` write waits at the
head of the link for its credits. A write that sets a bit that was clear waits
at the head of the link until no gather is in flight, then takes effect whole
and loads the counter of each newly enabled core with ``credit_init``. Because
the counter is loaded full, the sequencer must enable a core again only when it
holds no line and has no credit on its way back.

kvms holds two gathers, the one being sent and the next. A third waits at the
head of the link until the oldest gather's last V page has been opened, up to
64 lines before the oldest gather's last line. A write that drops a core acts
only once it has been accepted, and the link accepts it behind a waiting packet
only while it has room (three beats, none behind a fence). So that a core can
always be dropped, the sequencer keeps at most two gathers outstanding
(accepted and not finished), sends a ``credit_init`` write, or a
``core_enable`` write that sets a bit, only when no gather is outstanding,
sends at most two packets behind a ``credit_init`` write that may still wait
for credits, besides one ``core_enable`` write that drops cores (the third
beat of the link's room), and counts in a fence no write packet that has to
wait for an outstanding gather.

A gather is in flight from its acceptance until its last line has left the
core ports.

Write port
----------

A packet is one header beat, marked by ``wr_first``, followed by its data
beats. Each data beat is one line, written to consecutive lines of one frame.

Header beat:

======= ============== ==============================================
Bits    Field          Meaning
======= ============== ==============================================
2:0     ``bank``       bank
6:3     ``frame``      frame
11:7    ``line``       first line
16:12   ``count``      number of data beats minus 1 (1 to 32 beats)
======= ============== ==============================================

Other bits are ignored. The line number wraps modulo 32 within the frame. A
token append is 2 beats and a page refill is 32. A beat with ``wr_first``
always starts a new packet: if the previous packet still expected data beats
it is abandoned: the lines already accepted are written, its remaining lines
are not, it never completes, and
``kv_error`` is set. A beat without ``wr_first`` that no packet expects (after
reset, or after a complete packet) is accepted and dropped. ``wr_ready`` can go
low for any number of cycles when the write buffer is full.

Gathers
-------

A gather descriptor names a sequence, a range of blocks and a KV head. For each
block kvms reads the block's page-table entry and sends, to every enabled core,
first the K pages of all blocks of the range in block order, then their V pages
in block order, each page as lines 0 to 31. A gather of ``count`` blocks sends
64 times ``count`` lines. ``coreN_kv`` is 0 on K lines and 1 on V lines, and
``coreN_last`` is 1 on the last line of the last V page. Gathers are sent in the
order of their descriptors, and the lines of one gather are never interleaved
with another's.

If a block's entry is invalid, carries another KV head than the descriptor, or
has an uncorrectable error, both of its pages are sent as 32 lines of zeros
each, in their places, and ``kv_error`` is set.

With no contention on the banks and credits available, the first line of a
gather reaches the core ports in the 15th cycle after the cycle in which its
descriptor is accepted (the specification's limit is 16). For example, a
descriptor accepted at edge 0 gives ``coreN_valid`` high at edge 15 (edge 13
when the first block's entry is bad): the port registers drive it from edge
14, and the limit is edge 16. A line is sent when
every enabled core has a credit, and it takes one credit from each. On the
sustained interleaved-page workload (see the plan) kvms sends a line on at least
95% of cycles.

Bank arbitration
----------------

Each bank executes one operation per cycle, and four requesters compete for the
banks: walk (page-table reads of gathers), read (line reads of gathers), append
(line writes from the write port) and configuration (page-table writes from the
descriptor link). In every cycle the arbiter makes one iteration of the
single-request round-robin scheme of "A New Scheduling Algorithm with O(log N)
Control Messages Complexity for High-Speed Crossbars", section 3. The order of
the grants decides the cycles in which lines reach the cores and in which the
write buffer and the link move on. What a gather reads is still given by the
ordering rules of the sections above.

Every requester sends at most one request per cycle, to a bank that has work
for it and is not masked busy. Every bank keeps a grant pointer over the
requesters in the order walk, read, append, configuration, and reset sets it to
walk. A bank grants the first requester at or after its pointer that requests
it, going round from configuration to walk. The grant moves the pointer to the
requester after the one granted, and a bank that grants nothing keeps its
pointer.

================= ================= ===========================================
Bank grants       Pointer after     Order of preference in the next contest
================= ================= ===========================================
walk              read              read, append, configuration, walk
read              append            append, configuration, walk, read
append            configuration     configuration, walk, read, append
configuration     walk              walk, read, append, configuration
nothing           unchanged         unchanged
================= ================= ===========================================

Every requester also keeps a pointer over the banks. It requests the first
eligible bank at or after its pointer, and the pointer moves one past a bank
only when that bank grants it. Only the walk requester can have several
eligible banks, those that hold a queued walk of the two gathers in the engine.
Its pointer is loaded with the bank of the first block when a gather is
decoded, so the walk of the first block always goes out first. The read
requester asks for the bank of the current page, or of the next page while the
current page's bank is masked busy or the current page has no read left. The
append requester asks for the bank of the oldest line in the write buffer, and
the configuration requester for the bank of the entry.

A bank is masked busy for every requester while it clears its SRAMs after
reset, and for the read requester while 7 of its lines, as many as its return
queue holds, have been granted and not yet taken from the queue. A grant
reaches its bank in the next cycle, and the bank executes in grant order.

For example, while a page is read from bank 3 at one line per cycle, the
pointer stands at append after every read. A walk that asks for bank 3 in the
middle of the page is granted in the first cycle in which it asks, and the
page's lines after it reach the cores one cycle later. While a refill is written
into bank 3 and nothing else uses the bank, the pointer stands at configuration
after every append, so a walk is again granted in the first cycle in which it
asks. A refill and a page read from one bank take it by turns, and a walk that
meets them waits for one append at most.

Credits
-------

Each core has a credit counter. A line is sent only when every core enabled in
``core_enable`` has a credit, and sending it takes one from each enabled core.
A pulse on ``coreN_credit`` returns one credit, counted whether or not the core
is enabled. A counter never exceeds ``credit_init``: a credit that would take it
higher is dropped and sets ``kv_error``. With ``core_enable`` zero, lines are
sent at full rate and no core receives them.

All eight port groups show the same line in the same cycle, and
``coreN_valid`` is high on a disabled core too. While ``coreN_valid`` is low,
``coreN_kv``, ``coreN_last`` and ``coreN_data`` carry no meaning.

Errors
------

``kv_error`` is set by any of these and stays set until a write to
``error_clear``:

- an uncorrectable (double-bit) error in a word of a line sent to the cores,
- an invalid, head-mismatched or uncorrectable page-table entry in a gather,
- a credit beyond ``credit_init``,
- a descriptor packet of unknown kind,
- a write packet abandoned by a new header.

If an error and a write to ``error_clear`` meet in one cycle, the flag stays
set. A bad page-table entry sets the flag when its walk result returns, before
its zero lines are sent, an uncorrectable word sets it one cycle before its
line is at the core ports, and a credit that arrives in the cycle in which a
``credit_init`` write takes effect is counted against the old value.

A single-bit error in a stored word or entry is corrected on the way out and
is not reported. A line with an uncorrectable word is still sent, that word
with its data bits as stored.

**Error injection.** ``error_inject`` flips one or two bits of the next line
write or of the next page-table write, after the check bits are computed, so
that the stored codeword carries the flips. The next line write is the first
one granted to a bank after the register write takes effect, which can be a
line that was already waiting in the write buffer. The register is cleared when it has
been applied.

======= ============== ===========================================================
Bits    Field          Meaning
======= ============== ===========================================================
8:0     ``position0``  first bit position
9       ``enable0``    flip the first position
18:10   ``position1``  second bit position
19      ``enable1``    flip the second position
20      ``target``     0: next line write on the write port; 1: next page-table write
======= ============== ===========================================================

For a line, a position is ``{word, bit}``: bits 8:7 select the word and bits 6:0
the bit of its 72-bit codeword, data bits 0 to 63 and check bits 64 to 71 (bit
values 72 to 127 flip nothing). For an entry, bits 4:0 select the bit of its
32-bit codeword, data bits 0 to 25 and check bits 26 to 31, and bits 8:5 are
ignored. Two flips in one word or entry make it uncorrectable, and two flips
in different words are both corrected. Two flips at the same position cancel,
so nothing is stored wrong and no error is reported. A register write to
``error_inject`` replaces a pending one.
