Parapet-RXA protocol models
===========================

Two Murphi models check the message protocol and the header pipeline's bitmap read-modify-write before
their RTL is written. Rumur generates a verifier in C from each model, and ``make -C model`` compiles it
with ``cc -O2 -mcx16``, runs it on the threads that ``THREADS`` gives (two by default) and fails on any
error, on a cover statement that is never reached, or when ``rumur`` is not installed (Debian package
``rumur``). The same target runs broken copies of the header pipeline model, which must fail, and then a
cycle-by-cycle model of the heap pipeline, described in its own section below. The models run outside CI.
The figures of the Murphi models were taken with Rumur 2025.02.02 on four threads (``make -C model model
THREADS=4``).

Message protocol model
----------------------

``model/message_protocol.m`` follows one message number through opens, full and trimmed arrivals,
range coalescing, the heap, the request generator and the transmit scheduler's credits. Each operation is
taken at two points. At H1 it reads the context, and an open writes the context and is accepted or refused
there. At H5 it takes its decision on the message's state flops, its range and its output word, in slot
order. Up to two operations are between the two points. The bitmap update is taken at H5, which the header
pipeline model justifies. Checks and sweep visits enter at H1 in free cycles and decide at H5 like any
other operation. A check or sweep visit in the service slot neither extends nor closes the pending range,
and an empty header slot closes it. A trimmed header starts or joins a range unless its fragment was
already received, so a fragment trimmed again after its request gets a new range, and a request covers its
whole range as stored.

Slack is abstracted. An open message may expire at any time, and the next header, sweep visit or check
that judges an expired message drops it. A range's key is the number of fragments received when it is
inserted, which ranks the latest starts of one message. The transmit scheduler returns one credit for each
request at any later time. Every accepted open starts a new incarnation of the message, and every range and
operation carries the incarnation whose context it read as a ghost number.

========================================= =====
Size                                      Value
========================================= =====
message numbers                           1
fragments per message                     3
``HEAP_CAPACITY``                         2
``RTX_CREDITS``                           1
operations between H1 and H5              2
========================================= =====

=================== =====================================================================================
Property            Check
=================== =====================================================================================
ownership           every range (pending, in the heap, in the range register or in a check) belongs to the
                    current incarnation, and every header, sweep visit and check acts on the incarnation
                    whose context it read
data                every fragment of a requested range was trimmed in the current incarnation, and at least
                    one of them is still missing at the check (a range received in full is discarded)
order               no placement command of an incarnation follows its drop event
service             every trimmed fragment that is neither received nor requested is held by a range
credits             free credits, reserved credits and requests at the scheduler add up to ``RTX_CREDITS``
live count          the live count equals the ranges in the heap, the range register and checks
reservation         heap entries, the pending range and the ranges in the register and in checks never
                    exceed ``HEAP_CAPACITY``, so no insert meets a full heap
drain               from every state, once the link goes quiet (no descriptor, no expiry), every range
                    leaves and every credit returns (a liveness property); a quiet state that has not
                    drained and has no move is reported as a deadlock
request again       from every state, every trimmed fragment of an open message that is neither received
                    nor requested, including one trimmed again after its request, can still be requested
                    or received, or its message dropped (a liveness property)
unexpected events   a drop of a message that is not open, a check of an open message's range without a
                    credit, a credit count above ``RTX_CREDITS`` and an insert into a full heap are errors
=================== =====================================================================================

The model leaves out ranges of different messages competing in the heap, key clamping and comparison
modulo 2^26, the heap's own pipeline and its rate (see the heap pipeline model below), local time and its
stale state, the drop margin, counters, ``rtx_link_up`` and both resets, backpressure on the placement
link, and headers of fragments above the count. Its trimmed row holds only trims of fragments not yet
received, which is all the data check needs, and the header pipeline model checks the row itself.

Header pipeline model
---------------------

``model/header_pipeline.m`` steps the bitmap path one ``core_clk`` cycle at a time: H1 presents the row
address, H2 holds the row the macro read at the last edge, H3 updates the row and writes it back, and a
register holds the row written at the last edge. A macro read and a write of one row at the same edge return
the old row. H2 merges, newest first, the row H3 computes in the same cycle and the row written at the last
edge, whenever either belongs to the same message. Both the received and the trimmed row are modelled.

