Parapet-RXA protocol models
===========================

Two Murphi models check the message protocol and the header pipeline's bitmap read-modify-write before
their RTL is written. Rumur generates a verifier in C from each model, and ``make -C model`` compiles it
with ``cc -O2 -mcx16``, runs it on two threads and fails on any error, on a cover statement that is never
reached, or when ``rumur`` is not installed (Debian package ``rumur``). The models run outside CI. The
figures below were taken with Rumur 2025.02.02.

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
modulo 2^26, the heap's own pipeline and its rate of one removal every other cycle, local time and its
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
service slot of the five-cycle wheel and whenever the link leaves a header slot empty. A cycle without a
header goes to the request generator's check when one waits and it is the check's turn, and otherwise to
the sweep, which always has work because that is the worst case for the check. Checks and sweep visits read
the row through the same merge. An accepted open clears both rows at H3 through the write port, so a header
behind it takes the cleared row from the merge. Message numbers and fragments are symmetric (scalarsets).

========================================= =====
Size                                      Value
========================================= =====
message numbers                           2
fragments per message                     2
wheel                                     5 cycles, slot 4 for service
========================================= =====

=================== =====================================================================================
Property            Check
=================== =====================================================================================
rows                every row written back at H3 equals the reference, which holds the full and the
                    trimmed arrivals of the message since its open, taken in slot order
reads               every check or sweep visit at H3 holds the reference row, so it includes the update
                    of every header accepted before it
ports               one context access and one bitmap write in each cycle
check slot          a waiting check gets H1 before the second service slot passes, within 10 cycles
=================== =====================================================================================

Deadlock detection is on, and the link can always leave a slot empty, so no state is stuck. The model
leaves out H4 to H6, the context's contents, the popcount, the mapping of messages to banks and the resets.
With three fragments the model reached 8,945,979 states in 512 s, over the five-minute limit, so it runs
with two. Both bypass paths need only two fragments of one message, so three fragments add no case.

Results
-------

=================== ============ ============= ==========================
Model               States       Rules fired   Time (two threads)
=================== ============ ============= ==========================
message protocol    6,731,108    20,285,870    115 s, liveness included
header pipeline     852,467      15,531,956    31 s
=================== ============ ============= ==========================

Both models pass, and every cover statement is reached. The counterexamples were found on earlier readings
of the specification, which now carries the resolution of each. For M5 the specification kept the whole
range, so the data check no longer asks for a narrowed request. The whole range adds only fragments already
received, which no longer wait for a request, so the state count is unchanged. Each counterexample becomes
a case of the testbench's ``review`` run.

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
