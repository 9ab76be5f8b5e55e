Runs
====

Each row is a run that decided something. Figures are from the slow corner
(1.08 V, 125 C) in ``func`` with 5% derates and 3% setup uncertainty; at
placement the clocks are ideal and the parasitics are estimated from
placement, so slack there is an estimate. From R1 on the figures are the
sign-off command's, with parasitics it extracted itself. DRC is not judged
before routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - S1
     - synthesis at 5 to 8 lanes
     - -2.251 (estimate, 5 lanes)
     - -688.5 (estimate)
     -
     -
     -
     - 637,634 um2 of cells at 5 lanes
     - First synthesis and the lane count
   * - P1
     - detailed placement, 6 lanes
     - -2.876
     - -207.3
     - -0.666
     - 0 (estimate)
     - not run
     - 663,198 um2 of cells, 55.8%
     - Placement timing
   * - P2
     - detailed placement, 5 lanes
     - +0.354
     - 0.000
     - -0.663
     - 0 (estimate)
     - not run
     - 765,374 um2 placed, 55.3%
     - Placement timing
   * - R1
     - routed, GDS, full sign-off
     - -0.225
     - -0.225
     - +0.096 (fast)
     - 0
     - 0
     - 856,887 um2 of cells, 65.1%
     - Routed layouts and the first sign-off runs
   * - R2
     - routed, partial sign-off
     - -0.245
     - -0.838
     - -0.018 (fast)
     - 0
     - not run
     - not read
     - Routed layouts and the first sign-off runs
   * - R3
     - routed, ECO, GDS, full sign-off
     - +0.505
     - 0.000
     - +0.083 (fast)
     - 0
     - 0
     - 867,849 um2 of cells, 65.4%
     - Final sign-off run
   * - R4
     - R3 under the corrected goals, full sign-off: SIGNOFF OPEN
     - +0.505
     - 0.000
     - +0.083 (fast)
     - 0
     - 0
     - as R3
     - Final sign-off run
   * - R5
     - R3 rebuilt from an empty folder, full sign-off: SIGNOFF OPEN
     - +0.505
     - 0.000
     - +0.083 (fast)
     - 0
     - 0
     - 867,849 um2 of cells
     - Closure after the freeze
   * - T1
     - routed, ties shared within 10 um, SRAM hold margin as clock uncertainty
     - passed
     - 0.000
     - passed
     - 0
     - not run
     - not read
     - Closure after the freeze
   * - T2
     - routed, ties shared within 20 um
     - +0.446
     - 0.000
     - +0.077 (fast)
     - 0
     - not run
     - 53,976 cells
     - Closure after the freeze
   * - T3
     - routed, hold split after the tree too
     - +0.488
     - 0.000
     - +0.082 (fast)
     - 0
     - not run
     - 1,538 hold buffers
     - Closure after the freeze
   * - T4
     - global route, double spacing on the pixel stream
     - -
     - -
     - -
     - 7
     - not run
     - -
     - Closure after the freeze
   * - T5
     - global route, spacing on Metal3 and Metal5, nets over 100 um
     - -
     - -
     - -
     - 3
     - not run
     - -
     - Closure after the freeze
   * - T6
     - routed, 250 um stage fences, ECO on the sign-off extraction
     - +0.497
     - 0.000
     - +0.025 (fast)
     - 0
     - 0
     - 839,347 um2, 54,676 cells
     - Closure after the freeze
   * - T7
     - global route, 200 um fences
     - -
     - -
     - -
     - 1
     - not run
     - -
     - Closure after the freeze
   * - T8
     - global route, 150 um fences, spacing on nets over 300 um
     - -
     - -
     - -
     - 3
     - not run
     - -
     - Closure after the freeze
   * - R6
     - T6, full sign-off with --record: SIGNOFF PASS
     - +0.497
     - 0.000
     - +0.025 (fast)
     - 0
     - 0
     - 839,347 um2 of cells
     - Closure after the freeze
   * - R7
     - T6, full sign-off with --release: SIGNOFF PASS
     - +0.497
     - 0.000
     - +0.025 (fast)
     - 0
     - 0
     - as R6
     - Closure after the freeze
   * - R8
     - clean clone, make signoff: SIGNOFF PASS, own clock check failed
     - +0.497
     - 0.000
     - +0.025 (fast)
     - 0
     - 0
     - as R6
     - Clean rebuild
   * - R9
     - R8's build, full sign-off with --release: SIGNOFF PASS
     - +0.497
     - 0.000
     - +0.025 (fast)
     - 0
     - 0
     - as R6
     - Clean rebuild
   * - T9
     - routed, correlated wire values before routing
     - +0.154
     - 0.000
     - +0.082 (fast)
     - 0
     - not run
     - 54,545 cells
     - Closure after the freeze
   * - R10
     - T9, full sign-off with --record: SIGNOFF PASS
     - +0.154
     - 0.000
     - +0.082 (fast)
     - 0
     - 0
     - 832,999 um2 of cells
     - Closure after the freeze
   * - T10
     - routed, scan input buffers held from repair
     - +0.450
     - 0.000
     - +0.081 (fast)
     - 0
     - not run
     - 53,880 cells
     - Closure after the freeze
   * - R11
     - T10, full sign-off with --record: SIGNOFF PASS
     - +0.450
     - 0.000
     - +0.081 (fast)
     - 0
     - 0
     - 827,227 um2 of cells
     - Closure after the freeze
   * - R12
     - T10, full sign-off with --release
     - +0.450
     - 0.000
     - +0.081 (fast)
     - 0
     - 0
     - as R11
     - Clean rebuild
   * - R13
     - clean clone of a17b09a, make signoff
     - +0.450
     - 0.000
     - +0.081 (fast)
     - 0
     - 0
     - as R11
     - Clean rebuild
   * - R14
     - R13's build, full sign-off with --release: SIGNOFF PASS
     - +0.450
     - 0.000
     - +0.081 (fast)
     - 0
     - 0
     - as R11
     - Clean rebuild
   * - T11 to T23
     - idle-power trials: clock gates at the pin, stream spacing, stage rows,
       spare cells, tree settings (table in the record)
     - flow's own only
     -
     - flow's own only
     - 0 on every routed trial
     - not run
     - in the record
     - Idle power
   * - T24
     - routed, spare cells, skew step in the ECO: release 1.1
     - +0.525
     - 0.000
     - +0.064 (fast, shift)
     - 0
     - 0
     - 54,967 cells
     - Idle power
   * - R15
     - T24, full sign-off with --record: SIGNOFF PASS
     - +0.525
     - 0.000
     - +0.064 (fast, shift)
     - 0
     - 0
     - 835,110 um2 of cells
     - Clean rebuild
   * - R16
     - T24, full sign-off with --release: SIGNOFF PASS
     - +0.525
     - 0.000
     - +0.064 (fast, shift)
     - 0
     - 0
     - as R15
     - Clean rebuild
   * - R17
     - clean clone of f44cae7, make signoff
     - +0.525
     - 0.000
     - +0.064 (fast, shift)
     - 0
     - 0
     - as R15
     - Clean rebuild
   * - R18
     - R17's build, full sign-off with --release: SIGNOFF PASS
     - +0.525
     - 0.000
     - +0.064 (fast, shift)
     - 0
     - 0
     - as R15
     - Clean rebuild
   * - R19
     - clean clone of 108318e, make signoff
     - +0.525
     - 0.000
     - +0.064 (fast, shift)
     - 0
     - 0
     - as R15
     - Clean rebuild
   * - R20
     - R19's build, full sign-off with --release: SIGNOFF PASS
     - +0.525
     - 0.000
     - +0.064 (fast, shift)
     - 0
     - 0
     - as R15
     - Clean rebuild
   * - R21
     - T25 (release 1.1 with the first patch), sign-off without the bench
       group: SIGNOFF FAIL, clock slew on one leaf
     - +0.510
     - 0.000
     - +0.063 (fast, shift)
     - 0
     - 0
     - 835,110 um2 of cells, 0 cells added or moved
     - Release 1.2
   * - R22
     - T26 (bits 2 and 3 moved), full sign-off with --record: SIGNOFF PASS
     - +0.518
     - 0.000
     - +0.061 (fast, shift)
     - 0
     - 0
     - as R21
     - Release 1.2
   * - R23
     - T27 (tie nets cut at freed pins), full sign-off with --record: SIGNOFF
       PASS
     - +0.518
     - 0.000
     - +0.061 (fast, shift)
     - 0
     - 0
     - as R21; 166 nets rerouted
     - Release 1.2
   * - R24
     - T27, full sign-off with --release: SIGNOFF PASS
     - +0.518
     - 0.000
     - +0.061 (fast, shift)
     - 0
     - 0
     - as R23
     - Release 1.2
   * - R25
     - clean clone of 706b648, make signoff
     - +0.518
     - 0.000
     - +0.061 (fast, shift)
     - 0
     - 0
     - as R23
     - Release 1.2
   * - R26
     - R25's build, full sign-off with --release: SIGNOFF PASS (lock not
       applicable in the clone)
     - +0.518
     - 0.000
     - +0.061 (fast, shift)
     - 0
     - 0
     - as R23
     - Release 1.2
   * - R27
     - T32 (release 1.3 trial), full sign-off with --record: SIGNOFF FAIL,
       frozen (547 pins moved)
     - +0.495
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - 835,533 um2 of cells
     - Release 1.3
   * - R28
     - T39 (release 1.3), full sign-off with --record: SIGNOFF PASS, 30
       checks
     - +0.727
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - 855,343 um2, 54,742 cells
     - Release 1.3
   * - R29
     - T39, full sign-off with --release: SIGNOFF PASS, 31 checks
     - +0.727
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - as R28
     - Release 1.3
   * - R30
     - clean clone of 115fdd9, make signoff
     - +0.727
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - as R28; DEF and GDS equal to R28's
     - Release 1.3
   * - R31
     - T39, sign-off of timing alone (``--only timing``) with ``capture``
       added: PARTIAL, 84 of 84 slack items pass
     - +0.727
     - 0.000
     - +0.085 (fast)
     -
     -
     -
     - Release 1.4
   * - R32
     - T40 (release 1.4), full sign-off of the ECO's configuration with
       --record: SIGNOFF PASS, 30 checks
     - +0.727
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - 855,343 um2, 54,742 cells
     - Release 1.4
   * - R33
     - T40, the ECO's configuration with --release: SIGNOFF PASS, 31
       checks
     - +0.727
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - as R32
     - Release 1.4
   * - R34
     - T39, release 1.3's configuration with ``capture``, --record:
       SIGNOFF PASS, 30 checks
     - +0.727
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - as R28
     - Release 1.4
   * - R35
     - clean clone of 51548cd, make signoff (releases 1.3 and 1.4), exit
       0 in 54 minutes
     - +0.727
     - 0.000
     - +0.085 (fast)
     - 0
     - 0
     - as R32 and R34; DEF and GDS of T39 and T40 equal
     - Release 1.4
   * - T41
     - routed, release 1.4's RTL, eight buffers at the ``ctrl_clk`` root
     - +0.413 (R36)
     - 0.000
     - +0.065 (fast)
     - 0
     - not run
     - 2,544 hold cells (25,995 um2); offset +0.176 ns (slow)
     - Release 1.5
   * - R36
     - T41, sign-off of timing alone (``--only timing``)
     - +0.413
     - 0.000
     - +0.065 (fast)
     -
     -
     -
     - Release 1.5
   * - T42
     - routed, nine buffers, the extraction's correction in the tree stage
     - +0.720 (R37)
     - 0.000
     - +0.075 (fast)
     - 0
     - not run
     - 2,896 hold cells (29,199 um2); offset +0.017 ns (slow)
     - Release 1.5
   * - R37
     - T42, sign-off of timing alone (``--only timing``)
     - +0.720
     - 0.000
     - +0.075 (fast)
     -
     -
     -
     - Release 1.5
   * - T43
     - routed, T42's trees, no hold repair at global route: release 1.5
     - +0.832
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - 854 hold cells (11,903 um2); 53,291 cells
     - Release 1.5
   * - R38
     - T43 in a trial folder, sign-off of timing alone (``--only timing``)
     - +0.832
     - 0.000
     - +0.065 (fast)
     -
     -
     -
     - Release 1.5
   * - R39
     - T43, full sign-off with --record: SIGNOFF PASS, 30 checks
     - +0.832
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - 835,754 um2, 53,291 cells
     - Release 1.5
   * - R40
     - T43, full sign-off with --release: SIGNOFF PASS, 31 checks
     - +0.832
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R39
     - Release 1.5
   * - R41
     - clean clone of fe6d1d5, make signoff: exit 0 in 68 minutes,
       SIGNOFF PASS, 31 checks
     - +0.832
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R39; DEF, GDS and netlist equal to R40's
     - Release 1.5
   * - T44
     - global route, synthesized and placed at 7.407 ns, no SRAM clock
       lead (135 MHz grade)
     - -1.803 (estimate)
     - -25.3 (estimate)
     - -0.030 (estimate)
     - 0
     - not run
     - the tree stage's repair left -0.195 ns, all on SRAM read registers
     - Release 1.6
   * - T45
     - routed, first SRAM clock lead tapped on the units' tree nets
     - -0.216 (router's timer)
     - -0.347
     - +0.063 (fast)
     - 0
     - not run
     - routed register skew 0.483 ns; the ECO's repair stopped at a
       layout-only scan path
     - Release 1.6
   * - T46
     - routed, macros off the tree before it is built, lead from macro
       roots at the gates
     - -0.649 (router's timer)
     - -0.714
     - +0.152 (slow)
     - 0
     - not run
     - SRAM read paths met; reset-path check -1.36 ns (BIST address);
       register skew 0.315 ns
     - Release 1.6
   * - T47
     - tree stage only: lead buffers spread towards their macros
     -
     -
     -
     -
     -
     - banks led by -0.12 to 0.18 ns against 0.30 ns
     - Release 1.6
   * - T48
     - routed, lead buffers beside their root, SRAM pin drivers cleared on
       the clock edge
     - +0.187 (R42, 135 MHz)
     - 0.000
     - +0.071 (R42)
     - 0
     - not run
     - register skew 0.212 ns; reset-path check -1.468 ns (BIST flags to
       their ports)
     - Release 1.6
   * - R42
     - T48, sign-off of timing alone (``--only timing``) with both
       configurations
     - +0.187 (135 MHz)
     - 0.000
     - +0.071
     -
     -
     - SIGNOFF PARTIAL, 8 checks passed at each grade
     - Release 1.6
   * - T49
     - through the ECO: T48 with the BIST flags cleared on the clock edge
     -
     -
     -
     -
     -
     - the global route's setup repair inserted 56 hold buffers
     - Release 1.6
   * - T50
     - routed, T49 with the lead planned on the sign-off extraction (same
       aims)
     - +0.132 (ECO's extraction)
     - 0.000
     -
     - 0
     - not run
     - the tree repair undid its only round: register skew 0.339 ns
     - Release 1.6
   * - T51
     - T50's route, ECO tree repair without a slew aim
     - +0.138 (router's timer)
     - 0.000
     - +0.031 (fast)
     - 0
     - not run
     - register skew 0.228 ns; reset row into the ROI port +0.159 ns
     - Release 1.6
   * - T52
     - T50's route, ECO at 0.35 ns with ``buf_4`` port buffers: release
       1.6
     - +0.157 (R43, 135 MHz)
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - 840,339 um2, 54,353 cells, 889 hold cells
     - Release 1.6
   * - R43
     - T52, ``saffron_roi_135`` with --record: SIGNOFF PASS, 30 checks
     - +0.157
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - IR 0.45% at 71.8 mW
     - Release 1.6
   * - R44
     - T52, ``saffron_roi`` (115 MHz) with --record: SIGNOFF PASS, 30
       checks
     - +1.407
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - IR 0.38% at 61.1 mW
     - Release 1.6
   * - R45
     - T52, ``saffron_roi_135`` with --release: SIGNOFF PASS, 31 checks
     - +0.157
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R43
     - Release 1.6
   * - R46
     - T52, ``saffron_roi`` with --release: SIGNOFF PASS, 31 checks
     - +1.407
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R44
     - Release 1.6
   * - R47
     - fresh clone of 7c658ff, make signoff at both grades: exit 0 in 67
       minutes, SIGNOFF PASS, 31 checks each
     - +0.157 (135 MHz)
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - DEF, GDS and netlist equal to R45's
     - Release 1.6
   * - R48
     - T52, ``saffron_roi_135`` with --record: SIGNOFF PASS, 30 checks
     - +0.157
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R43
     - Release 1.7
   * - R49
     - T52, ``saffron_roi`` with --record: SIGNOFF PASS, 30 checks
     - +1.407
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R44
     - Release 1.7
   * - R50
     - T52, ``saffron_roi_135`` with --release: SIGNOFF PASS, 31 checks
     - +0.157
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R43
     - Release 1.7
   * - R51
     - T52, ``saffron_roi`` with --release: SIGNOFF PASS, 31 checks
     - +1.407
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - as R44
     - Release 1.7
   * - R52, R53
     - fresh clones of 7043ea4 and e2e4a8b, make signoff at both grades:
       exit 0, SIGNOFF PASS, 31 checks each
     - +0.157 (135 MHz)
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - DEF, GDS and netlist equal to release 1.6's
     - Release 1.7
   * - T53
     - release 1.8's RTL laid out anew with release 1.6's flow, from
       e46addc
     - +0.354 (R54, 135 MHz)
     - 0.000
     - +0.076 (fast)
     - 0
     - 0
     - 864,680 um2, 55,880 cells; clock-tree check missed at slow
       (offset +0.138 ns, insertion 2.541 ns, 24 SRAM pins off their lead)
     - Release 1.8
   * - T54
     - T53's placement with every clock gate moved to its registers'
       median before the tree stage (not kept)
     - -0.182 (router's timer)
     -
     - +0.044 (fast, router's timer)
     - 0
     - 0
     - register skew 0.401 ns at slow; offset +0.041 ns, insertion
       2.194 ns
     - Release 1.8
   * - R54
     - T53, ``saffron_roi_135`` with --record: SIGNOFF OPEN, 26 passed,
       open bench, coverage, mutants, gatesim (locked ``axi`` run)
     - +0.354
     - 0.000
     - +0.076 (fast)
     - 0
     - 0
     - IR 0.37% at 74.5 mW
     - Release 1.8
   * - R55
     - T53, ``saffron_roi`` with --record: SIGNOFF OPEN, 26 passed, the
       same four open
     - +1.604
     - 0.000
     - +0.076 (fast)
     - 0
     - 0
     - IR 0.32% at 63.4 mW
     - Release 1.8
   * - T55
     - T53's route with the routed ECO of the clock trunk and chain, from
       5093468: release 1.8
     - +0.354 (R61, 135 MHz)
     - 0.000
     - +0.070 (fast)
     - 0
     - 0
     - 864,616 um2, 55,869 cells, 1,276 hold cells; clock-tree check
       misses only the SRAM leads of the input and output buffers at slow
     - Release 1.8
   * - R56, R57
     - T55 with --record at 135 and 115 MHz, before the lock changed:
       SIGNOFF OPEN, 26 passed, open bench, coverage, mutants, gatesim
     - +0.354, +1.604
     - 0.000
     - +0.070 (fast)
     - 0
     - 0
     - IR 0.37%, 0.32%
     - Release 1.8
   * - R58, R59
     - T55 with --release at 135 and 115 MHz, before the lock changed:
       SIGNOFF FAIL, nothing may be open at a release
     -
     -
     -
     -
     -
     -
     - Release 1.8
   * - R60
     - fresh clone of c601be9, make -j4 signoff: exit 2 in 5,709 s, from
       a stamp file written by two jobs in the views check; sign-off OPEN
       as R56 and R57, DEF and GDS equal T55's
     - +0.354 (135 MHz)
     - 0.000
     - +0.070 (fast)
     - 0
     - 0
     - as R56
     - Release 1.8
   * - R61, R62
     - T55 with --record at 135 and 115 MHz, locked bench copied
       (dae0813): SIGNOFF PASS, 30 checks each
     - +0.354, +1.604
     - 0.000
     - +0.070 (fast)
     - 0
     - 0
     - IR 0.37%, 0.32%; coverage 98.2% / 96.6%, mutants 90% / 85%
     - Release 1.8
   * - R63, R64
     - T55 with --release at 135 and 115 MHz (dae0813): SIGNOFF PASS,
       31 checks each, the record check included
     - +0.354, +1.604
     - 0.000
     - +0.070 (fast)
     - 0
     - 0
     - as R61, R62
     - Release 1.8
   * - R65
     - fresh clone of dae0813, make signoff: exit 0 in 4,191 s, SIGNOFF
       PASS, 31 checks each
     - +0.354 (135 MHz)
     - 0.000
     - +0.070 (fast)
     - 0
     - 0
     - DEF, GDS and netlist equal T55's
     - Release 1.8
   * - T56a
     - release 1.8's RTL with every clock gate at its registers' centroid
       after global placement, from T55's scan database (not kept)
     - -1.130 before the ECO, +0.053 after (router's timer)
     -
     - +0.048 (fast, router's timer)
     - 0
     - 0
     - register skew 0.526 / 0.409 / 0.329 ns (slow, typical, fast): a
       fit_seq clock net routed 3,384 um for an 813 um pin box; SRAM leads
       in band; 1,125 hold cells
     - Release 1.9
   * - T56
     - T56a with the ECO's reroute of detoured clock nets, f4b2a52 (not
       kept)
     - +0.172 (E3a, 135 MHz)
     -
     - +0.071 (fast, E3a)
     - 0
     - 0
     - clock check PASS at every corner; 1,098 hold cells; reset-path
       check FAIL, roi_data[26] +0.131 ns against 0.20 ns
     - Release 1.9
   * - E3a
     - T56, saffron_roi_135 with --only slack,electrical: both PASS
     - +0.172
     -
     - +0.071 (fast)
     -
     -
     -
     - Release 1.9
   * - T57
     - T56 with every clock buffer over the slew aim a size up in the ECO,
       c36efb0: release 1.9
     - +0.172 (R66, 135 MHz)
     - 0.000
     - +0.056 (fast)
     - 0
     - 0
     - 850,277 um2, 54,430 cells, 1,103 hold cells; clock check PASS at
       every corner; thinnest reset row +0.259 ns
     - Release 1.9
   * - R66, R67
     - T57, saffron_roi_135 and saffron_roi with --record: SIGNOFF PASS,
       30 checks each
     - +0.172 / +1.422
     - 0.000
     - +0.056 (fast)
     - 0
     - 0
     - IR 0.42% at 73.5 mW / 0.36% at 62.7 mW
     - Release 1.9
   * - R68, R69
     - T57, saffron_roi_135 and saffron_roi with --release at 2a20e83:
       SIGNOFF PASS, 31 checks each
     - +0.172 / +1.422
     - 0.000
     - +0.056 (fast)
     - 0
     - 0
     - record check 24 of 24
     - Release 1.9
   * - R70
     - fresh clone of 46d17b9, make signoff: exit 0 in 4,518 s, SIGNOFF
       PASS, 31 checks each
     - +0.172 (135 MHz)
     - 0.000
     - +0.056 (fast)
     - 0
     - 0
     - DEF, GDS and netlist equal T57's
     - Release 1.9
   * - E1 to E3
     - the kit's extra DRC rules on the GDS of T10, T24 and T27
     -
     -
     -
     -
     - 0, 0 and 0
     -
     - Extra DRC rules
   * - E4
     - the kit's extra DRC rules on the GDS of T39
     -
     -
     -
     -
     - 0
     -
     - Extra DRC rules
   * - E5
     - the kit's extra DRC rules on the GDS of T40
     -
     -
     -
     -
     - 0
     -
     - Extra DRC rules
   * - E6
     - the kit's extra DRC rules on the GDS of T43
     -
     -
     -
     -
     - 0
     -
     - Extra DRC rules
   * - E7
     - the kit's extra DRC rules on the GDS of T52
     -
     -
     -
     -
     - 0
     -
     - Extra DRC rules
   * - D1
     - the kit's density rules on the GDS of T40
     -
     -
     -
     -
     - minimum density only, no maximum-density marker
     -
     - Release 1.5
   * - D2
     - the kit's density rules on the GDS of T43
     -
     -
     -
     -
     - minimum density only: 86 markers of 12 rules, no maximum-density
       marker
     -
     - Release 1.5
   * - D3
     - the kit's density rules on the GDS of T52
     -
     -
     -
     -
     - minimum density only: 83 markers of 12 rules, no maximum-density
       marker
     -
     - Release 1.6

Power at placement (run W1, estimates): idle 7.7% and partial load 35.6% of
full load (record Power at placement). Power on the routed design of R3:
idle 14.3% and partial load 40.7%; static IR drop 0.30% against 1.6% (record
Power grid and IR drop). On T6: idle 13.5% and partial load 40.2%; static IR
drop 0.32% (R6). On T10, the signed-off layout: idle 14.0% and partial load
40.8%; static IR drop 0.30% (R11). On T24, the layout of release 1.1: idle
13.8% and partial load 40.7%; static IR drop 0.32% (R15). On T27, the layout
of release 1.2: idle 13.8% and partial load 40.7%; static IR drop 0.32%
(R23). On T39, the layout of release 1.3: idle 14.3% and partial load
40.7%; static IR drop 0.29% (R28). On T40, the layout of release 1.4: idle
14.3% and partial load 40.7%; static IR drop 0.29% (R32). On T43, the
layout of release 1.5: idle 14.2% and partial load 41.0%; static IR drop
0.29% (R39). On T52, the layout of release 1.6: idle 14.1% and partial load
40.6% at both grades; static IR drop 0.45% at 135 MHz and 0.38% at 115 MHz
(R43, R44). On T55, the layout of release 1.8: idle 13.6% and partial load
40.2% at both grades; static IR drop 0.37% at 135 MHz and 0.32% at 115 MHz
(R61, R62). On T57, the layout of release 1.9: idle 13.7% and partial
load 40.4% at both grades; static IR drop 0.42% at 135 MHz and 0.36% at
115 MHz (R66, R67).

Other records: Release 1.9 (T56a, T56, T57, E3a, R66 to R70); Release 1.8 (T53 to T55, R54 to R65); Release 1.7 (R48 to R53, views V2 to V5); IR-drop share
check (I1 to I3); Metal fill and timing (F1 to F12); Mutant survivors on
release 1.6's RTL (M1 to M8); Release 1.6 (T44 to T52, R42 to R47, D3, E7); Release 1.5
(T41 to T43, R36 to R41, D1, D2, E6); Release 1.4
(P1 to P4, T40, R31 to R35); Release 1.3 (T28 to T39, R27 to R30); Release
1.2 (T25 to T27, R21 to R26); Idle power (T11 to T24); Extra DRC rules (E1
to E7); Testbench, coverage and mutants; Mutant survivors (runs B2 and G1);
Own checks; Cell classes of the routed layout; Antennas beyond the sign-off
deck; Timing views at the sign-off RC corners; Hand-off package; Clean
rebuild.
