Release 1.3 record
==================

Release 1.3 is the next full mask set: the RTL of release 1.2 (commit
``c2ce4cf``) laid out anew in the die slot of releases 1.1 and 1.2, with the
register skew met on the sign-off extraction, the fail map of the memory
BIST on the scan chains, and planned reset and scan-enable trees. The
plans are in the floorplan notes, sections Clock tree of release 1.3 and
Reset and scan-enable trees.

Clock-tree check on the sign-off extraction
-------------------------------------------

The clock-tree check now reads the extraction that sign-off times with:
maximum RC at the slow corner, nominal at the typical corner, minimum RC
at the fast corner, one session a corner. On T27, the layout of release
1.2, it fails, as the closure record's skew figures said it would::

    slow   clk         5782    1.629    1.727    1.968    0.339
    MISS slow clk: register skew 0.339 ns above 0.30 ns
    typ    clk         5782    1.049    1.113    1.350    0.301
    MISS typ clk: register skew 0.301 ns above 0.30 ns
    fast   clk         5782    0.713    0.761    0.978    0.265
    Clock tree check fast: PASS

The miss stood in the pending list with its figure until T32 passed.
Sign-off's own figure ``clock_skew_ns`` on T27 (R23) is 0.3396 ns, the
check's slow figure.

Cause
-----

``make clock_groups`` lists the register clock pins by the clock gate
above them, or by unit where no gate lies above them. On T27 at the slow
corner, on the sign-off extraction (ns):

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - earliest
     - mean
     - latest
   * - ``fit_post`` branch
     - 639
     - 1.630
     - 1.661
     - 1.701
   * - fit lane 2 branch
     - 140
     - 1.650
     - 1.666
     - 1.689
   * - ungated (pixel stages, synchronizers)
     - 262
     - 1.703
     - 1.789
     - 1.841
   * - ``fit_seq`` branch
     - 665
     - 1.687
     - 1.745
     - 1.849
   * - ``const_store`` branch
     - 638
     - 1.686
     - 1.812
     - 1.969

