Saffron-ROI release notes
=========================

Release 1.9
-----------

Release 1.9 lays out release 1.8's RTL again, unchanged, and meets the
two figures that release 1.8's layout T55 missed: the SRAM clock leads at
the slow corner and the area target's 1,200 hold cells. The flow puts
every clock gate at its registers, routes detoured clock nets again in the
routed ECO, and sizes every clock buffer over the tree's slew aim. T57 is
the layout of the release. The release 1.9 record gives the runs (T56a,
T56, T57, R66 to R70).

What changed
~~~~~~~~~~~~

* Placement: every clock gate goes to the centroid of the registers that
  it clocks after global placement (floorplan notes, section Clock gates
  and routed detours). T55's gates stood up to 388 um away, and its tree
  was one level deeper.
* Routed ECO: every clock net routed over twice its pin box and over
  600 um loses its wires and is routed again ahead of the other nets, and
  the block is extracted again before the tree is balanced. On T57 six
  nets were routed again, the longest from 3,384 to 1,210 um.
* Routed ECO: every clock buffer whose routed edge is over the tree's
  0.15 ns aim takes the next size up, not only the trunk's (section Clock
  offset between the domains): 18 buffers on T57.
* The pending list is the locked one again: the row ``check_clocks`` is
  gone.
* ``make release_1_8`` builds release 1.8 from ``7bf3428`` and compares
  it with its manifest, now in ``handoff/release_1_8/``.

Results of 1.9
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.9 (T57), 135 MHz / 115 MHz
     - release 1.8 (T55)
     - run
   * - sign-off
     - SIGNOFF PASS at both grades with ``--record`` and ``--release``
     - SIGNOFF PASS
     - R66 to R69
   * - setup (slow) / hold (fast), sign-off
     - +0.172 / +0.056 ns; +1.422 / +0.056 ns
     - +0.354 / +0.070 ns; +1.604 / +0.070 ns
     - R66, R67
   * - clock tree, sign-off extraction: skew at slow / typical / fast,
       latest register, offset at slow, SRAM leads
     - 0.240 / 0.175 / 0.150 ns, 2.070 ns, -0.068 ns, all 36 pins in
       their bands
     - 0.275 / 0.192 / 0.169 ns, 2.212 ns, -0.069 ns, 24 pins beyond
       their band at slow
     - ``make check_clocks``
   * - hold cells
     - 1,103 (15,823 um2)
     - 1,276 (17,426 um2)
     - ``make crossing_holds``
   * - cell area, placed cells
     - 850,277 um2, 54,430
     - 864,616 um2, 55,869
     - R66
   * - idle / partial of full load
     - 13.7% / 40.4% at both
     - 13.6% / 40.2% at both
     - routed power runs
   * - IR drop, sign-off
     - 0.42%; 0.36% (IR share 0.914%; 0.778%)
     - 0.37%; 0.32%
     - R66, R67
   * - reset paths, thinnest judged row
     - +0.259 ns (135 MHz, ``roi_data[26]``)
     - +0.253 ns
     - ``make check_reset_paths``
   * - views against flat timing
     - within 8.7 ps (slow), 6.3 ps (fast)
     - within 5.8 ps (slow), 3.7 ps (fast)
     - ``make views_check``

Open
~~~~

* Not rerun on T57: fill timing, density rules, extra DRC rules, the
  strict antenna deck, and the mutant traces and proofs. Fill timing stays
  open as in release 1.7.
* The input-port hold cells (189) stay above release 1.7's 66, untraced.
* The tree builder moves some clock gates again after placement has put
  them at their registers (up to 429 um on T57).
* ``make -j4 signoff`` can fail in the views check on a stamp file that
  two jobs write (R60); without ``-j`` it does not run them together.
* After BIST only the geometry table is guarded.
* Carried over: reset cases in zero delay (row DR58), 532 of 21,876
  compare points on random cycles, stuck-at coverage not measured, no
  noise analysis, no view times ``scan_en`` (row DR74), the IR check does
  not print each tap's current (row DR76).

Building 1.9
~~~~~~~~~~~~

``make signoff`` in the release commit builds T57 and release 1.1's final
DEF from the committed files, runs sign-off with both configurations, and
runs the own checks, the equivalence, the reset cases, the first
accesses, the table-loss bench, the routed power runs at both grades and
the views check of every mode at both grades. In a fresh clone of
``46d17b9`` with an empty build folder (R70) it exited 0 in 75 minutes,
with both sign-offs SIGNOFF PASS (31 checks each) and T57's DEF, GDS and
netlist byte for byte. Run it without ``-j``: with ``-j4`` the views check
can fail on a stamp file (R60). ``make release_1_8`` rebuilds release 1.8
and matches its manifest and power summaries.

Release 1.8
-----------

Release 1.8 arms ``STATUS.CONST_VALID`` only over a geometry table written
since the last core reset, and closes gaps and false sentences in the
interface document, the specification and the integration notes. The RTL
change is laid out anew in the die slot of releases 1.1 to 1.7 with the
flow of release 1.6 (T53), and a routed ECO of the clock trunk and the
``ctrl_clk`` chain gives T55, the layout of the release. The release 1.8
record gives the runs (T53 to T55, R54 to R65) and row DR80 of the design
review.

What changed
~~~~~~~~~~~~

* Function: the geometry table keeps a flag for each of its 32 words,
  cleared by the core reset and set by the word's granted write. A write
  of 1 to ``CONST_VALID`` takes effect only while all 32 are set;
  otherwise it is answered OKAY and ``CONST_VALID`` reads 0. A control
  reset keeps the flags. Software that loads the tables after every core
  reset, as the start-up steps say, runs as before; it now reads
  ``CONST_VALID`` back and reloads when it reads 0.
* The locked testbench's ``axi`` run expects ``STATUS`` to read ``0x2``
  after a write of ones with no geometry loaded, and ``0x3`` after the
  geometry is loaded; the project carries the locked copy.
* ``make table_loss`` runs a directed bench of the geometry table lost in
  a core reset, in a BIST run and in a reset inside the load, on the RTL
  and the routed netlist; the test command runs it on the RTL. The
  first-access bench loads the geometry before its ``CONST_VALID`` write.
* Scan: 6,025 flops in the twenty frozen chains, of 301 and 302 flops.
  The stitching stage and the scan check take the specification's 320.
* Layout: the routed ECO sizes every clock trunk buffer whose routed edge
  is slower than 0.15 ns to ``sg13g2_buf_16`` and rebalances the
  ``ctrl_clk`` chain on its own extraction (floorplan notes, section Clock
  offset between the domains).
* Documents: the STATUS write, the BIST flags after ``rst_n`` falls, the
  258 segments taken with nothing popped, a write in flight at a core
  reset, the counters' sampling edge, the BIST length at every lane count,
  the resets in ``test_mode``, an access right after ``rst_n`` rises, the
  staging register after a control reset, the control port's answer time
  and the Liberty revision of the views.
* ``make release_1_7`` builds release 1.7 from ``bba6146`` and compares it
  with its manifest, now in ``handoff/release_1_7/``.
* The lock gained the limits of the 8-lane derivative, which the project
  copies unchanged; no configuration reads them yet.

Results of 1.8
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.8 (T55), 135 MHz / 115 MHz
     - release 1.7 (T52)
     - run
   * - sign-off
     - SIGNOFF PASS at both grades with ``--record`` and ``--release``
     - SIGNOFF PASS
     - R61 to R64
   * - setup (slow) / hold (fast), sign-off
     - +0.354 / +0.070 ns; +1.604 / +0.070 ns
     - +0.157 / +0.065 ns; +1.407 / +0.065 ns
     - R61, R62
   * - idle / partial of full load
     - 13.6% / 40.2% at both
     - 14.1% / 40.6% at both
     - routed power runs
   * - IR drop, sign-off
     - 0.37%; 0.32%
     - 0.45%; 0.38%
     - R61, R62
   * - cell area, placed cells, hold cells
     - 864,616 um2, 55,869, 1,276 (over 1,200)
     - 840,339 um2, 54,353, 889
     - R61; ``make crossing_holds``
   * - coverage, mutants
     - 98.2% of lines, 96.6% of branches; 90% / 85%, the same six
       survivors
     - passed; 90% / 85%
     - R61, R62
   * - clock tree at slow: offset, insertion, SRAM leads
     - -0.069 ns, 2.212 ns, 24 pins beyond their band: missed
     - +0.005 ns, 2.152 ns, all in band
     - own clock check
   * - views against flat timing
     - within 5.8 ps (slow), 3.7 ps (fast)
     - within 7.0 ps (slow), 4.7 ps (fast)
     - ``make views_check``
   * - geometry table lost in a reset
     - passes on the RTL and T55's netlist
     - fails on the RTL
     - ``make table_loss``

Open
~~~~

* T55's SRAM clock leads at slow: 24 pins of the input and output
  buffers beyond their bands, by up to 0.111 ns; typical and fast pass,
  and sign-off's timing, which uses the real arrivals, passes. The own
  clock check's item stands in ``tb/pending``.
* 1,276 hold cells against the 1,200 of the area target.
* Not rerun on T55: fill timing, density rules, extra DRC rules, the
  strict antenna deck, and the mutant traces and proofs. Fill timing stays
  open as in release 1.7.
* ``make -j4 signoff`` can fail in the views check on a stamp file that
  two jobs write (R60); without ``-j`` it does not run them together.
* After BIST only the geometry table is guarded: a software that reloads
  only the geometry after BIST arms the engine over the banks' test
  patterns.
* Carried over: reset cases in zero delay (row DR58), 534 of 21,876
  compare points on random cycles, stuck-at coverage not measured, no
  noise analysis, no view times ``scan_en`` (row DR74), the IR check does
  not print each tap's current (row DR76).

Building 1.8
~~~~~~~~~~~~

