Closure after the freeze
========================

R5 is R3's layout rebuilt from an empty build folder at commit ``0e1923b``
and run through the sign-off command in full (version 1.6d, 27 minutes). It
ended SIGNOFF OPEN with the same figures as R4, every check passing but
``mutants`` (25 of 30). The build is repeatable: the DEF and every figure
of ``record`` came out equal.

The mutant survivors were answered in the testbench (run B2, see the
mutant record), which reached 26 of 30 and 17 of 20. The layout work below
takes the classes of cells that were larger than their cause needed, keeps
idle power inside its limit, and closes the gaps between the flow's own
timing and sign-off's.

Cells by class
--------------

The class report (``make cell_classes``) of R3 showed two classes out of
proportion to their cause.

* Tie cells. The repair after global placement gave every tied SRAM pin a
  tie cell of its own, 1,965 in all, nearly all on byte masks and unused
  inputs whose pins stand 0.48 um apart.
* Hold buffers. Hold repair padded every endpoint to the SRAMs' margin
  (0.10 ns after the tree, 0.20 ns at global route), and 2,730 of the 4,180
  hold buffers sat on scan inputs fed by the previous flop, where the real
  misses were three.

The fixes are in the flow since commit ``50b69f9``. Neighbouring SRAM pins
of one macro and one value share one tie cell, up to the fanout limit of
eight within 20 um. The SRAMs' extra hold margin is hold uncertainty on
their clock pins (0.10 ns after the tree, 0.15 ns at global route), and the
flops keep 0.05 ns. Setup repair chains were looked at and left alone: the
longest are repeaters on nets of 0.6 to 1.4 mm, and a trial without the
placement repair overflowed global routing.

Idle power
----------

The tie and hold changes moved the placement and the clock tree, and idle
power rose from 14.3% of full load to 15.1% (T2), because idle power grew by
0.27 mW and full load fell by 0.37 mW with the hold buffers gone. We traced
the idle power to its source. The pixel stream runs at full rate in idle,
and its three legs of about a millimetre each (0.23 pF a bit) carry most of
it: the stage flops and the buffers on the stream took 5.1 mW of the idle
run's report on R3.

The fix, in the flow since commit ``3147eef``, gives the stream's nets longer
than 100 um double spacing on Metal3 and Metal5, where the legs run, which
cuts their coupling capacitance. The rule overflowed global routing at the
east edges of the stage fences (T4, T5), so the fences are 250 um wide
instead of 150 (200 um still overflowed, T7). The wider fences lengthen the
stage flops' clock nets, which costs 0.17 mW of clock-tree power in idle and
raises the worst clock-pin slew at the typical corner from 94 ps to 137 ps
(limit 150 ps). Idle still falls to 13.5% of full load.

ECO parasitics
--------------

T1 failed ``electrical`` at the slow corner: the BIST memory enable of two
banks reached 0.5991 ns against the SRAM pin's limit of 0.5952 ns, and the
ECO had seen no miss. Its net is driven by an inverter whose input, a net of
0.47 pF, has a 1.22 ns edge. The router's own extraction gave that net
about a third of the sign-off extraction's resistance, so the ECO read the
pin at 0.542 ns. Since commit ``ff6db05`` every check inside the ECO reads
the sign-off extractor's result on a DEF of the moment, and the SRAM input
pins are held 5% inside their own limit, as the library limit already was.
On T6 that moved the ECO's view of fast-corner hold from +0.072 ns to
+0.027 ns before repair, and it repaired to +0.058 ns.

Runs
----

