Parapet-RXA interface
=====================

Parapet-RXA takes fragment descriptors and configuration packets on the header link, places the payload
of every full fragment through a placement command, and sends retransmit requests for fragments whose
payload was trimmed. Every port and register below is in the ``core_clk`` domain unless the table says
otherwise. All times are in nanoseconds of local time, and all sizes of fields are in bits.

Ports
-----

========================= ===== ========= ======== ==========================================================
Port                      Dir   Width     Clock    Function
========================= ===== ========= ======== ==========================================================
``core_clk``              in    1                  core clock, 1.052 ns
``ts_clk``                in    1                  time-base clock, 3.2 ns, asynchronous to ``core_clk``
``core_rst_n``            in    1                  core reset, active low, asynchronous
``ts_rst_n``              in    1                  time-base reset, active low, asynchronous
``hdr_valid``             in    1         core     descriptor valid
``hdr_data``              in    256       core     descriptor (see Descriptors)
``hdr_ready``             out   1         core     descriptor accepted when ``hdr_valid`` is also high
``pl_valid``              out   1         core     placement link word valid
``pl_data``               out   128       core     placement command, event or counter word
``pl_ready``              in    1         core     DMA write engine takes the word when ``pl_valid`` is high
``rtx_valid``             out   1         core     retransmit request valid, one cycle per request
``rtx_data``              out   64        core     retransmit request
``rtx_link_up``           out   1         core     request link usable; credits are granted after it rises
``cr_valid``              in    1         core     one credit returned per cycle in which it is high
``ts_time``               in    64        ts_clk   local time in ns from the NIC time base
``scan_en``               in    1                  scan shift enable
``test_mode``             in    1                  test mode: each reset reaches the logic straight from its pin
``scan_in``               in    16                 scan chain inputs
``scan_out``              out   16                 scan chain outputs (low in the RTL; the chains are stitched in layout)
========================= ===== ========= ======== ==========================================================

Every output is driven straight from a register.

Header link
-----------

A descriptor is transferred in each ``core_clk`` cycle in which ``hdr_valid`` and ``hdr_ready`` are both
high. ``hdr_data`` need only be stable in that cycle. ``hdr_ready`` is a register output and does not depend
on ``hdr_valid``. It is low:

- while the core reset is active, and until local time is valid after it;
- in the service slot of the five-cycle wheel (one cycle in five), so at most four descriptors are taken in
  any five consecutive cycles;
- while the output FIFO's free entries are fewer than the words that can still reach it.

With ``pl_ready`` high, a source that always has a descriptor gets exactly four transfers in every five
cycles (800 per 1,000 cycles).

Descriptors
-----------

Bits [255:252] of ``hdr_data`` give the kind. Fields not listed are ignored.

=========== ============================================================
Kind        Descriptor
=========== ============================================================
1           fragment header
2           open message
3           set threshold
4           read counter
0, 5 to 15  unknown, ignored and counted (counter 9)
=========== ============================================================

Fragment header (kind 1):

============ ========= ========================================================
Bits         Field     Meaning
============ ========= ========================================================
[251:244]    message   message number, 0 to 255
[243:238]    fragment  fragment index within the message, 0 to 63
[237]        trimmed   1 when a switch removed the payload
[236:223]    length    payload length in bytes
[222:191]    handle    receive-buffer handle of the payload
============ ========= ========================================================

Open message (kind 2):

============ ========== ========================================================
Bits         Field      Meaning
============ ========== ========================================================
[251:244]    message    message number
[243:204]    base       host buffer base in 4 KiB pages (host address bits [51:12])
[203:172]    deadline   deadline, local time modulo 2^32
[171:140]    sequence   sequence number of fragment 0
[139:134]    count      number of fragments minus one (1 to 64 fragments)
[133:118]    service    service estimate per missing fragment, ns
============ ========== ========================================================

Set threshold (kind 3):

============ ============== ==================================================================
Bits         Field          Meaning
============ ============== ==================================================================
[251:236]    drop margin    drop margin in ns (unsigned, reset value 0)
[235]        drop disable   while set, no message is dropped for its slack (reset value 0)
============ ============== ==================================================================

Drop disable is new in release 1.4. Earlier releases ignore bit 235, so software written for them may leave
it at any value: it must now write the bit as 0, and can read index 11 behind the packet to see the settings
in force.

Operations are ordered by their entry to the pipeline: descriptors in the order in which they are accepted,
and deadline sweep visits and checks of the request generator in the free cycles that they take between
them. A threshold packet sets the drop margin and drop disable together, so every operation that enters
after it is judged with both new values and every earlier one with both old values. A drop event of a sweep
visit or a check that entered before the packet can therefore leave after it. A read of index 11 behind the
packet marks the change on the placement link: every word after the counter word comes from an operation
judged with the new settings.