``make signoff`` in the release commit builds T55 and release 1.1's final
DEF from the committed files, runs sign-off with both configurations, and
runs the own checks, the equivalence, the reset cases, the first
accesses, the table-loss bench, the routed power runs at both grades and
the views check of every mode at both grades. In a fresh clone of
``dae0813`` with an empty build folder (R65) it exited 0 in 70 minutes,
with both sign-offs SIGNOFF PASS (31 checks each), T55's DEF, GDS and
netlist byte for byte, and the clock-lead item OPEN as listed. Run it
without ``-j``: with ``-j4`` the views check can fail on a stamp file
(R60).

Release 1.7
-----------

Release 1.7 completes the hand-off of release 1.6's layout, T52, which is
unchanged: its DEF and GDS keep release 1.6's SHA-256, and so do the
views, netlist and SPEFs of release 1.6. Neither the RTL nor the
constraints that the layout and sign-off read have changed. Sign-off
passes with both configurations: R48 and R50 at 135 MHz, R49 and R51 at
115 MHz, each with ``--record`` and then ``--release``, with every
recorded figure equal to release 1.6's. The bench is no longer locked for
this release and gained the idle clock-gate check; the limits, the pending
list, the bench's make include, the SRAM models and the test vectors stay
locked. The release 1.7 record gives the runs (V2 to V5, I1 to I3, F1 to
F12, M1 to M8, R48 to R52) and the design review rows DR72 to DR79.

What changed
~~~~~~~~~~~~

* Views: Liberty views of ``shift``, ``capture`` and ``bist`` at slow and
  fast, made as the func views are; ``bist`` has a view for each grade,
  differing only in the minimum-period arcs. ``make views_check`` compares
  every mode's views with flat timing at both grades, by port and by clock.
  The integration notes say which view serves which chip-level analysis
  and include the pin-level arcs of every view, written by ``make
  arcs_table``. The hand-off carries the eight new views (42 files).
* IR share: ``make check_ir_share``, one of the own checks, makes the
  router's reading with the LEF's resistances, the SRAMs' supply pins
  apart and sign-off's per-instance power at 1.25 times, and fails over
  1.2% (row DR59).
* Fill: ``make fill_timing`` fills copies of T52, extracts them as
  sign-off does and times them at both grades; ``make fill_density`` runs
  the kit's density rules on a filled copy.
* Mutant survivors: the ``idle`` run checks that every unit's clock gate
  stays closed, with monitors that ``make idle_gates`` builds in;
  ``make mutant_traces`` compares the survivors' output traces on the
  current RTL; ``make mutant_proofs`` checks each survivor's unit against
  its mutated copy.
* Release 1.6 is built from its release commit (``make release_1_6``), and
  its manifest moved to ``handoff/release_1_6/``. Run records keep only
  paths inside the repository.

Results of 1.7
~~~~~~~~~~~~~~

The figures of release 1.6 (layout T52) hold unchanged; R48 to R51 give
them again. The new items:

.. list-table::
   :header-rows: 1

   * - item
     - bar
     - release 1.7
     - run
   * - views of ``func``, ``shift``, ``capture``, ``bist`` against flat
       timing
     - within 10 ps on every port and every arc to each clock, both
       grades, slow and fast
     - every mode within 7.0 ps (slow) and 4.7 ps (fast), at
       ``seg_data[24]`` setup
     - V4; V3 and V5 fail on bad views
   * - IR share at 1.25 times full load, router's reading with the LEF
     - at most 1.2% per rail
     - 0.816% VDD, 0.937% VSS at 135 MHz; 0.695%, 0.798% at 115 MHz
     - I1; I2 fails on a thinned grid
   * - setup and hold with fill, both grades, slow and fast
     - met, with the fill seen by the extractor
     - open: the extractor does not see fill. Fill drawn as VSS:
       +0.158 / +0.064 ns at 135 MHz, +1.408 / +0.064 ns at 115 MHz
     - F4
   * - mutant survivors on the current RTL
     - each caught by a test, proven harmless, or listed
     - no output differs in any run; 9 and 96 caught by the idle gate
       check; 98 and 110 proven; 32 and 16 bounded to 200 and 11 cycles,
       open
     - M4 to M8
   * - earlier releases
     - 1.1 to 1.6 rebuild to their manifests
     - all equal
     - ``make release_1_N``

Open
~~~~

* Fill: sign-off's extractor does not see fill shapes, so no run times
  the block with fill as the chip draws it; ``make fill_timing`` ends in
  FILL TIMING NOT PASSED. The grounded fill bounds the capacitance and
  leaves both grades met. A dense fill of Metal2 to Metal5 over the pixel
  corridor is unmeasured, so the integration notes ask the chip to keep it
  out or to fill no denser than the kit's filler there (row DR77).
* No view times ``scan_en``; the integration notes give its window (row
  DR74). The IR check does not print each tap's current (row DR76).
* Mutants: sign-off's bench can't carry the idle gate monitors, so its
  draw still leaves the six survivors; the proofs of 32 and 16 did not
  finish, and ``make mutant_proofs`` fails on them. Their context rules
  are assumed from the neighbouring units, not proved.
* Carried over: reset cases in zero-delay simulation (row DR58), 532 of
  21,780 compare points on random cycles, stuck-at coverage not measured,
  no noise analysis, the SRAM lead correction measured on one layout.

Building 1.7
~~~~~~~~~~~~

``make signoff`` in the release commit builds T52 and release 1.1's final
DEF from the committed files, runs sign-off with both configurations, and
runs the own checks (the IR share among them), the equivalence, the reset
cases, the first accesses, the routed power runs at both grades and the
views check of every mode at both grades.

Fresh clones with an empty build folder and the lock beside them ran
``make signoff`` and exited 0: ``7043ea4`` in 52 minutes 39 seconds
(R52), and ``e2e4a8b``, with the views check by clock and the mutant
targets, with ``-j4`` in 37 minutes 10 seconds (R53). Each rebuilt T52
with release 1.6's DEF, GDS and netlist byte for byte, and both sign-off
runs ended SIGNOFF PASS with 31 checks and 139 of 140 figures equal to
R50's and R51's (the other is the RTL simulation's seconds). The test
command passed on a clone of ``aa1853a`` with an empty HOME. ``make release_1_1`` to ``make release_1_6``
rebuilt every earlier release to its manifest from empty folders.

Release 1.6
-----------

Release 1.6 adds a 135 MHz speed grade of the block. It lays release 1.5's
function out anew in the same die slot to ``clk`` at 7.407 ns and
``ctrl_clk`` at 14.814 ns, and the same layout, T52, signs off at 135 MHz
and at 115 MHz. Its layout and scripts are those of commit ``70b3b7d``.
Sign-off passes with both configurations: R43 and R45 at 135 MHz
(``signoff/saffron_roi_135.toml``), R44 and R46 at 115 MHz
(``signoff/saffron_roi.toml``), each with ``--record`` and then
``--release``. The own checks pass on T52 at both grades. Nothing of
release 1.6 stands in the pending list, which holds the lock's row ``*``
alone. The bench and the test vectors are those locked with release 1.5;
the lock gained the limits of the 135 MHz grade. The floorplan notes give
the plan (section The 135 MHz grade), the design review rows DR64 to DR71
on its review, and the release 1.6 record its trials and runs (T44 to
T52, R42 to R47, D3, E7).

What changed
~~~~~~~~~~~~

* Configuration: ``signoff/saffron_roi_135.toml`` with the grade's locked
  limits and design file; the clock periods of both grades stand in
  ``constraints/grade.sdc``, selected by ``SPEED_GRADE``; the layout is
  built to 135 MHz.
* SRAM clock lead: the macros' clock pins leave the gated clock nets
  before the tree is built and hang on lead buffers beside a root at each
  unit's gate, planned to lead the registers by 0.30, 0.50 and 0.35 ns at
  slow (input buffer, banks, output buffer) on the sign-off extraction.
  The own clock check judges each pin against its row's lead at slow and
  fast and keeps the 0.50 ns band at typical.
* RTL: the flops that drive SRAM pins (the banks' write enable and data,
  the input buffer's read enable, the BIST enables and address) and the
  BIST done and fail flags clear on the clock edge, not from the end of
  the reset tree. No cycle moved at a port; latency stays 39 cycles.
* Constraints: ``scan_in[0]`` is timed from the ``ctrl_clk`` reference
  (row DR62); the reset ports keep 4.35 and 8.7 ns in ``func`` and
  ``bist`` at both grades; the layout's free scan enable has no setup
  budget.
* Routed ECO: the setup repair goes past an end it can't close and is no
  longer stopped by clears into ``scan_out``; it repairs to 0.35 ns and
  gives slow output ports a ``buf_4`` port buffer; the tree repair is not
  judged by a slew aim. The global-route stage's comment says that its
  setup repair inserts hold buffers (56 on T49).
* Hand-off: the delivered SDC and the routed power runs come for both
  grades, in ``sdc/GRADE/`` and ``power/GRADE/``; the views check and the
  reset-path check run at both grades.
* IR: the cause of the router's three-fold reading is found (row DR59),
  and the block's share rests on the router's reading with the LEF's
  resistances.
* Release 1.5 is built from its release commit (``make release_1_5``),
  and its manifest moved to ``handoff/release_1_5/``.

Results of 1.6
~~~~~~~~~~~~~~

Release 1.6's figures are from layout T52. Where they differ by grade the
135 MHz figure comes first; release 1.5's (layout T43 at 115 MHz, runs R39
and R40) stand beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.6, 135 / 115 MHz
     - release 1.5
     - run of 1.6
   * - setup and hold slack, every mode (``capture`` included) and corner
     - at least 0
     - +0.157 and +0.065 ns / +1.407 and +0.065 ns
     - +0.832 ns and +0.065 ns
     - sign-off slack, R43 and R44
   * - latency and throughput, locked bench
     - at most 56 cycles and 72 lane-cycles a segment
     - 39 and 59.9 at both
     - 39 and 59.9
     - sign-off bench, R43 and R44
   * - clock offset, mean ``clk`` after mean ``ctrl_clk`` register arrival
     - within 0.10 ns at slow and fast
     - +0.005 ns (slow), -0.011 ns (fast)
     - +0.017 ns, -0.013 ns
     - own clock check on T52
   * - register skew on the sign-off extraction, slow, typical, fast
     - at most 0.30 ns
     - 0.233, 0.185, 0.140 ns
     - 0.195, 0.174, 0.154 ns
     - own clock check on T52
   * - SRAM clock pins' lead before the mean register arrival
     - within 0.15 ns of the row's planned lead at slow and fast; within
       0.50 ns at typical
     - 0.206 to 0.494 ns (slow), 0.117 to 0.187 ns (fast), 0.147 to 0.299 ns
       (typical), every pin in its band
     - -0.100 ns (within 0.50 ns)
     - own clock check on T52
   * - insertion at slow
     - at most 2.5 ns
     - 2.152 ns (``clk``), 2.012 ns (``ctrl_clk``)
     - 2.213 ns, 2.079 ns
     - own clock check on T52
   * - reset assertion through the clears, every mode, both grades
     - every judged row at least +0.20 ns at slow
     - pass; thinnest judged row +0.242 ns at 135 MHz (core reset to
       ``roi_valid``), +0.815 ns at 115 MHz
     - pass; +0.575 ns
     - own reset-path check on T52
   * - idle standard-cell power, share of full load
     - at most 15%; at most 14.5% at 115 MHz
     - 14.1% (6.178 of 43.730 mW) / 14.1% (5.264 of 37.254 mW)
     - 14.2%
     - routed power runs on T52
   * - standard-cell power at one segment per 48 cycles, share of full load
     - at most 45%
     - 40.6% / 40.6%
     - 41.0%
     - routed power runs on T52
   * - static IR drop at full load
     - at most 1.6% per rail
     - 0.45% / 0.38%
     - 0.29%
     - sign-off ir, R43 and R44
   * - cell area, routed cells, hold cells
     - area at most 10% above 835,754 um2; at most 1,200 hold cells
     - 840,339 um2, 54,353 cells, 889 hold cells (12,200 um2)
     - 835,754 um2, 53,291 cells, 854 hold cells
     - sign-off, R43; ``make crossing_holds``
   * - scan
     - 20 chains of at most 300 flops with all scan flops
     - 20 chains of 299 and 300, 5,993 flops, shift simulation passes
     - the same
     - own scan check on T52
   * - frozen pins, pin order, outline
     - unchanged against release 1.1's final DEF
     - pass
     - pass
     - sign-off frozen, R43 and R44
   * - DRC markers, LVS, router violations, antennas
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off, R43 and R44
   * - strict antenna deck on the final GDS
     - no marker
     - 0 markers
     - 0 markers
     - ``make antenna_strict`` on T52's GDS
   * - the kit's extra DRC rules
     - no marker
     - 0 markers (862 rules)
     - 0 markers (862 rules)
     - E7
   * - the kit's density rules
     - no maximum-density marker
     - none; 83 minimum-density markers of 12 rules, TopMetal1 69.35%
     - none; 86 minimum-density markers
     - D3
   * - views against flat timing
     - within 10 ps on every port, at both grades
     - pass at both grades
     - pass
     - ``make views_check`` on T52

Open
~~~~

* The SRAM clock lead is aimed at the tree stage with a correction
  measured on one layout (T48). The clock-tree check judges each layout's
  leads on the sign-off extraction; on T52 every pin is in its band.
* The reset cases run in zero-delay simulation (row DR58); the reset-path
  check and sign-off judge their timing.
* The block ships without fill, and fill's effect on timing is not
  measured; the minimum-density markers stand for the chip's fill.
* The IR comparison of the two analyses was run from scratch scripts,
  which are not kept in the repository (release 1.6 record, section IR
  analyses).
* Carried over: stuck-at coverage not measured, 532 of 21,780 compare
  points on random cycles (R43), the six mutant survivors on simulation
  evidence from release 1.4's RTL (verification plan, section Mutant
  survivors), Liberty views of ``func`` only, no noise analysis.

