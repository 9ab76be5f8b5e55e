Release 1.7 record
==================

Release 1.7 completes the hand-off of release 1.6's layout, T52, which
stays as it is: its DEF and GDS keep release 1.6's SHA-256 (``8c857540...``
and ``9234a96c...``). The RTL, the constraints that the layout and sign-off
read, and the layout are unchanged. The release adds timing views of the
test modes, makes the IR share and fill's effect on timing checks of the
repository, and reruns the six mutant survivors on the current RTL.

.. image:: img/routed_t52_small.png

T52 as routed (run R43), unchanged in this release.

Timing views of the test modes
------------------------------

The views stage now also writes Liberty views of ``shift``, ``capture``
and ``bist`` at the slow and fast corners, made as the ``func`` views are:
one session a corner, on the sign-off extraction, from copies of the
mode's constraints without the ``set_driving_cell`` lines. Shift and
capture run at 40 ns at every grade and get one view each. BIST runs at
the grade's clocks and gets a view for each grade. The two BIST views
differ only in their minimum-period arcs, by 38 ps on ``clk`` and 77 ps on
``ctrl_clk``, which is the difference of the period-scaled setup
uncertainty (3% of 8.695 and 7.407 ns, and of 17.39 and 14.814 ns). Every
other arc is equal to 0.5 ps. The func views came out byte for byte as in
release 1.6.

``make views_check`` compares each mode's views, as one cell in a
wrapper, with flat timing of T52 in that mode at both grades and both
corners. As for func, the judged comparison leaves the driving cell off
the clock ports on both sides and holds every port to 10 ps; the
comparison at sign-off's own budgets is recorded. Run V2 on T52:

.. list-table::
   :header-rows: 1

   * - mode
     - ports timed
     - slow, worst port
     - fast, worst port
   * - ``func``
     - 1,224
     - -7.0 ps, ``seg_data[24]`` setup
     - -4.7 ps, ``seg_data[24]`` setup
   * - ``shift``
     - 1,224
     - -7.0 ps, ``seg_data[24]`` setup
     - -4.7 ps, ``seg_data[24]`` setup
   * - ``capture``
     - 1,224
     - -7.0 ps, ``seg_data[24]`` setup
     - -4.7 ps, ``seg_data[24]`` setup
   * - ``bist``
     - 1,224
     - -7.0 ps, ``seg_data[24]`` setup
     - -4.7 ps, ``seg_data[24]`` setup

The table is the same at 115 and 135 MHz. The comparisons at sign-off's
budgets also stay within 10 ps in every test mode. From
``build/views_check/135/worst_ports.txt``::

    Views against flat timing at 135 MHz, no driving cell on the clock ports, limit 10 ps
    mode     corner timed    worst  port (check)
    func     slow    1224   -7.0ps  seg_data[24] (setup)
    shift    fast    1224   -4.7ps  seg_data[24] (setup)
    bist     slow    1224   -7.0ps  seg_data[24] (setup)
    PASS views of func shift capture bist at 135 MHz

The worst port is the same in every mode because its path and its arc are
the same in every mode. The views differ where the modes do: in shift and
capture both resets reach the flops' clears directly and get setup and
hold arcs on both clocks, and the clock tree arcs follow the open gates.

V3 gave the fast comparison of shift at 135 MHz the slow shift view in
place of the fast one. The check failed, as it must::

    shift    fast    1224 -2546.9ps  scan_out[6] (setup)  OVER
    FAIL views of shift at 135 MHz

The review found that comparing each port's worst slack can hide an arc
to the other clock (row DR78). The judged runs now also write each port's
worst setup and hold slack against each clock, taken over every path
group, the asynchronous checks among them. V4 reran the check so on T52:
every arc of every mode stays within 7.0 ps at slow and 4.6 ps at fast,
and no arc is on one side only. A first version of the comparison took
only the first path that the timer returned for a port and clock, which
can be the asynchronous group's; it read up to 2.23 ns apart at ``rst_n``
in shift and capture, and the worst over all groups is now taken.

``make arcs_table`` writes the pin-level arcs of every view into tables,
which the integration notes include (section Pin-level arcs of the views)
in place of release 1.5's table of T43. ``make views_check`` fails when
the committed tables differ from the views.

IR share
--------

