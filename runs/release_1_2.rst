Release 1.2 record
==================

Release 1.2 adds ``STATUS.MBIST_MAP`` as a metal-only change on release
1.1's base layers. The flow rebuilds release 1.1's layout (T24) from its
RTL, checks its GDS against the released checksum, and applies a table of
spare pins and nets to its routed database in stage ``9_eco`` of the
release (``flow/metal_eco.tcl``, ``flow/eco_1_2.tsv``). The plan is in the
floorplan notes, section Metal-only change of release 1.2, and its review
in rows DR30 to DR41 of the design review.

Start layout
------------

``make release_1_1`` builds T24 as before. The release's stage starts only
after ``flow/manifest.py file`` has found the GDS equal to the entry of
``saffron_roi.gds`` in ``handoff/release_1_1/MANIFEST.sha256``, the hand-off
manifest of release 1.1 as released::

    START CHECK PASS: build/layout/final.gds equals saffron_roi.gds of
    handoff/release_1_1/MANIFEST.sha256 (79191314f25acaeb...)

Given the final DEF in place of the GDS, the check stops the stage (the
run's scratch folder cut from the path)::

    START CHECK FAIL: run1/final.def has SHA-256 4261ddc391c429d6,
    handoff/release_1_1/MANIFEST.sha256 gives 79191314f25acaeb for saffron_roi.gds

Release 1.1's RTL is the design's RTL with ``rtl/release_1_1/mbist.v``,
``ctrl_regs.v`` and ``saffron_roi.v`` in place of the changed files.
Synthesized from those paths it gives a netlist equal byte for byte to the
one from which T24 was built, so no layout stage ran again.

Logic difference
----------------

``make release_difference`` runs the equivalence check of release 1.1's
netlist against the reference of the changed RTL. It ends NOT-EQUIVALENT,
as it must, and ``tools/equiv_difference.py`` of the release commit lists
what differs::

    changed next value  u_ctrl_regs.axi_rdata[16]$_DFFE_PN0P_   (and 17 to 27)
    new register        u_mbist.mbist_map (12 bits)

The other registers that the check could not pair by behaviour (the
multipliers' partial products) exist by name in release 1.1 and are left
out. Given an equivalent report, the script fails
(``DIFFERENCE FAIL: the designs are equivalent``).

Patch trials
------------

Each trial is release 1.1's database with the patch, routed by the stage.
The router needed under two seconds each time, because only the changed
nets are open.

.. list-table::
   :header-rows: 1

   * - layout
     - patch
     - stage
     - sign-off
   * - T25
     - bits 2 and 3 in cluster c21 on ``clknet_leaf_0__00777_``; every net
       whose pins changed routed anew
     - 146 nets, 0 markers, 0 antenna nets, 0 cells changed
     - R21 (all but the bench group): FAIL, clocks only (slew 180 ps at
       ``spare_c21_flop_1/CLK``, 8 pins over 150 ps at the typical corner)
   * - T26
     - bits 2 and 3 in c23 on ``clknet_leaf_4__00777_`` (DR35)
     - 147 nets, 0 markers, 0 antenna nets, 0 cells changed
     - R22 (``--record``): SIGNOFF PASS, ``nets_rerouted`` 167
   * - T27
     - as T26, with the tie nets that only lose pins cut at those pins
       instead of routed anew
     - 111 nets routed, 36 tie nets cut, 0 markers, 0 antenna nets, 0
       cells changed
     - R23 (``--record``) and R24 (``--release``)

On T25 the leaf of the input buffer's compare registers took 8 sinks and a
260 um branch to c21, and sign-off's clock check failed on its slew. The
leaves of the south part of the gated branch had room near cluster c23,
so bits 2 and 3 moved there and take their compare results about 1 mm
across the die instead. T27 is the release. Against T24 its DEF changes the
wiring of 166 nets: the 147 whose pins changed and 19 neighbours that the
router moved (``make release-patch_picture``, which compares the two DEFs).
Of T24's 456,499 wire segments, 614 are removed and 1,792 added; vias are
not counted. The picture ``runs/img/patch_t27.png`` shows the changed
nets' new wires: the map outputs run from the six map clusters to the
three read clusters near the control port, up to about 1.7 mm.

.. image:: img/patch_t27.png

New nets in red, nets routed anew in orange, tie nets cut at their freed
pins in blue, spare clusters in black, macro corners in grey.

Equivalence
-----------

``make release_equiv`` proves the patched netlist equal to the changed
RTL's reference (EQUIVALENT, registers free, scan held off). The map flops
keep their spare names (``spare_c13_flop_0`` and so on), and their output
nets take the RTL register names (``u_mbist.mbist_map[0]`` and so on).
Sign-off's equiv and rtl checks passed with them (R23).

Masks
-----

``make release_layers`` XORs release 1.1's GDS with release 1.2's, layer
by layer (``flow/gds_layers.py``, 7 minutes on T27). No base layer differs, and
neither do Metal1, TopVia1, TopMetal1 or TopMetal2. The change needs eight
masks: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5.

.. list-table::
   :header-rows: 1

   * - layer (GDS)
     - XOR polygons
     - XOR area (um2)
   * - Metal2 (10/0)
     - 3774
     - 602.877
   * - Via1 (19/0)
     - 253
     - 3.963
   * - Via2 (29/0)
     - 881
     - 19.093
   * - Metal3 (30/0)
     - 2220
     - 890.440
   * - Via3 (49/0)
     - 267
     - 9.639
   * - Metal4 (50/0)
     - 1905
     - 2371.546
   * - Via4 (66/0)
     - 315
     - 11.372
   * - Metal5 (67/0)
     - 680
     - 3558.451

The script fails when a base layer differs. On two small test layouts, one
with an extra shape on Activ (1/0), it printed ``GDS LAYERS FAIL: base
layers differ: 1/0``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - command
     - verdict
   * - R21
     - T25
     - ``--only logic,timing,layout,decks,project``
     - SIGNOFF FAIL: clocks (DR35); goals had no bench figures, since the
       bench group was left out
   * - R22
     - T26
     - ``--record``
     - SIGNOFF PASS, 30 checks
   * - R23
     - T27
     - ``--record``
     - SIGNOFF PASS, 30 checks
   * - R24
     - T27
     - ``--release``
     - SIGNOFF PASS, 31 checks; the record check passed 24 figures
       against ``runs/signoff.csv``
   * - R25
     - T27, rebuilt in a fresh clone
     - ``make signoff``
     - exit 0, SIGNOFF PASS, 30 checks
   * - R26
     - R25's build
     - ``--release``
     - SIGNOFF PASS, 30 checks; lock not applicable, since the clone has
       no lock beside it

From R23::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS saffron_roi: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` read 0 cells added, removed, resized and moved, and 166 nets
rerouted. The sign-off figures of 1.2 beside 1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - T27, release 1.2 (R23)
     - T24, release 1.1 (R15)
   * - worst setup slack, every mode and corner
     - +0.518 ns
     - +0.525 ns
   * - worst hold slack
     - +0.061 ns
     - +0.064 ns
   * - static IR drop
     - 0.32% (3.81 mV)
     - 0.32% (3.81 mV)
   * - cells at synthesis
     - 42,550 (the changed RTL)
     - 42,890
   * - cell area routed
     - 835,110 um2
     - 835,110 um2
   * - line and branch coverage
     - 98.2% and 96.5%
     - 98.2% and 96.5%
   * - mutants, all and control
     - 86.7% and 85%
     - 86.7% and 85%

Clean rebuild
~~~~~~~~~~~~~

A fresh clone of ``706b648`` with an empty build folder ran ``make
signoff THREADS=4`` (R25). It exited 0 after 28 minutes 37 seconds.

* Release 1.1 was rebuilt from synthesis on, and its GDS passed the start
  check; it also equals the project's T24 byte for byte.
* Sign-off ended ``SIGNOFF PASS saffron_roi: 30 passed``. Of its 128
  figures all but ``rtl_simulation_s`` (2.101 s against 2.18 s) equal
  R23's.
* T27's final DEF and GDS equal the project's byte for byte.
* The own checks and the routed power runs passed, with the same ratios.
* ``make release-handoff`` in the clone reproduced all 21 checksums of
  ``handoff/MANIFEST.sha256`` and the power summary.
* ``--release`` on the clone's build (R26): SIGNOFF PASS, 30 checks, with
  the lock check not applicable in the clone (R24 compared the lock).

The test command (``.ci/run``) passed on another fresh clone of the same
commit with an empty HOME in 4 minutes 35 seconds.

Patched paths
-------------

``make release-patch_paths`` times every endpoint that the patch made or
changed, in ``func``, ``bist`` and ``shift``, setup at the slow corner on
the extraction at maximum RC and hold at the fast corner at minimum RC,
one session each (``flow/eco_paths.tcl``). The worst of the three modes:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup (ns)
     - hold (ns)
   * - map bits 0 to 11 (flop data pins)
     - +5.884 to +6.740, from the check flags and compare results
     - +0.131 to +0.173, each from its own output through its set gate
   * - read-data bits 16 to 27
     - +1.245 to +1.653, from the core reset synchronizer through a map
       flop's clear
     - +0.571 to +0.693

The map bits' worst hold paths are the set loops, which the plan expected
to be the shortest; no hold fix was needed. The read-data bits' setup runs
from ``clk`` into ``ctrl_clk`` against 8.695 ns.

Own checks, views and antennas
------------------------------

* ``make release-own_checks``: placement, scan shift, four-state reset and
  clock trees PASS. The clock-tree check counts 5,782 register clock pins
  of ``clk`` (5,770 and the 12 map flops) and reads register skew 0.227,
  0.210 and 0.197 ns at the slow, typical and fast corners, and SRAM pins
  within 0.136 ns. The closure record, section Skew figures, gives the
  reading on the sign-off extraction (0.339 ns at the slow corner).
* ``make release-views_check``: PASS, every port within 7.3 ps without the
  clock ports' driving cell; with sign-off's driving cell 48 slow input
  holds differ by up to 13.6 ps, as in release 1.1.
* ``make release-antenna_strict``: 0 markers.
* The kit's extra DRC rules on T27's GDS (run E3, record Extra DRC
  rules): PASS, 0 markers in every part, 48 minutes.

Power
-----

``make release-power_routed`` on T27:

.. list-table::
   :header-rows: 1

   * - run
     - T27 (mW)
     - T24 (mW)
     - share of full load, T27
   * - idle
     - 5.160
     - 5.158
     - 13.8% (13.81%)
   * - partial
     - 15.204
     - 15.196
     - 40.7%
   * - full
     - 37.375
     - 37.353
     -

Every run rose by 2 to 22 uW (0.04% to 0.06%). To tell the bench's new
checks from the layout, the power runs were repeated on T24 with the bench
of release 1.2 (``make power_routed ROUTED_DIR=...`` on release 1.1's
layout): they gave 5.158, 15.196 and 37.353 mW, release 1.1's figures, so
the rise is the layout's. The map logic does not switch in ``func``, where
the BIST branch is gated off, so the rise lies in the wiring that the patch
changed and in the 19 nets that the router moved. It was not broken down
by net. The idle share stays within the release's 13.9%.

Spares
------

The hand-off spare list gives each used spare its function, and
``saffron_roi_spares_left.txt`` the spares left by cluster and cell.

.. list-table::
   :header-rows: 1

   * - cell
     - used
     - left
   * - ``sg13g2_dfrbpq_1``
     - 12
     - 40
   * - ``sg13g2_a21o_1``
     - 9
     - 17
   * - ``sg13g2_a22oi_1``
     - 9
     - 17
   * - ``sg13g2_inv_1``
     - 12
     - 66
   * - ``sg13g2_mux2_1``
     - 6
     - 46
   * - ``sg13g2_buf_2``
     - 13
     - 39
   * - ``sg13g2_nor2_1``
     - 1
     - 77
   * - ``sg13g2_nand2_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
     - 0
     - 78, 52, 26

Clusters c01, c02, c03, c06, c11, c13, c16, c17 and c23 gave gates. The six
map clusters (c02, c03, c11, c13, c17, c23) have no flop, A21O, A22OI or
buffer left, so a later fix near the BIST controller's compare registers
takes its flops from the other clusters, the nearest of which (c25 and c05)
lie about 400 and 500 um from the check flags. The three read clusters keep
their flops and buffers (c01 one buffer, the select took the other), but no
A21O or A22OI.

Not run or open
---------------

* The typical corner was not read on the sign-off extraction.
* The density rules were not run, as in release 1.1.
* The map flops are on no scan chain, and stuck-at coverage is not
  measured.