Building 1.6
~~~~~~~~~~~~

``make signoff`` in the release commit builds release 1.6 and release
1.1's final DEF from the committed files, runs sign-off with both
configurations, and runs the own checks, the equivalence, the reset cases,
the first accesses, the routed power runs at both grades and the views
check at both grades. ``make handoff`` collects the hand-off folder, whose
manifest and power summaries are kept in ``handoff/release_1_6/``, and
``make release_1_6`` builds the release from ``b523164`` and compares it
with them.

A fresh clone of ``7c658ff`` with an empty build folder and the lock
beside it ran ``make signoff`` and exited 0 in 66 minutes 36 seconds,
beside other runs (run R47). It rebuilt release 1.1's final DEF and T52, whose DEF,
GDS and routed netlist came out equal byte for byte to the project build's
(SHA-256 ``8c857540...`` for the DEF, ``9234a96c...`` for the GDS). Both
sign-off runs ended SIGNOFF PASS with 31 checks, the lock and the record
included, and 139 of their 140 figures each equal to R45's and R46's; the
other is the RTL simulation's seconds. The own checks, the equivalence
(EQUIVALENT), the reset cases and the first accesses on the RTL and the
netlist, the routed power runs of both grades (summaries equal to the
project build's) and the views check at both grades passed. The commits
after ``70b3b7d`` change no file that the layout reads.

``make release_1_1`` to ``make release_1_5`` rebuilt each earlier release
from its release commit and compared it with its manifest in
``handoff/release_1_N/``; all came out with the same SHA-256 (release 1.6
record, section Clean rebuild and earlier releases). The test command
passed on a fresh clone of ``bd99e15`` with an empty HOME in 6 minutes 52
seconds.

Release 1.5
-----------

Release 1.5 is the next full mask set. It lays release 1.4's RTL out anew
in the die slot of releases 1.1 to 1.4, with the two clock trees balanced
against each other and hold repaired on the balanced trees. Its layout is
T43, built from commit ``fe6d1d5``. Sign-off passes on the main
configuration: R39 (SIGNOFF PASS, 30 checks) and R40 (SIGNOFF PASS under
``--release``, 31 checks). The project's own checks pass on T43:
placement, scan shift through all 20 chains, four-state reset, the clock
trees at three corners and the reset paths in four modes. Nothing of
release 1.5 stands in the pending list, which holds the lock's row ``*``
alone. The bench, the limits and the test vectors are those locked with
release 1.4. The floorplan notes give the plan (sections Clock offset
between the domains, Hold cells and What the balance moves), the design
review rows DR59 on its review, and the release 1.5 record its trials and
runs (T41 to T43, R36 to R41, D1, D2, E6).

What changed
~~~~~~~~~~~~

* RTL and bench: release 1.4's patches are taken into ``rtl/`` and
  ``tb/``, unchanged. The new folders equal the copies that the patches
  make from release 1.4's build commit, file by file, and the bench equals
  the locked one. No other RTL change followed.
* Clock trees: the tree stage puts a chain of nine ``sg13g2_buf_4`` between
  the ``ctrl_clk`` pin and its tree root, with its length picked from the
  measured offset and a correction for the extraction (+0.13 ns at slow,
  -0.02 ns at fast). The own clock check fails when the mean register
  arrivals of the two clocks lie more than 0.10 ns apart. No delay cell is
  on a clock.
* Hold repair: no hold repair step at global route, whose estimate read
  short hold paths otherwise than the extraction does (the setup repair
  there still adds hold cells of its own, 145 on T43). The routed ECO
  repairs hold on the balanced trees, on the sign-off extractor's
  parasitics.
* Reset paths: the ECO repairs the reset paths into output ports (T41 read
  -0.103 ns at ``mbist_done``), holds the masked paths through a clear into
  the core gates' enables false, which the reset-path check proves with its
  masks, and repairs setup to 0.25 ns. The check now judges every row
  against +0.20 ns at slow, and judges a row into the lock-up latch by the
  path that leaves it.
* Delivered constraints: capture's SDC is delivered with the views, and
  ``make signoff`` runs the views check.
* Checks: ``make first_access`` runs an access of each kind in the first
  cycle after each reset, on the RTL and the routed netlist.
* Integration notes: the control port's lag behind its reset, the
  pin-level arcs of the control port with the added insertion, and the IR
  limit shared with the chip (design review, rows DR59 to DR61).
* Density: the kit's density rules run from a configuration of their own
  (``signoff/saffron_roi_density.toml``, ``make density``).
* Releases 1.3 and 1.4 are built from their release commits; ``eco/`` is
  gone from the tree.

Results of 1.5
~~~~~~~~~~~~~~

Release 1.5's figures are from layout T43, signed off by R39 (``signoff
run signoff/saffron_roi.toml --record``) and R40 (the same with
``--release``), unless the row says otherwise. Release 1.4's figures
(layout T40, runs R32 and R33) stand beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.5
     - release 1.4
     - run of 1.5
   * - clock offset, mean ``clk`` after mean ``ctrl_clk`` register arrival
     - within 0.10 ns at slow and fast
     - +0.017 ns (slow), +0.008 ns (typical), -0.013 ns (fast)
     - 1.060 ns (slow), 0.432 ns (fast), on T39
     - own clock check on T43
   * - hold cells, ``ctrl_clk`` to ``clk`` and in all
     - at most 100; all fewer and smaller than 2,665 and 30,638 um2
     - 57 (619 um2); 854 (11,903 um2)
     - 356 (5,211 um2); 2,665 (30,638 um2), on T39
     - ``make crossing_holds`` on T43
   * - setup and hold slack, every mode (``capture`` included) and corner
     - at least 0
     - +0.832 ns and +0.065 ns
     - +0.727 ns and +0.085 ns
     - sign-off slack, R39
   * - register skew on the sign-off extraction, slow, typical, fast
     - at most 0.30 ns
     - 0.195, 0.174, 0.154 ns
     - 0.178, 0.158, 0.141 ns
     - own clock check on T43
   * - SRAM clock pins from the mean register arrival; insertion at slow
     - 0.50 ns; 2.5 ns
     - +0.100 ns; 2.213 ns (``clk``), 2.079 ns (``ctrl_clk``)
     - +0.063 ns; 2.124 ns
     - own clock check on T43
   * - reset assertion through the clears, every mode, slow and fast
     - every judged row at least +0.20 ns at slow, masks with their proof
     - pass in four modes; thinnest judged rows +0.575 ns (slow,
       ``bist``, slice 3's ``A_BIST_MEN``) and +0.217 ns (fast); control
       reset into the ``fit_seq`` gate's enable +1.275 ns
     - pass; +0.100 ns (control reset into the ``fit_seq`` gate's enable)
       and +0.28 ns (core reset into slice 0's BIST address)
     - own reset-path check on T43
   * - idle standard-cell power, share of full load
     - at most 15%, and at most 14.5%
     - 14.2% (5.208 of 36.569 mW)
     - 14.3% (5.291 of 36.872 mW)
     - routed power runs on T43
   * - standard-cell power at one segment per 48 cycles, share of full load
     - at most 45%
     - 41.0%
     - 40.7%
     - routed power runs on T43
   * - static IR drop at full load
     - at most 1.6% per rail
     - 0.29%
     - 0.29%
     - sign-off ir, R39
   * - cells, routed, spares included
     - below 54,742
     - 53,291 (835,754 um2)
     - 54,742 (855,343 um2)
     - sign-off, R39
   * - scan
     - 20 chains of at most 300 flops with all scan flops
     - 20 chains of 299 and 300, 5,993 flops, shift simulation passes
     - the same
     - own scan check on T43
   * - frozen pins, pin order, outline
     - unchanged against release 1.1's final DEF
     - pass
     - pass
     - sign-off frozen, R39
   * - DRC markers, LVS, router violations, antennas
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off, R39 and R40
   * - strict antenna deck on the final GDS
     - no marker
     - 0 markers
     - 0 markers
     - ``make antenna_strict`` on T43's GDS
   * - the kit's extra DRC rules
     - no marker
     - 0 markers (862 rules)
     - 0 markers (862 rules, E5)
     - run E6 (``make extra_rules``)
   * - the kit's density rules
     - no maximum-density marker; minimum-density markers listed
     - no maximum-density marker; 86 markers of 12
       minimum-density rules, listed in the integration notes
     - not run
     - run D2 (``make density``)
   * - timing views against flat timing
     - every port within 10 ps
     - every port within 10 ps, ``capture``'s delivered constraints included
     - every port within 10 ps
     - ``make views_check`` on T43
   * - equivalence of the routed netlist
     - equal to the RTL
     - EQUIVALENT
     - EQUIVALENT
     - ``make equiv`` on T43's netlist
   * - reset cases, RTL and gate level
     - pass
     - ``eco_resets`` and ``resets`` pass on the RTL and on T43's netlist
     - pass
     - ``make reset_bench``
   * - accesses in the first cycle after each reset
     - pass
     - pass on the RTL and on T43's netlist
     - not run
     - ``make first_access``
   * - bench, coverage, mutants
     - locked bench passes; coverage 90%; mutants 85% and 70%
     - 24 of 24 gate-level runs; 98.2% and 96.6%; 90% (27 of 30) and 85% (17 of
       20)
     - 24 of 24; 98.2% and 96.6%; 90% and 85%
     - sign-off, R39
   * - fresh clone, ``make signoff``
     - exit 0 with equal figures
     - exit 0 in 68 minutes; DEF, GDS and netlist equal
     - exit 0 in 54 minutes (R35)
     - R41
   * - earlier releases rebuilt from their release commits
     - equal to their manifests
     - 1.1, 1.2, 1.3 and 1.4 equal
     - 1.1 and 1.2 built from their commits, 1.3 not
     - ``make release_1_1`` to ``make release_1_4`` in R41's clone

Open
~~~~

* ``scan_in[0]`` is timed from the ``clk`` reference while chain 0 starts
  on a ``ctrl_clk`` flop (design review, row DR62). The fix changes the
  constraints of every layout stage and waits for the next layout.
* The router's own IR analysis reads 0.80% where sign-off reads 0.29%, for
  a cause not found (row DR59). The integration notes share the limit with
  the chip on the higher reading.
* The reset cases run in zero-delay simulation and cannot show a late edge
  near a clock edge (design review, row DR58). The reset-path check and
  sign-off judge their timing.
* 56 of the 57 hold cells on ``ctrl_clk`` to ``clk`` paths come from the
  tree stage's estimates and are not needed on the sign-off extraction,
  by ``make crossing_holds``'s own count.
* TopMetal1 density is 69.35% against the kit's maximum of 70%; the
  minimum-density markers stand for the chip's fill (integration notes,
  section Known weaknesses).
* Carried over: stuck-at coverage not measured, 533 of 21,780 compare
  points on random cycles (R39), the six mutant survivors on simulation
  evidence (verification plan, section Mutant survivors), Liberty views of
  ``func`` only, no noise analysis.

Building 1.5
~~~~~~~~~~~~

``make signoff`` in the release commit builds release 1.5 and release
1.1's final DEF from the committed files, runs sign-off on the main
configuration, and runs the own checks, the equivalence, the reset cases,
the routed power runs and the views check. ``make handoff`` collects the
hand-off folder and ``make handoff_check`` rebuilds it apart and compares
it with the manifest in ``handoff/``.

A fresh clone of ``fe6d1d5`` with an empty build folder and the lock
beside it ran ``make signoff`` and exited 0 in 68 minutes 29 seconds,
beside other runs (run R41). It rebuilt release 1.1's final DEF (both
start checks passed) and T43, whose DEF, GDS and routed netlist came out
equal byte for byte to the project build's. Sign-off ended SIGNOFF PASS
with 31 checks, the lock included, and 278 of its 280 figures equal to
R40's; the two others are the RTL simulation's seconds. The own checks,
the equivalence, the reset cases, the routed power runs (14.2% and 41.0%)
and the views check passed. The commits after ``fe6d1d5`` change no file
that the layout reads; ``make first_access``, added after it, passed in
that clone once pulled to ``1eac072``.

In the same clone, at ``ea185e1``, ``make release_1_1`` to ``make
release_1_4`` rebuilt each earlier release from its release commit and
compared it with its manifest in ``handoff/release_1_N/``: all 20 files of
release 1.1 (4 minutes 55 seconds, its layout already built by ``make
signoff``), all 21 of release 1.2 and its power summary (11 minutes 40
seconds), all 21 of release 1.3 (10 minutes 38 seconds) and all 22 of
release 1.4 (13 minutes 31 seconds) came out with the same SHA-256. The
test command passed on a fresh clone of ``16dbdfb`` with an empty HOME in
5 minutes 8 seconds.

Release 1.4
-----------

Release 1.4 is a functional ECO on release 1.3's routed layout T39, in
metal and via layers alone, in the form that the integration notes give
(section Metal-only changes). It closes the reset-assertion misses of
release 1.3's own reset-path check. Its layout is T40, built from commit
``51548cd``. Sign-off passes on its own configuration
(``signoff/saffron_roi_eco.toml``, with the same locked limits and a frozen
table from T39's final DEF): R32 (SIGNOFF PASS, 30 checks) and R33
(SIGNOFF PASS under ``--release``, 31 checks). The project's own checks
pass on T40: scan shift, four-state reset, the clock trees at three corners
and the reset paths in four modes. Release 1.3's configuration, now with
``capture``, still passes on T39 (R34, SIGNOFF PASS, 30 checks). Nothing of
release 1.4 stands in the pending list, which holds the lock's row ``*``
alone. The bench, the limits and the test vectors are locked as released
with 1.2; the limits gained a clock row for ``capture``.

The RTL change is the patch ``eco/rtl.patch`` to a copy of release 1.3's
RTL, which gives 42,599 cells at synthesis, and the layout change is the
patch table ``eco/release_1_4.tsv``. The floorplan notes give the plan and
what each late edge reached (section Functional change of release 1.4),
the design review rows DR54 to DR58 its review, and the release 1.4 record
its trials and runs (P1 to P4, T40, R31 to R35), with a picture of the
changed wires.

What changed
~~~~~~~~~~~~

* Resets: the input buffer's write enable ``wr_en_q``, the BIST write data
  ``bus_data`` and the request toggle ``mreq_toggle`` clear on the clock
  edge through their D inputs, with their clear pins tied high, so a reset
  reaches the SRAM pins and the core's request decode early in the cycle.
  The control port's request address, data and direction registers have no
  reset; the core reads them only after a toggle. The specification says
  so in section Resets.
* Layout: three spare AND-OR gates (clusters c00, c03, c11) serve as AND
  gates, and 14 spare buffers tie 84 clear pins high. No cell is added,
  moved or resized; Via1 to Metal5 change, Metal1 and the base layers do
  not. No spare flop is used.
* Checks: the reset-path check judges every class (SRAM pins, gate
  enables, the other domain's flops, outputs) in ``func``, ``bist``,
  ``shift`` and ``capture``, and credits the reset trees' in-reset terms as
  masks, by case analysis in the timer, with the mask's own path judged.
* Modes: ``capture`` is a sign-off mode in both configurations, and its
  constraints are delivered with the views.
* Views: written with every gate input timed alone, as sign-off times them.
  Release 1.3's 26.9 ps difference at ``seg_valid`` came from the router's
  timer taking two inputs of one mux as switching together.
* Reports: ``make crossing_holds`` counts the hold cells by the paths that
  they serve, which shows what the clock offset between the domains costs.
* Hand-off: the spare list marks each spare that the patch took with its
  function; release 1.3's manifest stays in ``handoff/release_1_3``.

Results of 1.4
~~~~~~~~~~~~~~

Release 1.4's figures are from layout T40, signed off by R32 (``signoff run
signoff/saffron_roi_eco.toml --record``) and R33 (the same with
``--release``), unless the row says otherwise. Release 1.3's figures
(layout T39, runs R28, R29 and R34) stand beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.4
     - release 1.3
     - run of 1.4
   * - lane-cycles a segment
     - at most 72
     - 5 x 11.98 = 59.9
     - 5 x 11.98 = 59.9
     - testbench ``workload``, sign-off bench, R32
   * - latency, acceptance to last ROI
     - at most 56 cycles
     - 39 cycles
     - 39 cycles
     - testbench ``latency``, sign-off bench, R32
   * - frozen against T39
     - base layers, pins, pin order, outline unchanged
     - unchanged; the GDS differs from T39's in Via1 to Metal5 only
     - (pins, pin order and outline against 1.1: unchanged)
     - sign-off frozen, R32; ``make release_layers``
   * - setup and hold slack, every mode (``capture`` included) and corner
     - at least 0
     - +0.727 ns and +0.085 ns
     - +0.727 ns and +0.085 ns
     - sign-off slack, R32 (1.3: R34)
   * - reset assertion through the clears, every mode, slow and fast
     - every judged row at least 0, masks with their proof
     - pass in four modes at slow and fast; core reset into SRAM pins
       +1.139 ns, control reset into gate enables +0.100 ns, into core
       flops +3.047 ns (slow, ``func``)
     - -0.130 ns (SRAM pins), -1.303 ns (other flops)
     - own reset-path check on T40 and T39
   * - register skew on the sign-off extraction, slow, typical, fast
     - at most 0.30 ns
     - 0.178, 0.158, 0.141 ns
     - 0.176, 0.156, 0.140 ns
     - own clock check on T40; sign-off's ``clock_skew_ns`` 0.178 ns, R32
   * - SRAM clock pins from the mean register arrival; insertion at slow
     - 0.50 ns; 2.5 ns
     - +0.063 ns; 2.124 ns
     - +0.063 ns; 2.122 ns
     - own clock check on T40
   * - clock offset, ``clk`` after ``ctrl_clk`` (mean register arrivals)
     - none set
     - not measured on T40, whose clock tree cells are T39's
     - 1.060 ns (slow), 0.432 ns (fast); hold cells 356 on paths from
       ``ctrl_clk`` into ``clk``, 2,665 (30,638 um2) in all
     - ``make crossing_holds`` on T39
   * - idle standard-cell power, share of full load
     - at most 15%, and at most 0.2 points above 1.3's
     - 14.3% (5.291 of 36.872 mW)
     - 14.3% (5.290 of 36.869 mW)
     - routed power runs on T40 (``make release-power_routed``)
   * - standard-cell power at one segment per 48 cycles, share of full load
     - at most 45%
     - 40.7% (15.017 mW)
     - 40.7% (15.016 mW)
     - routed power runs on T40
   * - static IR drop at full load
     - at most 1.6% per rail
     - 0.29% (3.51 mV)
     - 0.29% (3.51 mV)
     - sign-off ir, R32
   * - DRC markers, LVS, router violations, antennas
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off, R32 and R33
   * - the kit's extra DRC rules
     - no marker
     - 0 markers (862 rules)
     - 0 markers (862 rules, E4)
     - run E5 (``signoff run signoff/saffron_roi_eco_extra.toml --only
       drc``)
   * - strict antenna deck on the final GDS
     - ratio at most 200 (220 may stand)
     - 0 markers
     - 0 markers
     - ``make antenna_strict`` on T40's GDS
   * - reset release, every mode
     - recovery and removal slack at least 0
     - recovery +5.721 ns (slow), removal +0.581 ns (fast)
     - recovery +5.725 ns (slow), removal +0.578 ns (fast)
     - sign-off slack, R32
   * - scan enable in ``shift`` as an input, 10 ns budget
     - slack at least 0
     - setup +25.5 ns, hold +0.367 ns
     - setup +25.5 ns, hold +0.367 ns
     - own reset-path check on T40
   * - timing views against flat timing
     - every port within 10 ps
     - every port within 10 ps (``seg_valid``'s hold +1.5 ps at slow)
     - ``seg_valid``'s input hold 26.9 ps (slow), missed
     - ``make release-views_check`` on T40
   * - scan
     - 20 chains of at most 300 flops with all 5,993 scan flops
     - 20 chains of 299 and 300, 5,993 flops, shift simulation passes
     - the same
     - own scan check on T40
   * - equivalence of the patched layout
     - the routed netlist equal to the patched RTL
     - EQUIVALENT
     - not applicable
     - ``make release_equiv`` on T40
   * - reset cases of the change, RTL and gate level
     - pass
     - ``eco_resets`` and ``resets`` pass on the patched RTL and on T40's
       netlist
     - not run
     - ``make eco_bench``
   * - cells, routed, spares included
     - no cell added, moved or removed
     - 54,742 (855,343 um2); added, moved, removed, resized 0
     - 54,742 (855,343 um2)
     - sign-off, R32
   * - spare cells for metal-only fixes
     - 26 clusters as in 1.1
     - 3 AND-OR gates and 14 buffers used, 503 of 520 gates left, no flop
     - 520 gates and 182 tie cells in 26 clusters, all free
     - hand-off spare list of T40
   * - RTL line and branch coverage
     - at least 90%
     - 98.2% and 96.6%
     - 98.2% and 96.5%
     - sign-off coverage, R32
   * - mutants caught, all and control
     - at least 85% and 70%
     - 90% (27 of 30) and 85% (17 of 20)
     - 86.7% (26 of 30) and 85% (17 of 20)
     - sign-off mutants, R32 (drawn on the patched RTL)
   * - memory BIST length
     - none set
     - 5,132 ``clk`` cycles, on the patched RTL and on T40's netlist
     - 5,132 ``clk`` cycles
     - ``make release-bist_length``

Open
~~~~

* The reset cases run in zero-delay simulation and cannot show a late edge
  near a clock edge. Two planted faults pass them (design review, row
  DR58), so the timing of these registers rests on the reset-path check
  and sign-off.
* Two judged reset rows have thin margins at slow: the control reset into
  the ``fit_seq`` gate's enable (+0.100 ns) and the core reset into slice
  0's BIST address in ``bist`` (+0.28 ns), both from the own reset-path
  check on T40.
* The 81 request registers without a reset hold unknown values after
  power-up until their first load, and a reset in ``capture`` does not
  clear them. No output or gate enable reads them before a request
  (four-state reset check on T40's netlist).
* ``clk`` registers are clocked 1.060 ns after ``ctrl_clk`` registers at
  slow (``make crossing_holds`` on T39), which costs about 325 hold cells.
  The fix waits for the next base layers (floorplan notes, section Clock
  offset between the domains).
* Idle power is 14.3% of full load (routed power runs on T40), within the
  specification's 15% and over release 1.3's aim of 13.9%.
* Carried over: density rules not run, stuck-at coverage not measured, 534
  of 21,780 compare points on random cycles (R32), the mutant survivors
  (verification plan, section Mutant survivors), Liberty views of ``func``
  only.

Building 1.4
~~~~~~~~~~~~

``make release_1_4`` builds release 1.4 from its release commit
``51548cd`` in a folder of its own and compares the result with the
manifest kept in ``handoff/release_1_4/``. That commit keeps release 1.3's
RTL and scripts as they are, so its make rebuilds T39, and its ``make
release_1_4`` applies the patches in ``build/r1_4`` once T39's GDS equals
release 1.3's released checksum. There ``make release-TARGET`` runs any flow
target on the patched layout (for example ``release-own_checks``,
``release-power_routed``, ``release-views_check`` or ``release-handoff``).
``make release_equiv`` compares the patched layout's netlist with the
patched RTL, ``make release_layers`` compares T40's GDS with T39's layer by
layer, and ``make eco_bench`` runs the reset cases on the patched RTL and
on T40's netlist. ``make signoff`` in that commit rebuilds release 1.3 and
release 1.1's final DEF, applies the ECO, runs sign-off on both
configurations, and runs the own checks, the equivalence, the mask
comparison, the reset cases and the routed power runs on release 1.4.

A fresh clone of ``51548cd`` with an empty build folder ran ``make
signoff`` and exited 0 in 54 minutes 1 second (run R35). It rebuilt release
1.1's final DEF and T39 (both start checks passed) and applied the ECO, and
both sign-off runs ended SIGNOFF PASS with all 140 figures equal to R34's
and R32's but the RTL simulation seconds. T39's and T40's DEF and GDS and
T40's netlist came out equal byte for byte, the own checks, the
equivalence, the mask comparison and the reset cases passed, and the power
summary came out equal. ``make release-handoff`` in that clone rebuilt all
22 files of the hand-off manifest with the same checksums. The test command
passed on fresh clones of ``ddfb986`` and ``14817e7`` with an empty HOME,
in 4 minutes 8 seconds and 3 minutes 36 seconds.

Release 1.3
-----------

Release 1.3 is the next full mask set. It lays out release 1.2's RTL
(commit ``c2ce4cf``) anew in the die slot of releases 1.1 and 1.2, with
the register skew met on the extraction that sign-off times with, the
memory BIST fail map on the scan chains, and planned trees for the two
synchronized resets and the scan enable. It is built from commit
``30bd052``, and the commits after it up to ``4086918`` change only
documents and run records. Its layout is T39. Sign-off passes on it: R28
(SIGNOFF PASS, 30 checks) and R29 (SIGNOFF PASS under ``--release``, 31
checks). Two of the project's own checks miss (reset paths and timing
views, section Open below), so the release is not signed off in full. The
bench, the limits and the test vectors are locked as released with 1.2.
The floorplan notes give the plans (sections Clock tree of release 1.3 and
Reset and scan-enable trees), the design review rows DR42 to DR53 their
review, and the release 1.3 record its trials and runs (T28 to T39, R27 to
R30).

What changed
~~~~~~~~~~~~

* Clock tree: every stage counts the via cuts at 20 ohm, as the LEF and
  sign-off do, in its estimates and in the router's extraction. The tree
  builder prices its trunks with wire values fitted to the sign-off
  extraction (1.19 ohm/um with the vias, 0.146 fF/um at the slow corner).
  The ECO evens out the routed tree with the router's tree repair before
  it repairs limits, setup (to a 0.10 ns margin) and hold.
* Reset and scan-enable trees: a stage after the spares replaces the
  repair chains by planned trees by region, held from every later repair.
* Scan: the twelve ``MBIST_MAP`` flops are ordinary scan flops, 5,993 in 20
  chains of 299 and 300.
* Pins: every signal pin is placed from ``flow/pins.tsv``, written from
  release 1.1's final DEF, so the die slot is release 1.1's.
* Spares: 26 clusters of 20 gates as in release 1.1, all free.
* Checks: the clock-tree check reads the sign-off extraction at the slow,
  typical and fast corners, one session each. A new own check times each
  reset's assertion through the flops' clears into the SRAM pins and the
  clock gates' enables, and the scan enable in ``shift``.
* Releases 1.1 and 1.2 are built from their release commits in folders of
  their own (section Building 1.2).

Results of 1.3
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3
     - release 1.2
     - run of 1.3
   * - pins, pin order and outline against release 1.1
     - unchanged
     - unchanged
     - unchanged, base layers too
     - sign-off frozen, R28
   * - setup and hold slack, every mode and corner
     - at least 0
     - +0.727 ns and +0.085 ns
     - +0.518 ns and +0.061 ns
     - sign-off, R28
   * - register skew on the sign-off extraction, slow, typical and fast
     - 0.30 ns
     - 0.176, 0.156 and 0.140 ns
     - 0.339, 0.301 and 0.265 ns (missed)
     - own clock check on T39; sign-off's ``clock_skew_ns`` 0.176 ns
   * - SRAM clock pins from the mean register arrival; insertion at slow
     - 0.50 ns; 2.5 ns
     - +0.063 ns; 2.122 ns
     - +0.187 ns; 1.968 ns
     - own clock check on T39
   * - reset assertion into the SRAM pins, every mode, slow and fast
     - slack at least 0
     - -0.130 ns (``u_in_buffer`` slice 3 ``A_MEN``, slow), open
     - -0.687 ns (``u_in_buffer`` slice 3 ``A_MEN``, slow)
     - own reset-path check on T39 and T27
   * - reset assertion into the clock gates' enables
     - slack at least 0
     - -0.591 ns (control reset, ``const_store`` gate) and -0.553 ns
       (core reset, ``fit_seq`` gate), open
     - -1.106 and -3.032 ns
     - own reset-path check on T39 and T27
   * - scan enable in ``shift``, 10 ns budget
     - slack at least 0
     - setup +25.5 ns, hold +0.37 ns
     - hold -0.050 ns (fast)
     - own reset-path check on T39 and T27
   * - idle power, share of full load
     - at most 13.9% in 1.3 (15% in the specification)
     - 14.3% (5.290 of 36.869 mW), over the 1.3 aim
     - 13.8% (5.160 of 37.375 mW)
     - routed power runs on T39
   * - partial-load power, share of full load
     - at most 45%
     - 40.7% (15.016 mW)
     - 40.7% (15.204 mW)
     - routed power runs on T39
   * - static IR drop at full load
     - at most 1.6% per rail
     - 0.29% (3.51 mV)
     - 0.32% (3.81 mV)
     - sign-off, R28
   * - placed cells, spares included
     - below 54,967
     - 54,742
     - 54,967
     - sign-off, R28
   * - scan
     - 20 chains of at most 300 holding 5,993 flops
     - 20 chains of 299 and 300, 5,993 flops, shift simulation passes
     - 5,981 flops in the chains, 12 map flops on none
     - own scan check on T39
   * - DRC, LVS, routing, antennas
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off, R28
   * - the kit's extra DRC rules; strict antenna deck
     - no marker
     - 0 markers; 0 markers
     - 0; 0
     - E4; ``make antenna_strict`` on T39
   * - timing views against flat timing
     - within 10 ps
     - every port but ``seg_valid``'s input hold (26.9 ps pessimistic at
       slow), missed
     - within 7.3 ps
     - ``make views_check`` on T39
   * - RTL coverage, mutants
     - 90%; 85% and 70%
     - 98.2% and 96.5%; 86.7% and 85%
     - the same
     - sign-off, R28

Open
~~~~

Release 1.4 closes the reset paths, the views difference and capture's
timing.

* The reset assertion into two clock gates' enables is late at the slow
  corner (row above), and so is the core reset's into ``u_in_buffer`` slice
  3's ``A_MEN``. Sign-off times no path through a clear, and the own check
  stood OPEN in the pending list. A control reset asserted while the core
  runs can change the ``const_store`` gate's enable near a ``clk`` edge, and
  a clipped pulse there would reach the constant banks, which must keep
  their contents over a control reset. The paths run through hold delay
  cells on the reset and request nets, which the ECO's repair did not take
  out. Releases 1.1 and 1.2 have the same paths, later (T27: -0.687, -3.032
  and -1.106 ns). No gate-level run of a reset during traffic was made.
* Idle power is 14.3% of full load against the aim of 13.9%. The idle
  figure is release 1.2's within 2.5%, and the full load fell by 1.4% with
  less wire in the new layout (release 1.3 record, section Idle power).
* The timing views read ``seg_valid``'s input hold 26.9 ps (slow) and
  12.5 ps (fast) below flat timing without the clock ports' driving cell,
  over the 10 ps target. The view is the pessimistic side, and the port's
  hold slack is 0.877 ns at slow. Every other port is within 10 ps (``make
  views_check`` on T39).
* Capture (``test_mode`` 1, ``scan_en`` 0, 25 MHz) is timed by no
  committed run; a review run on T32 found its worst hold at +0.060 ns.
* As in 1.2: density rules not run, stuck-at coverage not measured, 532 of
  21,780 RTL compare points on random cycles, four mutant survivors on
  bench evidence, Liberty views of ``func`` only.

Building 1.3
~~~~~~~~~~~~

``make release_1_3`` builds release 1.3 from its release commit
``30bd052`` in a folder of its own and compares the result with the
manifest kept in ``handoff/release_1_3/``. That manifest is the hand-off as
released, because release 1.4's tree rebuilt T39's GDS byte for byte (its
start check) but wrote the timing views with the changed view step.
In the release commit, ``make signoff`` builds and signs off release 1.3,
with ``make release_1_1_def`` for the start of its frozen table.

A fresh clone of ``115fdd9`` with an empty build folder rebuilt release
1.3 and release 1.1's final DEF with ``make signoff`` and exited 0 in 35
minutes 22 seconds (run R30). Sign-off ended SIGNOFF PASS with all 128
figures equal to R28's but the RTL simulation seconds (the lock check was
not applicable in the clone, and R29 compared it), T39's DEF and GDS came
out equal byte for byte, the own checks read as on the project's build
(reset paths OPEN) and the power summary came out equal. The later commits
change no layout: ``7c9d288`` mends the scan definition's trace of the
hand-off and ``30bd052`` records the manifest. Pulled to ``82e3f5f``,
``make handoff`` in that clone rebuilt all 21 files of the hand-off
manifest with the same checksums. The test command passed on a fresh clone
of ``30bd052`` with an empty HOME in 4 minutes 55 seconds.

Release 1.2
-----------

Release 1.2 adds ``STATUS.MBIST_MAP`` (bits 27:16), which tells failure
analysis which of the twelve macros failed the memory BIST. It is the
block's first functional change after the RTL freeze and a metal-only change
on the base layers of release 1.1: spare cells take the new logic, and no
cell is added, removed, resized or moved. The changed RTL (commit
``c2ce4cf``) gives 42,550 cells at synthesis. The release is built from
commit ``706b648``; later commits change only documents, run records and
the picture script. Its layout is T27, release 1.1's T24 with the patch,
signed off by R23 (SIGNOFF PASS) and R24 (SIGNOFF PASS under
``--release``). The floorplan notes give its plan and the release 1.2
record its runs (T25 to T27, R21 to R26).

Release 1.2 was held in its own commit, ``706b648``. There the changed RTL
stands in ``rtl/``, release 1.1's versions of the three changed files
(``ctrl_regs.v``, ``mbist.v`` and ``saffron_roi.v``) are kept aside in
``rtl/release_1_1/`` to rebuild T24, and the main sign-off configuration
points at the patched layout, with T24's DEF as the start of its frozen
table. Later commits lay the block out anew and leave these out, so
releases 1.1 and 1.2 are now built from their release commits (sections
Building 1.2 and Building 1.1).

What changed
~~~~~~~~~~~~

* RTL: ``mbist`` keeps one sticky bit for each macro, set by the
  registered compare results that also set ``mbist_fail``, and
  ``ctrl_regs`` reads it as STATUS bits 27:16. No other RTL change rides
  with it. In the release commit, release 1.1's versions of the three
  changed files stay in ``rtl/release_1_1/``, from which that commit's
  flow builds T24.
* Layout: the stage ``9_eco`` of release 1.2 checks that release 1.1's GDS
  equals its released checksum, applies the patch table ``flow/eco_1_2.tsv``
  (218 pin connections, 62 new nets) to T24's routed database, cuts the 36
  tie nets that lose pins at those pins, and routes the 111 nets that gain
  pins anew. The router moved 19 neighbouring nets. The stage restarts from
  its own checkpoint.
* Spares: 62 of the 520 gates in 9 clusters (12 flops, 9 AND-OR, 9
  AND-OR-invert, 12 inverters, 6 multiplexers, 13 buffers and one NOR2).
  458 are left, 17 clusters untouched. The hand-off spare list marks each
  used spare with its function, and ``saffron_roi_spares_left.txt`` gives
  the spares left by cluster and cell.
* Masks: no base layer differs from release 1.1. Via1, Metal2, Via2,
  Metal3, Via3, Metal4, Via4 and Metal5 change, eight masks. Metal1 and
  the top metals do not.
* Testbench: the lock no longer holds ``tb/``. The fault runs arm each
  macro in turn and read exactly its bit, every one of the twelve bits is
  seen set alone, and the field reads 0 in reset and in functional runs.
  The existing runs and checks are unchanged. The fault runs fail on the
  1.1 RTL (record Bench of release 1.2).
* Sign-off: the configuration has a ``[frozen]`` table against T24's DEF
  that keeps base layers, pins, pin order and outline, and the synthesized
  netlist of sign-off is the changed RTL's.
* Review: rows DR30 to DR41 of the design review, from a fresh reading of
  the specification and the ECO plan. The review rows now carry the prefix
  DR.

Results of 1.2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - release 1.1
     - run of 1.2
   * - frozen base layers, pins, pin order, outline
     - unchanged
     - unchanged; cells added, moved, removed and resized 0; 166 nets
       rerouted
     - none set
     - sign-off frozen, R23
   * - equivalence with the changed RTL, and with the RTL
     - pass
     - pass, pass
     - pass, pass
     - sign-off equiv and rtl, R23
   * - setup and hold slack, every mode and corner
     - at least 0
     - +0.518 ns and +0.061 ns
     - +0.525 ns and +0.064 ns
     - sign-off, R23
   * - worst slack of the patched paths
     - at least 0
     - setup +1.245 ns (read-data bits 23 and 27, slow), hold +0.131 ns
       (map bit 10, fast)
     - none
     - ``make release-patch_paths``
   * - DRC markers, LVS, router violations, antennas
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off, R23 and R24
   * - the kit's extra DRC rules
     - no marker
     - 0 markers
     - 0 markers (E2)
     - E3
   * - strict antenna deck
     - no marker
     - 0 markers
     - 0
     - ``make release-antenna_strict`` on T27
   * - static IR drop at full load
     - at most 1.6% per rail
     - 0.32% (3.81 mV)
     - 0.32% (3.81 mV)
     - sign-off, R23
   * - idle power, share of full load
     - at most 13.9% in 1.2 (15% in the specification)
     - 13.8% (5.160 of 37.375 mW)
     - 13.8% (5.158 of 37.353 mW)
     - routed power runs on T27
   * - partial-load power, share of full load
     - at most 45%
     - 40.7% (15.204 mW)
     - 40.7% (15.196 mW)
     - routed power runs on T27
   * - register skew at the slow corner, clock-tree check
     - 0.30 ns
     - 0.227 ns
     - 0.226 ns
     - own clock check on T27
   * - register skew at the slow corner, sign-off extraction
     - 0.30 ns
     - 0.339 ns, missed
     - 0.337 ns, missed
     - ``make release-skew_measure`` on T27
   * - timing views against flat timing
     - within 10 ps
     - within 7.3 ps
     - within 7.4 ps
     - ``make release-views_check`` on T27
   * - RTL coverage, mutants
     - 90%; 85% and 70%
     - 98.2% and 96.5%; 86.7% and 85%
     - 98.2% and 96.5%; 86.7% and 85%
     - sign-off, R23

The power of the three runs rose by 2 to 22 uW (0.04% to 0.06%). The
bench of release 1.2 on T24 gives release 1.1's figures exactly, so the
rise comes from the layout, not from the new checks. In the runs of mode
``func`` the BIST branch is gated off and the map logic does not switch,
so the rise lies in the wiring that the patch changed: the nets routed
anew, among them the read-data next values that now pass a spare up to
430 um away, and the nets that the router moved. We did not break it down
by net.

Open
~~~~

* Register skew on the sign-off extraction is 0.339 ns at the slow corner
  against the specification's 0.30 ns, as it was in release 1.1 (0.337
  ns); the clock-tree check, which reads the router's extraction, reads
  0.227 ns (closure record, section Skew figures).
