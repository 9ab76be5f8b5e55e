Release 1.6 record
==================

Release 1.6 adds a 135 MHz speed grade: release 1.5's function in the same
die slot, laid out anew to ``clk`` at 7.407 ns and ``ctrl_clk`` at
14.814 ns, and signed off on the same layout at 135 MHz and at 115 MHz.
The plan and its figures are in the floorplan notes, section The 135 MHz
grade. The layout of the release is T52.

Configuration
-------------

The lock gained the limits of the grade. The first commit copies them
unchanged, and the configuration ``saffron_roi_135`` reads them with its
own design file. The shared part of the configurations no longer includes
the 115 MHz limits: each grade's configuration includes its limits and its
modes, whose variable ``SPEED_GRADE`` selects the clock periods in
``constraints/grade.sdc``, the one place that holds them. The layout is
built to the 135 MHz grade; the delivered constraints, the views check,
the reset-path check and the routed power runs are made for both grades.
The test command runs the function checks and the early run for both.

Synthesis and placement at 7.407 ns
-----------------------------------

T43 timed at 7.407 ns failed on 539 endpoints (WNS -0.578 ns). T44 was
synthesized, placed and repaired at 7.407 ns with no other change. The
tree stage's repair closed every logic path and left -0.195 ns, all on the
SRAM read registers, which synthesis and repair can't help: clock to
``DOUT`` leaves the bank and output-buffer read registers about 0.05 and
-0.10 ns before wire and skew. No RTL cut was needed on a logic path; the
accumulate loop, the latency (39 cycles) and the throughput (59.9
lane-cycles a segment) are those of release 1.5.

SRAM clock lead
---------------

The macros' clock pins now lead the registers (floorplan notes, section
SRAM clock lead). The builds that led to the present one:

.. list-table::
   :header-rows: 1

   * - layout
     - lead built
     - result
   * - T45
     - lead buffers tapped on the units' tree nets, one ``buf_16`` root
     - the gates' output slew rose from 0.14 to 0.24 ns, the three units
       with macros came 0.1 ns late, routed register skew 0.483 ns
   * - T46
     - macro pins off the tree while it is built; root ``buf_4`` and
       ``buf_16`` at each gate; lead buffers placed part of the way
     - read paths met; register skew at the tree stage 0.149 ns as on T43
   * - T47
     - as T46 on a new placement
     - the root's net reached all six banks; four banks led by -0.12 to
       0.18 ns against 0.30 ns
   * - T48
     - lead buffers beside the root, sized for the lead
     - banks 0.27 to 0.33 ns at the tree stage, 0.45 to 0.56 ns routed
   * - T52
     - as T48, planned on the sign-off extraction with the tree stage's
       correction
     - every pin within 0.15 ns of its row's lead at slow and fast

The routed leads on T48 came out 0.21 ns (banks), 0.22 ns (input buffer)
and 0.06 ns (output buffer) longer than the tree stage's at slow, because
placement parasitics read the routed registers' tree early. The plan on the
sign-off extraction is 0.30, 0.50 and 0.35 ns at slow (input buffer, banks,
output buffer), and the tree stage aims lower by a correction of 0.20,
0.20 and 0.05 ns.

Reset assertion
---------------

At 7.407 ns the reset-path check failed on T46 (slow, 135 MHz):

.. list-table::
   :header-rows: 1

   * - row
     - T46
     - cause
     - fix
   * - core reset to SRAM pins (BIST address, ``bist``)
     - -1.360 ns
     - the whole reset tree, then the clear, then the BIST bus
     - BIST enables and address cleared on the clock edge
   * - core reset to SRAM pins (input buffer ``B_MEN``, ``func``)
     - -1.183 ns
     - as above
     - the read enable cleared on the clock edge, as the write enable was
   * - core reset to SRAM pins (bank ``WEN``, ``DIN``)
     - -0.894, -0.951 ns
     - as above
     - bank write enable and data cleared on the clock edge
   * - core reset to outputs (``mbist_done``, ``mbist_fail``)
     - -0.742 ns (-1.468 ns on T48)
     - as above, into a 4.3 ns output budget
     - both flags cleared on the clock edge
   * - control reset to ``u_fit_seq``'s gate enable
     - -0.608 ns
     - long wires behind weak drivers
     - the routed ECO's repair, no longer stopped
   * - core reset to the ROI port
     - +0.159 ns on T51
     - port buffers of ``buf_1``, which the repair leaves alone
     - ECO margin 0.35 ns and ``buf_4`` port buffers under it (T52)

