Parapet-RXA proofs on mutant survivors
======================================

Two survivors of the sign-off mutants check of run 008 are answered by formal proof instead of a test.
The draw numbers them 97 and 28 there and in run 009; run 011's draw gives the same two mutations the
numbers 97 and 29, and run 013's draws the wheel mutation again as survivor 95. Since release 1.1 a full
counter stops its clock instead of holding through a multiplexer, so mutant 28's hold path is gone, and
its proof now takes the same kind of mutation in the new form: counter 5 goes on counting once it is
full. Since release 1.2 the sweep's grant reads the wheel's value, so the wheel mutation is no longer
equivalent: its run now shows the difference by a bounded check, and the testbench kills it (``test=heap``).

Each proof compares an RTL module with a copy of it that carries the mutation, and shows with
k-induction where the two can differ at the module's ports. Each proof has a failing case beside it, a
mutation that a test does see, so a proof that cannot fail would be noticed.

Miter
-----

The mutated copy is made from the module in ``rtl/`` by ``sed``, which renames the module and rewrites
the one line of the mutation. The run stops unless that line occurs exactly once in the module and the
changed text is found in the copy, so an edit of the RTL cannot leave a proof on an unmutated copy. The
copies are made in the build folder and are not committed.

Yosys's ``miter -equiv`` instantiates the original and the copy with every input shared and asserts in
every step that each output of the copy equals that of the original. The harness
(``formal/miter_harness.sv``) toggles the clock in every solver step, so the latches of the clock gates
(``rxa_clock_gate``) and the registers behind them keep their timing. Reset is asserted in the first
cycle, and every other input, ``scan_en`` included, is free in every step. Both copies start from the
same state, whatever it is, because a register without reset would otherwise start with a different
value in each.

The induction closes with lemmas that each register holds the same value in both copies, except the
registers that the mutation keeps apart, whose relation is stated in the proof's own file
(``formal/*.smtc``). The registers are listed from the miter before each run, so a register added to the
RTL is covered without an edit. The lemmas are checked like the outputs, from reset in the base case and
in the induction step. SymbiYosys runs the proofs with the smtbmc engine on z3, to a depth of 4 solver
steps (two clock cycles), the saturated run of mutant 28 as a bounded check of 8 steps, and since release
1.2 the wheel mutation as a bounded check of 24 steps.

Results
-------

``make proofs`` runs the five proofs in ``build/formal/`` and lists each result against the one
expected. It fails when any result differs from the expected one. The figures below are from one run
on the RTL of release 1.2, about 11 minutes on one core.

=====================  ===============================================  ========  ======  =======
proof                  mutation                                         expected  result  time, s
=====================  ===============================================  ========  ======  =======
ingress                97: bit 2 of ``wheel + 3'd1`` stuck at 1         fail      fail    4
ingress-bit0           bit 0 of ``wheel + 3'd1`` stuck at 1             fail      fail    1
admission              28: counter 5's clock gate left open when the    pass      pass    619
                       counter is full, while counter 5 is not
                       clocked at 2^32 - 1
admission-bit0         bit 0 of counter 5 inverted on the increment     fail      fail    11
                       path
admission-saturated    28, from counter 5 at 2^32 - 1                   fail      fail    16
=====================  ===============================================  ========  ======  =======

Mutant 97
~~~~~~~~~

The mutation sets bit 2 of ``wheel + 3'd1`` in the assignment of ``wheel_next`` in ``rxa_ingress``, so
the wheel steps 0, 5, 6, 7, 4 where the original steps 0, 1, 2, 3, 4. The wheel is only compared with
the service slot (``wheel == SERVICE_SLOT`` and ``wheel_next != SERVICE_SLOT``), and both sequences
reach slot 4 in the same cycles. The proof keeps the two wheels apart. After reset the original wheel
is at most 4, and the mutant's wheel is 0 where the original's is 0 and the original's with bit 2 set
otherwise.

Up to release 1.1 the proof passed: every output of ``rxa_ingress`` was the same for the original and
the mutant in every cycle from reset under all inputs, so the mutant was equivalent. In release 1.2 the
sweep is due when ``sweep_age`` plus ``to_service``, which is 5 less the wheel, exceeds 10, so the
mutant's wheel values 5, 6 and 7 give other distances to the service slot. The run is now a bounded
check of 24 steps without the register lemmas, and an output differs at step 15 (the trace was not read).
The rate part of ``test=heap`` kills the mutant in the testbench.

With bit 0 stuck at 1 instead, the wheel steps 0, 1, 3, 5, 7, 1 and never reaches the service slot.
The base case fails at the second clock edge, on the relation of the wheels.

Mutant 28
~~~~~~~~~

In release 1.0 the mutation inverted bit 6 on the hold input of the multiplexer in front of counter 5
(``g_counter[5].value``, the count of heap-full drops) in ``rxa_admission``. Since release 1.1 the
counter saturates by closing its clock gate, whose enable holds ``!(&value)``, and the flops load without
a multiplexer. The proof now takes the mutation of that form: the term is dropped from counter 5's enable,
so a full counter 5 is clocked by its next increment and wraps to 0. The proof is made in place on
``rxa_admission``, with no copy of the counter in a harness.

The counter is clocked by an increment of counter 5 or by ``scan_en``. The proof assumes that the
original's counter 5 is never at 2^32 - 1 while either is asserted outside reset. Under that assumption
every register and every output of the two copies are equal in every cycle from reset. The condition is
exact. The saturated run starts both copies from the same state with counter 5 at 2^32 - 1, without
reset and without the lemmas, and compares the outputs alone. An output differs at the third solver
step, as a counter read of index 5 after the next increment finds 2^32 - 1 in the original and 0 in the
mutant (the trace itself was not read). A test that kills
the mutant must therefore first count 2^32 - 1 heap-full drops, at most one a cycle, which takes at
least 4.51 s at the core clock of 1.052 ns.

With bit 0 of counter 5 inverted on the increment path, the first increment after reset leaves the two
counters apart, and the base case fails at the second clock edge on the counter's lemma.

What the proofs leave out
-------------------------

- The proofs are made on the RTL of one module each, not on a netlist, and not on ``parapet_rxa``.
  Because every output of the module is compared, any use of them in the top level is covered.
- The mutations are written again from the descriptions in the sign-off report (multiplexer, input
  and bit), not taken from the report's mutated netlist.
- Both copies start from the same state. Unknown values are not modelled, since the solver works with
  two values.
- The clock has a fixed period of two solver steps, and the inputs may change in every step. Delays
  are not modelled.
- The saturated run starts from a state in which the other registers are free, and does not build the
  2^32 - 1 increments from reset.
- Survivors 9, 15, 20 and 99 have no proof.