* The twelve map flops are on no scan chain, and in the test modes they
  take whatever the shift leaves, so the core reset must follow a scan
  test before STATUS is read.
* Found in the review of release 1.3 (design review rows DR43, DR46 and
  DR53) and measured on T27: the core reset's assertion reaches
  ``u_in_buffer`` slice 3's ``A_MEN`` 0.687 ns late at the slow corner and
  the ``fit_seq`` gate enable 3.032 ns late, and the control reset reaches
  the ``const_store`` gate enable 1.106 ns late. The scan enable misses
  hold in ``shift`` by 0.050 ns at the fast corner. T24 of release 1.1 has
  the same reset and scan-enable trees.
* The open items of release 1.1 stand: idle power above its 1.1 aim, the
  density rules not run, stuck-at coverage not measured, 531 compare points
  on random cycles, four mutant survivors on bench evidence, Liberty views
  of ``func`` only.

Building 1.2
~~~~~~~~~~~~

Releases 1.1 and 1.2 are each built from their release commit, which ``git
archive`` exports into a tree of its own under the build folder, where that
commit's own Makefile builds it into the tree's own ``build/``. A tree is
exported again only when it is missing or holds another commit, and the
file ``commit`` beside it names the commit that it holds. The release's
make gets none of the variables that the project's make exports or takes
from its command line, and ``THREADS`` is passed to it. The targets need
git and the repository's history, and stop with a message when the commit
cannot be exported.