While drop disable is set, a message whose slack is below the drop margin is treated as if its slack were at
or above it: its headers are placed or join ranges, the deadline sweep passes it, and a check sends its
request or inserts its range again, with the counters that go with each. The placement command still carries
the true slack, which may then be below the margin or negative. Drops for slack (reasons 0, 1 and 2) are not
made, and drops on a full heap (reason 3) go on. Drop disable keeps no memory of a message: once it is
cleared, the next judgement of a message whose slack is below the drop margin drops it, at a header, at the
sweep or at a check.

Two limits of the modulo arithmetic can be reached only while drop disable is set, because otherwise a
message is dropped within a sweep period of its slack falling below the margin:

- Keys are compared modulo 2^26 (see Ranges and the heap), which orders them only within 2^25 ns
  (33.5 ms). A range whose latest start lies more than 2^25 ns below the key of another range is taken as the
  larger key. While the heap holds two ranges whose keys lie more than 2^25 ns apart, the order of requests
  among its ranges is therefore free and not that of their slack, because a third range within 2^25 ns of
  both can be taken ahead of either.
- Slack is read as a signed number modulo 2^32. A message whose latest start passed more than 2^31 ns
  (2.1 s) ago reads as having positive slack, and is not dropped when drop disable is cleared until its slack
  reads below the margin again.

Read counter (kind 4): bits [251:248] give the counter index. The counter word is queued in the output FIFO
in the order of the descriptor, after every word of earlier descriptors.

Message states
--------------

Each message number is closed, open or dropped, and has a count of live ranges: trimmed ranges held by
the heap or by the request generator. At reset every message is closed with no live ranges.

=============================== ================================================================
Event                           Effect
=============================== ================================================================
open, live ranges zero          context written, both bitmap rows cleared, state open
open, live ranges nonzero       refused: no change, error event (code 0), counter 6
full fragment, message open     received bit set, placement command (counter 10 when the
                                fragment was trimmed and not yet received, unless the header drops its
                                own message); when every fragment has
                                arrived the command has ``last`` set and the message is closed
full fragment already received  placement command again (same address), ``last`` clear
trimmed fragment, message open  trimmed bit set and the fragment joins a trimmed range (see
                                Ranges); no placement command. A trimmed header of a fragment
                                already received starts or joins no range, but is still judged for slack. A fragment trimmed
                                again after its request starts or joins a range as before
header, message closed/dropped  ignored, counter 7
fragment above the count        ignored, counter 7
slack below the drop margin,    state dropped, drop event; a header whose own judgement drops
drop disable clear              its message gets no placement command
slack below the drop margin,    as for slack at or above the drop margin: no drop, no drop event
drop disable set
=============================== ================================================================

Closed and dropped messages behave alike at the ports. Counters 0 and 1 count every fragment header and
every trimmed header accepted, whatever the state of the message.

An open is also refused while the message has a pending range (see Ranges) or a trimmed header of it is
still in the pipeline, which covers trimmed headers accepted up to four cycles before the open. Reopening an
open message with no live ranges is allowed and starts it afresh. A header that is accepted
in the cycle after an open of the same message sees the new context and the cleared rows. Headers of one
message in consecutive slots see each other's bitmap updates, so any order of arrivals gives the same rows.

Slack
-----

For an open message, with ``missing`` the fragments not yet received (after the header being judged):

    latest start = deadline - missing x service
    slack = latest start - local time

computed modulo 2^32 and read as a signed number. A message is dropped when slack is below the drop margin
and drop disable is clear (see Descriptors).
Slack is judged at every header of the message, at the deadline sweep and at the request generator's check.
Drop events carry a reason code. No message is dropped for its slack (reasons 0 to 2) while local time is
stale (see Local time). Drops on a full heap go on.

The deadline sweep visits message numbers 0 to 255 in turn, one in each free cycle, which is a cycle in
which the header pipeline holds no descriptor, that no check of the request generator takes. A waiting check
takes every free cycle except one that the sweep needs: the sweep takes a free cycle over a waiting check
when the next service slot would come more than ten cycles after its last visit. The service slot is free
whenever the output FIFO has room, so two sweep visits are never more than ten cycles apart while it has
room, and every message is judged at least once every 2,560 cycles at any header rate. With checks waiting,
the sweep takes one free cycle in every ten cycles and the checks take the rest.

Ranges and the heap
-------------------