Slack and the electrical and clock checks are sign-off's (``--only
slack,electrical,clocks``). Power is the flow's routed power runs at the
typical corner (``make power_routed``). The cell counts exclude fill, taps
and the 12 SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ns)
     - idle / partial of full load
     - cells
     - result
   * - R5
     - R3 rebuilt, full sign-off
     - +0.505 / +0.083
     - 14.3% / 40.7% (5.385, 15.354 of 37.768 mW)
     - 58,402
     - SIGNOFF OPEN, mutants only
   * - T1
     - shared ties within 10 um, SRAM hold margin as clock uncertainty at
       global route
     - passed / passed
     - not run
     - not counted
     - electrical failed (A_BIST_MEN, see above)
   * - T2
     - shared ties within 20 um
     - +0.446 / +0.077
     - 15.1% / 41.1% (5.650, 15.389 of 37.399 mW)
     - 53,976
     - idle over its limit
   * - T3
     - T2 and the same hold split after the tree
     - +0.488 / +0.082
     - 14.9% / 41.0% (5.540, 15.236 of 37.158 mW)
     - 1,538 hold buffers
     - passes, 0.1 point of idle margin
   * - T4
     - T3 and double spacing on every pixel-stream net, Metal2 to Metal5
     -
     -
     -
     - global route overflow of 7 tracks
   * - T5
     - double spacing on Metal3 and Metal5, nets over 100 um
     -
     -
     -
     - overflow of 3 tracks at the stage fences' east edges
   * - T6
     - T5 with 250 um stage fences, ECO on the sign-off extraction
     - +0.497 / +0.025
     - 13.5% / 40.2% (5.110, 15.217 of 37.847 mW)
     - 54,676
     - passes
   * - T7
     - T6 with 200 um fences
     -
     -
     -
     - overflow of 1 track
   * - T8
     - T6 with 150 um fences, spacing only on nets over 300 um
     -
     -
     -
     - overflow of 3 tracks
   * - T9
     - T6 with the platform's correlated wire values before routing
     - +0.154 / +0.082
     - 14.0% / 40.8% (5.266, 15.390 of 37.735 mW)
     - 54,545
     - passes, own clock check too; views check failed on scan_in
   * - T10
     - T9 with the scan input buffers held from repair
     - +0.450 / +0.081
     - 14.0% / 40.8% (5.262, 15.366 of 37.636 mW)
     - 53,880
     - passes, every own check and the views check too

T6 is the layout that the flow built from commit ``ff6db05`` to T9. The
hold margin at sign-off is 25 ps, on an input port path into the segment
receiver at the fast corner, against 83 ps on R3. The ECO's own timing reads
it as +0.058 ns, because the router's timer gives clock-reconvergence credit
on the port's reference-pin path.

Cells by class, R3, T6 and T10
------------------------------

From ``make cell_classes`` on the final databases. On T10 the clock-tree
stage's repair rebuilds the scan enable tree (1,031 buffers after scan
stitching), so its buffers count as electrical repair there.

.. list-table::
   :header-rows: 1

   * - class
     - R3 cells
     - R3 um2
     - T6 cells
     - T6 um2
     - T10 cells
     - T10 um2
   * - logic from synthesis
     - 32,409
     - 304,157
     - 33,386
     - 316,306
     - 33,100
     - 314,289
   * - logic rebuilt by setup repair
     - 2,612
     - 25,394
     - 1,294
     - 12,262
     - 840
     - 8,422
   * - synthesis buffers kept
     - 25
     - 183
     - 24
     - 174
     - 21
     - 152
   * - scan flops
     - 5,981
     - 380,338
     - 5,981
     - 380,525
     - 5,981
     - 380,716
   * - clock tree and 17 clock gates
     - 1,499
     - 18,899
     - 1,522
     - 19,980
     - 1,584
     - 20,452
   * - hold buffers
     - 4,180
     - 43,613
     - 2,335
     - 27,156
     - 1,869
     - 21,889
   * - setup repair buffers
     - 4,935
     - 36,676
     - 4,613
     - 34,318
     - 6,153
     - 45,986
   * - electrical repair buffers
     - 1,576
     - 13,860
     - 1,877
     - 17,121
     - 1,912
     - 16,304
   * - scan enable tree
     - 1,113
     - 13,398
     - 1,110
     - 11,126
     - 1
     - 24
   * - reset tree
     - 1,496
     - 12,567
     - 1,471
     - 12,469
     - 1,363
     - 11,081
   * - port buffers
     - 591
     - 4,371
     - 591
     - 4,496
     - 591
     - 4,536
   * - tie cells
     - 1,965
     - 14,261
     - 453
     - 3,288
     - 453
     - 3,288
   * - antenna diodes
     - 19
     - 103
     - 18
     - 98
     - 11
     - 60
   * - lock-up latch
     - 1
     - 29
     - 1
     - 29
     - 1
     - 29
   * - total
     - 58,402
     - 867,849
     - 54,676
     - 839,347
     - 53,880
     - 827,227

Not tried: a reset tree rebuilt by fanout after placement (about 650
buffers), and a tree with wider clusters (trial C3 of the class record cut
the tree by 366 buffers but cost 360 hold buffers).

Clock skew on T6
----------------

Our own clock check (``make check_clocks``), which holds the register skew
of each clock to 0.30 ns, passes on T3 (0.214 ns at the slow corner) and
fails on T6::

    slow   clk         5770    1.637    1.727    2.066    0.429
    typ    clk         5770    1.047    1.115    1.394    0.347
    MISS slow clk: register skew 0.429 ns above 0.30 ns
    MISS typ clk: register skew 0.347 ns above 0.30 ns