``make release_1_2`` exports ``706b648`` into ``build/release_1_2/tree``
and runs ``make release-handoff`` there, which builds release 1.1's layout
again in that tree, checks its GDS, applies the metal-only patch and builds
the hand-off folder ``build/release_1_2/tree/build/handoff``. It compares
all 21 checksums with ``handoff/release_1_2/MANIFEST.sha256`` and the power
summary with ``handoff/release_1_2/power_summary.txt``. Both comparisons
run, and the target fails if either does. From an empty build folder it
takes 9 minutes 48 seconds with ``THREADS=4``, and on a built tree 3 to 12
seconds, as do the targets of release 1.1.

A fresh clone of ``706b648`` rebuilt both releases with ``make signoff`` and
exited 0 in 28 minutes 37 seconds (run R25): release 1.1's GDS came out
equal to its released checksum, sign-off ended SIGNOFF PASS with every
figure equal to R23's but the RTL simulation seconds, and T27's DEF and GDS
came out equal byte for byte. ``make release-handoff`` there reproduced
every checksum of the hand-off manifest of that commit, now
``handoff/release_1_2/MANIFEST.sha256``. ``--release`` on that build ended
SIGNOFF PASS (R26). The lock check was not applicable there, since the
clone has no lock beside it, and R24 compared it. The test command passed
on another fresh clone of that commit with an empty HOME in 4 minutes 35
seconds.

