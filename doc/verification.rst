Saffron-ROI verification plan
=============================

``saffron_roi`` is verified against the Saffron-ROI specification and the
Saffron-ROI interface document. A bit-exact reference model in ``model/``
writes the test vectors, and a self-checking testbench in ``tb/`` drives the
block at its ports, compares every ROI with the model's, and ends each run
with ``BENCH PASS`` or ``BENCH FAIL``. The same testbench runs on the RTL, on
the synthesized netlist and on the final netlist, in the simulator and in
Verilator.

Reference model
---------------

The model follows the specification section by section, from the number
formats to ROI formatting, and carries the job tables for 5 to 8 lanes. A
case generator builds the constant and geometry tables from a simple
detector description and samples tracks, some with a wrong hit, for the
segments. It writes the files of the specification's section Test vectors
into ``tests/cases/``:

* ``load_L5.mem`` to ``load_L8.mem``, the control-port writes that load the
  lane banks, the covariance bank and the geometry table for each lane count
* ``workload`` (240 segments), ``partial`` (40), ``latency`` (16) and
  ``short`` (64), each as segments, expected ROIs and ROIs per segment

The segments use sub-sectors 0 to 7. For each case the generator prints how
many segments are flagged by the chi-square cut, how many windows split
across two ladders, how many products and window edges saturate, how many
coordinates were clipped, and how often the true crossing lies inside its
window. These counts are read before the cases are committed, and a case in
which flagged segments, split windows or saturation are missing gets more
segments of that kind.

Self-check
~~~~~~~~~~

The model checks itself when it is run as a script, and fails on any
difference:

* Each job table holds jobs 0 to 19 exactly once a segment, needs at most
  four round addresses in each lane bank, and keeps lanes times cycles a
  segment at 72 or below.
* No curvature job starts before cycle 9 or takes ``C`` at any cycle but
  10, and the half sums of ``C`` leave the lanes at least four cycles
  earlier.
* Every case is run through the schedule of each lane count, back to back,
  with the constants read only from that lane count's bank images and
  ``C`` checked to be on time for every curvature job. The ROIs and counts
  must equal those of the plain fit, word for word.
* The files in ``tests/cases/`` must equal what the generator writes now.

Where the model and the specification differ, the specification rules and
the model is corrected.

Testbench runs
--------------

The testbench loads the tables with the load file that matches
``CONFIG.LANES``, sets ``STATUS.CONST_VALID`` and ``CTRL.RUN``, and then runs
one case. ``ctrl_clk`` runs at twice the ``clk`` period, with its rising
edges on every second ``clk`` rising edge. Each run has a watchdog, and all
twelve together must finish within 40 seconds in Verilator, because the
gate-level and mutant checks repeat them many times.

Every run also checks the link rules and the counters. A valid stays up
with its data unchanged until the transfer, nothing is lost, doubled or
reordered, and ``SEG_COUNT`` and ``ROI_COUNT`` agree with the testbench's
own counts at the end. The ``resets`` run makes each reset twice. In phase
0 the reset input changes just after a ``clk`` edge that coincides with a
``ctrl_clk`` rising edge, and in phase 1 just after the ``clk`` edge between
two ``ctrl_clk`` edges. Each phase starts from a running engine on freshly
loaded tables.