The latest registers are the read-data registers of banks 3 and 5, behind
a 3.7 mm net with seven loads below the ``const_store`` gate and a 1.1 mm
branch net. The router's own extraction gave the clock nets of T27 121 kohm
in all, sign-off's 547 kohm, because the platform's wire file sets every
via cut to 2 ohm and sign-off sets 20 ohm (the LEF's value). On such long
nets the extra resistance of the via stacks moves the far leaves late, and
on the router's extraction the same groups spread only from 1.528 to
1.755 ns. The ECO's greedy step sized up the buffers of the latest path
one at a time and measured 0.294 ns on T24 before its last route.

Trials
------

Skew is the check's register skew of ``clk`` on the sign-off extraction
(ns). Power is the routed power runs in mW at the typical corner, on the
router's extraction of each layout. T28 and later lay out the RTL of
release 1.2 from synthesis on.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - skew slow / typ / fast
     - idle / partial / full
     - idle share
     - result
   * - T27
     - release 1.2
     - 0.339 / 0.301 / 0.265
     - 5.160 / 15.204 / 37.375
     - 13.8%
     - skew missed at slow and typical
   * - T28
     - release 1.2's scripts on its RTL, laid out anew
     - 0.256 / not read / 0.111
     - 5.215 / 14.938 / 36.905
     - 14.1%
     - skew met by chance of placement; before the ECO's sizing the
       routed tree read 0.38 ns (its own measure)
   * - T29a
     - vias counted as sign-off counts them
     - 0.259 / 0.152 / 0.118
     - 5.234 / 14.941 / 36.836
     - 14.2%
     - the tree builder's tree unchanged; routed tree 0.368 ns before the
       ECO, which sized 12 buffers
   * - T29b
     - T29a with at most 400 um between tree cells
     - 0.245 / 0.167 / 0.121
     - 6.362 / 17.567 / 41.683
     - 15.3%
     - skew met before the ECO, but 149 more clock buffers doubled the
       clock power; dropped
   * - T30
     - T29a with the routed tree evened out by the router's tree repair in
       the ECO
     - 0.235 / 0.182 / 0.163
     - 5.188 / 14.784 / 36.421
     - 14.2%
     - skew met; 0.368 ns routed, 0.235 ns balanced
   * - T31
     - T30 with the planned reset and scan-enable trees
     - 0.283 / 0.161 / 0.110
     - 5.263 / 15.008 / 36.812
     - 14.3%
     - the balancing undid its only round (DPL-0002, a gap that its
       legalizing could not fill with the fill taken out)
   * - T32
     - T31 with the balancing ahead of the fill's removal
     - 0.248 / 0.143 / 0.135
     - 5.207 / 14.880 / 36.509
     - 14.3%
     - 0.283 ns routed, 0.243 ns balanced; sign-off R27 failed frozen:
       the pin placer had moved 547 pins
   * - T34
     - T32 with every signal pin from release 1.1's table, the estimator's
       vias at 20 ohm, 25 spare clusters (the count the logic gave)
     - 0.224 / 0.183 / 0.196
     - not run
     -
     - 0.439 ns routed, 0.224 ns balanced; setup +0.022 ns in the flow's
       timing (a fit-lane path launched in the late ``fit_seq`` branch)
   * - T35
     - T34 with the ECO's setup repair to a 0.10 ns margin
     - 0.224 / 0.183 / 0.196
     - not run
     -
     - setup +0.470 ns
   * - T36
     - T35 with 26 spare clusters, as in release 1.1
     - 0.191 / 0.185 / 0.164
     - 5.617 / 15.550 / 37.724
     - 14.9%
     - 0.308 ns routed, 0.195 ns balanced; the balancing put 22 cells on
       the trunk to the gates, which runs in idle (0.689 mW against 0.435
       on T30)
   * - T37
     - T36 with the balancing's aim at 0.25 ns instead of 0.20 ns
     - as T36
     - as T36
     - 14.9%
     - the same rounds and result; dropped
   * - T38
     - T36 with a non-default rule on the upper half of the tree
     - 0.146 / 0.158 / 0.152
     - 5.690 / 15.824 / 38.298
     - 14.9%
     - 0.231 ns routed; trunk again 39 cells; the core reset reached
       ``u_in_buffer`` slice 3's ``B_BIST_MEN`` 0.643 ns late (own check)
   * - T39
     - T36 with the tree builder pricing the clock layers at the fitted
       1.19 ohm/um and 0.146 fF/um, and the ECO repairing the paths through
       the clears
     - 0.176 / 0.156 / 0.140
     - 5.290 / 15.016 / 36.869
     - 14.3%
     - released; 0.325 ns routed, 0.176 ns balanced; two clear paths into
       clock gate enables left open (below)

Before the flow change we also ran the router's tree repair by hand on
T27's database (one scratch session, not a layout of the flow): the check
then read 0.253, 0.260 and 0.248 ns, with the mean register arrival 0.34
ns later.

Tree wire values
----------------

T36 met the skew but the balancing had to delay every gated branch,
because the ungated first pixel stage came out latest after routing. The
tree builder prices its trunks by the clock layers' values, and the
platform gives Metal5, where 40% of the clock wire lies, half the RC that
sign-off extracts. A least-squares fit of the 106 clock nets over 300 um of
T36 against the sign-off extraction at nominal RC gives::

    resistance  Metal3 0.438, Metal4 0.437, Metal5 0.442 ohm/um, 20.05 ohm a via
    vias        3.8 per 100 um (median)
    capacitance Metal4 0.135, Metal5 0.135 fF/um

so about 1.19 ohm/um in all, and 0.146 fF/um at the slow corner. With
these values on the clock layers during the tree stage (T39) the tree came
out 0.2 ns later at every sink, the ECO changed 125 cells instead of 807,
and the trunk above the gates, 40 cells, most of them ``buf_2``, draws
0.491 mW in idle against 0.689 mW on T36.

Idle power
----------

Idle power is 14.3% of full load on T39 against the aim of 13.9%, and the
specification's 15% holds. The idle figure is release 1.2's within 2.5%
(5.290 against 5.160 mW). The share rose because the full load fell by
1.4%: the new layouts carry less wire (662 pF on T30 against 680 pF on T27
in the router's extraction), and T28, laid out with release 1.2's own
scripts, already gives 14.1%. The balancing costs idle power only where it
delays the trunk above the gates (T36 and T38, 14.9%). The breakdown of
T39's idle run:

.. list-table:: Routed ``idle`` run, mW
   :header-rows: 1

   * - class
     - T30
     - T36
     - T39
   * - clock trunk to the gates
     - 0.435
     - 0.689
     - 0.491
   * - pixel stages' clock branch
     - 0.506
     - 0.619
     - 0.442
   * - stage flops, one and two
     - 1.985
     - 1.944
     - 1.938
   * - stream repeaters, three legs
     - 2.139
     - 2.152
     - 2.102
   * - standard cells
     - 5.192
     - 5.621
     - 5.294

No lever for idle power was tried in this release beyond those of the
idle-power record and the tree's wire values. Of the layouts with every
change of this release, T39 has the lowest share (14.3%, against 14.9% on
T36 and T38).

Reset and scan-enable trees
---------------------------

The stage ``4_signal_trees`` replaces the repair chains on the two
synchronized resets and the scan enable by planned trees (floorplan notes,
section Reset and scan-enable trees). Measured on the routed layouts at the
slow corner on the sign-off extraction, levels counted as buffers between
the driver and the farthest sink:

.. list-table::
   :header-rows: 1

   * - tree
     - T27 buffers
     - T27 levels
     - T27 tree delay (ns)
     - T39 buffers
     - T39 levels
     - T39 tree delay (ns)
   * - core reset, 5,522 reset pins
     - 1,221
     - 22
     - 5.314
     - 816
     - 9
     - 1.819
   * - control reset, 209 reset pins
     - 54
     - 11
     - 3.061
     - 35
     - 3
     - 0.715
   * - scan enable, 5,981 and 5,993 pins
     - 1,162 (372 inverters)
     - 17
     - 2.766
     - 885
     - 10
     - 2.664

The worst slew on a held tree net of T39 is 0.504 ns at the slow corner
(``scan_enable_repeater_883_net``), against the Liberty limit of 2.507 ns.
Sign-off's recovery and removal slack (ns), worst over the pins, R23 on T27
against R28 on T39:

.. list-table::
   :header-rows: 1

   * - mode
     - recovery slow
     - removal slow
     - recovery fast
     - removal fast
   * - func and bist, T27
     - 2.216
     - 1.068
     - 5.952
     - 0.310
   * - func and bist, T39
     - 5.725
     - 1.424
     - 7.254
     - 0.578
   * - shift, T27
     - 11.407
     - 0.867
     - 15.860
     - 0.288
   * - shift, T39
     - 14.917
     - 1.573
     - 17.170
     - 0.621

The scan enable in ``shift`` as an input with the test ports' 10 ns budget
(own check): setup +25.5 ns and hold +0.983 ns at slow, +0.367 ns at fast on
T39; on T27 hold missed by 0.050 ns at fast.

Reset assertion paths
---------------------

Sign-off times no path through a flop's clear. The own check
``check_reset_paths`` turns the clear arcs on and times each reset's
assertion into the SRAM pins (in ``func``, of the BIST pins only
``BIST_EN``) and into the clock gates' enables, worst slack at the slow
corner (ns):

.. list-table::
   :header-rows: 1

   * - layout
     - core reset to SRAM pins
     - core reset to gate enables
     - control reset to gate enables
   * - T27 (release 1.2)
     - -0.687 (``u_in_buffer`` slice 3 ``A_MEN``)
     - -3.032 (``fit_seq`` gate)
     - -1.106 (``const_store`` gate)
   * - T36
     - +0.159 (SRAM pins and gates together)
     - +0.159
     - -0.214 (``const_store`` gate)
   * - T39 (release 1.3)
     - -0.130 (``u_in_buffer`` slice 3 ``A_MEN``)
     - -0.553 (``fit_seq`` gate)
     - -0.591 (``const_store`` gate)

The check was seen to fail first on T27. From T39 on, the ECO repairs with
the clear arcs on and the paths into flops and ports set false. On T39 the
repair found the 13 endpoints and changed no cell: the paths run through
hold delay cells on the reset and request nets (1.23 ns of them between
``u_ctrl_reset.sync_second`` and its bypass mux, and 2.0 ns on
``u_ctrl_regs.mreq_addr[14]``'s net). The misses stand in the pending list
(design review rows DR43 and DR53). ``u_in_buffer`` loses its contents at a
core reset, so its late ``A_MEN`` changes nothing that the block reads
again. The ``const_store`` gate clocks the constant banks, which must keep
their contents over a control reset; no gate-level run of a control reset
during traffic was made.

Die slot
--------

Sign-off run R27 on T32 failed only ``frozen``: laid out from the 1.2 RTL,
the pin placer had moved 547 pins and changed the order of 492::

    fail pins: 547 changes: axi_araddr[0] (was Metal2 526.46 0.0 526.66 0.72,
    is Metal2 547.1 0.0 547.3 0.72), ...

From T34 on, the floorplan places every signal pin from ``flow/pins.tsv``,
written from release 1.1's final DEF by ``flow/pin_table.py``. ``make
pin_table`` writes it again from the build of release 1.1 and compares.
R28 passes ``frozen`` (pins, pin order and outline against release 1.1's
final DEF, rebuilt by ``make release_1_1_def`` and checked against its
released GDS).

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - R27
     - ``--record`` on T32
     - SIGNOFF FAIL, frozen only (pins)
   * - R28
     - ``--record`` on T39
     - SIGNOFF PASS, 30 checks; setup +0.727 ns, hold +0.085 ns, skew
       0.176 ns, IR 0.29%, 54,742 placed cells
   * - R29
     - ``--release`` on T39
     - SIGNOFF PASS, 31 checks, the record compared
   * - R30
     - ``make signoff`` from a fresh clone of ``115fdd9``
     - exit 0 in 35 minutes 22 seconds; SIGNOFF PASS (30 checks, lock not
       applicable in the clone), all 128 figures equal to R28's but the RTL
       simulation seconds, DEF and GDS equal byte for byte; ``make handoff``
       there at ``82e3f5f`` reproduced all 21 checksums
   * - E4
     - the kit's extra DRC rules on T39's GDS
     - PASS, 0 markers, 862 rules, 53 minutes

Own checks on T39: placement, scan shift (20 chains, 5,993 flops), four-state
reset and clock tree pass; the reset paths are OPEN as above. Strict
antenna deck: 0 markers. ``make views_check``: every port within 10 ps but ``seg_valid``'s input hold, which the view reads 26.9 ps (slow) and 12.5 ps (fast) below flat timing without the clock ports' driving cell (pessimistic; the port's hold slack is 0.877 ns at slow), so the check fails; the delivered SDC passes.
