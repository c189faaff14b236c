008: first full sign-off pass and RTL freeze
=============================================

The flow was run from synthesis to GDS on the RTL of commit 2f0b588 with the grid of run 007 and the
repair margins of commit 6a1b38e (the layout's inputs are those of 6a1b38e), and the whole sign-off
command was run on it at commit 472af39 with ``--record``. It is the first run in which every check passes.

The run before it (on the same RTL, layout of commit ceb1cf2's flow without the repair margins) had
failed six checks, and each was mended before this run:

=============  ======================================================  =========================================
check          failure                                                 fix
=============  ======================================================  =========================================
structure      the lockup latch and 150 unread inputs unlisted         listed: header bits 117 to 0, which no
                                                                       descriptor defines, and ``ts_time``
                                                                       bits 63 to 32, unused by 32-bit deadlines
crossings      34 time-handshake crossings without an entry            toggle pair as synchronizers, held time
                                                                       as qualified data
rtl            30 product registers differ register by register        synthesis recodes the radix-4 digits;
                                                                       listed as retimed, the equivalence
                                                                       check proves the placed netlist equal
                                                                       to the RTL
electrical     7 pins at 0.382 ns against the 0.32 ns slew limit       repair keeps 20% slew and capacitance
                                                                       margin (extraction read rebuffered nets
                                                                       20% over the estimate)
ir             3.74% drop at the heap and bitmap macros                grid resized (run 007)
record         no recorded figures                                     this run recorded them
=============  ======================================================  =========================================

::

   PASS  structure    7 of 7 items passed, 42 s
   PASS  crossings    5 of 5 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  slack        36 of 36 items passed, 235 s
   PASS  drc          3 of 3 items passed, 696 s
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 766 s
   PASS  ir           2 of 2 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 922 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ================================
figure                           run 008
===============================  ================================
setup slack, SS (func)           +33.8 ps
hold slack, FF / SS              +8.3 ps / +27.7 ps
clock skew, latency at SS        35 ps, 287 ps
power at TT (macros)             69.3 mW (55.1 mW)
static IR drop                   14.6 mV, 2.09%
die                              183.924 x 122.850 um
core, utilization                181.764 x 120.69 um, 50.6%
standard cells placed            48,259 (taps and fill aside)
router markers, DRC              0, 0 (84,670 stock markers not judged)
coverage, lines / branches       99.7% / 99.3%
mutants, all / control           86.7% / 85%
===============================  ================================

The project's own checks on the same final DEF (``make own-checks``): SLVT 1.37% of standard cells, utilization
50.58%, 16 scan chains of 650 flops (spread 0.15%), scan shift of all 16 chains with no wrong or unknown bit,
and no unknown control output after a reset of minimum length. The SDC sets no clock-path slew limit, so no
own clock-slew check applies.

Misses that the sign-off command does not judge:

- The global route ends with 3 gcell edges one track over the adjusted capacity, at the south-west corner of
  the upper received bank, where its M4 pin wires turn (``Total ... 0 / 2 / 3``, GRT-9010: all have free
  tracks). Detailed routing closed with no marker, but the rule that detailed routing starts with no overflow
  was not met.
- The heap takes removals at most every other cycle, so ``test=heap`` drains 255 ranges in 996 cycles, not one
  request a cycle (an open item of the design review).
- The DRC deck ran on 50 of the die's 247 windows, as the command does at this size.

RTL freeze
----------

The RTL is frozen at commit 2f0b588. The outline is fixed from this first routed layout at 50.6%
utilization: a die of 183.924 x 122.850 um (core 181.764 x 120.69 um), long sides north and south. After
freeze an RTL change needs a reason from a report, a review or a failing test, and coverage is held in CI.

Mutant survivors
----------------

The draw of this run caught 26 of 30 mutants over all modules and 17 of 20 in control logic. The survivors:

=====  ==========================================================  ==========================================
draw   mutant                                                      reason it survives
=====  ==========================================================  ==========================================
9      core reset lost on its way into the ts_clk domain           the handshake recovers from the core side
                                                                   alone at any reset of the specified length,
                                                                   so nothing at the ports changes
15     test-mode bypass of the ts reset stuck inactive             the core side still resets and goes stale;
                                                                   the first capture after it is within the
                                                                   specified bounds
20     a constant bit in the request generator's key gap           the check misses a range still on its way
                                                                   into the heap for one cycle more; requests
                                                                   change order, but the specification bounds
                                                                   no such window, so no port check can call
                                                                   it wrong
28     bit 6 of the heap-full drop counter inverted on increment   sits on the hold path that is used only
                                                                   once the counter saturates at 2^32 - 1
97     bit 2 of the wheel's increment stuck at 1                   the wheel steps 0, 5, 6, 7, 4, which puts
                                                                   the service slot on the same cycle
99     heap level 0 child select inverted on one forwarding case   the wrong root goes back with its true key
                                                                   at the check, so requests keep key order
                                                                   and only come a few cycles later
112    message 20's live-count increment ignores the enable        answered after this run: test=review now
                                                                   opens message 20 after its range retired
                                                                   and other ranges were stored, which kills
                                                                   it (commit 598862f)
=====  ==========================================================  ==========================================