The late registers are ``u_fit_seq.half_data`` and ``active_ss`` behind
``fit_seq``'s clock gate (2.03 to 2.07 ns, against 1.64 ns at the earliest).
In that branch a buffer drives a trunk net of 0.42 pF, and the next stage
takes 0.55 ns, because the tree builder's wire model reads the net's
resistance well below the sign-off extraction. The tree builder balanced the
tree to 110 ps. Sign-off's clock check, which bounds the registers on port
paths, passes, and setup and hold pass in every mode and corner.

Attempts, each a full rebuild from the netlist:

.. list-table::
   :header-rows: 1

   * - change to the tree
     - skew slow / typ (ns)
     - other effect
   * - ``-max_skew`` 0.10 ns instead of 0.15
     - 0.453 / not read
     - setup +0.287 ns in the flow's report
   * - sink clusters of at most 40 um instead of 60
     - 0.344 / not read
     - none read
   * - ``-distance_between_buffers`` 200 um
     - 0.281 / 0.226
     - insertion delay 2.93 ns, over our 2.5 ns target
   * - ``-distance_between_buffers`` 300 um
     - 0.392 / 0.315
     - insertion delay 2.85 ns

None meets both of our tree targets. T3 met the skew target with idle
power at 14.9% of full load.

Skew figures
------------

Two figures of register skew have been reported for T24, 0.294 ns from the
ECO stage and 0.226 ns from the clock-tree check. Both take the rising
arrival of ``clk`` at the clock pin of every register (clock gates and SRAMs
aside, 5,770 pins on T24 and 5,782 on T27) and subtract the earliest from
the latest. They differ in what they read:

* The ECO stage measures at the slow corner, on its own extraction of the
  database of the moment with the sign-off rules (capacitance scaled by
  1.12), with the SDC's derates and each arrival taken midway between early
  and late. Its 0.294 ns is the figure after it sized up 12 branch buffers,
  before its hold repair and route, so it is not a figure of the final
  layout.
* The clock-tree check (``make check_clocks``) measures the final layout at
  the slow, typical and fast corners with derates of 1.0, on the router's
  own extraction (``final.spef``), one file for all three corners.

We ran the ECO's method on the final layouts (``make skew_measure``,
``flow/skew_measure.tcl``). With the router's extraction at the slow corner
it gives 0.226 ns on T24, the clock-tree check's figure, so the derates and
the midway arrival change nothing and the whole gap is the extraction. The
router's extraction gave the port nets 16% to 37% of the sign-off
extraction's resistance (views record, run V0), and we did not break the
clock nets down in the same way.

.. list-table::
   :header-rows: 1

   * - layout
     - clock-tree check, slow / typ / fast (ns)
     - sign-off extraction, slow at maximum RC / fast at minimum RC (ns)
   * - T24, release 1.1
     - 0.226 / 0.209 / 0.196
     - 0.337 / 0.264
   * - T27, release 1.2
     - 0.227 / 0.210 / 0.197
     - 0.339 / 0.265

The specification holds the trees to 0.30 ns "at the slow, typical and fast
corners", and its corners are those of sign-off, whose slow corner has
maximum RC and whose fast corner has minimum RC. The figure that the
specification means is therefore the one on the sign-off extraction, and by
it the slow corner misses the target by 37 to 39 ps on both releases, while
the fast corner meets it. The typical corner was not read on the sign-off
extraction, for which the flow writes no nominal file. The clock-tree check
passes because it reads the router's extraction. It stays the gate of ``make
own_checks``, as in release 1.0, and its reports name that extraction, but
it does not show the specification's target met. The miss is open in the
README and the release notes. Its cost is margin only: sign-off times every
path on its own extraction with the real arrivals, and setup and hold pass
in every mode at every corner. Release 1.2 changes no clock buffer and adds
12 sinks to leaves of the BIST branch, so the figures of 1.1 and 1.2 agree
within 2 ps.

Wire values before routing (T9)
-------------------------------

The cause lay in the wire values that the stages before routing use. The
placement and clock-tree stages took them from the LEF layers (Metal2 to
Metal4 for signals, Metal4 and Metal5 for clocks), about 0.49 ohm/um, while
T6's routed clock nets read 3.25 ohm/um and 0.151 fF/um in the sign-off
extraction (167,763 um of clock wire, vias included). The routing stages
already used the platform's correlated values (2.49 ohm/um and 0.145 fF/um
for clocks, 2.07 ohm/um for signals). With the LEF's values the tree builder
saw the long trunk in ``fit_seq``'s branch as fast.

Since commit ``23b4d17`` every stage before routing reads the platform's
correlated values as well. T9 is that flow:

* own clock check passes, register skew 0.285 ns at the slow corner, 0.232
  ns typical, 0.214 ns fast, insertion 1.85 ns
* sign-off slack +0.154 ns setup and +0.082 ns hold; the ECO repaired setup
  from -1.095 ns after detailed routing
* idle 14.0% and partial load 40.8% of full load (5.266 and 15.390 of
  37.735 mW)
* 54,545 cells, 832,999 um2, of them 1,912 hold buffers and 6,414 setup
  repair buffers

R10, a full sign-off run with ``--record`` on T9, ended SIGNOFF PASS (29
checks, 16 minutes), and the strict antenna deck found no marker on its GDS.
But ``make views_check`` failed on T9: the timing views read the input
ports ``scan_in[1]`` to ``scan_in[19]`` up to 65 ps off flat timing. The
clock-tree stage's repair, now with realistic wires, had taken seven of the
20 scan input buffers out (591 port buffers fell to 584), so those ports
drove a long net straight to a hold buffer at the chain head::

    0.215    0.289    0.272    6.443 v scan_in[17] (in)
    0.003    0.032    0.386    6.829 v eco_hold20855/X (sg13g2_dlygate4sd1_1)

Scan stitching created those buffers without the hold that placement puts
on the other port buffers.

T10
---

Since commit ``c18d37b`` the scan input buffers are held from later
repairs like every port buffer. T10 is that flow:

* all 591 port buffers stay, and ``make views_check`` passes (every port
  within 10 ps without the clock ports' driving cell)
* own checks pass: placement, scan shift, four-state reset, and the clock
  tree with register skew 0.287 ns at the slow corner
* sign-off slack +0.450 ns setup and +0.081 ns hold
* idle 14.0% and partial load 40.8% of full load

T10 is the layout that the flow builds at commit ``c18d37b`` and later, and
the one signed off by R11 to R13 below. T6 with R6 to R9, and T9 with R10,
are kept as records.

R6 and R7
---------

R6 is ``signoff run signoff/saffron_roi.toml --record`` on T6 at commit
``ff6db05`` and later (17 minutes)::

    PASS  mutants      2 of 2 items passed, 234 s
    PASS  slack        63 of 63 items passed, 149 s
    PASS  electrical   28 of 28 items passed, 140 s
    PASS  clocks       24 of 24 items passed, 290 s
    PASS  power        4 of 4 items passed, 600 s
    PASS  routing      6 of 6 items passed, 676 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 761 s
    PASS  lvs          12 of 12 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 1016 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS saffron_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

R7 is ``signoff run signoff/saffron_roi.toml --release`` on the same build
(17 minutes), which ends ``SIGNOFF PASS saffron_roi: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with ``record`` passing
against R6's figures.

Worst path of each group in ``func`` (R6):

.. list-table::
   :header-rows: 1

   * - corner, check
     - group
     - slack (ns)
     - path
   * - slow, setup
     - clk
     - +0.497
     - ``u_mbist.expect_ones[2]`` to ``u_mbist.cs_word_miss[5]``
   * - slow, setup
     - ctrl_clk
     - +1.763
     - ``u_core_reset.sync_second`` to ``u_ctrl_regs.axi_rdata[9]``
   * - slow, setup
     - asynchronous
     - +1.894
     - ``u_core_reset.sync_second`` to ``u_in_buffer.ib_data[100]``
   * - fast, hold
     - clk
     - +0.025
     - ``seg_data[101]`` to ``u_seg_rx.skid_data[101]``
   * - fast, hold
     - ctrl_clk
     - +0.099
     - ``axi_bready`` to ``u_ctrl_regs.axi_bvalid``
   * - fast, hold
     - asynchronous
     - +0.325
     - ``u_ctrl_reset.sync_second`` to ``u_ctrl_regs.staging[0]``
   * - slow, hold
     - clk
     - +0.257
     - ``seg_data[101]`` to ``u_seg_rx.skid_data[101]``
   * - fast, setup
     - clk
     - +2.948
     - ``pix_in_data[27]`` to ``u_pix_pass.stage_data[27]``

The worst ``clk`` setup path is now the BIST compare of the banks, and the
worst hold path an input port into the segment receiver, whose flop the tree
clocks 0.12 ns after the mean arrival that the port budget counts from.

Sign-off figures, R4 and R6:

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R6
   * - setup slack (ns)
     - +0.505
     - +0.497
   * - hold slack (ns)
     - +0.083
     - +0.025
   * - cell area (um2)
     - 867,849
     - 839,347
   * - wire length (um)
     - 4,169,000
     - 4,190,800
   * - power, sign-off workload (mW)
     - 61.72
     - 61.81
   * - mutants caught, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