The two RTL commits change no cycle at a port: every flop still clears
within the specification's four reset cycles, the units' clocks run in
reset, and the bench passes with 39 cycles of latency.

Routed ECO
----------

Three changes let the ECO close the 135 MHz layout:

* The layout's free scan enable kept a functional budget, and at 7.407 ns
  its paths into the gates and ``scan_out`` stopped the setup repair of
  T45. It now has no setup budget; its setup is timed in ``shift`` and
  ``capture``.
* The router's setup repair stopped at its first end that it couldn't
  close, a clear into ``scan_out`` (-1.34 ns on T46), which the own check
  doesn't judge. Those paths are false for the repair, and it now goes on
  past an end it can't close.
* The tree repair's rounds were judged by the tree's 0.15 ns slew aim, and
  on T50 two pins over it undid the only round. Without the aim the round
  stays, and the register skew came from 0.339 to 0.228 ns.

IR analyses
-----------

The router's own static analysis of T43 read 0.80% (VSS 9.6 mV) at
53.5 mW, three times sign-off's 0.29% (3.49 mV) at 60.6 mW on the same
grid and taps (design review, row DR59). We compared the two analyses
input by input on T43, with sign-off's ``--only ir`` run again into a
folder apart and our own router scripts, and moved the router's inputs to
sign-off's one at a time (VSS, worst instance pin):

.. list-table::
   :header-rows: 1

   * - step
     - router's input changed
     - VSS drop
   * - 0
     - as in release 1.5, 53.5 mW
     - 9.62 mV, 0.802%
   * - 1
     - sign-off's current map, 60.55 mW
     - 10.50 mV, 0.875%
   * - 2
     - sign-off's sources, 14 um squares at the die edge
     - 10.44 mV, 0.870%
   * - 3
     - the technology LEF's layer resistances
     - 6.46 mV, 0.538%
   * - 4
     - each SRAM's supply pins joined into one node
     - 3.57 mV, 0.298%
   * -
     - sign-off, run again
     - 3.49 mV, 0.291%

Two inputs make the difference, and they multiply:

* The layout stages source the platform's wire file, whose metal values
  the router writes into the technology layers and the database keeps. The
  router's analysis of ``final.odb`` read them: Metal1 at 1.367 ohm a
  square against the LEF's 0.135, Metal2 to Metal5 at 4.9, 3.0, 1.2 and
  1.3 times the LEF's. That is a factor of 1.62. The vias are at the LEF's
  20 ohm in both, because every stage sets them back.
* Sign-off's solver joins every supply pin of a macro to one node, so each
  SRAM acts as an ideal bar 700 to 784 um wide; in bank 4 the ``VDD!`` node
  has 68 links to Metal4 pins from x = 827 to 1,600 um. The router spreads
  a macro's current over its pin nodes with no link between them. That is
  the other factor, 1.81.

The current maps have the same shape over the die (cosine 0.996 over
100 um tiles) and the same SRAM power, 16.94 mW; sign-off's extra 7 mW
sits mostly in the scan flops. Both put the hot spot between the bank rows
at x = 1,000 to 1,100 um, y = 750 to 795 um.

The block's share of the specification's 2% rests on step 3, the router
with the LEF's resistances and the SRAMs' pins left apart, since no view
of the SRAMs gives the internal grid that sign-off's bar assumes. The same
reading on T52, with sign-off's per-instance power of the 135 MHz run
(71.76 mW) and of the 115 MHz run (61.14 mW):