In each cycle H1 takes a fragment header, an open (accepted or refused) or nothing. It takes nothing in the
service slot of the five-cycle wheel and whenever the link leaves a header slot empty. The model has no
backpressure, so every cycle without a header is free. A waiting check takes every free cycle in which the
sweep is not due, and the sweep, which always has work, takes the rest. The sweep is due when its age (the
cycles since its last visit, ``sweep_age``) plus the cycles to the next service slot (1 to 5, and 5 in the
service slot itself) exceeds 10, which is when passing over this cycle would leave more than ten cycles to its
next chance. The RTL decides in H0 for the slot that enters H1 in the next cycle, and the model decides in the
cycle in which the slot is at H1, which moves the decision and the slot by the same cycle. The age saturates
at 15, and the model starts as if the sweep had visited in the cycle before its first.

A range can be removed in any cycle, together with a header or not, and its check waits from the next cycle
on. Since a row does not depend on which range a check carries, the model keeps only the count of waiting
checks, up to four, and a removal is refused while four wait. Checks therefore enter H1 in consecutive free
cycles. Checks and sweep visits read the row through the same merge. An accepted open clears both rows at H3
through the write port, so a header behind it takes the cleared row from the merge. Message numbers and
fragments are symmetric (scalarsets).

========================================= =====
Size                                      Value
========================================= =====
message numbers                           2
fragments per message                     2
wheel                                     5 cycles, slot 4 for service
waiting checks                            0 to 4
sweep bound                               10 cycles
========================================= =====

=================== =====================================================================================
Property            Check
=================== =====================================================================================
rows                every row written back at H3 equals the reference, which holds the full and the
                    trimmed arrivals of the message since its open, taken in slot order
reads               every check or sweep visit at H3 holds the reference row, so it includes the update
                    of every header accepted before it
ports               one context access and one bitmap write in each cycle
check grant         in every free cycle in which a check waits and the sweep is not due, H1 takes a check
sweep bound         the sweep's age never exceeds 10, so two sweep visits are at most ten cycles apart
=================== =====================================================================================

The cover statements show that checks enter H1 in consecutive cycles, that a check in H2 takes its row
right behind a check in H3, also from the row written at the last edge by a header two cycles ahead, that
a check takes both the service slot and an empty header slot, that the sweep takes a free cycle from a
waiting check, and that two sweep visits come exactly ten cycles apart.

Deadlock detection is on, and the link can always leave a slot empty, so no state is stuck. The model
leaves out H4 to H6, the context's contents, the popcount, the mapping of messages to banks and the resets.
With three fragments the model with the earlier, alternating grant already reached 8,945,979 states in
512 s, over the five-minute limit, so it runs with two. Both bypass paths need only two fragments of one
message, so three fragments add no case.

The model takes two faults as constants, and ``make -C model`` builds a copy with each one set. Each copy
must stop with one error, on its own property and with a trace, and the target fails on a pass, on another
error or on a crash.

================= ===================================================== ====================================
Fault             Change                                                Failure
================= ===================================================== ====================================
alternating-grant checks and sweep visits take free cycles in turn      check grant, after 3 cycles: a
                  while a check waits, which is the earlier rule        header, then two empty slots with
                                                                        checks waiting, the second of which
                                                                        goes to the sweep
sweep-bound-11    the sweep is due when its age plus the cycles to the  sweep bound, after 14 cycles: the
                  next service slot exceeds 11                          sweep visits the empty header slot
                                                                        before a service slot, checks take
                                                                        the next two service slots and
                                                                        headers fill every header slot
================= ===================================================== ====================================

With the bound of 10 the sweep takes the second of those service slots, six cycles after its last visit,
because the next service slot would come eleven cycles after it.

Results
-------

=================== ============ ============= ==========================
Model               States       Rules fired   Time (four threads)
=================== ============ ============= ==========================
message protocol    6,731,108    20,285,870    71 s, liveness included
header pipeline     5,739,495    97,300,452    91 s
=================== ============ ============= ==========================