Release 1.1
-----------

Release 1.1 lays the block out anew on the frozen RTL of release 1.0, with
spare cells for metal-only fixes and an attempt to recover idle power. It is
built from commit ``108318e``; later commits change only documents and run
records. Its layout is T24, signed off by R15 (SIGNOFF PASS) and R16
(SIGNOFF PASS under ``--release``). A fresh clone of that commit rebuilt it
with ``make signoff`` (R19, exit 0, every figure equal to R16's, the DEF and
GDS equal byte for byte), ``make handoff`` there reproduced every checksum
of the manifest of the time, now ``handoff/release_1_1/MANIFEST.sha256``,
and ``--release`` passed on that build too (R20). A clone of the earlier
commit ``f44cae7``, which differs only in the placement timing check, did
the same (R17, R18), and there ``make handoff`` reproduced the hand-off
manifest and ``make handoff_check`` passed. The kit's extra DRC rules found
no marker on the GDS (E2).

The testbench, its twelve runs and the test vectors are locked as released
with 1.0, and the power runs keep 1.0's windows and activity. The open
items of sign-off now stand in ``tb/pending``, which the lock holds.

What changed
~~~~~~~~~~~~

* 26 clusters of spare cells, 520 gates (two reset flops, three NAND2,
  three NOR2, three inverters, an AND-OR, an AND-OR-invert, two OR-AND-
  invert, two multiplexers, an XOR2 and two buffers each) and 182 shared
  tie cells, placed by logic density with two clusters each at the control
  registers, the BIST controller, the sequencer and the ROI path. The
  combinational spares are held from the repairs, the spare flops are left
  free, unclocked and out of the scan chains. The hand-off folder gets the
  spare list ``saffron_roi_spares.txt``.
