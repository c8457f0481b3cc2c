Protocol models
===============

Two Murphi models are checked with Rumur before the RTL of the gather engine,
the arbiter and the multicast stage is written. The message model follows
every packet of the descriptor link and the write port, the credits and a
reset, one transfer per step. The pop model follows the read grants, the bank
pipeline, the return queues, the pops and the credits cycle by cycle. Both are
checked at two banks, two page-table entries and two cores, the smallest size
at which a walk, a table write, a line write and a read can meet on one entry,
line or bank.

``make model`` runs both (outside CI). It builds each model with ``rumur
--threads 2 --deadlock-detection off``, compiles the verifier with ``cc -O2
-mcx16``, and fails on any error, liveness violation or a run longer than five
minutes. It then builds one copy of a model per mutant in ``build/model/``,
each with one rule broken, and fails unless every copy is caught with the
expected message.

Deadlock is checked as liveness rather than by Rumur's deadlock check, because
a message run ends in a state with no rule enabled once its packet budget is
spent. Rumur's liveness property holds when, from every reachable state, some
path reaches a state where it is true.

Results
-------

From ``make model`` with two threads, which takes about six and a half
minutes in all:

=================== ========== ============ ======
Run                 States     Rules fired  Time
=================== ========== ============ ======
messages, profile 0 6,602,544  33,341,608   157 s
messages, profile 1 4,537,744  22,420,800   108 s
pop, profile 0      53,915     115,937      2 s
pop, profile 1      340,361    960,141      20 s
=================== ========== ============ ======

The times include the liveness proof. Each mutant is caught in under 15 s
of checking.

=========================== ====== ============================================= ===========================================
Mutant                      Model  Broken rule                                   Caught as
=========================== ====== ============================================= ===========================================
1                           msg    table write does not wait for earlier walks   walk read an entry out of link order
2                           msg    packet complete when its last beat is taken   line differs from the last write before the gather
3                           msg    ``credit_init`` applied at once               core receives a line it has no room for
4                           msg    ``credit_init`` applied with a credit pulse   core receives a line it has no room for
                                   in the return registers
1                           pop    pop sent one cycle early                      pop finds an empty queue
2                           pop    no busy mask on a full bank                   counts within the return queue
=========================== ====== ============================================= ===========================================

Message model
-------------

``model/murphi/kvms_messages.m`` holds the sequencer, the L2 controller, two
cores and the parts of kvms that they talk to: the link head, the page table
with its pending write, up to two gathers in flight with their walks, one
frame per bank, the write port with a one-line write buffer, the fence count,
``credit_init``, ``core_enable``, the credit counters and the two credit
return registers (as one count per core). Every valid entry maps its K page to
frame 0 and its V page to frame 1, and a page is one line, so a gather of two
blocks sends four lines (K0, K1, V0, V1). A write packet has one or two data
beats, and two beats wrap onto the same line. Each write inverts the line, so
an old and a new line always differ. A reset can come at any step, once per
run.

The packet budget keeps the state space finite. Profile 0 allows two gathers,
one page-table write, one write packet and two register writes, so two
gathers can be in flight together. Profile 1 allows one gather and two write
packets, so a packet can be abandoned by a new header and a fence can carry a
completed packet over to the next one.

The sequencer and the L2 controller obey these rules, and kvms is not
expected to survive a breach of them:

- A frame is not written while a gather that reads it is in flight.
- A gather reads only lines whose last write a fence has covered, or lines
  cleared by the reset.
- The fence count is the number of packets started since the previous fence.
- Only a packet that no fence has counted is abandoned.
- After a reset, ``credit_init`` is written before the first gather, and only
  once the cores hold no lines.
- A core is enabled again only when it holds no line and has no credit pulse
  in flight.

Checks:

- ownership: a walk reads the entry that link order gives it (R9),
- data: every line sent equals the last write to it that a fence has covered,
  or zeros after the clear (R10),
- order: lines leave from the oldest gather only, and a reset empties every
  gather, so no line of a cut gather is sent afterwards (R7). In this model
  both hold by construction, and the order of lines is checked in the pop
  model,
- credits: a core never receives a line when its buffer is full, and a
  counter never exceeds ``credit_init`` (R4),
- deadlock: from every state the link head, the page-table write, every gather,
  the write buffer, the L2 controller and the credits can all drain.

Left out: the timing of every step and the queue between a read and its
multicast (both in the pop model), wrong-head and uncorrectable entries (they
give zero pages like an invalid entry), ``kv_error``, ``error_clear``,
``error_inject`` and unknown packet kinds, gathers of more than two blocks,
``credit_init`` above 1, and a gather that reads a line with an unfenced write
(either the old or the new line is allowed, and each line is read whole).

Pop model
---------

``model/murphi/kvms_pop.m`` is one rule per cycle. It holds the current and
next page with their read and pop positions, the per-bank line counts and
the busy masks, the read requester with its round-robin pointer against one
other requester per bank, each bank's request, SRAM and correction stages, its
return queue with bypass and its output register, the pop register, the delayed pop that selects the return, the
return, distribution and port registers, two credit counters with their two
return registers, and two cores. Pages come without end, four to a gather (K,
K, V, V), each from bank 0, bank 1 or a bad entry (a zero page). Profile 0
has ``RETURN_ENTRIES`` = 2 and pages of two lines. Profile 1 has the RTL
package's ``RETURN_ENTRIES`` = 7 and pages of eight lines, so that a credit
stall can still fill a queue.
Inputs in every cycle are the bank of a newly opened page, whether the other
requester asks for the bank that the read requester wants, and a credit
pulse from each core that holds a line. ``credit_init`` is 2 and both cores
are enabled.

Checks:

- a pop always finds its line in the queue or in the correction stage,
- a queue never holds more than ``RETURN_ENTRIES`` lines and a count never
  exceeds ``RETURN_ENTRIES``,
- the bank popped two cycles earlier is the only bank that returns a line, and
  it is the line that the pop asked for, and no bank returns a line for a zero
  line,
- the cores see the lines in gather order with the right ``kv`` and ``last``,
- every credit is in exactly one place (counter, line in flight, line held,
  return register), so a counter never goes below 0 or above
  ``credit_init``,
- from every state a page can complete (liveness).

Left out: walks, writes and table writes other than as competing requests,
``core_enable`` changes, ``credit_init`` writes and reset (all in the message
model), and full pages of 32 lines.

Rules for the RTL
-----------------

These rules were chosen to write the models, and the RTL must follow them.

#. A write packet counts towards a fence when the write of its last line is
   granted, because a bank executes in grant order and every later read then
   sees it. Taking the last beat at the port is too early (mutant 2).
#. Write packets complete in the order in which their headers were accepted,
   so the append requester serves the write buffer in order.
#. A page-table write leaves the link head only when every walk of the older
   gathers has been granted, and a gather leaves it only when the older
   page-table write has been granted (mutant 1).
#. A ``credit_init`` write is applied only when no gather is in flight, every
   enabled counter equals ``credit_init``, and neither credit return register
   of any core holds a pulse (mutants 3 and 4).
#. A ``core_enable`` write that sets no bit that is clear in the value that
   the ``core_enable`` writes ahead of it leave drops its cores as it enters
   the link, so the next pop decision and any waiting ``credit_init`` write
   ignore them. A write that sets a bit waits until no
   gather is in flight. The message model's link holds one packet, at its
   head, so there entering the link and reaching the head are one step.
#. A credit pulse that arrives while its counter equals ``credit_init`` is
   dropped.
#. The pop and grant decisions of a cycle are taken from the registers at its
   start. A line granted in cycle ``g`` is at the bank ports in ``g+1`` and is
   corrected in ``g+3``, so its pop is registered at the end of ``g+2`` at the
   earliest and reaches the bank in ``g+3``, where it takes the line through
   the bypass (mutant 1 of the pop model).
#. A bank's count rises at the end of the cycle of a grant and falls at the end
   of the cycle in which its pop is registered. The bank is masked busy for
   reads while its count equals ``RETURN_ENTRIES`` (mutant 2 of the pop model).
#. The current page is the oldest page with a line not yet popped. It changes
   in the cycle in which its last pop is registered, and the next page is
   opened in that cycle.
#. The next page's reads are requested only while the current page's bank is
   masked busy or the current page has no read left. A current page whose
   read lost arbitration to another requester is not busy, so nothing is
   requested for the next page in that cycle.
#. A line of a zero page takes a pop slot and a credit from every enabled core
   like any line, but pops no bank. The return register is then loaded with
   zeros and with ``valid``, ``kv`` and ``last`` from the delayed pop, and no
   bank drives the return in that cycle.

Counterexamples
---------------

Each of these becomes a testbench case.

**Pop one cycle early.** Found while the pop model was written, when the pop
decision read the request stage after it had been updated.

#. Cycle 0: the read of line 0 of a page in bank 0 is granted.
#. Cycle 1: the request is at the bank ports, and the pop of line 0 is
   registered.
#. Cycle 2: ``ret_pop`` reaches bank 0 while the line is in the SRAM stage,
   with an empty queue.

The testbench case streams a page from an idle bank with credits available and
checks that the first pop reaches the bank in the cycle in which its line is
corrected, and never before.

**Credit pulse in flight across a credit_init write** (mutant 4).

#. ``credit_init`` is written to 1, and a one-block gather starts. Both cores
   receive line K0.
#. Reset. The cores still hold K0 and free it, so their credit pulses are in
   the return registers, while the counters and ``credit_init`` are 0.
#. The sequencer sees that the cores hold nothing and writes ``credit_init``
   to 1. Every counter equals the old ``credit_init``, so the write is applied.
#. A new gather sends a line (counters 0, one line held by each core).
#. The stale pulses reach the counters, which go to 1, and the next line
   reaches cores that have no room for it.

**Abandoned packet under a fence.** Found with profile 1 when the L2
controller may abandon any packet (a liveness violation).

#. The L2 controller starts packet A (one beat to frame 0), and its header is
   taken.
#. The sequencer sends fence F1 with count 1, for A.
#. The L2 controller abandons A with the header of packet B, and B's beat is
   written. F1 passes on B although A never completed.
#. The sequencer sends fence F2 with count 1, for B. No packet is left to
   complete, so F2 holds the link until a reset.

Findings for the interface specification
----------------------------------------

The interface document needs these additions:

- "Every credit is home" must include the credit return registers. After a
  reset a core can return a credit for a line it held before the reset, and
  that pulse can still be in flight when the sequencer writes ``credit_init``
  (see the counterexample above).
- After a reset in mid-traffic the cores return credits while ``credit_init``
  is 0, so those credits are dropped and set ``kv_error``. The sequencer has to
  clear ``kv_error`` after the cores have drained.
- The sequencer must write ``credit_init`` before its first gather after a
  reset. Otherwise the gather waits for credits and the ``credit_init`` write
  waits for the gather, and only a ``core_enable`` write that clears every core
  frees the link.
- A core must hold no line and have no credit in flight when its
  ``core_enable`` bit is set again, since its counter is loaded with the full
  ``credit_init``.
- A fence must count only packets that the L2 controller sends whole. A
  counted packet that is abandoned never completes, so a fence passes on a
  later packet and a later fence then holds the link until reset.
- Packets complete in the order in which they are accepted, and a packet is
  complete when its last line write has been granted to its bank.