Both models pass, and every cover statement is reached. On two threads the header pipeline model takes 181 s,
inside the five-minute limit, and the unchanged message protocol model took 115 s when its figures were last
taken there. With the alternating grant the header pipeline model reached 852,467 states with 15,531,956 rules
fired, in 14 s on four threads and 31 s on two. The sweep's age and the count of waiting checks account for
the growth. Of the two fault copies, alternating-grant fails at once and sweep-bound-11 after about 6,000,000
states in 72 s to 86 s on four threads, because the failure needs 14 cycles and nearly every state is reached
within 14 cycles of the start. On one thread it took 359 s and 6,194,639 states to find the 14-cycle case of
the fault table, which is therefore the shortest. With more threads the trace found need not be the shortest,
and one run found a 24-cycle case.

The counterexamples were found on earlier readings of the specification, which now carries the resolution of
each. For M5 the specification kept the whole range, so the data check no longer asks for a narrowed
request. The whole range adds only fragments already received, which no longer wait for a request, so the
state count is unchanged. Each counterexample becomes a case of the testbench's ``review`` run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 30 27

   * - Id
     - Counterexample
     - Resolution
     - Testbench case
   * - M1
     - Open, trimmed fragment 0, open again. The trimmed header's pending range was not yet live, so the
       second open was accepted, and the next slot inserted the old incarnation's range into the heap.
     - An open is refused while the pending range belongs to its message.
     - Open of a message in the slot after one of its trimmed headers: error event, no request.
   * - M2
     - Trimmed fragment 2, then an open of the same message one slot behind. The open was decided at H1
       before the trimmed header reached H5 and started a range of the old incarnation.
     - An open is refused while a trimmed header of its message is in H2 to H5 and the message is open or
       an accepted open of it is ahead.
     - Open one to four cycles behind a trimmed header of the same message: error event, no request.
   * - M3
     - A range is removed with the only credit, the message expires, and the check drops the message and
       keeps the credit. No request goes out again.
     - A drop at the check returns the credit.
     - Expired range at the check while every other credit is held by requests: the next range's request
       still goes out.
   * - M4
     - While a check carries a range, two new ranges fill the heap. The check finds its true key above the
       root and has nowhere to insert it.
     - A heap slot is reserved from the trimmed header that starts a range until its check retires it.
     - Heap at capacity with a check whose key must be corrected: it is inserted again, nothing is lost.
   * - M5
     - Range of fragments 0 and 1, fragment 0 arrives full, and the check sends the whole range, so
       fragment 0 is requested again.
     - The request covers the whole range as stored, including fragments repaired since its start, so the
       transmit scheduler may resend a repaired fragment (interface document, section Request generator).
     - Two-fragment range with its first fragment repaired before the check: the request names both
       fragments.
   * - M6
     - Fragment 0 is trimmed, its request is sent, and the fragment arrives trimmed again. Because it was
       already trimmed it starts no range, and it is never requested again.
     - A trimmed header starts or joins a range unless its fragment was already received, so a fragment
       trimmed again after its request gets a new range (interface document, section Message states).
     - Fragment trimmed, requested and trimmed again: a second request goes out.
   * - H1
     - Trimmed fragment 0, then full fragment 0, left the trimmed bit set, while the reverse order left it
       clear, so the rows depended on the order of arrivals.
     - The trimmed bit is set by every trimmed arrival and cleared only by an open.
     - Trimmed then full fragment: repair counter 10 counts one. Full then trimmed: no count, no request.

With the earlier rule for M6 restored, the message protocol model fails the service check after 6,225
states on a fragment trimmed, requested and trimmed again, and with that check removed it fails the request
again check. The header pipeline model also fails, as it must, when the bypass is changed. These cases are
added to the testbench's ``review`` run as well.

========================================== ======================================================================
Change                                     Shortest failing case
========================================== ======================================================================
no merge                                   two back-to-back headers of one message (full, then trimmed)
no merge of the row written at last edge   a check two slots behind a header of its message, with a header of
                                           another message between
oldest row first                           a check directly behind two back-to-back headers of its message
========================================== ======================================================================

The three changes were made again by hand in copies of the model with the new grant and run on one thread.
Each fails the rows property, after 3,815, 37,221 and 34,623 states, on a case of headers alone that is
shorter than the check's case above: a full and a trimmed header of one message back to back, a trimmed
header two slots behind a full header of its message with another message between, and a full header
directly behind a full and a trimmed header of its message.