* The ECO sizes up the branch buffers on the latest registers' clock paths
  until the register skew is back inside its target. Without it the spare
  cells' shift of the placement took the skew to 0.314 ns (T20).
* Global routing runs up to two more repair rounds where an overflow is
  left.
* The sign-off configuration is split so that the kit's extra DRC rules
  run on their own (``signoff/saffron_roi_extra.toml``).
* ``make power_breakdown`` splits each routed power run by source.
* The placement timing check allows the spare flops' tied clock pins as
  the only unclocked register pins.

Idle power
~~~~~~~~~~

Release 1.1 aimed at 4.74 mW of idle power (10% below 1.0) and 13.0% of
full load. It reaches 5.158 mW and 13.8%. The breakdown of 1.0 put 2.3 mW
in the pixel stream's wires, 1.4 mW in the internal power of its 258 stage
flops and 1.15 mW in the ungated clock. Clock gates at the clock pin cut
the tree above them by up to 0.22 mW but took the register skew to 0.305 to
0.387 ns and, on the layouts with spares, brought hold delay cells onto the
pixel input leg. Wider spacing of the stream did not change its extracted
capacitance, and no scan flop of the library draws less clock-pin energy.
The idle-power record gives the fourteen trials (T11 to T24).

Results of 1.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.0
     - run of 1.1
   * - setup and hold slack, every mode and corner
     - at least 0
     - +0.525 ns and +0.064 ns
     - +0.450 ns and +0.081 ns
     - sign-off, R15
   * - DRC markers, LVS, router violations, antennas
     - clean
     - 0, clean, 0, 0
     - 0, clean, 0, 0
     - sign-off, R15 and R16
   * - the kit's extra DRC rules
     - no marker
     - 0 markers
     - 0 markers (E1)
     - E2
   * - strict antenna deck
     - no marker
     - 0
     - 0
     - ``make antenna_strict`` on T24
   * - static IR drop at full load
     - at most 1.6% per rail
     - 0.32% (3.81 mV)
     - 0.30% (3.60 mV)
     - sign-off, R15
   * - idle power, share of full load
     - at most 15% (1.1 aimed at 13.0%)
     - 13.8% (5.158 of 37.353 mW)
     - 14.0% (5.262 of 37.636 mW)
     - routed power runs on T24
   * - partial-load power, share of full load
     - at most 45%
     - 40.7% (15.196 mW)
     - 40.8% (15.366 mW)
     - routed power runs on T24
   * - register skew, SRAM pin offset, insertion delay (slow)
     - 0.30 ns, 0.50 ns, 2.5 ns
     - 0.226, 0.135, 1.75 ns
     - 0.287, 0.111, 1.86 ns
     - own clock check on T24
   * - timing views against flat timing
     - within 10 ps
     - within 7.4 ps
     - within 7.8 ps
     - ``make views_check`` on T24
   * - cells routed, cell area
     - none set
     - 54,967 with 702 spares, 835,110 um2
     - 53,880, 827,227 um2
     - sign-off size, R15
   * - RTL coverage, mutants
     - 90%; 85% and 70%
     - 98.2% and 96.5%; 86.7% and 85%
     - the same
     - sign-off, R15

