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
own counts at the end. In the reset runs, phase 0 changes the reset input
just after a ``clk`` edge that coincides with a ``ctrl_clk`` rising edge,
and phase 1 just after the ``clk`` edge between two ``ctrl_clk`` edges.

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
   * - ``+test=core_reset +phase=0``
     - ``rst_n`` asserted in mid-traffic, with a bank read in flight, for at
       least 16 cycles. The read ends with SLVERR. In reset, register reads
       are served (``STATUS`` shows only ``CORE_RESET``, the counters read
       0) and a bank read and a geometry write get SLVERR. ``seg_ready`` and
       ``roi_valid`` stay low over the stated window, and the pixel stream
       is compared word for word. A segment and a bank read are offered in
       the first cycle after release. ``CTRL.RUN`` and
       ``STATUS.CONST_VALID`` read 0, lane and covariance bank words read
       back as loaded, and no ROI leaves before the geometry is reloaded.
       The short case then runs and must match in full.
     - none
     - Resets, Core reset alone
   * - ``+test=core_reset +phase=1``
     - As phase 0, with the reset edges on the other ``clk`` phase.
     - none
     - Resets, Core reset alone
   * - ``+test=ctrl_reset +phase=0``
     - ``ctrl_rst_n`` asserted in mid-traffic while the high half of a lane
       bank word is in flight. The engine must drain within 400 cycles and
       keep segments queued in the input buffer. A control-port access is
       made in the first ``ctrl_clk`` cycle after release. The word in
       flight and its neighbours read back either as loaded or, for the word
       in flight, as the complete new word. After RUN and ``CONST_VALID``
       are set again the queued segments complete and match the model.
     - none
     - Resets, Control reset alone
   * - ``+test=ctrl_reset +phase=1``
     - As phase 0, with the reset edges on the other ``clk`` phase.
     - none
     - Resets, Control reset alone
   * - ``+test=axi``
     - Reset values of the registers, unmapped addresses and missing lane
       banks, writes to read-only registers and partial write strobes, each
       with its stated answer. A write and a read waiting together, bank and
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
     - 12 x 6 = 72
   * - ``latency_cycles``
     - at most 56
     - 39 at 6 lanes

The measured values go into the run records in ``runs/``.

The testbench runs only at the default of 6 lanes, because sign-off does
not let it override parameters. The job tables at 5, 7 and 8 lanes are
covered by the model's self-check. The RTL at those lane counts needs a
short project script that runs the workload run with ``LANES`` set to 5, 7
and 8 at elaboration, so that the deferred curvature jobs are seen in RTL.
Until that script exists and passes, the RTL at those lane counts is
unchecked.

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
     - skew and insertion delay of each clock, and the spread of the port
       registers around the mean arrival
     - after clock tree synthesis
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

A check that cannot run counts as failed, and so does a missing report or
an unparsed line. The chip-level pin skew between ``clk`` and ``ctrl_clk``
is outside the block and is left to the chip's own timing.