Heap pipeline model
-------------------

``model/heap/heap_pipeline.py`` steps the heap of the plan (section Heap) one ``core_clk`` cycle at a time
and compares it with a reference heap. It is written in Python 3 with the standard library only, and
``make -C model heap`` runs it on one thread, as ``make model`` does after the Murphi models. Every register's
next value is computed from the state at the start of the cycle and committed at the edge, so an operation
accepted in cycle t is at level k in cycle t + k.

The model holds the eight levels as the plan lays them out. L0 to L5 keep a value and a spare in flops with
valid bits. L6 keeps its values in an even and an odd two-port macro, with both children of a node at one
address, and its spares and valid bits in flops. L7 keeps its leaves in a second macro pair and their valid
bits in flops. The free-slot count of a subtree rooted at level k starts at 3 x 2^(7-k) - 2 and changes at
the edge at which an operation enters its root. An insert goes to the left child unless that child's count
is zero, and at L6 it goes to the left leaf unless that leaf is valid. The occupancy, ``full`` (occupancy
equal to ``HEAP_CAPACITY``, 255), ``empty`` and ``remove_ready`` (occupancy not zero) are registers.

An insert sorts its entry with the value and the spare, keeps the two least and passes the largest down. A
removal moves the spare into the value and takes the smaller candidate of its two children as its new
spare, with the candidate defined in the plan, section Operations, and the removal goes on to that child.
The L6 pair is read at the edge at which an operation enters L5, with the address from L4's choice, and the
L7 pair at the edge at which a removal enters L6. Writes to either macro commit at the edge after the
stage's cycle. A read and a write of one word at one edge return the old word, so the level above each macro
merges the write held from that edge into the read data. The L6 stage loads its value register from L5's
merged pair at the next edge, and takes L6's own write of that edge instead when it is to the same node.

Keys are 26 bits and compared modulo 2^26, with a below b when bit 25 of a - b is set. A serial number that
is unique to each insert stands in for the message, first fragment and count, so a lost or repeated entry
shows. Where the plan leaves a choice open, the model takes the following:

- On equal keys an insert leaves the stored entries in place, and a removal takes the left child.
- An insert offered to a full heap is refused and still holds off a removal offered with it.
- An L6 value that empties clears its valid bit, and its macro word is not written.

The model leaves out the entry's other fields, resets, scan, the macros' ports beyond a one-cycle read, the
request generator's checks and the key clamp, in whose place the stimulus keeps every live key within 2^25
of the least. The generator runs below reproduce the request generator's traffic at the heap and reserve a
slot for every entry on its way back, but make no check. The model checks the algorithm and is not compared
with the RTL.

Checks
~~~~~~

The reference is a sorted list of unbounded keys with their serial numbers. Because the live keys stay
within 2^25 of each other, its plain order is the heap's order modulo 2^26.

=================== ======================================================================================
Check               Condition
=================== ======================================================================================
removal             every accepted removal returns an entry that the reference holds, with its least key
root and spare      in every cycle the root holds the least key of the reference and the spare the second,
                    and each is empty when the reference holds fewer entries
flags               in every cycle the occupancy equals the reference's count, ``full``, ``empty`` and
                    ``remove_ready`` agree with it, and each offer is taken or refused as they require
contents            with no operation in flight the stored entries equal the reference as a multiset, no
                    spare is below its value or above a value of its children, an empty spare has empty
                    children, and each free-slot count equals the room less the entries held
drain               every run ends with a removal in each cycle until the heap is empty, then the contents
=================== ======================================================================================

The contents are checked after every fill and drain, in one of twenty cycles with no operation in flight in
the random runs, and at the end of each exhaustive sequence.

Runs
~~~~

=================== ======================================================================================
Run                 Stimulus
=================== ======================================================================================
fills               every fill from 1 to 255 entries in consecutive cycles with rising, falling, equal,
                    three-valued and random keys, then a removal in each cycle until the heap is empty