Open in 1.1
~~~~~~~~~~~

* Idle power misses the release's aim (13.8% and 5.158 mW against 13.0%
  and 4.74 mW). The pixel stream's wires and stage flops take 4.4 mW of it
  at full rate, and the levers that remained either broke the register
  skew target or gained nothing (idle-power record, section What limits
  idle power).
* A used spare flop needs its clock tapped from a leaf and a timing run,
  and it is not in the scan chains, so scan cannot test it.
* The kit's density rules were not run. Stuck-at coverage is not
  measured, because no pattern generator is installed.
* 531 of 21,744 compare points of the RTL check rest on 20,000 random
  cycles (the lane multipliers' partial products).
* Four mutants survive. That they change no output rests on bench runs,
  not on a proof (mutant record).
* The cell count is 38% over the plan's estimate at the smallest buildable
  lane count. The locked ``cells`` figure (62,000) is twice the
  specification's planned 31,000 cells. Synthesis at 5 lanes gives 42,890
  cells (40,673 without buffers and ties), within 1.5 x 31,000 = 46,500 as
  well, so the sign-off size check passes on either figure.

Building 1.1
~~~~~~~~~~~~

Release 1.1 is built from its release commit as release 1.2 is (section
Building 1.2).

* ``make release_1_1_def`` exports ``108318e`` into
  ``build/release_1_1/tree`` and builds release 1.1 there up to its final
  DEF and GDS, layout T24 in ``build/release_1_1/tree/build/layout``. It
  checks that GDS against the entry ``saffron_roi.gds`` of
  ``handoff/release_1_1/MANIFEST.sha256``, and then a second GDS, which the
  release's own rule merges again from the final DEF alone into
  ``build/release_1_1/final_def.gds``, so that the DEF is shown to be the
  one that the released GDS comes from. Sign-off's frozen table starts from
  that DEF. From an empty build folder it takes 4 minutes 50 seconds.
* ``make release_1_1`` builds release 1.1's hand-off folder in the same
  tree, ``build/release_1_1/tree/build/handoff``, and compares all 20
  checksums with ``handoff/release_1_1/MANIFEST.sha256``. From an empty
  build folder it takes 7 minutes 56 seconds, and 3 minutes 58 seconds
  after ``make release_1_1_def``.

The times are with ``THREADS=4``, one release at a time.

Release 1.0
-----------

Release 1.0 delivers ``saffron_roi``, the region-of-interest generator of
the vertex-trigger ASIC for one phi sector, as a flat hard block in IHP
SG13G2. It runs at 115 MHz on ``clk`` and 57.5 MHz on ``ctrl_clk``, with
5 lanes, 12 SRAM macros, 20 scan chains with one lock-up latch and a March
C- memory BIST. The RTL is frozen at commit ``8a97fa2``. The release is
built from commit ``a17b09a``, and has no make target of its own. Its layout
is closure run T10, signed off by R11 (SIGNOFF PASS) and R12 (SIGNOFF PASS
under ``--release``). A fresh clone of that commit rebuilt it with ``make
signoff`` in 23 minutes 4 seconds (R13, exit 0, every figure equal to
R11's, the own checks passed, the DEF and GDS equal byte for byte),
reproduced the hand-off manifest with ``make handoff``, and passed
``--release`` on that build too (R14).

Delivered
---------

``make handoff`` collects the release in the hand-off folder and writes the
SHA-256 of every file into ``MANIFEST.sha256``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``saffron_roi.gds``
     - the layout, with the kit's cells and SRAM macros merged in
   * - ``saffron_roi.lef``
     - the abstract, with pins, supply taps, obstructions on Metal1 to
       TopMetal1 and antenna areas
   * - ``saffron_roi_slow.lib``, ``saffron_roi_fast.lib``
     - timing models of mode ``func``, slow corner at maximum RC and fast
       corner at minimum RC
   * - ``saffron_roi.v``
     - the final netlist with the stitched scan chains
   * - ``saffron_roi_rcmax.spef``, ``saffron_roi_rcmin.spef``
     - parasitics of the final netlist at maximum and minimum RC
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/bist.sdc``,
       ``sdc/common.sdc``
     - the block's constraints of each mode
   * - ``saffron_roi_scan.txt``
     - the scan chain definition traced from the final netlist
   * - ``power/``
     - the three routed power reports, their activity dumps and a summary

The documents that go with them are the Saffron-ROI specification, the
interface document, the floorplan notes, the integration notes, the pin
map, the verification plan and the design review. The integration notes
give the use and corner of each view, the clock pin skew check, the supply
taps, the routing allowed over the block, and the reset, BIST and scan
procedures.

Results
-------

Each figure names the run that made it, as recorded in the run records.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - setup and hold slack, every mode and corner
     - at least 0
     - +0.450 ns and +0.081 ns
     - sign-off, R11
   * - DRC markers, LVS, router violations, antennas
     - clean
     - 0, clean, 0, 0
     - sign-off, R11 and R12
   * - static IR drop at full load
     - at most 1.6% per rail
     - 0.30% (3.60 mV)
     - sign-off, R11
   * - idle and partial-load power, share of full load
     - at most 15% and 45%
     - 14.0% and 40.8% (5.262 and 15.366 of 37.636 mW)
     - routed power runs on T10
   * - lane-cycles a segment, latency
     - at most 72, at most 56 cycles
     - 59.9, 39 cycles
     - sign-off bench, R11
   * - RTL line and branch coverage
     - at least 90%
     - 98.2% and 96.5%
     - sign-off coverage, R11
   * - mutants caught, all and control
     - at least 85% and 70%
     - 86.7% (26 of 30) and 85% (17 of 20)
     - sign-off mutants, R11
   * - cells at synthesis, routed
     - at most 1.5 x 31,000 at synthesis
     - 42,890, 53,880 (827,227 um2)
     - sign-off size and placement, R11
   * - memory BIST length
     - none set
     - 5,132 ``clk`` cycles, ``mbist_fail`` 0
     - BIST length run (``make bist_length``)
   * - scan chains
     - at most 300 flops a chain
     - 20 chains of 299 and 300 flops, all shift
     - own scan check on T10

Closed since the first routed layout
------------------------------------

* The setup miss of R1 in the BIST compare is gone, since the compare is
  registered per macro (commit ``8a97fa2``).
* The static IR drop fell from 7.04% (R1) to 0.30% (R3) once every rail
  under a Metal5 strap got its own stack to the TopMetal1 straps.
* The hold miss of R2 on a scan path, the electrical misses of R1 and R2,
  and the late reset synchronizer flop of R2 no longer appear in R3, the
  layout whose ECO stage buffers every port and scan input.
* The core height goal that failed in R3 is replaced by die and core width
  goals, which pass in R4.
* Every fault of the design review (rows DR1 to DR14) has its fix in the
  design and a testbench run or a check that covers it, as the review
  lists.
* The mutants check passes its bar, with 26 of 30 caught (B2), since the
  testbench plants a faulty macro of each kind in BIST. It was 25 of 30 in
  B1 and R4. The open items of sign-off (``signoff/pending``) hold no row.
* The stricter antenna deck of the sign-off notes found no marker on the
  GDS of layout C0, which matches R3, nor on T6, T9 and T10 (antenna
  record).
* Cells fell from 58,402 to 53,880 (closure record): tie cells are shared
  at the SRAM pins, and the SRAMs' hold margin no longer pads scan paths.
  The pixel stream's long legs run at double spacing, and the stages before
  routing estimate wires with the platform's correlated values, which
  brought the clock trees inside our own skew target.

Open
----

* The kit's extra DRC rules are left out by configuration, as sign-off
  leaves them out of a release of over 10,000 cells, and the density rules
  have no run on record.
* Stuck-at coverage is not measured, because no pattern generator is
  installed.

Known weaknesses
----------------

* Idle power has 1.0 point of margin to its limit of 15%.
* 533 of 21,744 compare points of the equivalence of the final netlist with
  the RTL rest on 20,000 random cycles, so the proof is not complete.
* The TopMetal1 supply straps cover 70% of the core, the kit's maximum
  density for that layer.
* Four mutants survive. That they change no output rests on bench runs,
  not on a proof (B2).
* The Liberty views model mode ``func`` only.
* The chip must hold the skew between the ``clk`` and ``ctrl_clk`` pins to
  0.10 ns. The block's timing views cannot show a violation.

The Saffron-ROI integration notes, section Known weaknesses, give the
details.
