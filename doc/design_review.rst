Parapet-RXA design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it:
ordinary traffic, limits, errors, resets, and the area, timing and floorplan budgets. Each finding below is
a failing case that the review could show, and the plan now carries its fix unless the table says
otherwise. The fixes are specified in the document "Parapet-RXA plan" and, where they reach the ports, in
the document "Parapet-RXA interface". A testbench run is named by its ``test=`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four full headers of one message arrive back to back (fragments 7 to 10). The second reads its
       received row while the first is still updating it in H3 and writes back a row without the first bit,
       so the message never completes.
     - serious
     - H2 merges, newest first, the row that H3 computes in the same cycle and the row written at the last
       edge.
     - Murphi model of the header pipeline and ``test=review`` (four and five back-to-back headers of one
       message, all bits set)
   * - R2
     - ``pl_ready`` is low for 4 to 20 cycles at the full header rate. The headers already in the pipeline
       reach an egress with one command register, and commands are lost.
     - serious
     - Output FIFO, bypassed when empty, and ``hdr_ready`` low while its free entries are fewer than the
       words that can still reach it.
     - ``test=backpressure`` (random and long stalls, nothing lost or repeated), and ``test=workload`` and
       ``test=latency`` with ``pl_ready`` high
   * - R3
     - An insert of key 15 in cycle t and a removal in t+1. The removal reads level 1 while the insert
       writes it, so range 15 is lost and 20 is held twice.
     - serious
     - Every level, flop or macro, forwards the write of the operation one stage ahead.
     - ``test=heap`` (alternating inserts and removals against the reference model, and an insert with a
       removal right behind it)
   * - R4
     - A full heap with every other fragment trimmed. Refused ranges are only counted, so the message
       neither completes nor is dropped.
     - serious
     - A heap slot is reserved when a range starts, and a trimmed header that starts a range on a full
       heap drops its message with a drop event (reason 3).
     - ``test=heap`` (the range after a full heap drops its message with an event, and a range started
       with one slot left and another range pending finds the heap full)
   * - R5
     - Stored keys are fixed at insertion although later arrivals raise the true key. A mostly repaired
       message is requested before one with less slack, and expired ranges take credits.
     - serious
     - The check recomputes the key. It reinserts a range whose key is above the root or above any range
       that could be requested before it, drops a message whose slack is below the margin, and discards
       ranges of closed or dropped messages.
     - ``test=random`` (request order against the reference model with repairs), ``test=heap`` (ranges
       whose true key passed the next root go back with that key) and ``test=config`` (drops at the check)
   * - R6
     - The request generator removes only in the service slot. With credit in every cycle, 255 ranges take
       1,275 cycles to drain, against the requirement to pop whenever credit returns.
     - serious
     - A removal takes any cycle without an insert, and a check takes any H1 cycle without a descriptor.
       Since release 1.2 checks also take consecutive free cycles (T3).
     - ``test=heap`` (drain of a full heap with credit in every cycle and an idle header link, measured
       at 940 cycles for 255 ranges in release 1.1 and 726 in release 1.2)
   * - R7
     - A core reset alone with 8 requests outstanding. Credits returned during the reset are lost or counted
       twice, and the count exceeds ``RTX_CREDITS``.
     - serious
     - ``rtx_link_up`` output. Credits start from zero and are granted again after it rises. A credit is
       reserved at removal and returned on a discard.
     - ``test=reset_core`` (requests outstanding, assertion that the count never exceeds ``RTX_CREDITS``)
   * - R8
     - A 2-bit generation wraps after four reuses of a message number while an old range is in the heap, and
       a request goes out for the new message. Keys compared modulo 2^24 lose their order past 8.4 ms.
     - serious
     - A count of live ranges per message, and an open refused while it is not zero, with no generation
       field. A 26-bit key in ns clamped near local time. Roots of closed or dropped messages removed
       without credit.
     - Murphi model of the message protocol (reuse of a message number) and ``test=config`` (open refused
       while ranges are live, error event and counter 6)
   * - R9
     - A core reset cuts the time handshake, so a capture mixes two values and a jump of 4.3 s drops every
       message. After a core reset time reads 0. A ``ts_clk`` reset alone or a stopped ``ts_clk`` raises no
       stale flag.
     - serious
     - Either reset clears both ends of the handshake. Time is valid only after a full round trip, and
       ``hdr_ready`` stays low until then. A watchdog marks time stale after 64 cycles. The minimum reset
       length is derived (12.8 ns) and specified as 32 ns.
     - ``test=reset_core``, ``test=reset_ts`` (with a stopped ``ts_clk``), ``test=reset_min`` (alone and
       together, from a random start state, in each cycle of a time transfer), each with an access in the
       first cycle after the reset
   * - R10
     - The stage yardstick of 1,080 ps left out clock to output and setup, which leave about 935 ps, and H3
       with a 64-bit popcount and the missing count did not fit at RVT.
     - serious
     - Yardstick restated at 935 ps. The missing count is an adder tree split over H2 and H3, the product
       with the service estimate is built at H4 from radix-4 partial products, H5 selects between values
       formed ahead, and SLVT is allowed on these stages.
     - placed timing run at SS with scan flops, clock gates, OCV and uncertainty
   * - R11
     - A removal followed by an insert at level 5. Read, child compare, incoming compare and select in
       series come to about 1,290 ps.
     - serious
     - Three comparators in parallel and a two-level select, with the level-5 index taken from a level-4
       register.
     - the same placed timing run, with the heap paths listed in its run record
   * - R12
     - An outline sized from the netlist before scan lands near 54% utilization once ``SDFHx1``, taps and
       hold buffers are in.
     - serious
     - Outline sized from the scan netlist plus taps and a hold allowance (core 181.44 x 120.96 um) and
       frozen from the first routed layout.
     - floorplan check of utilization on the placed and the final layout
   * - R13
     - The four bitmap macros in a 2 x 2 group cannot all face the H1 to H3 channel, because every pin is on
       one edge.
     - minor
     - Received and trimmed banks in back-to-back columns, each facing its own channel.
     - floorplan check of macro orientation and pin sides, and the congestion map of the placed run at
       global route
   * - R14
     - The request generator's context read in the service slot collides with the H1 read of the fourth
       header.
     - minor
     - The wheel is counted at H1, and checks and sweep visits take only H1 cycles without a descriptor.
     - Murphi model of the header pipeline and ``test=review`` (request generator busy at the full header
       rate)
   * - P1
     - Found in the plan's own reading after the review. A message that receives no further header is not
       judged for slack again, so a message whose last fragments do not arrive is not dropped.
     - serious
     - A deadline sweep visits one message in each free H1 cycle that it is given, so every message is
       judged at least once in 2,560 cycles at the full header rate.
     - ``test=review`` (a message whose remaining fragments never arrive is dropped with an event, reason 1,
       within 2,560 cycles past its latest start)

Second review
-------------

The plan with the fixes above was reviewed again. S1 stayed open until the heap was redesigned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Credit in every cycle and an idle header link. A removal in cycle t leaves a hole in level 1 that is
       refilled from level 2 only in t+1, and a removal in t+1 needs the refilled child in that same cycle.
     - serious
     - Fixed by the heap of the third review below, in which every node keeps a spare entry, so that each
       choice is made among registered entries and a removal can follow a removal in every cycle.
     - heap pipeline model (every fill from 1 to 255 drained by a removal a cycle), heap unit testbench
       (mix 1 removes one entry a cycle, mixes 2 to 6), ``test=heap`` (a drain, and 64 stale ranges discarded in 64 cycles)
   * - S2
     - With separate command and event FIFOs, a drop event of a message leaves while earlier placement
       commands of that message still wait in the command FIFO, so the host sees a command after the drop.
     - serious
     - Fixed. One output FIFO, written in H5 order, carries every word.
     - ``test=review`` (messages dropped while their placement commands wait behind a low ``pl_ready``)
       and the message protocol model (no placement command after its drop event)
   * - S3
     - ``pl_ready`` low while the sweep goes on judging expiring messages. The event FIFO fills and drop
       events are lost, although ``hdr_ready`` has stopped the headers.
     - serious
     - Fixed. A check or sweep visit is admitted at H1 only when the egress has room for every word that
       can still arrive, one for each operation in H0 to H5, each word held and the descriptor that
       ``hdr_ready`` may still let in. ``hdr_ready`` is withheld by the same count.
     - ``test=review`` (100 messages expiring while ``pl_ready`` is low give one drop event each)
   * - S4
     - A range whose latest start lies beyond the clamp is stored with the clamped key but checked with its
       true key, which is always above the root. It is reinserted endlessly and holds a credit and removal
       cycles each time.
     - serious
     - Fixed. The check compares clamped keys, and the clamp is a coarse horizon (local time with its low
       20 bits cleared, plus 2^24 ns), so distant ranges tie, and a tie sends the request.
     - ``test=review`` (two ranges with deadlines 30 and 31 ms ahead, beyond the horizon, are both
       requested)
   * - S5
     - A message number is reopened while its old range sits in the request generator's register. The live
       count had fallen at removal, so the open is accepted and the check then sends a request for the new
       message.
     - serious
     - Fixed. A range stays live until it is discarded or its request is sent.
     - ``test=review`` (an open is refused while a range of its message waits for credit, and opens at
       full header rate behind a range held by the request generator) and the message protocol model's
       counterexamples M1 and M2

Third review: heap with a spare entry per node
----------------------------------------------

The heap was redesigned after RTL freeze to close S1, and the plan's Heap and Request generator sections
were reviewed again by working the cases below through them, cycle by cycle in the heap pipeline model
of the document "Parapet-RXA protocol models" and at the ports in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Fourteen inserts of rising keys back to back. L6 takes its node's value from the read issued a
       cycle earlier, which predates L6's own write at the edge that loads it, so the insert behind
       overwrites the entry just written there and one range is lost.
     - serious
     - The L6 value register takes L6's own write of that edge when it goes to the same node.
     - heap pipeline model (its fault ``no-substitution`` fails with this trace) and the heap unit
       testbench (mutation ``capture_merge_dropped`` is caught)
   * - T2
     - Two removals back to back. The request generator's stale flag was formed for the root before the
       first removal, so the second removal could discard a live range or take a stale one with a credit.
     - serious
     - The heap reports its spare (``second_entry``), which is the root after a removal, and the stale
       flag and the root key are formed for the root after every edge.
     - every testbench run against the reference model, and ``test=heap`` (64 stale ranges of a dropped
       message discarded back to back)
   * - T3
     - Credit in every cycle and an idle header link, with the heap removing in every cycle. Checks enter
       H1 at least two cycles apart, so requests leave at most every other cycle.
     - minor
     - Fixed in release 1.2 (fifth review below). A check one cycle behind another is compared with the
       reinsert of the check ahead as a fifth key, the sweep takes a free cycle only when it would
       otherwise go more than ten cycles without a visit, and the request generator has eight places.
     - ``test=heap`` (0.865 checks a cycle, sweep visits at most ten cycles apart at four header rates,
       back-to-back reinserts, drain of 255 ranges in 726 cycles)
   * - T4
     - The new heap adds 6,095 flops in the outline fixed at RTL freeze, which raises utilization from 50.6%
       to 68.6%. The first global route overflowed one or two vertical tracks at the south mouths of
       both heap channels.
     - minor
     - Both mouths are held to half density, which took the die above 100% of what routes from 0.8% to
       0.1%. The final layout leaves two gcell edges one track over their adjusted capacity, with free
       tracks, and detailed routing ends with no violation.
     - run 011, global route and detailed routing

Protocol model counterexamples
------------------------------

The Murphi models of the document "Parapet-RXA protocol models" found the cases below on earlier readings
of the specification. The specification and the RTL now carry each resolution, and the models pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Open, trimmed fragment 0, open again. The pending range was not yet live, so the second open was
       accepted, and the next slot inserted the old incarnation's range into the heap.
     - serious
     - An open is refused while the pending range belongs to its message, and while one of its ranges is
       about to be counted live.
     - ``test=review`` (opens at full header rate queued behind a trimmed and a full header of their
       message, refused with an error event while the range is live) and ``test=random``, both against
       the reference model
   * - M2
     - Trimmed fragment 2, then an open of the same message one slot behind. The open was decided at H1
       before the trimmed header reached H5 and started a range of the old incarnation.
     - serious
     - An open is refused while a trimmed header of its message is in H2 to H5.
     - the same as M1
   * - M3
     - A range is removed with the only credit, the message expires, and the check drops the message and
       keeps the credit. No request goes out again.
     - serious
     - Every check that does not send returns its credit, a drop included.
     - ``test=config`` (ranges whose messages are dropped at the check under a raised drop margin, after
       which the eight credits still give eight requests)
   * - M4
     - While a check carries a range, two new ranges fill the heap. The check finds its true key above the
       root and has nowhere to insert it.
     - serious
     - A heap slot is reserved from the trimmed header that starts a range until its check retires it or
       it is discarded as a stale root.
     - ``test=heap`` (a drain from a full heap in which every range goes back once with its true key and
       nothing is lost, and a range started with one slot left and another range pending finds the heap
       full)
   * - M5
     - Range of fragments 0 and 1, fragment 0 arrives full, and the check sends the whole range, so
       fragment 0 is requested again.
     - minor
     - Accepted. The request covers the whole range as stored, including fragments repaired since its
       start, so the transmit scheduler may resend a repaired fragment (interface document, section Request
       generator).
     - ``test=review`` (a two-fragment range whose first fragment is repaired before its check is
       requested whole)
   * - M6
     - Fragment 0 is trimmed, its request is sent, and the fragment arrives trimmed again. Because it was
       already trimmed it starts no range, and it is never requested again.
     - serious
     - A trimmed header starts or joins a range unless its fragment was already received (interface
       document, section Message states).
     - ``test=review`` (a fragment trimmed, requested and trimmed again is requested again) and
       ``test=config`` (a fragment trimmed again joins the range behind the fragment before it)
   * - H1
     - Trimmed fragment 0, then full fragment 0, left the trimmed bit set, while the reverse order left it
       clear, so the rows depended on the order of arrivals.
     - minor
     - The trimmed bit is read only together with a clear received bit, for the repair count, so the order
       does not show at the ports. The model sets the trimmed bit at every trimmed arrival, while the RTL
       sets it only while the fragment is not received, so their rows differ only in bits never read.
     - ``test=config`` (repeated trims, a trim after receipt and repairs, counter 10 counts exactly the
       repairs)

Fourth review: area and power recovery
--------------------------------------

The clock gates, storage reductions and reset bypass of release 1.1 (run 013) were reviewed against the
requirements, the interface document and the plan by working the cases below through the changed RTL,
and by a random comparison of the RTL with that of release 1.0: both built side by side in Verilator,
the same random inputs into both, and every output compared in every ``core_clk`` cycle. Sixteen runs of
100,000 cycles (one of 400,000) over five kinds of traffic, with mid-traffic resets of either clock and
of both, gave no difference. The review found no fault that it could show with a failing case.

=============================================================== =========================================
Case worked through                                             Outcome
=============================================================== =========================================
a threshold packet while H1 to H5 are full, drop margin now     the margin register is written at the
taken off in H5                                                 packet's own H5 edge, so later operations
                                                                see the new margin and earlier ones do not
a drop event's local time formed in H5                          equals local time modulo 2^32, as both
                                                                terms come from one H3 deadline and time
horizon held as its bits 25 to 20 and the gap's top 12 bits     the same bits as in release 1.0
context write data from the H1 payload register                 the same 126-bit context as in release 1.0
back-to-back headers of one message through the bitmap merge    the macro's read holds every earlier write,
with three flags                                                so the flags lose nothing
a range closed while a reinsert waits                           cannot meet: no range is pending in the
                                                                cycle after, and checks are two cycles apart
L6 room from its valid bits, insert and removal in one cycle    equals release 1.0's free count
live count with an increment, a retirement and a discard        step +1 to -2; eight bits do not wrap
counters at saturation, the gate's enable closed                the same as release 1.0 (preset counters)
clock gate enable and synchronous reset in one cycle            every gated register with a reset has the
                                                                reset in its gate's enable
output FIFO full with ``pl_ready`` low                          the output register holds; the pointer
                                                                assertion never fired
reset bypass in one AO22 cell                                   the same choice as release 1.0's
                                                                multiplexer
scan shift through gated registers                              every gate has ``scan_en`` as test enable,
                                                                so every gate is open in shift (read only)
=============================================================== =========================================

Not examined in this review: the flow changes (clock tree leads, the ``ts_clk`` root delay, scan chains
gathered by clock gate, hold repair), which run 013 records, and ``scan_en`` or ``test_mode`` high in
simulation. The random comparison is not a proof, and no counter reached saturation by counting.

Fifth review: checks at the credit rate
---------------------------------------

Release 1.2 lets checks enter H1 in consecutive free cycles (T3). Each RTL change after freeze is listed
below with the testbench run or model that covers it. The cases beside them were worked through the
changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Case worked through
     - Covered by
   * - The ingress grants a waiting check every free slot unless the sweep is due (``sweep_age`` plus
       ``to_service`` above 10), in place of the alternating ``check_turn``.
     - Full header rate: the sweep takes every second service slot, ten cycles apart. No header traffic:
       the sum stays constant within a round of the wheel, so the sweep takes one cycle in ten. A sweep
       visit in an empty header slot just before a service slot: the next visit comes at the latest ten
       cycles after it.
     - ``test=heap`` (sweep visits at most ten cycles apart at header rates of 100, 70, 40 and 0 %,
       at least six apart while checks wait, free cycles equal checks plus visits), Murphi model of the
       header pipeline (check grant, sweep bound, and two fault copies that must fail)
   * - The admission compares a check with the reinsert of the check one cycle ahead, whose gaps are
       formed in H4 from that check's deadline, product and horizon, and whose valid bit is its reinsert
       decision.
     - Both ranges' true keys raised by arrivals, the first going back above a compared key and the
       second's true key above the first one's new key: the second goes back too and the requests leave
       in key order. The first check clamped to the horizon: the gap is taken to the horizon.
     - ``test=heap`` (eight back-to-back trials, each found at the ports; requests once each in key
       order), ``test=random`` (request order against the reference model, with the key a range went
       back with)
   * - The request generator has eight places, one for each credit, and no test of the queue at removal.
     - Eight credits reserved: eight places used, none free, and no removal without a free credit. A
       place and its credit freed at the same H5 edge by a check without a request.
     - ``test=heap`` (check rate and drain), ``test=reset_core`` (credits never above ``RTX_CREDITS``)
   * - A credit counted in a cycle can be reserved by a removal in that cycle.
     - No credit free and one counted: the removal takes it and the free count stays at zero. Credit
       ignored while eight are held.
     - ``test=heap`` (0.865 checks a cycle; the model fails a request that spends a credit returned
       fewer than eight cycles before), ``test=reset_core``
   * - ``behind_key`` is the floor of the place of the check in H3 (``check_place``), chosen from the
       registers and compared with the removed key beside the places.
     - A check one cycle behind another takes the floor of its own place, not that of the oldest place,
       which would hold its own stored key. A removal in the check's H3 cycle joins that floor.
     - ``test=heap``, ``test=random`` (request order against the reference model)
   * - Not an RTL change: the insert registers with reinserts in consecutive cycles.
     - A flush and a reinsert in one cycle leave the reinsert waiting. It keeps waiting only while every
       later cycle brings a flush or a reinsert. After the flush no range is pending, and a header that
       starts a new range makes no insert in its cycle, so the waiting entry leaves then, and at most one
       entry ever waits.
     - Heap pipeline model (reinserts seven cycles after removal with the insert first), ``test=heap``
   * - Not an RTL change: live counts and the open flag with checks of one message back to back.
     - A check that drops its message in H5 and a check of the same message in H4: the H5 open flag takes
       the state write of that edge. Two retirements in consecutive cycles step the live count by one
       each.
     - ``test=random``, ``test=config`` (drops at the check)


Sixth review: spare cells
-------------------------

Release 1.3 adds spare cells for metal-only changes and closes two findings on the final layout of
release 1.2. The RTL does not change. Each finding is listed with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Fix
     - Covered by
   * - Timing repair after the clock tree replaced the input buffer of ``cr_valid`` by one about 76 um from
       its pin, although the plan places every input buffer beside its pin.
     - Each input buffer and the wire from its pin are dont_touch once the buffer is placed, so no later
       repair resizes, removes or replaces the buffer.
     - Run 017: all 192 input buffers are dont_touch on the final layout and stand at most 7.6 um from
       their pins. The read-in trial's models read at most 0.48 ps (SS) and 0.17 ps (FF) looser than the
       block.
   * - The sixteen registers that the sign-off's ``rtl`` check leaves to random cycles were proven only on
       the synthesis netlist.
     - ``make equivalence-final`` proves them between the RTL and the final netlist, with ``scan_en`` held
       low.
     - Run 017: 16 of 16 proven on the final netlist with the spares. The target fails on a changed gate
       in a point's cone, on a short budget and on a wrong or missing build.
   * - A spare cell that a repair resizes, moves or uses would break the metal-only change that counts on
       it.
     - The clusters are FIRM, and the logic and tie cells and their nets are dont_touch from placement on.
       The spare flops are dont_touch once the tree is built, before any repair.
     - Run 017: the 1,890 spares of the final layout keep the masters and places that the spare stage gave
       them. The metal-only change trial takes spares of that layout.


Seventh review: drop disable
----------------------------

Release 1.4 adds drop disable and the settings read at counter index 11 as a metal-only change of release
1.3 (plan, section Drop disable on the base layers of release 1.3). The requirements, the interface
document and the change were read, and concrete cases were worked through the specification and the RTL,
cycle by cycle where the order mattered. The testbench of release 1.3 was also run on the changed RTL.
Phases of a run are named by the label that the run prints.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The testbench of release 1.3 builds threshold packets on random fill, so about half of them now set
       drop disable, and its model reads index 11 as zero. On the changed RTL 6 of its 12 runs fail
       (config, heap, reset_ts and the three random runs).
     - serious
     - The testbench goes with the RTL change into the change's patch: ``desc_threshold`` clears bit 235,
       the model keeps drop disable beside the margin and predicts index 11, and the random runs keep a
       random bit 235, which the model now predicts.
     - All 12 runs on the patched copy, in the sign-off's ``bench``, ``coverage`` and ``mutants``
   * - D2
     - Bit 235 was an ignored field, and software written for earlier releases may leave it at any value.
       The same software now turns off every drop for slack without any sign.
     - serious
     - Interface, Descriptors: software must write bit 235 as 0, and can read index 11 behind the packet
       to see the settings in force.
     - ``test=config``, ``config: settings read back`` (index 11 behind each packet, with random fill in
       the other bits) and ``config: drops held off by drop disable``
   * - D3
     - The layout is a metal-only change, but the change was first made in ``rtl/``, so ``make`` would
       have synthesized the base layout anew with the new register.
     - serious
     - ``rtl/`` and ``tb/`` keep release 1.3. The change of RTL and testbench is ``eco/drop_disable.patch``,
       which ``make -C flow eco-source`` applies to a copy for the change's sign-off.
     - ``make check-start``: the rebuilt base equals release 1.3 byte for byte; ``frozen`` in the change's
       sign-off
   * - D4
     - A spare flop has no reset. With a hold gate enabled by the threshold decode alone, drop disable
       would survive a core reset, and index 11 would read 0x10000 after it.
     - serious (layout)
     - The hold gate's enable is that of ``u_margin_gate`` (threshold in H5, or ``rst``), and the new
       value is bit 235 and not ``rst``.
     - ``test=review``, ``review: core reset with drop disable set``, in ``gatesim`` on the final netlist;
       ``equiv`` and ``rtl``
   * - D5
     - A gate on the D input of ``h5_time_ok`` acts one cycle late, so a header right behind a threshold
       packet that sets the bit is still dropped. A gate after ``below_margin`` lies on H5's latest path.
     - serious (layout)
     - The gate is an ``OR2`` on the output of ``h5_time_ok`` with drop disable, both register outputs,
       in the same cycle as the RTL.
     - ``test=review``, ``review: threshold packets next to headers``, in ``gatesim``; ``equiv``; run 019
       (slack of the changed paths)
   * - D6
     - The read-back is a 17-bit multiplexer change, one bit more than the spare plan's largest, and needs
       18 ``AO22`` with the hold gate.
     - minor
     - The splices are the counter word's terms ahead of the word-kind choice; the stage placed the 18
       ``AO22`` in four clusters within the reach.
     - Run 019 (no refusal; slack of every changed path)
   * - D7
     - Once used, a spare flop drives logic, and the register of the RTL has another name.
     - minor
     - None to the layout: the sign-off's ``equiv`` and ``rtl`` pair the spare flop with ``drop_disable``
       unaided.
     - ``equiv`` and ``rtl`` in run 019
   * - D8
     - Keys are compared modulo 2^26. While drop disable is set an expired message keeps its ranges, so a
       key can fall more than 2^25 ns below a fresh one, which then reads as smaller and is requested
       first.
     - serious (specification)
     - Interface, Descriptors: while the heap holds two ranges whose keys lie more than 2^25 ns apart, the
       order of requests among its ranges is free, because a third range within 2^25 ns of both compares
       ahead of either. A lower clamp of the key would keep the order, but is no metal-only change.
     - ``test=heap``, ``heap: keys more than 2^25 ns apart with drop disable set`` (a range 20 ms behind
       and one clamped to the horizon: each requested once with its own fields, no drop while set, the
       first dropped by the sweep after the clear). The order of a third range between them is not run.
   * - D9
     - Slack is read modulo 2^32, so a message held more than 2^31 ns past its latest start reads as having
       positive slack and is not dropped when the bit is cleared.
     - minor
     - Interface, Descriptors: the limit is stated.
     - ``test=config``, ``config: slack read modulo 2^32 after drop disable`` (local time moved 3 s: no
       drop after the clear and the message still placed; moved 1 s: dropped by the sweep)
   * - D10
     - "Every later operation" is ambiguous for sweep visits and checks, which are not descriptors: a drop
       event of a visit that entered before the packet can leave after it.
     - minor
     - Interface: operations are ordered by their entry to the pipeline, and a read of index 11 behind the
       packet marks the change on the placement link.
     - ``test=review``, ``review: threshold packets next to headers`` (no sweep or check drop between
       packets in consecutive slots)
   * - D11
     - "Held off" can be read as deferred, index 11 "of the last packet" has no meaning after a reset, and
       the placement command's slack field was not mentioned.
     - minor
     - Interface: drops "are not made", index 11 reads the settings in force (0 after a core reset), and
       the command carries the true slack.
     - ``test=config``, ``config: settings read back`` (0 after reset) and ``config: drops held off by drop
       disable``

The cases below were worked through and hold.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Case
     - Why it holds
     - Covered by
   * - Core reset while drop disable is set
     - ``rst`` is in the margin gate's enable, and both registers take 0 in reset.
     - ``review: core reset with drop disable set``
   * - Time-base reset or a stopped ``ts_clk`` with the bit set
     - Drop disable is on the core reset only. Stale time makes no drop either way, and after the second
       capture the bit still governs.
     - ``test=reset_ts`` (random bit 235 in its threshold packets is now predicted)
   * - Threshold packet back to back with a header, a sweep visit or a check
     - The register is written at the packet's own H5 edge, as the margin is, so the operation one slot
       behind reads the new bit and the one ahead the old.
     - ``review: threshold packets next to headers``
   * - The bit changed while a range of a message below the margin is pending, in the heap or at the check
     - While set, the range starts, extends, is requested or inserted again like any other. After the
       clear, the next trimmed header or check drops the message, and a flushed range leaves as a stale
       root.
     - ``review: drop disable cleared with a range in the heap or at the check``, ``review: margin and
       drop disable set together at the check``
   * - Heap full while the bit is set
     - ``start_range`` is taken, and ``heap_full`` drops with reason 3, counted by counter 5.
     - ``test=heap``, ``heap: heap-full drops with drop disable set``
   * - Counters 2, 3, 4, 5, 8 and 10 while the bit is set
     - 2, 3 and 4 do not count, 5 counts full-heap drops, 8 the requests and 10 the repairs of messages
       below the margin.
     - ``config: drops held off by drop disable``, ``config: drops after drop disable is cleared``
   * - Bit position
     - The H1 payload holds descriptor bits 236 to 191, so ``op_payload[5][44]`` is bit 235; its register
       exists in release 1.3's netlist.
     - ``config: settings read back``
   * - Scan shift and ``test_mode``
     - The spare flop stays in its chain, whose order and length do not change. After a shift drop disable
       holds the shifted value until a threshold packet or a core reset, as the margin does.
     - The project's scan-shift check on the final layout of run 019

Release 1.4's open findings on release 2.0
------------------------------------------

Four findings of release 1.4's layout were left open and closed, or stated, on release 2.0's new base
layers. The 950 MHz grade changed no unit's architecture, so it had no review of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hold at FF was met by 2.4 ps on ``ts_time[6]``, because the routed wire came out shorter than the
       global route had estimated, after the repair had left 10.2 ps. The first layout at 1.052 ns lost
       4 ps at FF the same way (+10.1 to +5.8 ps in the flow's extraction).
     - minor
     - Hold is repaired once more at the end of detailed routing on extracted wires, to the same margin,
       with the flow's dont-use list.
     - Runs 021 and 024: +8.5 ps at FF in sign-off, ``ts_time`` at least +10.3 ps.
   * - R2
     - Global routing left 29 gcell edges over their adjusted capacity below the context RAM.
     - minor
     - None beyond the floorplan of release 2.0; the count and place are stated.
     - Run 024: 4 edges, one track over each, at the RAM's south-west corner and south edge, with free
       tracks; detailed routing without a marker.
   * - R3
     - The sixteen points that ``rtl`` leaves to random cycles were not proven on release 1.4's final
       netlist.
     - minor
     - Drop disable is synthesized with the rest of the RTL, and the proof runs on the final netlist.
     - Run 024: ``make equivalence-final``, 16 of 16 proven.
   * - R4
     - The DRC deck sampled 50 of the die's 247 windows.
     - minor
     - Two more draws with other seeds on the release layout.
     - Run 024: 113 windows in three draws, no marker beyond a stock block's.

Eighth review: the context in two 256x64 macros
-----------------------------------------------

The derivative ``parapet_rxa_ctx64`` (plan, section The derivative parapet_rxa_ctx64) stores the message
context in two ``fakeram_256x64`` macros behind a second ``rxa_sram_sp256x128`` and changes the memory column
of the floorplan. The requirements, the plan's sections Memories, Floorplan, Power grid and IR drop, Timing
and The derivative parapet_rxa_ctx64, the new wrapper, the units that write and read the context, the
floorplan, pin and grid scripts, the limits of both designs and the kit's LEF and Liberty views of the macro
were read. Every field of the context word was worked by hand through the write packing of
``rxa_msg_table``, the wrapper and its readers. The derivative's first layout, which has no run record yet,
was queried up to its clock tree for macro, register and pin positions, grid shapes and timing at SS and FF
with estimated wires, and the project's floorplan check was run on its placed DEF. The sign-off command was
not run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The derivative takes release 2.0's slot with the same feed points, and the integration notes
       (section Supply) leave the chip grid 1.73 mV on VSS above the block's own 15.8 mV. The sign-off's
       power adds each macro's figure of the limits to the power of its Liberty view, and the view of
       ``fakeram_256x64`` has the clock-pin energy (1.345 pJ an edge) and leakage (128.9 uW) of
       ``fakeram_256x128``, about 2.7 mW at 1.052 ns. The context memory therefore counts
       2 x (1.5 + 2.7) = 8.4 mW against 3.0 + 2.7 = 5.7 mW, and the block about 74.4 mW against 71.69 mW
       (the same count gives release 2.0's 59.7 mW of macro power to within 0.1 mW). Scaled by the current,
       the block's drop comes to about 16.4 mV on VSS, and with the chip grid's 1.73 mV to about 18.1 mV,
       above the 17.5 mV. The plan gives only the split of the 3 mW.
     - serious
     - The plan states the derivative's power, and its drop is measured on its final layout. The
       integration notes give the derivative's chip grid what is left of 17.5 mV after that drop, and say
       that it can be less than release 2.0's allowance. If the chip grid cannot take less, the grid over
       the memory column and the bitmap banks gets more M5 strap until the block's drop is back at 15.8 mV.
       The locked limits stay as they are.
     - Run 026: 74.39 mW, and a drop of 16.7 mV (2.38%, VDD) and 16.6 mV (VSS) in sign-off's ``ir``. The
       integration notes give the chip grid 0.8 and 0.9 mV (section Derivative parapet_rxa_ctx64). Run
       028 put the banks back at release 2.0's place and read 2.47% on VDD at the lower half's clock
       driver, so it was not adopted. No strap was added, so this stays open for a chip grid laid out to
       release 2.0's allowance.
   * - D2
     - Word bits 125 and 124 (service estimate bits 15 and 14, bits 63 and 62 of the upper half) are never
       one in the testbench, whose opens give service estimates of at most 8,319, and bits 127 and 126 are
       written zero and never read. ``rtl``, ``equiv`` and ``make equivalence-final`` compare each design's
       netlist with its own RTL and keep the macros as boxes, so none of them compares the two wrappers. A
       slip in the upper service bits of the new wrapper would pass the derivative's testbench and
       equivalence checks, and a mutant there would survive.
     - minor
     - The block testbench is locked for the derivative as it stands, so the wrapper has a testbench of its
       own (``tb/context``): every word bit at one and at zero in every row, then 200,000 cycles of random
       enables, writes, addresses and words against a reference row array, read before write at the same
       edge. It runs on the wrappers of both designs.
     - ``make context-bench`` (150,918 reads compared, none differs, in each design);
       ``make test-context-bench`` fails a copy with service bits 15 and 14 swapped (73,899 reads differ)
   * - D3
     - CI's part for the derivative (``ci-ctx64``) synthesizes and places it, proves its placed netlist
       and runs the early sign-off, but runs neither the flow check (``check-flow``) nor the floorplan check
       (``ci-floorplan``) that the base's part runs, and no testbench run takes the two-half wrapper. A
       landing that turns a half the wrong way, breaks a halo or a chain in the derivative, or breaks the
       wrapper's function passes CI and fails first in ``make signoff``.
     - minor
     - ``CI_CTX64_STEPS`` takes ``check-flow`` and ``ci-floorplan`` as well, and CI runs the derivative's
       ``bench`` (``signoff run signoff/parapet_rxa_ctx64.toml --only lock,design,bench``).
     - ``make ci``: the derivative's part runs ``check-flow`` and ``ci-floorplan`` as well, and
       ``context-bench`` and ``test-context-bench`` take the wrapper (finding D2). The block testbench on
       the derivative runs in ``make signoff``, not in CI.
   * - D4
     - The plan calls the order of the halves free for the bitmap's range check because the check sits
       halfway between them. The read pins of each half lie in its lower 18.2 um, so the count pins of the
       lower half (``rd_out[61:56]``) stand at y 29.2 to 30.6 um of the die, about 29 um below the gap
       between the received banks (59.5 to 64.8 um), while the upper half's read pins begin at 67.0 um.
     - note
     - The reason is restated. The order is free because the count path has ample slack, +432.7 ps at SS
       from the lower half to ``u_bitmap.h3_write`` on the first layout's clock-tree database with
       estimated wires (+693.5 ps for the upper half's reads). No layout change.
     - Run 026: class ``tables_bitmaps`` above 50 ps on the placed and on the final layout
   * - D5
     - The plan says that the write data registers (``h1_context``, ``h1_payload``) are placed next to the
       halves' pins. In the first placed layout 72 of the 80 ``h1_context`` and 26 of the 46
       ``h1_payload`` registers lie west of the memory column (``h1_context`` at a mean x of 22.0 um), so
       the write data crosses the column through the passages or over the halves on M6, as in release 2.0.
     - note
     - The plan's sentence is corrected. No layout change, since the first layout's global route ends
       without overflow.
     - Run 026: the global route ends without overflow
   * - D6
     - ``flow/pins.tcl`` takes the start of the south pins from a macro within eight rows of the south
       edge. The derivative has none, so the south regions start at 4 um and the one for ``ts_time``
       becomes 62.6 to 121.3 um, while the ``ts_time`` pins lie at 91.2 to 135.5 um. It does no harm now,
       because every pin is placed from ``flow/pin_positions.txt`` before the pin placer runs, and the pin
       placer placed none. All 557 pins of the first placed DEF stand where the list puts them.
     - note
     - The regions start at the east edge of the memory column, found from the context macros by their
       masters whatever their height, so that they hold the listed pins in both designs.
     - ``flow/pins.tcl`` takes the context macros by master. The base rebuilt release 2.0's layout byte
       for byte with it (``make check-base``), and so did the derivative its layout of run 026;
       ``check-floorplan`` passes on both
   * - D7
     - The plan ("The block has nine kit SRAM macros", and in section Memories "The nine macros cover
       3,200 um2" and the instance name ``u_macro``) and the README ("nine SRAM macros") describe the
       base alone. The derivative has ten macros of the same 3,200 um2, named ``u_admission_half`` and
       ``u_placer_half``, and departs from the requirements' context memory of one 256x128 single-port
       macro, which the plan implies but does not state. The wrapper's comment says that each half holds
       the fields of the units that read them, but the lower half holds the bitmap's fragment count and
       the admission's sequence bits 31:16.
     - note
     - The plan's section The derivative parapet_rxa_ctx64 states the ten macros, their names and the
       departure from the requirements' memory list, and the README gets the derivative's row of targets
       once it is signed off. The wrapper's comment names the fields without that claim.
     - The plan, section The derivative parapet_rxa_ctx64, and the README
   * - D8
     - The first layout's global route ends without overflow, and release 2.0's four edges at the
       south-west corner of the 256x128 macro are gone. Its tightest area is (45.6, 52.4) to (47.9, 54.7)
       um at 104% of what detailed routing can fill, 3 to 5 um east of the lower half's address, enable,
       write and clock pins (y 51.1 to 54.6 um), where the ten nets shared by both halves arrive and the
       middle passage opens into the channel. The half-density strip is left out on the strength of this
       one placement, and run 009 saw such spots move with small changes of placement.
     - note
     - None now. If detailed routing leaves a marker there, a half-density strip is tried at that corner
       of the lower half.
     - Run 026: detailed routing ends with no marker, and sign-off's ``routing`` and ``drc`` pass

These cases were worked through and hold. Each field reaches the same word bits through the write packing,
the halves and the read reassembly (base, sequence bits 31:16, count and spare bits at bits 39:0, 55:40,
61:56 and 63:62 of the lower half, deadline, sequence bits 15:0 and service estimate at bits 31:0, 47:32
and 63:48 of the upper one), and a simulation of both wrappers with the project's macro models over
200,000 cycles of random enables, writes and words gave no difference, while it found a swap of bits
127:126 with 125:124 planted in a copy. Both halves take the one enable and write strobe and return the old
word on a write at the same edge, as the 256x128 model does. The sequence cut is that of
``h4_sequence_low`` and ``h4_sequence_high``. On the first clock-tree database each half hangs on a clock
buffer of its own, and its inputs keep at least +249.6 ps of setup at SS and +10.6 ps of hold at FF with
nine hold buffers. Every passage has core M5 straps with vias down to the rails and up to M6, each half
has M5 straps every 2.16 um, and the 142 M7 straps a rail are those of the feed points. The floorplan
check passes on the placed DEF (ten macros facing as planned, halos clear, 16 chains of 1,010 to 1,011
flops, utilization 63.4%). Not examined: routed timing, detailed routing, the spare clusters' reach and
the metal-only change stage on the derivative, its hand-off views and their models against the base's,
its testbench, four-state and scan-shift runs, and timing in ``shift``.

Ninth review: the derivative as a drop-in
-----------------------------------------

The plan's subsection Drop-in figures (release 2.2) of section The derivative parapet_rxa_ctx64 was
reviewed against the requirements (power, IR, clocks, scan, interface and hand-off), run 026's databases
and sign-off outputs of the derivative and release 2.0's, the hand-off models of both, the integration
notes (section Derivative parapet_rxa_ctx64), and the flow changes that implement the three fixes
(``flow/pdn.tcl``, ``flow/post_cts.tcl``, ``flow/scan_stitch.tcl``, ``flow/config.mk`` and
``flow/config_ctx64.mk`` at commit 2ee9583). The first placements were queried for the ``ts_clk`` flops and
the chain strips, the clock-tree and final databases for the first cells of both clock trees and the cells
beside the pins, and the sign-off timing of the paths from the scan ports. The grid solver's logs of the
plan's experiments were read. Two experiments were run on run 026's databases. The first put a ``BUFx10``
beside the ``core_clk`` pin on the final database and timed it at SS and FF with estimated wires before and
after. The second rebuilt the grid on the clock-tree database at 5.76 and 2.88 um and ran the global router
with the flow's layer adjustments on each. The layout flow, the sign-off command, DRC on the new grid and
``make check-base`` were not run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The targets hold the ``core_clk`` pin's capacitance and its edge to the first cell, but not the
       tree's insertion delay, which differs more. The models' ``max_clock_tree_path`` of ``core_clk``
       at the smallest slew is 394.0 ps at SS and 212.9 ps at FF in release 2.0, against 354.5 and
       190.5 ps in the derivative (``min_clock_tree_path`` 305.2 against 273.2 ps at SS). Sign-off's mean
       arrival is 364.6 against 347.7 ps at SS. With a ``BUFx10`` beside the pin on run 026's final
       database, the mean arrival with estimated wires went from 402.5 to 409.9 ps at SS and from 213.8
       to 222.0 ps at FF. The fix therefore closes about 7 of the 39.5 ps at SS, and a chip tree balanced
       for release 2.0's block clocks the derivative's registers some 30 ps early.
     - serious
     - The targets also hold the models' ``core_clk`` clock-tree path against release 2.0's, with a
       stated tolerance. If the derivative cannot meet it, the integration notes give the difference as
       a change that the chip's tree must take. Delay added at the root would also cost the paths of E3.
     - Run 029: on the final layout the tree builder put its first cell 69.2 um away and the buffer went
       in. The models' late clock-tree path is 386.9 ps at SS and 214.1 ps at FF against 394.0 and 212.9
       ps, and the registers' mean arrival from the port's driver is within 1.1 ps of release 2.0's on both
       clocks (integration notes, section Derivative parapet_rxa_ctx64)
   * - E2
     - ``ts_clk`` is a fourth figure that differs, and the plan does not list it. Its pin capacitance is
       6.30 fF at SS and 6.37 fF at FF in release 2.0, against 2.01 and 2.08 fF. Its
       ``max_clock_tree_path`` is 343.4 against 364.0 ps at SS and 178.0 against 192.9 ps at FF. The
       post-tree delay chain stands where the tree builder put the ``ts_clk`` root, which was 34.1 um
       from the pin in release 2.0 (``clkdelay_ts_10`` at 78.3, 3.7 um) and 12.0 um in the derivative
       (``clkdelay_ts_9`` at 57.6, 2.3 um). The cause is the one that the plan finds for ``core_clk``.
     - minor
     - The plan lists the ``ts_clk`` pin among the drop-in figures. Its capacitance and clock-tree path
       either get targets as in E1 or are stated in the integration notes as a difference.
     - Run 029: the ``ts_clk`` pin carries 12.65 / 12.72 fF at SS / FF against 6.30 / 6.37 fF, its first
       cell is reached 29.3 ps after the driver's input at SS against 13.9 ps, and the insertion delay is
       330.4 ps against 344.8 ps. The integration notes state it, and the README keeps it open
   * - E3
     - The clock fix makes the target "setup no worse than run 026's" unreachable on the derivative's
       worst path. Paths from ``core_clk`` ports into ``ts_clk`` flops are bounded by
       ``set_max_delay 1052 -ignore_clock_latency`` (``constraints/func.sdc``, line 79). The port's input
       delay counts from the ``core_clk`` reference register, which moves later with the new buffer,
       but the bound does not move. Run 026's worst setup at SS is such a path (``scan_in[3]`` into
       ``u_timesync.held_time[7]``, +22.3 ps), and so is release 2.0's (``scan_en`` into
       ``u_timesync.sampled_time[24]`` SE, +34.8 ps). In the buffer experiment, with estimated wires, the
       first path lost 2.8 ps at SS and 9.1 ps at FF, and ``scan_en`` into ``sampled_time[24]`` lost 2.8
       ps at SS. With ``SCAN_TS_CHAIN = 0`` the same path starts at ``scan_in[0]``, whose pin is 0.29 um
       from ``scan_in[3]``.
     - minor
     - The target for these paths is the sign-off limit, and the plan states the expected loss. Their
       slack is read on the final layout.
     - Run 029: the worst setup at SS is ``scan_en`` into ``u_timesync.sampled_time[8]``, +33.4 ps, against
       +22.3 ps on run 026 and +34.8 ps in release 2.0; no path from ``scan_in[0]`` is among the ten worst
       of sign-off's report, the tenth at +97.5 ps
   * - E4
     - The extra straps take 30.1% of M6's derated resources in the global router (367,108 to 256,541).
       On run 026's clock-tree database the router then moved M6 demand from 128,182 to 92,404. M4's
       usage rose from 42.4% to 46.7% and M2's from 24.8% to 28.3%. The first routes' overflow grew from
       13,959 tracks on 5,675 edges to 18,790 tracks on 9,370 edges. The route ended with 2 gcell edges
       one track over on M4, against 1 on the unchanged grid, and the tightest area moved to (54.7, 44.5)
       to (57.0, 46.7) um at 105%. The plan's estimate of a third holds, but most of the displaced wire
       goes to M4, which also carries the header bus and the heap's buses.
     - minor
     - No change before the run. The run record gives overflow and usage by layer, and a global route
       over capacity on M4 sends the grid to the 3.84 um pitch first.
     - Run 029: the whole-width straps left 18 edges over capacity; with every second strap stopping at x
       95 um, the heap macros eight rows lower and the banks' M5 straps moved, global routing ends with none.
       M6 carries 40.3% of its capacity, M4 44.8%. Detailed routing ended with no marker
   * - E5
     - At 2.88 um the grid generator removes four VDD via stacks between M5 and M6, 6 cuts each, at
       y 57.128 um and x 28.572, 33.972, 39.372 and 44.772 um. They lie where the new VDD strap crosses
       the north halo edge of the lower half. This happened on the clock-tree database and in the plan's
       solver run on the routed one. Run 026's grid removed none (release 2.0's left out four VSS stacks
       at y 88.232 um over its context macro). On the new grid the worst VDD node moves
       to ``clkmacro_9`` (45.41, 54.81 um), 2.3 um below the last of those stacks. The plan's 14.3 mV
       already includes the loss, but neither the plan nor the targets mention it.
     - minor
     - The plan states the four removed stacks. The floorplan log of the derivative's run is read for
       them, and DRC is read at that edge.
     - Run 029: the straps' offset is 0.873 um, and the grid builder removed no via stack (no PDN-0195
       warning). Sign-off's ``ir`` reads 14.0 mV on VDD and 14.1 mV on VSS, and its ``drc`` and the
       further draws found no marker beyond a stock block's
   * - E6
     - The place that ``flow/post_cts.tcl`` gives ``clkroot_core_clk`` (first row, x about 57.0 um) was
       taken in run 026. The ``ts_clk`` root ``clkbuf_0_ts_clk`` stood at (58.27, 1.08) um, its ten
       ``clkdelay_ts`` buffers within 56.38 to 58.37 and 1.08 to 2.16 um, and the input buffer ``input741``,
       FIRM, at (56.92, 1.08) um. Detailed placement must move the new buffer or those of ``ts_clk``,
       and both clock roots then leave from the same few sites.
     - note
     - None. The run record gives the buffer's distance from the pin after legalization.
     - Run 029: ``clkroot_core_clk`` stands at (57.13, 1.08) um, beside the pin at x 57.5 um
   * - E7
     - The integration notes (section Derivative parapet_rxa_ctx64) and the README say that the
       ``ts_clk`` flops and ``scan_lockup_3`` head chain 3 and that ``scan_in[3]`` is timed against
       ``ts_clk``. With ``SCAN_TS_CHAIN = 0`` these become ``scan_lockup_0`` and ``scan_in[0]``, as in
       release 2.0. The plan puts release 2.0's first ``core_clk`` cell 4 um from the pin in its cause and
       5 um in its fix. The flow measures 4.96 um (``clkbuf_0_core_clk`` centred at 53.73, 1.22 um, the
       pin at 57.52, 0.04 um), which leaves 5 um to ``CLOCK_ROOT_DISTANCE``.
     - note
     - The integration notes and the README follow the derivative's next layout, and the plan gives
       4.96 um in both places.
     - The integration notes and the README give chain 0, ``scan_lockup_0`` and ``scan_in[0]`` (run 029),
       and the plan gives 4.96 um

These cases were worked through and hold. Sign-off's drop of 16.7 mV on VDD is at
``u_bitmap.u_rcv_bank0.u_macro`` (58.99, 42.86 um), and of 16.6 mV on VSS at a filler beside
``clkmacro_9`` (45.31, 55.08 um), which draws 17.0 uW. The solver logs give every figure of both tables in the
plan (the row "M1 to M3" made M1, M2 and V1 to V3 ideal, and M3 holds no grid). M6 covers 18.9% of its
layer at 5.76 um and 37.8% at 2.88 um. Every release 2.0 strap stays, and the base's grid reads 5.76 from
``flow/config.mk``. The abstract's obstruction covers each layer whole and its power pins are the M7
straps, so the abstract does not see M6, and the two designs' abstracts are equal byte for byte today. In
the derivative the ``core_clk`` port drives ``clkbuf_0_core_clk`` (``BUFx12`` at 77.92, 54.41 um, 74.8 um
away), and sign-off gives the port's edge 24.0 ps against 3.1 ps. The models give 10.89 fF against
1.84 fF. With the buffer, the pin's load came to 1.3 to 1.8 fF with estimated wires, within the 1 fF
target, and the base takes no buffer. The first placements put the ``ts_clk`` flops at x 1.8 to 6.8 um
(centre 3.9, 84.9 um, chain 0's strip below 7.8 um) and at x 30.2 to 56.3 um (centre 46.2, 120.3 um,
chain 3's strip from 30.1 to 51.9 um), as the plan says, and release 2.0 reached chain 0 by location.
The chain lengths (nine of 1,011 flops and seven of 1,010) do not depend on which chain the ``ts_clk``
flops head, and the lockup latch does not invert, so length and output inversion stay release 2.0's.
Chain 0 then runs as in release 2.0, from ``scan_in[0]`` through the domain and the latch back to the
west strip. There its head path had +69.1 ps of setup in func at SS and +16.3 ps of hold in shift at SS.
In run 026 the head path of chain 3 had +50.7 ps of hold at SS and +19.9 ps at FF in shift, and the later
``core_clk`` launch after the fix adds to that. Not examined: a layout of the derivative with the three
fixes, its routed timing, DRC of the new straps and vias, the ``ts_clk`` delay chain that the post-tree
step builds after the later ``core_clk`` tree, crosstalk between the two clock roots, the memory column's
power (38.0 against 34.7 mW), which was not derived again, and the base's rebuild with these flow changes.