boundaries          for each level k the fills 2^k - 1, 2^k, 2k + 1, 2k + 2 and 2k + 3 x 2^(7-k) - 2 and one
                    either side of it (where the leftmost node of a level first takes an entry and where its
                    subtree fills), then 510 rounds of one pattern (IR, IIRR, RRI, I.R, R.IR or RRRRI.IIII,
                    with . an idle cycle) with keys below every entry, above every entry, or of three values
                    2^23 apart, then the drain
full                255 entries, then 20 cycles in which an insert and a removal are offered together, each
                    followed by a removal
wrap                keys across 2^26 with spreads of 4,000 and 2^24, then 3,000 cycles of inserts and removals
random              8 seeds of 40,000 cycles (below)
generator, directed for each of 22 fills from 1 to 255 entries, of random or three-valued keys, 3,000 cycles
                    of the request generator's pattern (below) in which every removed entry comes back
                    with the same key, with its key plus one, with the new root's key or one above, or
                    above every entry, or in which every other entry leaves and fresh inserts keep the
                    fill, then the drain
generator, random   12 seeds of 40,000 cycles of the request generator's pattern (below)
exhaustive          a reduced heap, every sequence of 7 cycles from 10 start states (below)
=================== ======================================================================================

In the random runs the occupancy follows a target that jumps now and then to empty, to full or to a random
level. One choice in ten goes against the target, 15 % of cycles are idle, 30 % of inserts are offered
together with a removal, and 5 % of the inserts wanted at full are offered anyway. The key spans are 1, 4,
2^10 and 2^24, and seeds 5 to 8 start 2^19 below the wrap.

The generator runs offer a removal in every cycle, and the heap takes it in every cycle without an insert
while entries wait. Each removed entry either leaves or comes back as an insert with a key at or above its old
key, offered seven cycles after its removal. That is the earliest the check allows: one cycle to its grant,
five from the grant to H5, and one in the insert register. Fresh inserts are offered from the cycle after they
are made. An insert is always offered together with a removal, so the insert's precedence is checked in every
insert cycle. One insert is offered a cycle, and an insert that meets another waits. Every entry removed keeps
its heap slot reserved until it is inserted again or, when it leaves, for seven cycles, and a fresh insert is
made only while a slot is free, so no insert meets a full heap and a refused insert is an error. All live
keys, the waiting inserts included, stay within 2^24 of each other.

In the random generator runs an entry leaves with a probability of 0.1, 0.5 or 0.9 by seed. Of those that come
back, 80 % are offered seven cycles after the removal and the others 8 to 16 cycles after it, as when header
traffic or the sweep holds the check back. The new key is the old key (30 %), the old key plus a random step
within the seed's span (30 %), the new root's key or one above (20 %), or up to 2^24 above the old key (20 %).
Fresh inserts follow an occupancy target as in the random runs, with a probability of 0.5 in a cycle below the
target and 0.02 at or above it. When two inserts wait, the one offered is chosen at random. The key spans are
those of the random runs, and the even seeds start 2^19 below the wrap.

The reduced heap has four levels (L0 and L1 in flops, L2 values in macros, L3 leaves), a room of 22 and a
capacity of 15. Its stages are those of the full heap: L1 plays L5 and issues the pair read at the edge at
which an operation enters it, with the address from L0's choice. Operations act on each other through
candidates, merges and the value register only when they are at most two cycles apart, so 7 cycles cover
every timing of the operations that can meet. Each cycle is idle, a removal, or an insert of key 0, 1 or 2,
a removal is not offered while ``remove_ready`` is low and an insert is not offered while ``full`` is set.
The start states are 0, 2, 4, 6, 8, 10, 13 and 15 inserts, 15 inserts followed by 6 removals, and 12
inserts followed by 9 removals, all with keys 0 to 2, so equal keys meet in every node. Each sequence
ends with idle cycles until no operation is in flight and then the flags and contents checks.

Results
~~~~~~~

=================== ========= ========== ========== ========== ============ ======
Part                Runs      Cycles     Inserts    Removals   Longest run  Time
=================== ========= ========== ========== ========== ============ ======
directed            1,962     1,933,931  803,548    803,548    255          27 s
random              8         320,930    131,705    131,705    198          6 s
generator, directed 220       690,211    310,718    310,718    252          11 s
generator, random   12        481,929    217,491    217,491    251          11 s
exhaustive          619,944   5,290,430  2,563,245  887,503    7            41 s
=================== ========= ========== ========== ========== ============ ======