Sign-off allows twelve runs at most, and the three BIST fault runs took the
place of three reset runs. The two phases of the core reset and the two
phases of the control reset, each with all of its checks, now run one after
the other in ``resets``.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - run
     - what it checks
     - figures
     - specification section
   * - ``+test=workload``
     - The 240 segments of the workload case back to back, with
       ``roi_ready`` high and random pixel traffic. Every ROI is compared in
       order. The rate is taken between the last ROIs of the segments at one
       quarter and three quarters of the case, so fill and drain are
       excluded, and the run fails above 12 cycles a segment at 5 and 6 lanes
       or 9 at 7 and 8. The window between those two points gives the
       full-load power activity.
     - ``lanes``, ``cycles_per_segment``, ``workload_start_ns``,
       ``workload_end_ns``
     - Fit, Schedule and flow control
   * - ``+test=partial``
     - The 40 segments of the partial case, one offered every 48 cycles.
       Every ROI is compared. Its window gives the partial-load power
       activity.
     - ``partial_start_ns``, ``partial_end_ns``
     - Schedule and flow control
   * - ``+test=idle``
     - Tables loaded and RUN set, then 2,100 cycles with no segment and a
       quiet control port while the pixel stream runs at full rate. At least
       2,000 pixel words must arrive two cycles after they entered, and no
       ROI may leave. Its window gives the idle power activity.
     - ``idle_start_ns``, ``idle_end_ns``
     - Units (``pix_pass``)
   * - ``+test=latency``
     - The 16 segments of the latency case, each offered only after the
       previous one has left. The latency runs from acceptance at
       ``seg_valid`` to the transfer of the segment's last ROI, and the
       figure is the largest of the 16.
     - ``latency_cycles``
     - Latency
   * - ``+test=backpressure``
     - The workload case offered three times over, with ``roi_ready`` held
       low until ``seg_ready`` has stayed low for 200 cycles. No ROI may
       transfer meanwhile. ``roi_ready`` then toggles at random until every
       ROI has arrived in order.
     - none
     - Schedule and flow control
   * - ``+test=resets``
     - Core reset, phase 0 then phase 1: ``rst_n`` asserted in
       mid-traffic, with a bank read in flight, for at least 16 cycles. The
       read ends with SLVERR. In reset, register reads are served
       (``STATUS`` shows only ``CORE_RESET``, the counters read 0) and a
       bank read and a geometry write get SLVERR. ``seg_ready`` and
       ``roi_valid`` stay low over the stated window, and the pixel stream
       is compared word for word. A segment and a bank read are offered in
       the first cycle after release. ``CTRL.RUN`` and
       ``STATUS.CONST_VALID`` read 0, lane and covariance bank words read
       back as loaded, and no ROI leaves before the geometry is reloaded.
       The short case then runs and must match in full.
       Control reset, phase 0 then phase 1: ``ctrl_rst_n`` asserted in
       mid-traffic while the high half of a lane bank word is in flight.
       The engine must drain within 400 cycles and keep segments queued in
       the input buffer. A control-port access is made in the first
       ``ctrl_clk`` cycle after release. The word in flight and its
       neighbours read back either as loaded or, for the word in flight, as
       the complete new word. After RUN and ``CONST_VALID`` are set again
       the queued segments complete and match the model.
     - none
     - Resets, Core reset alone, Control reset alone
   * - ``+test=axi``
     - Reset values of the registers, unmapped addresses and missing lane
       banks, writes to read-only registers and partial write strobes, each
       with its stated answer. A write of ones to ``STATUS`` reads back
       ``0x2`` before any geometry word is written and ``0x3`` after the
       geometry table is loaded. A write and a read waiting together, bank and
       geometry round trips, memory accesses while RUN is 1, a RUN = 1 write
       with a bank read, and a RUN = 0 write with a bank read while segments
       are in flight, which must get SLVERR before the drain.
     - none
     - Control and memory access
   * - ``+test=bist``
     - BIST entered through a core reset in mid-traffic. During ``bist`` the
       pixel stream flows, no segment is accepted, and a bank read and a
       geometry write get SLVERR. ``mbist_done`` must rise within 200,000
       cycles with ``mbist_fail`` at 0. After the core reset that leaves
       ``bist``, both outputs, RUN and ``CONST_VALID`` read 0, and RUN set
       alone pops nothing. After a full reload the segments match the
       model.
     - none
     - Memory BIST
   * - ``+test=bist +fault=ib``, ``+fault=bank``, ``+fault=ob``
     - Four BIST sessions, each entered through a core reset with
       ``mbist_en`` high, while the SRAM model of the named master (input
       buffer, lane and covariance banks, output buffer) plants faults in
       one of its instances. ``mbist_done`` must rise in every session.
       ``mbist_fail`` must be 0 after the first session, which has no
       fault, and 1 after each of the next three (a read bit stuck at 0, a
       read bit stuck at 1, a coupling fault in the array). After the core
       reset that leaves ``bist``, both outputs read 0 and the short case
       runs on the reloaded tables. From release 1.2 one more session
       follows for each further macro of the master (section Memory BIST
       map).
     - none
     - Memory BIST
   * - ``+test=hazards``
     - A geometry write right after RUN = 0, with a segment in flight, must
       get SLVERR and leave the table unchanged, and the segment must finish.
       After a core reset alone with RUN at 1, RUN and ``CONST_VALID`` read
       0, and RUN set alone pops nothing for 300 cycles. After the geometry
       reload every ROI matches the model.
     - none
     - Control and memory access, Resets

