Mutant survivors on release 1.6's RTL
=====================================

Sign-off's mutants check on release 1.6's RTL (commit ``b523164``, run
R43 at 135 MHz and R44 at 115 MHz) leaves six survivors: 9, 16 and 32 of
the 30 mutants over all modules, and 96, 98 and 110 of the 20 control
mutants. Their descriptions are those of 10, 16, 32, 97, 99 and 111 of
release 1.4's draw, and the arguments that kept them as survivors rested on
output traces of release 1.4's RTL. Release 1.6 changed ``const_store``,
``in_buffer`` and ``mbist``, so we ran the traces again on the current RTL,
added a check for the two survivors that open a clock gate, and proved the
other four on their units. The RTL and the draw are unchanged.

Runs M1 to M3 are sign-off runs (``--only lock,design,bench,coverage,mutants``)
in ``build/mutants17``. M4 is ``make mutant_traces``, M5 to M7 are
``make idle_gates`` and M8 is ``make mutant_proofs``, which failed because
two of its proofs did not finish.

Clock gates in idle
-------------------

The block description states that every unit is gated at the root of its
branch, so that an idle block clocks only the root, the gates and
``pix_pass``. Survivor 9 inverts ``core_in_reset`` in lane 0's test enable,
which keeps lane 0's gate open whenever the core is out of reset. Survivor
96 holds the output buffer's gate enable at 1. Every register behind either
gate loads only with its valid, so neither changes a port, and no check at
the ports can see them.

We first bound a monitor to every ``sg13g2_slgcp_1`` cell from the bench
file. The kit cell keeps its type and pin names in the RTL, in the
flattened RTL that sign-off mutates, and in the synthesized and routed
netlists, so one bind would have served every view. Sign-off's design
check refused it in M1, and we stopped that run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/saffron_roi_tb.sv:2189 bind sg13g2_slgcp_1

The monitors therefore moved to ``tb/idle_gates.sv``, which sign-off does
not build. The ``idle`` run now waits 100 cycles after its last control
access and then watches the gates for the remaining 2,000 of its 2,100
cycles, so its power window and figures are unchanged. It fails on any
gated clock edge in that window, and on a number of monitors other than
12 + ``LANES``. Without monitors it prints that the check did not run.
``make idle_gates`` builds the monitors in and runs ``idle`` on the RTL and
on the routed netlist.

Sign-off's gate-level check flattens each netlist into plain logic with no
cell left to bind, so the check cannot run there, and sign-off's own bench
never carries it. Sign-off's mutants check therefore still counts 9 and 96
as survivors.

Output traces
-------------

``make mutant_traces`` applies each survivor's patch to its own copy of
``rtl/`` and runs the twelve runs of ``design.json`` and ``eco_resets`` on
that copy and on an unchanged copy, from X, zeros, all ones and three
random starts, one simulator thread each, four at a time. The output ports
are written on every ``clk`` falling edge and compared line by line. The
idle monitors are built in. M4 took 123 s for 546 simulations:

.. code-block:: text

   version runs compared bench_not_passed differing first_difference
   unmutated 78 78 0 0 none
   m9 78 78 6 0 none
   m16 78 78 0 0 none
   m32 78 78 0 0 none
   m96 78 78 6 0 none
   m98 78 78 0 0 none
   m110 78 78 0 0 none
   MUTANT TRACES DONE

The six failing runs of 9 and of 96 are ``idle`` from each start. No
survivor changes an output in any run.

Proofs
------

``make mutant_proofs`` builds a miter of the unit against a copy with the
survivor applied, with stand-ins for the clock-gate cell (a latch open
while ``CLK`` is low) and for the single-port SRAM. Inputs are free and are
taken on the rising ``clk`` edge, the run starts in reset, and the latches
and gated clocks are modelled as such. Three tasks run for each survivor:

* ``unit`` compares every output port with no rule on the inputs, by
  bounded model check to 20 cycles. Each survivor shows a difference there,
  which also shows that each miter can fail.
* ``context`` adds the rules that the unit's neighbours keep and compares
  what the neighbours take. It is proved for every depth by PDR after
  register correspondence, which merges the registers that both copies
  share, with a limit of 1,500 s.
* ``reach`` covers a case that the rules must leave open, so that a
  contradiction in them cannot make ``context`` pass.
* ``bounded``, for 32 and 16, checks the context by bounded model check
  to a fixed depth, with the same limit.

The first ``context`` of survivor 16 found a difference with ``bist_en``
raised outside ``bist_mode``, so that a bank read was lost while bank 3
still held the written word. ``mbist`` never does that, and the BIST rules
were added. The next ``context`` passed on a contradiction: it assumed
``bist_mode`` high in reset while the held inputs start at zero. Its
``reach`` task found nothing reachable, not even a pop, and that rule was
dropped. The ``reach`` tasks were added to every miter after that.