Every check passes, in 96 s with Python 3.11.7 (81 s before the generator runs were added). The longest
run is the most removals in consecutive cycles, which is a full heap emptied in 255 cycles. The exhaustive
part counts its runs in sequences and its cycles from each sequence's start state, although shared
beginnings are simulated once. The inserts of the generator runs split as follows.

=================== ========== ===================== ======== ===============================
Part                Reinserts  Seven cycles after    Fresh    Right behind another insert
                               the removal
=================== ========== ===================== ======== ===============================
generator, directed 267,268    267,268               29,510   242,742
generator, random   115,577    79,394                101,914  126,241
=================== ========== ===================== ======== ===============================

The first table counts the inserts of the directed generator part's fills, and the second leaves them out.

The model takes ``--fault`` to remove one repair. ``make model`` runs the random part with each fault and
requires a failure with a trace, and it fails when a faulty run passes, crashes or prints no trace. The
directed and exhaustive parts were also run with each fault, and both fail. The random generator runs were
run by hand with each fault, and every one of the 12 seeds fails with each. The directed generator part
fails as well, for no-candidate-forward and no-substitution already in the fill before its pattern starts,
and for no-merge and no-leaf-merge at the contents check after the pattern on fills of 14 and 15 entries.

===================== ========================================== ================ ======================
Fault                 Change                                     First failure,   First failure,
                                                                 random seed 1    generator seed 1
===================== ========================================== ================ ======================
no-candidate-forward  a removal takes a child's stored value as  cycle 190,       cycle 35, wrong spare
                      its candidate, whatever the operation one  wrong spare
                      level below
no-merge              L5 takes the L6 pair without the write     cycle 195,       cycle 54, wrong spare
                      held from the same edge                    wrong spare
no-leaf-merge         L6 takes the L7 pair without the write     cycle 207,       cycle 85, wrong spare
                      held from the same edge                    wrong spare
no-substitution       the L6 value register keeps the pair as    cycle 192,       cycle 56, wrong spare
                      L5 saw it                                  wrong spare
===================== ========================================== ================ ======================

Finding on the L6 value register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan says that the L6 stage takes the value of its node from the L6 pair read, held in a register, and
that each macro level merges the write of the last edge into its read data. Read literally, the register
holds the pair as L5 saw it and misses an L6 write at the edge at which the register is loaded. Two
operations that enter one L6 node in consecutive cycles then lose an entry, which is the ``no-substitution``
fault. Its shortest directed case is fourteen inserts of rising keys in consecutive cycles. The insert with
serial 12 reaches the empty value of the leftmost L6 node in cycle 18 and is written at the edge that ends
it. The insert with serial 13 enters the same node at that edge with a register loaded from the read issued
one edge earlier, so it does not see serial 12 and writes over it.

.. code-block:: text

   FAIL fill 14 ascending, drain: stored entries differ from the reference, missing 1048612/12, extra or
   repeated none at cycle 20
       cycle  L0             L1   L2   L3   L4   L5   L6
          12  I 1048612/12   I0   I0   I0   I0   --   --    root 1048576/0 spare 1048579/1 occ 13
          13  I 1048615/13   I0   I0   I0   I0   --   --    root 1048576/0 spare 1048579/1 occ 14
          14  .              I0   I0   I0   I0   --   --    root 1048576/0 spare 1048579/1 occ 14
          15  .              --   I0   I0   I0   I0   --    root 1048576/0 spare 1048579/1 occ 14
          16  .              --   --   I0   I0   I0   --    root 1048576/0 spare 1048579/1 occ 14
          17  .              --   --   --   I0   I0   --    root 1048576/0 spare 1048579/1 occ 14
          18  .              --   --   --   --   I0   I0    root 1048576/0 spare 1048579/1 occ 14
          19  .              --   --   --   --   --   I0    root 1048576/0 spare 1048579/1 occ 14

The L6 value register must take L6's own write of the edge at which it is loaded when that write is to its
node, which is the same as merging the write held from the last edge into the register at the L6 stage. The
model does this, and section Operations of the plan should say it. With that reading every run above
passes, and no case was found in which the heap as specified loses an entry or returns a key above the least.