Each figure is printed as a ``FIGURE`` line and read by sign-off under the
name ``bench_`` followed by the figure. The ``_start_ns`` and ``_end_ns``
figures bound the power windows. Two figures have limits:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - value the specification gives
   * - ``cycles_per_segment`` times ``lanes``
     - at most 72
     - 12 x 6 = 72 (the plan's 6 lanes; 5 are built)
   * - ``latency_cycles``
     - at most 56
     - 39 at 5 lanes

The measured values go into the run records in ``runs/``.

Reset cases of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 takes the reset off the request data of the control port and
clears the request toggle, the input buffer's write enable and the BIST
write data on the clock edge. Its reset cases run as ``+test=eco_resets``,
beside ``+test=resets``. Release 1.4 kept them in a patch to the bench;
from release 1.5 they stand in the bench itself. Sign-off's bench allows
at most twelve runs, so ``make reset_bench_rtl`` runs both on the RTL and
``make reset_bench_netlist`` on the routed netlist (``RESET_BENCH_NETLIST``,
the final netlist unless given). Each case runs in phase 0 and phase 1 and
ends with every loaded word of the banks and the geometry table read back
over the control port.

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
   * - control reset in a bank write
     - With the engine stopped, the reset falls from one ``ctrl_clk`` cycle
       before to four after the high half is offered, on each bank in
       turn. The word reads back as loaded or as the complete new word, and
       as the new word when the write was answered OKAY. Both outcomes must
       occur.
   * - control reset in fitting
     - Six resets in the workload stream. RUN and ``CONST_VALID`` read 0,
       the engine drains and pops nothing more, queued segments stay and
       complete in order, and the counters are unchanged.
   * - core reset in BIST
     - A session cut one third in and run again ends as an uncut one, with
       ``mbist_fail`` and ``MBIST_MAP`` at 0. A session cut three quarters
       in while leaving ``bist`` leaves ``STATUS`` at ``0x2``. After a full
       reload the readback equals the reload.
   * - core reset in an input-buffer write
     - The reset falls on an edge that takes a segment, after 2 and after
       100 segments, with segments on offer until it acts. Banks keep their
       words and the geometry table reads 0. With RUN set and no segment
       sent no ROI leaves, and the short case then matches.

The locked bench already had parts of these cases: ``test_ctrl_reset``
resets the control domain during a bank write that the running engine
refuses, and reads back five words of one bank; ``test_core_reset`` resets
the core in back-to-back traffic and reads back one word of two banks. No
locked case resets the core during BIST. Planted in the patched RTL, four
of six faults fail ``eco_resets`` with the case named (a control reset
that writes zeros to the last requested word, one that ends the round
window, a BIST read-check pipeline without reset, and input registers
reset only with both domains), and two pass (design review, row DR58). A
late edge near a clock edge is a timing matter, which no RTL or zero-delay
netlist run shows; the reset-path check and sign-off judge it.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for an access in the first cycle after each reset
ends. ``make first_access`` runs a directed bench of its own
(``checks/first_access_tb.sv``) on the RTL and on the routed netlist, with
the models of the reset cases. It releases a control reset, a core reset
and both together, each on a ``ctrl_clk`` edge and on the ``clk`` edge
between two ``ctrl_clk`` edges, and offers an access in the first cycle
after each release: a ``CTRL.RUN`` write, a ``STATUS.CONST_VALID`` write, a
bank word in two halves, a bank read, a geometry write and read. Every
value is read back. Throughout, the control port must hold every ready and
valid low from the second ``ctrl_clk`` edge after ``ctrl_rst_n`` falls to
the second after it rises. With the control-register gate's enable built
without the write valids, the first write after a control reset goes
unanswered and the bench fails (own checks record). It runs in zero
delay, like the reset cases.

Geometry table lost in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make table_loss`` runs ``checks/table_loss_tb.sv`` on the RTL and on the
routed netlist, with the same models. After a reference start-up with the
full load of ``tests/cases`` and four segments of the short case, it loses
the geometry in a core reset after the load, in a BIST run after the load
and in a core reset between the geometry words and the bank words. Each
time it writes ``CONST_VALID`` = 1 and ``RUN`` = 1 with four segments on
offer: ``CONST_VALID`` must read back 0 and no ROI may leave in 600
cycles. After the geometry (and, after BIST, the banks) is loaded again,
``CONST_VALID`` must read 1 and the 12 ROIs must equal the reference's. A
control reset alone after a full load must leave ``CONST_VALID`` writable
with no reload. On the RTL of release 1.7 the three loss cases fail
(``CONST_VALID`` reads 1 and 8 ROIs of the cleared table leave) and the
other two pass (record Release 1.8).

The locked testbench runs only at the built default of 5 lanes, because
sign-off does not let it override parameters. The job tables at 6, 7 and 8
lanes are covered by the model's self-check. Of the RTL at those lane
counts only the table-loss bench is run (``TABLE_LOSS_LANES``).

SRAM models
~~~~~~~~~~~

The testbench, and sign-off's mutant and gate-level runs, use SRAM models of
our own from ``tb/models/``. Each has the name and pins of one kit master
and instantiates the kit's behavioural core unchanged, with a fault layer on
its read data. Without ``+fault`` the layer passes the core's data through.
With ``+fault=ib``, ``bank`` or ``ob`` one instance of that master is armed,
picked by a part of its name that the RTL and both netlists share:

.. list-table::
   :header-rows: 1

   * - ``+fault``
     - master
     - instance
     - faulty bit
     - coupling, aggressor to victim word
   * - ``ib``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``g_slice[0]``
     - 5
     - 3 to 4
   * - ``bank``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``g_bank[0]``
     - 37
     - 3 to 4
   * - ``ob``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_sram_low``
     - 20
     - 300 to 301

The armed instance counts a BIST session once ``BIST_EN`` has been high for
16 clock edges, so a flop that powers up high before reset starts none. Its
first session has no fault, the second reads the bit as 0, the third reads
it as 1, and in the fourth a write that raises the bit in the aggressor word
sets the same bit of the victim word in the core's array. Outside a session
the data pass unchanged, so the short case after BIST runs on clean
memories.

Memory BIST map
~~~~~~~~~~~~~~~

Release 1.2 adds ``STATUS.MBIST_MAP``, and the bench gains the checks below
within its existing runs, so it stays at twelve runs. In the fault runs,
after the four sessions on the instance of the table above, the fault layer
arms each further macro of the named master in turn, one session each, with
a single fault (stuck at 0, stuck at 1 and coupling in turn). The ``ib`` run
thus faults the four input-buffer macros, ``bank`` the five lane banks and
the covariance bank, and ``ob`` the two output-buffer macros.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what passes
   * - ``+test=bist``
     - ``MBIST_MAP`` reads 0 once ``mbist_done`` is 1, and again after the
       core reset that leaves ``bist``.
   * - ``+test=bist +fault=ib``, ``+fault=bank``, ``+fault=ob``
     - After every session, ``MBIST_MAP`` holds exactly the bit of the macro
       faulted in that session, or 0 after the session without a fault.
       ``STATUS.MBIST_FAIL`` and the ``mbist_fail`` port equal the OR of the
       field. During the core reset that follows a failing session,
       ``STATUS`` reads only ``CORE_RESET``. A control reset leaves the field
       unchanged, and after the core reset that leaves ``bist`` it reads 0.
   * - the three fault runs together
     - Each of the twelve bits has been seen set alone.
   * - ``+test=workload``
     - ``MBIST_MAP`` reads 0 in ``func`` at the end of the run.
   * - ``+test=axi``
     - ``MBIST_MAP`` reads 0 after reset, and a write of ones to bits 27:16
       leaves it at 0.

The checks of the fault runs that expect a set bit are required to fail on
the RTL of release 1.1, where bits 27:16 always read 0 (record Bench of
release 1.2). The checks that the field reads 0 pass on either RTL.

Coverage and mutants
--------------------

Both are sign-off checks on the twelve runs together:

* Coverage must reach 90% of the RTL's lines and of its branches. The
  uncovered list is read after each run, and an exclusion is added only
  with a written reason, for code that no input reaches.
* Of 30 mutants drawn over all modules at least 26 must be caught, and of 20
  more in control logic (state machines, counters, enables, resets and
  one-bit outputs) at least 14. A mutant is caught when a run fails or
  hangs. A survivor is answered with a better test.

Mutant survivors
~~~~~~~~~~~~~~~~

Five mutants of the first draw survived the bench before the BIST fault
runs (record Mutant survivors). The fault runs catch one of them, and the
draws on the RTL of releases 1.3 and 1.4 (R28, R32) left six, whose output
traces matched the unmutated RTL's in every run.

The draw on release 1.6's RTL (commit ``b523164``, R43 and R44) leaves the
same six, numbered 9, 16 and 32 of all mutants and 96, 98 and 110 of the
control mutants. Release 1.6 changed ``const_store``, ``in_buffer`` and
``mbist``, so every argument below was run again on that RTL (record Mutant
survivors on release 1.6's RTL, runs M1 to M8). Three kinds of evidence
are used:

* Output traces. ``make mutant_traces`` applies each survivor to its own
  copy of the RTL and runs the twelve runs of the bench and ``eco_resets``
  on it and on an unchanged copy, from X, zeros, all ones and three random
  starts. The output ports are taken on every ``clk`` falling edge and
  compared. No survivor changes an output in any of its 78 runs (M4).
* The idle gate check. The ``idle`` run waits 100 cycles after its last
  control access, and every unit's clock gate must then stay closed for
  the remaining 2,000 cycles. Monitors bound to the ``sg13g2_slgcp_1`` cells
  count the gates and their gated edges, and there must be 12 + ``LANES``
  gates. Sign-off's bench may not reach inside the design, so the monitors
  stand in a file of their own that sign-off does not build, and its bench
  reports that the check did not run. ``make idle_gates`` runs the check on
  the RTL from six starts and on the routed netlist from three (M5).
* Proofs on the unit. ``make mutant_proofs`` checks a miter of the unit
  against the survivor's copy from reset, with stand-ins for the clock-gate
  cell and the single-port SRAM. Task ``unit`` compares every output port
  under free inputs and finds the difference there. Task ``context`` adds
  the rules that the neighbouring units keep, compares what they take, and
  must be proved for every depth within 1,500 s. Task ``reach`` covers a
  case that the rules must leave possible, so that contradicting rules
  cannot pass, and task ``bounded`` checks the context to a fixed depth
  where the proof for every depth is hard. An undecided task fails the
  target, and it fails now for 32 and 16 (M8).

.. list-table::
   :header-rows: 1
   :widths: 8 28 34 30

   * - number
     - mutant
     - test or proof
     - caught or shown
   * - 9
     - ``saffron_roi.v``: ``core_in_reset`` inverted in the clock-gate test
       enable of lane 0
     - the idle gate check
     - caught by ``make idle_gates`` from every start (M6), not by
       sign-off's bench. Lane 0's gate stays open out of reset. No output
       changes (M4), since every flop behind the gate loads only with its
       valid.
   * - 96
     - ``out_buffer.v``: ``reserved != 0`` stuck at 1 in the clock-gate
       enable
     - the idle gate check
     - caught by ``make idle_gates`` from every start (M7), not by
       sign-off's bench. The output buffer's gate never closes. No output
       changes (M4).
   * - 32
     - ``fit_seq.v``: the terms ``ib_pop`` to ``wait_valid`` of
       ``seq_busy`` stuck at 0
     - traces, and a proof on ``fit_seq`` that these terms are never high
       while the rest of the gate enable is low, with ``seg_done`` never
       ahead of the segments whose last half sums have left
     - not caught. No violation in the first 200 cycles after a reset
       (M8), and no output change in the traces (M4). The proof for every
       depth did not finish in 1,500 s. Beyond 200 cycles the claim rests
       on the in-flight count, which is not 0 while a segment is in its
       rounds.
   * - 16
     - ``sram_1p_512x64.v``: ``A_REN`` stuck at 1 in bank 3
     - traces, and a miter of ``const_store`` with ``fit_seq`` and the
       lanes in each copy, compared at the sequencer's ports, the
       covariance words and BIST read data
     - not caught. No output change in the traces (M4), and no difference
       in the first 11 cycles of the miter (M8). The proof for every depth
       did not finish. A write reaches bank 3's read register, but every
       use of that register (lane 3's coefficients, a control-port read of
       the bank) follows a read of its own, since writes are granted only
       with the engine drained.
   * - 98
     - ``fit_seq.v``: ``load_active`` inverted for ``active_tag``
     - traces, and a miter of ``fit_seq`` with ``post_tag`` compared when
       ``fit_post`` takes it
     - proved harmless for every depth (M8). The tag loads one cycle
       later, in round 0 phase 2, and ``fit_post`` takes it with the round-0
       half sums, when both copies hold the same tag.
   * - 110
     - ``extrap.v``: ``fit_valid`` inverted for ``tag``
     - traces, and a miter of ``extrap`` with ``fit_tag`` loaded only with
       the one-cycle ``fit_valid``, at least nine cycles apart
     - proved harmless for every depth (M8). The tag loads one cycle after
       ``fit_valid`` and is read six cycles after it, before the next
       ``fit_valid``.

The rules of the context tasks come from the neighbouring units' RTL and
from this document, and are not proved in the same runs. The SRAM stand-in
keeps four words a bank, indexed by the low address bits, ignores the bit
masks and starts at zero. Survivor 16 acts on the macro's output register,
not on its array, and both copies see the same writes. The proofs run at
five lanes.

Sign-off's mutants check still counts all six as survivors, 90% of all
mutants and 85% of the control mutants caught (M2, M3), above the bars.
On release 1.8's RTL, which adds the geometry flags to ``geom_table`` and
``ctrl_regs``, the draw leaves the same six at the same figures, and
coverage reads 98.2% of lines (1,083 of 1,103) and 96.6% of branches (488
of 505) (R61, R62; the same on release 1.9's layout, R66, R67). The
traces and proofs above were not run again on that RTL.

The mutants check runs its simulations from all ones and its proofs from
zeros. A change that showed only from a random start would therefore not
be caught by it, which is why the trace comparison runs from random starts
as well.

Mutants are run from the first landing whose testbench passes, and coverage
from RTL freeze on. Until then each miss stands in ``tb/pending`` with its
figure.

At gate level every run must also pass from three random start states and
from all ones. Because both resets assert on a clock edge, the testbench
keeps the clocks running for the full reset length and judges no output
before the reset has acted.

Flow checks
-----------

These checks are the project's own scripts. They cover what the sign-off
command does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - what passes
     - when
   * - scan shift
     - a pattern shifted through every chain of the stitched netlist
       appears at its ``scan_out`` after exactly the chain length
     - after scan stitching
   * - four-state reset
     - a short four-state simulation in which ``seg_ready``, ``roi_valid``,
       the AXI ready and valid outputs, ``mbist_done``, ``mbist_fail`` and
       ``pix_out_valid`` are known after reset
     - every landing
   * - power
     - idle and partial-load power against full load, from the activity of
       ``idle``, ``partial`` and ``workload`` (limits in the Saffron-ROI
       floorplan notes, section Power targets)
     - first placement, every routed run
   * - clock tree
     - register skew of each clock at most 0.30 ns, SRAM clock pins within
       0.50 ns of the mean register arrival, insertion at most 2.5 ns at
       slow; on the routed layout at the slow, typical and fast corners on
       the extraction that sign-off times with, one session a corner
     - after clock tree synthesis, every routed run
   * - reset and scan-enable paths
     - with the flops' clear arcs on, each synchronized reset's assertion
       meets setup and hold into the SRAM pins (in ``func``, of the BIST
       pins only ``BIST_EN``), the clock gates' enables, the flops that it
       does not clear and the outputs, in ``func``, ``bist``, ``shift`` and
       ``capture`` at the slow and fast corners. A path counts as masked
       when, with every pin that the reset tree drives other than clear
       pins held at its asserted value, the timer finds none left, or when
       the gate's test enable then reads 1; the mask's own path must meet
       the same edge. ``scan_en`` meets setup and hold in ``shift`` as an
       input with the test ports' 10 ns budget (``make
       check_reset_paths``; ``PATHS_DROP_MASK`` leaves named mask pins free)
     - every routed run
   * - floorplan and scan targets
     - utilization, halos and keep-outs, no row under 14 um beside a macro,
       pin sides, macro orientations, chain count and length, routing
       layers
     - every landing, after global placement
   * - equivalence
     - the last netlist of the flow is proved equal to the RTL, with
       ``scan_en`` held at 0 and the scan outputs removed
     - every landing
   * - lane counts
     - the workload run at 5, 7 and 8 lanes
     - before RTL freeze
   * - SRAM models
     - the SRAM models of ``tb/models/`` with no fault planted read exactly
       as the kit's models, port by port, over 20,000 cycles of random
       accesses on both ports and both BIST paths (``make
       check_sram_models``)
     - after a change of the models
   * - equivalence of a metal-only change
     - the patched layout's netlist is proved equal to the patched RTL,
       and a layer-by-layer XOR of the two GDS files finds no base layer
       changed (``make release_equiv release_layers``)
     - every run of a metal-only change
   * - bench from other starts
     - every run of the bench passes from all ones and three random starts
       of the design (``make bench_starts``, which can also take a scratch
       copy of the RTL)
     - after a change of the bench
   * - IR share
     - both rails at most 1.2% at 1.25 times each grade's full load, on the
       router's static reading with the LEF's resistances, the SRAMs'
       supply pins apart, sign-off's per-instance power and the taps as
       sources; every tap on a supply pin and every pin fed (``make
       check_ir_share``)
     - every routed run, after sign-off
   * - timing views
     - the views of ``func``, ``shift``, ``capture`` and ``bist`` in a
       wrapper within 10 ps of flat timing on every port and every arc to
       each clock, at both grades and corners; the delivered SDC against
       the working SDC; the committed arcs tables equal to the views
       (``make views_check``)
     - every routed run
   * - idle clock gates
     - in the ``idle`` run every unit's clock gate passes no edge for
       2,000 cycles, with monitors bound to the gate cells, on the RTL and
       the routed netlist (``make idle_gates``)
     - after a change of the RTL or the bench

A check that cannot run counts as failed, and so does a missing report or
an unparsed line. ``make own_checks`` runs the clock tree, scan shift,
four-state reset, placement, reset-path and IR-share checks; a failed check whose
miss stands in the pending list under its name reads OPEN. The chip-level pin skew between ``clk`` and ``ctrl_clk``
is outside the block and is left to the chip's own timing.