.. list-table::
   :header-rows: 1

   * - grade
     - full load, VDD / VSS
     - 1.25 times full load, VDD / VSS
   * - 135 MHz
     - 0.653% / 0.749%
     - 0.816% / 0.937%
   * - 115 MHz
     - 0.556% / 0.638%
     - 0.695% / 0.798%

The higher reading holds the block's 1.2% share at both grades, so the grid
does not change. On T52 the worst pins lie in the cell row south of bank 4
(about 1,070, 490 um), beside the constant store's clock root and two SRAM
lead buffers, where T43's lay north of bank 4; with the SRAMs' pins tied,
the router comes back to within 0.2 mV of sign-off's 0.45%. With the
database's metal estimates it reads 1.33% at the 135 MHz full load. The
scripts of this comparison were run in a scratch folder and are not kept
in the repository.

Results of T52
--------------

.. list-table::
   :header-rows: 1

   * - item
     - T52 at 135 MHz
     - T52 at 115 MHz
     - T43 (release 1.5, 115 MHz)
   * - setup, slow / hold, fast (sign-off)
     - +0.157 / +0.065 ns (R43)
     - +1.407 / +0.065 ns (R44)
     - +0.832 / +0.065 ns (R39)
   * - mean ``clk`` after ``ctrl_clk``, slow / fast
     - +0.005 / -0.011 ns (own clock check)
     - the same
     - +0.017 / -0.013 ns
   * - register skew, slow / typical / fast
     - 0.233 / 0.185 / 0.140 ns (own clock check)
     - the same
     - 0.195 / 0.174 / 0.154 ns
   * - SRAM clock pins' lead, slow / fast / typical
     - 0.206 to 0.494 / 0.117 to 0.187 / 0.147 to 0.299 ns, every pin in
       its band
     - the same
     - -0.100 ns worst (pins after the mean)
   * - insertion, slow
     - 2.152 ns (``clk``), 2.012 ns (``ctrl_clk``)
     - the same
     - 2.213 ns, 2.079 ns
   * - thinnest judged reset row, slow
     - +0.242 ns (core reset to ``roi_valid``)
     - +0.815 ns
     - +0.575 ns
   * - idle / partial load of full load
     - 14.1% (6.178 of 43.730 mW) / 40.6%
     - 14.1% (5.264 of 37.254 mW) / 40.6%
     - 14.2% / 41.0%
   * - static IR drop, sign-off
     - 0.45% (5.4 mV at 71.8 mW, R43)
     - 0.38% (4.6 mV at 61.1 mW, R44)
     - 0.29%
   * - placed cells, cell area
     - 54,353, 840,339 um2 (R43)
     - the same
     - 53,291, 835,754 um2
   * - hold cells
     - 889, 12,200 um2 (``make crossing_holds``)
     - the same
     - 854, 11,903 um2

T52's worst path at slow at 135 MHz ends at an output-buffer read
register, ``u_out_buffer.u_sram_high.rd_data[15]`` (+0.138 ns on the
flow's extraction), the row with the smallest read margin before its lead.

Own checks on T52 (``make own_checks``): placement, scan shift through all
20 chains (5,993 flops), four-state reset, the clock trees at three corners
and the reset paths in four modes at both grades pass. The equivalence
check proves T52's routed netlist equal to the RTL with ``scan_en`` and
``test_mode`` at 0. The reset cases and the first accesses after each
reset pass on the RTL and on T52's netlist. The views check passes within
10 ps on every port at both grades, the delivered constraints of all four
modes included. The strict antenna deck finds no marker.

Review
------

Two readings of the floorplan notes' section The 135 MHz grade, each given
the specification and that section with the RTL, constraints and flow
scripts, gave design review rows DR64 to DR71. Neither had a routed
135 MHz layout; they worked from the kit's files, RTL runs of the bench at
7.407 ns and, for one of them, a small routed test layout. Every row was
answered before T52: the specification's SRAM band (DR64), the read path
at the band's edge (DR65, judged by sign-off's setup check), the tree
repair and the lead's correction (DR66), the two RTL cuts that were not
made (DR67, DR68), the reset-row losses (DR69), the reset budgets in ns
(DR70) and the smallest lead buffer (DR71). The bench runs and the test
layout of the readings were made in scratch folders and are not kept in
the repository.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - configuration and option
     - verdict
   * - R43
     - ``signoff/saffron_roi_135.toml --record``
     - SIGNOFF PASS, 30 checks
   * - R44
     - ``signoff/saffron_roi.toml --record`` (115 MHz)
     - SIGNOFF PASS, 30 checks
   * - R45
     - ``signoff/saffron_roi_135.toml --release``
     - SIGNOFF PASS, 31 checks, the record check among them
   * - R46
     - ``signoff/saffron_roi.toml --release``
     - SIGNOFF PASS, 31 checks, the record check among them