.. list-table::
   :header-rows: 1
   :widths: 8 24 40 28

   * - survivor
     - unit task
     - context rules and compare
     - context and bounded tasks
   * - 98
     - ``post_tag`` differs at cycle 4
     - ``post_tag`` compared only when ``fit_post`` takes it (round-0 half
       sums of a current segment), every other port always
     - proved for every depth, 17 s
   * - 110
     - ``lookup_tag`` differs at cycle 7
     - ``fit_tag`` loads only with the one-cycle ``fit_valid``, at least
       nine cycles apart, as ``fit_post`` drives them
     - proved for every depth, 8 s
   * - 32
     - the gate closes in a round window, so ``ib_pop`` and ``read_go``
       differ at cycle 3
     - ``seg_done`` never runs ahead of the segments whose last half sums
       have left. One copy carries the claim that the removed terms are
       never high while the rest of the gate enable is low, with two
       helper claims on the in-flight count.
     - did not finish in 1,500 s. Bounded: no violation in the first 200
       cycles from reset, 41 s.
   * - 16
     - lane 3's bank word and BIST read data differ at cycle 3
     - ``const_store`` with ``fit_seq`` and the five lanes in each copy,
       the ``seg_done`` rule, ``bist_en`` only in ``bist_mode``,
       ``bist_mode`` rising only from a reset and no segment offered in
       ``bist_mode``. Compared at the sequencer's ports, at the covariance
       words, and at BIST read data two cycles after a BIST read.
     - did not finish in 1,500 s. Bounded: no difference in the first 11
       cycles, then the limit.

The ``reach`` tasks reached their covers: a whole segment through the
rounds and the two tags apart for 98 (steps 41 and 9 of two a cycle), a
window of a new segment while an earlier one waits to be done for 32 (step
43), a lookup with a tag for 110 (step 17), and a bank 3 write followed by
a round's bank reads for 16 (step 7). The summary of M8:

.. code-block:: text

   m98 unit: FAIL, failed assertion at step 9, 17 s, as expected
   m98 context: PASS, 17 s, as expected
   m110 unit: FAIL, failed assertion at step 15, 8 s, as expected
   m110 context: PASS, 8 s, as expected
   m32 unit: FAIL, failed assertion at step 7, 20 s, as expected
   m32 context: TIMEOUT, 1501 s, UNEXPECTED
   m32 bounded: PASS, 41 s, as expected
   m16 unit: FAIL, failed assertion at step 7, 19 s, as expected
   m16 context: TIMEOUT, 1501 s, UNEXPECTED
   m16 bounded: TIMEOUT, 1501 s, UNEXPECTED

For 32 the engines first ran on a miter of two copies, where register
correspondence could not merge the registers behind the changed gate, and
bounded model check stalled after cycle 14. On one copy with the claim and
the ``seg_done`` rule inside the unit, 200 cycles took 41 s. For 16 the bounded
check stalled on frame 23, where the lanes' multipliers take the two
different bank words.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - R43 (135 MHz)
     - M2 (135 MHz)
     - M3 (115 MHz)
   * - bench
     - twelve runs pass
     - twelve runs pass, 2.5 s simulated
     - twelve runs pass, 2.8 s simulated
   * - coverage, lines and branches
     - 98.2%, 96.6%
     - 98.2%, 96.6%
     - 98.2%, 96.6%
   * - mutants, all (bar 85%)
     - 90%, survivors 9, 16, 32
     - 90%, the same
     - 90%, the same
   * - mutants, control (bar 70%)
     - 85%, survivors 96, 98, 110
     - 85%, the same
     - 85%, the same
   * - figures
     - 11.98 cycles a segment, latency 39
     - unchanged, ``idle`` window 35,868 to 51,423 ns as in R43
     - unchanged from R44, ``idle`` window 42,106 to 60,365 ns

M5 passed on the RTL from X, zeros, all ones and three random starts, and
on the routed netlist of T52 from X, all ones and one random start, each
with ``all 17 unit clock gates closed for 2000 cycles``. M6 and M7 ran the
same target on the copies of 9 and 96 and failed from all six starts:

.. code-block:: text

   FAIL rtl from x: exit 0, BENCH FAIL 1 errors, idle: 2000 gated clock edges in 2000 idle cycles, the first at saffron_roi_tb.dut.g_fit_lane[0].u_fit_lane.u_lane_gate.u_cell.u_idle_monitor
   FAIL rtl from x: exit 0, BENCH FAIL 1 errors, idle: 2000 gated clock edges in 2000 idle cycles, the first at saffron_roi_tb.dut.u_out_buffer.u_clock_gate.u_cell.u_idle_monitor

Open and unchecked
------------------

* Sign-off's mutants check still reports six survivors, because its bench
  cannot carry the idle monitors. The bars hold without them.
* The idle gate check does not run in sign-off's gate-level runs, whose
  flattened netlists keep no cell to bind. It runs on the routed netlist in
  ``make idle_gates`` only.
* Survivor 32 is shown for the first 200 cycles after a reset only, and
  survivor 16 for the first 11. Their proofs for every depth did not
  finish, so ``make mutant_proofs`` fails. Both still rest on the traces
  and on the reasons in the verification plan beyond those depths.
* The context rules are taken from the neighbouring units' RTL and from
  the specification. They are stated in the miters, not proved in the same
  runs, and ``mbist`` is not in the miter of survivor 16.
* The SRAM stand-in of survivor 16 keeps four words per bank, indexed by
  the low address bits, ignores the bit masks and starts at zero. The
  survivor acts on the macro's output register, not on the array, and both
  copies see the same writes.
* The proofs run at five lanes only.