The router's static IR reading, on which the block's 1.2% share of the
specification's 2% rests, is now the own check ``make check_ir_share``,
one of ``make own_checks`` (record IR-drop share check). It reads T52 with
the technology LEF's layer resistances, sign-off's per-instance power of
each grade at 1.25 times, the SRAMs' supply pins left apart and the taps
of the sign-off configuration as sources. Run I1 gives the figures of the
release 1.6 scratch reading to the last digit:

.. list-table::
   :header-rows: 1

   * - grade
     - power
     - VDD
     - VSS
   * - 135 MHz
     - 89.705 mW (1.25 times R45's)
     - 9.791 mV, 0.816%
     - 11.239 mV, 0.937%
   * - 115 MHz
     - 76.419 mW (1.25 times R46's)
     - 8.341 mV, 0.695%
     - 9.574 mV, 0.798%

I2 (``make check_ir_share_bad``, a copy of the database with three Metal5
straps in four removed) fails at 1.425% and 1.629% at 135 MHz. I3, with
the south VSS tap at x = 1,480.32 um left out of a copy of the
configuration, reads 1.111% on VSS, which would pass on the reading alone;
the check fails it because a supply pin of the layout then has no tap.

Fill and timing
---------------

``make fill_timing`` fills copies of T52 with the router's density fill
and the platform's rules, extracts them as sign-off does and times them in
``func`` at both grades and corners (record Metal fill and timing, runs F1
to F12). Sign-off's extractor does not see fill shapes: the SPEFs of the
filled copies equal the unfilled ones. The target therefore ends in FILL
TIMING NOT PASSED, and the item stays open. Drawn as wires of VSS, which
bounds the fill's capacitance from above (+3.3% of the block's net
capacitance), the fill leaves both grades met at both corners (F4):

.. list-table::
   :header-rows: 1

   * - grade
     - setup, slow, unfilled / with fill as VSS
     - hold, fast, unfilled / with fill as VSS
   * - 135 MHz
     - +0.157 / +0.158 ns
     - +0.064 / +0.064 ns
   * - 115 MHz
     - +1.407 / +1.408 ns
     - +0.064 / +0.064 ns

The ten worst setup endpoints, the output-buffer read registers, keep
their order and gain, since fill delays their capture clock as much as
their data. The pixel inputs lose the most, up to 77 ps of +0.658 ns.

Mutant survivors
----------------

The six survivors of sign-off's draw were run again on release 1.6's RTL
(record Mutant survivors on release 1.6's RTL, runs M1 to M8).

.. list-table::
   :header-rows: 1

   * - survivor
     - output traces (M4)
     - idle gate check (M6, M7)
     - proof at the unit (M8)
   * - 9, lane 0's test enable
     - no difference in 78 runs
     - caught from every start
     - none needed
   * - 96, the output buffer's gate enable
     - no difference
     - caught from every start
     - none needed
   * - 98, ``fit_seq`` tag load
     - no difference
     - passes
     - proven for every depth under the neighbours' rules
   * - 110, ``extrap`` tag load
     - no difference
     - passes
     - proven for every depth under the neighbours' rules
   * - 32, ``seq_busy`` terms
     - no difference
     - passes
     - did not finish; no violation in 200 cycles
   * - 16, bank 3's ``A_REN``
     - no difference
     - passes
     - did not finish; no difference in 11 cycles

Sign-off's design check refuses a bench that binds into the design (M1),
so the gate monitors stand in a file that only ``make idle_gates`` and
``make mutant_traces`` build, and sign-off's bench reports that the check
did not run. Its draw therefore still counts 9 and 96 as survivors (M2,
M3, R48 to R51).

Records
-------

Three run records quoted paths outside the repository in commands and log
lines (the bench runs of release 1.2, the start check of release 1.2's
patch and the clean rebuild of release 1.1). They now read as the
repository's paths or name the scratch folder as ``SCRATCH``.

Review
------

A fresh reading of the test-mode views, the IR-share check and the fill
study, given the specification and the integration notes with T52 and
the checks' results to measure on, gave design review rows DR72 to DR79.
Its timing and IR runs were made in a scratch folder and are not kept.
Every row has an answer in this release:

* the hold that ``scan_in`` needs at the pins, ``scan_in[0]``'s clock,
  and the window for ``scan_en``, which no view times (DR72 to DR74,
  integration notes, section Test hand-off)
* the worst unfed tap, the tap currents and the TopVia2 landing (DR75,
  DR76, section Supply); the check does not yet print the tap currents
* the dense Metal5 fill over the pixel corridor (DR77): both grades stay
  met (pixel inputs +0.392 ns, hold +0.055 ns), and the notes ask the
  chip to keep fill out of the corridor on Metal2 to Metal5 or no denser
  than the kit's filler
* the views check compared only each port's worst slack (DR78). It now
  also compares each port's setup and hold against each clock, over every
  path group; every mode stays within 7.0 ps (V4), and the reading's copy
  of the fast shift view without the hold arc of ``rst_n`` to
  ``ctrl_clk`` fails (V5: ``MISS rst_n hold to ctrl_clk only in flat
  timing``)
* the notes' weakness that the views model func only (DR79)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - configuration and option
     - verdict
     - time
   * - R48
     - ``signoff/saffron_roi_135.toml --record``
     - SIGNOFF PASS, 30 checks
     - 17 min 9 s
   * - R49
     - ``signoff/saffron_roi.toml --record`` (115 MHz)
     - SIGNOFF PASS, 30 checks
     - 16 min 46 s
   * - R50
     - ``signoff/saffron_roi_135.toml --release``
     - SIGNOFF PASS, 31 checks, the record check among them
     - 14 min 28 s
   * - R51
     - ``signoff/saffron_roi.toml --release``
     - SIGNOFF PASS, 31 checks, the record check among them
     - 14 min 31 s

The --record runs left ``runs/signoff.csv`` as release 1.6 wrote it: every
recorded figure came out equal. R48 and R49 ran side by side, as did R50
and R51. Excerpt of R50::

    PASS  bench        16 of 16 items passed
    PASS  slack        84 of 84 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi_135: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's own bench builds without the clock-gate monitors of the idle
check, so its mutant draw leaves the same six survivors as release 1.6
(90% of all mutants and 85% of control mutants caught at both grades).

Clean rebuild and earlier releases
----------------------------------

R52: a fresh clone of ``7043ea4`` with an empty build folder and the lock
beside it ran ``make signoff`` and exited 0 in 52 minutes 39 seconds. It
rebuilt release 1.1's final DEF and T52, whose DEF, GDS and routed
netlist came out equal byte for byte to the project build's. Both
sign-off runs ended SIGNOFF PASS with 31 checks, the lock and the record
included, and 139 of their 140 figures equal to R50's and R51's; the
other is the RTL simulation's seconds. The own checks (``check_ir_share``
among them), the equivalence, the reset cases, the first accesses, the
power runs of both grades and the views check of every mode passed.

R53: the same from a clone of ``e2e4a8b``, which adds the views check by
clock and the mutant targets, with ``make -j4 signoff``: exit 0 in 37
minutes 10 seconds, with the same results. Its DEF, GDS and netlist are
again T52's, both sign-off runs ended SIGNOFF PASS with 31 checks and 139
of 140 figures equal, its ten Liberty views and GDS have the SHA-256 of
the 1.7 manifest, and the views check's worst-port tables equal V4's at
both grades.

The test command (``.ci/run``, which runs ``make ci``) passed on a fresh
clone of ``aa1853a`` with an empty HOME in 4 minutes 3 seconds.

``make release_1_6`` is new: it exports release 1.6's release commit
``b523164``, builds its hand-off and compares it with the manifest, now
in ``handoff/release_1_6/``, and both grades' power summaries. From an
empty folder it rebuilt all 34 files with the same SHA-256 and equal
power summaries in 16 minutes. Releases 1.1 to 1.5 were built from their
release commits into an empty build folder of their own
(``make release_1_N BUILD=...``, two at a time) and all rebuilt to their
manifests: 1.1 (20 files, 7 min 37 s), 1.2 (21 files and its power
summary, 8 min 12 s), 1.3 (21 files, 7 min 44 s), 1.4 (22 files, 8 min
49 s) and 1.5 (22 files, 6 min 45 s).

The hand-off folder has 42 files, the eight test-mode views added to
release 1.6's 34. The layout's files keep their SHA-256. The power runs'
figures are unchanged, but their activity dumps, and the reports that
name the dumps' SHA-256, differ from release 1.6's, because the bench that
writes the dumps gained the idle check's parameters and variables.

Not run or not kept
-------------------

* Fill is not seen by sign-off's extractor, so no run times the block with
  fill as the chip will draw it; the grounded fill bounds it (F4).
* No noise analysis; stuck-at coverage is not measured.
* The reset cases run in zero-delay simulation (row DR58).