The --record runs wrote their figures into ``runs/signoff.csv``, each under
its configuration's name. An earlier --record run at 135 MHz was stopped
by the machine's memory limit while seven other runs shared it; R43 is its
repeat. Excerpt of R45::

    PASS  slack        84 of 84 items passed
    figures: ... power_mw=71.764 period_ns=7.407 setup_slack_ns=0.15723 hold_slack_ns=0.064515 timed_endpoints=74418 ...
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi_135: 31 passed; not applicable: rebuilt, levels, faults

At 115 MHz the same layout reads setup +1.407 ns (R44) where T43 read
+0.832 ns, and hold +0.065 ns at fast, as T43.

Density and extra rules
-----------------------

D3 ran the kit's density rules on T52's GDS
(``signoff/saffron_roi_density.toml``, 41 minutes beside other runs). It
found no marker of a maximum-density rule and 83 markers of 12
minimum-density rules, which stand in the integration notes with their
windows; TopMetal1 is at 69.35%, as on T43. E7 ran the kit's extra DRC
rules on the same GDS: 0 markers in 862 rules (extra DRC rules record).

Clean rebuild and earlier releases
----------------------------------

R47: a fresh clone of ``7c658ff`` with an empty build folder and the lock
beside it ran ``make signoff`` and exited 0 in 66 minutes 36 seconds,
beside other runs. It rebuilt release 1.1's final DEF and T52, whose DEF,
GDS and routed netlist came out equal byte for byte to the project build's
(SHA-256 ``8c857540...`` for the DEF, ``9234a96c...`` for the GDS). Both
sign-off runs ended SIGNOFF PASS with 31 checks, the lock and the record
included, and 139 of their 140 figures each equal to R45's and R46's; the
other is the RTL simulation's seconds. The own checks, the equivalence
(EQUIVALENT), the reset cases and the first accesses on the RTL and the
netlist, the routed power runs of both grades (summaries equal to the
project build's) and the views check at both grades passed. The commits
after ``70b3b7d`` change no file that the layout reads.

Releases 1.1 to 1.5 were built from their release commits into folders of
their own and compared with their manifests: 1.1 (20 files, 3 min 44 s),
1.2 (21 files and its power summary, 9 min 29 s), 1.3 (21 files, 8 min
36 s), 1.4 (22 files, 10 min 2 s) and 1.5 (22 files) rebuilt with the same SHA-256.

The test command (``.ci/run``, which runs ``make ci``) passed on a fresh
clone of ``bd99e15`` with an empty HOME in 6 minutes 52 seconds.

Not run or not kept
-------------------

* The IR comparison's scripts and the readings' bench runs and test layout
  were run in scratch folders and are not in the repository.
* The mutant survivors' trace comparison was not run again on release
  1.6's RTL (verification plan, section Mutant survivors).
* The views' pin-level arcs of T52 were not tabulated in the integration
  notes; the views check compares them with flat timing at both grades.
* No noise analysis, no stuck-at coverage, and the Liberty views model
  ``func`` only, as in release 1.5.