Trimmed fragments become ranges (message, first fragment, count of 1 to 64). A trimmed header whose
fragment follows the last fragment of the pending range of the same message, in the next header slot,
extends that range. Any other case closes the pending range and inserts it into the heap. The heap holds
at most ``HEAP_CAPACITY`` ranges (planned 255). Its key is the latest start of the message when the range is
inserted, as 26 bits of local time, clamped to at most the horizon (local time with its low 20 bits cleared,
plus 2^24). Keys are compared modulo 2^26, and ranges of equal keys leave in any order. A heap slot is reserved when a
range starts, so the heap counts as full when its entries, the pending range and the ranges in the request
generator's check fill ``HEAP_CAPACITY``. A trimmed header that starts a range while the heap is full is lost,
and its message is dropped with a drop event (reason 3). A header whose slack drops its message starts no
range, so its drop has reason 0 even while the heap is full.

The heap takes one operation in every cycle. An insert is taken in any cycle, and a removal in any cycle
without an insert.

Request generator
-----------------

The credit count starts at zero at reset. Each cycle with ``cr_valid`` high adds one credit. Credits held,
reserved for ranges under check and spent on requests not yet returned never add up to more than 8
(``RTX_CREDITS``), so the scheduler never returns more than it was sent. Credits that arrive while
``rtx_link_up`` is low are ignored. After a core reset, ``rtx_link_up`` rises at the 15th edge after the one
at which ``hdr_ready`` first rises (the 14th when the service slot delays ``hdr_ready``), and the transmit
scheduler then grants 8 credits.

With a credit free and the heap not empty, the root range is removed and a credit reserved. A root whose
message is closed or dropped is removed without a credit and discarded, even while no credit is held. Such
roots are discarded back to back, one in every cycle without an insert, so n stale ranges at the top of the
heap leave in n consecutive cycles.

A range removed with a credit is checked with the message's context and received row, in a free cycle
(section Slack):

============================================== ====================================================
Check                                          Outcome
============================================== ====================================================
message closed or dropped                      discarded, credit returned
every fragment of the range received           discarded, credit returned
slack below the drop margin, drop disable      message dropped, drop event (reason 2), discarded,
clear                                          credit returned
clamped true key above the stored key of a     inserted again with its true key, credit returned
compared range (see below)
otherwise                                      request sent for the fragments of the range
============================================== ====================================================

The range counts as live until it is discarded or its request is sent, so an open of its message is refused
until then. Keys are compared by the sign of their difference modulo 2^26, and a tie sends the request.

Checks take free cycles, at most one a cycle and back to back where the free cycles are, in the order in
which their ranges were removed. A check's request rises on ``rtx_valid`` at the earliest seven cycles after its
range is removed, and a credit whose ``cr_valid`` comes in the cycle after that ``rtx_valid`` can be reserved
by a removal in the cycle after it, so a credit serves at most one request in nine cycles and 8 credits at
most 8 requests in every 9 cycles. A check that sends no request returns its credit in time for a removal
six cycles after the check's free cycle. With no header traffic and ``cr_valid`` high in every cycle, at least
0.85 checks are made a cycle while ranges wait in the heap and their checks send requests. A check that
sends its range back adds an insert, and the heap takes one operation a cycle, an insert before a
removal, so while many ranges go back the heap sets the rate.

A range is closed at the first header slot after its last trimmed header, whether or not that slot carries a
descriptor, and its stored key is the key with which it last entered the heap. The compared ranges of a
check are the live ranges other than its own that were closed in a header slot at least eight cycles before
the request: the descriptor of that slot is, or would be, accepted at least eight ``core_clk`` edges before
the edge at which ``rtx_valid`` rises. This covers ranges in the heap, ranges on their way into it and
ranges removed after the checked one. A range that an earlier check inserts again, the check in the cycle
just before included, is compared with the key it goes back with. A range closed later is not compared, so
within those eight cycles a request can leave ahead of a range with a smaller key.

A request goes out with ``rtx_valid`` high for one cycle, and ``rtx_data`` has meaning only in that cycle:

============ ========== ==========================================================
Bits         Field      Meaning
============ ========== ==========================================================
[63:56]      message    message number
[55:24]      sequence   sequence number of the first fragment (sequence of fragment 0 plus first)
[23:18]      first      first fragment
[17:12]      count      count minus one
[11:0]       priority   bits [25:14] of the range's true key
============ ========== ==========================================================

The request covers the whole range as stored, including fragments that have arrived since, so the
transmit scheduler may resend a fragment that has just been repaired.

Placement link
--------------

A word is transferred in each cycle in which ``pl_valid`` and ``pl_ready`` are both high. ``pl_data`` holds
while ``pl_valid`` is high and ``pl_ready`` low, and has no meaning while ``pl_valid`` is low. Words leave in the order of the pipeline that made them, so
every placement command of a message leaves before its drop event, and none after it.

Bits [127:126] give the kind: 0 placement command, 1 drop event, 2 counter word, 3 error event.

Placement command:

============ ========== ==========================================================
Bits         Field      Meaning
============ ========== ==========================================================
[125:118]    message    message number
[117:112]    fragment   fragment index
[111]        last       every fragment of the message has arrived
[110:97]     length     payload length in bytes
[96:57]      page       host page (base plus fragment), host address bits [51:12]
[56:25]      handle     receive-buffer handle
[24:0]       slack      slack at this header, signed, saturated to 25 bits
============ ========== ==========================================================

Drop event: [125:118] message, [117:115] reason (0 header slack, 1 sweep, 2 request check, 3 heap full),
[114:83] deadline, [82:51] local time bits [31:0], [50:44] missing fragments, [43:0] zero.

Counter word: [125:122] index, [121:90] value, [89:0] zero.

Error event: [125:118] message, [117:115] code (0 open refused), [114:0] zero.

A header is accepted at the clock edge at which ``hdr_valid`` and ``hdr_ready`` are both high, and its
placement command raises ``pl_valid`` at the sixth edge after that one when the output FIFO is empty, so the
DMA write engine can take it at the seventh. The limit is the eighth.

Counters
--------

Counters 0 to 10 are 32 bits, saturate at their maximum, and are cleared by the core reset. Index 11 reads
the settings back.

===== ======================================================
Index Counts
===== ======================================================
0     fragment headers accepted
1     trimmed headers
2     drops for slack at a header (reason 0)
3     drops by the deadline sweep
4     drops by the request generator's check
5     drops on a full heap
6     opens refused
7     headers of a closed or dropped message
8     retransmit requests sent
9     unknown descriptors
10    repairs: full fragments whose trimmed bit was set
11    settings in force for the operations behind the read: the drop margin in value bits [15:0] and
      drop disable in value bit [16], with bits [31:17] zero; 0 after a core reset until a threshold packet
      (release 1.4; earlier releases read 0)
12-15 read as zero
===== ======================================================

Local time
----------

``ts_time`` is registered on ``ts_clk`` and carried into ``core_clk`` by a holding register and a toggle
handshake. Local time in ``core_clk`` is refreshed at least every 30 ns and lags ``ts_time`` by at most 30 ns
while ``ts_clk`` runs. Time is valid once a full round trip of the handshake has completed after a reset.
A refresh is a capture that completes a round trip. After 64 ``core_clk`` cycles without a refresh local
time is stale: it holds its last value and no message is dropped for its slack until the next refresh (see
Slack). Either reset makes it stale at once (within 4 ``core_clk`` cycles of the reset reaching the core),
and it stays stale until the second capture after the reset ends.

After ``ts_rst_n`` rises, local time keeps its last value until the first capture. That capture comes at
most 20 ns after ``ts_rst_n`` rises, and at most 10.3 ns with ``test_mode`` high, because the time-base end
restarts within d plus four ``ts_clk`` periods (d plus one with ``test_mode`` high) and its request then
crosses in d plus four ``core_clk`` periods, d being the 1.052 ns bound on a path from a pin or from the
other clock. From the first capture on, local time lags ``ts_time`` by at most 30 ns again, although it is
still stale.

Resets
------

Both resets are active low and asynchronous to their clocks. Each is synchronized in its own domain and in
the other domain. The minimum length of either reset is 32 ns.

================== ==================================================================================
Reset              Effect
================== ==================================================================================
``core_rst_n``     every message closed, ranges, heap, credits, counters, drop margin, drop disable and
                   output FIFO cleared; the time handshake restarts at both ends; ``hdr_ready``, ``pl_valid``,
                   ``rtx_valid`` and ``rtx_link_up`` low from the assertion, without waiting for a clock edge,
                   until local time is valid again
``ts_rst_n``       the time handshake restarts at both ends; the core holds its last local time, which
                   is stale until the second capture after the reset; traffic goes on
================== ==================================================================================

With ``test_mode`` low, a core reset reaches the time-base end of the handshake only through that end's own
``ts_clk`` synchronizer, and local time becomes valid only after a full round trip from there. ``hdr_ready``
therefore rises more than 18.0 ns after ``core_rst_n`` rises, which is four ``ts_clk`` periods (two to leave
the synchronizer, two for the acknowledge) and five ``core_clk`` periods (two for each crossing of the
request and one for the ``hdr_ready`` register).
