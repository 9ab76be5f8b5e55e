Saffron-ROI design review
=========================

The architecture was reviewed before design work. Each reading worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards) and recomputed its budgets from the kit's LEF and
Liberty files. Only faults that could be shown with a failing case were kept.
Rows DR10 to DR14 came from a second reading. Rows DR15 to DR29 came from a
reading of the plan of release 1.1, which had moved the clock gates to the
clock pins and added spare cells, given only the specification and that
plan. Rows DR30 to DR41 came from a reading of the metal-only change of
release 1.2 (floorplan notes, section Metal-only change of release 1.2),
given only the specification and that plan. Rows DR42 to DR51 came from a
reading of the clock, reset and scan-enable plan of release 1.3 (floorplan
notes, sections Clock tree of release 1.3 and Reset and scan-enable
trees), given the specification and that plan, with the RTL, constraints
and flow scripts to check it against and the routed layout T32 to measure
on. Rows DR52 and DR53 came from the check that DR43 added. Rows DR54 to
DR57 came from a reading of the functional change of release 1.4 (floorplan
notes, section Functional change of release 1.4), given the specification,
that plan, the patches and T39's figures, with a first build of the patched
layout to measure on. Row DR58 came from the faults planted in the RTL to
try the new reset cases. Rows DR59 to DR63 came from a reading of the
balanced clock trees of release 1.5 (floorplan notes, section Clock offset
between the domains), given the specification and that plan, with the
routed layout T43 to measure on. Rows DR64 to DR71 came from two readings
of the plan of the 135 MHz grade (floorplan notes, section The 135 MHz
grade), each given the specification and that section, with the RTL,
constraints and flow scripts to check it against; neither had a routed
135 MHz layout to measure on. Rows DR72 to DR79 came from a reading of the
test-mode views, the IR-share check and the fill study of release 1.7,
given the specification and the integration notes, with T52 and the
checks' results to measure on; its timing and IR runs were made in a
scratch folder and are not in the repository. Row DR80 came from a reading
of the resets against the start-up steps of the integration notes, with the
RTL to run. Row DR81 came from judging release 1.8's layout T55 and
release 1.7's T52, rebuilt, with the same clock and hold-cell checks.

The fixes below are the ones the design implements, as the Saffron-ROI
specification and the Saffron-ROI interface document describe them. No target
was relaxed. A testbench run is named by its ``+test`` plusarg. The flow runs
are recorded in ``runs/``.

Faults and fixes
----------------

Review rows carry the prefix DR, and the sign-off runs keep their R names,
so DR15 is a row of this table and R15 a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - At full load ``mbist_en`` rises with 200 segments in the input buffer
       and 100 ROIs in the output buffer. The macros forbid an access one
       cycle either side of a ``BIST_EN`` change, March C- leaves them holding
       zeros, and after BIST the block sends 100 zero ROIs and fits zeroed
       segments against zeroed constants.
     - high
     - ``mbist_en`` may change only while ``rst_n`` is asserted. The BIST
       controller deselects every macro for one cycle around each ``BIST_EN``
       change. Leaving ``bist`` takes a core reset, during which the control
       domain clears ``CTRL.RUN`` and ``STATUS.CONST_VALID``, and
       ``fit_seq`` pops only while its copy of ``CONST_VALID`` is 1.
     - ``bist`` (enter and leave through a core reset, reload, then
       segments), ``hazards`` (RUN set while ``CONST_VALID`` is 0)
   * - DR2
     - A bank high-half write is accepted at a ``ctrl_clk`` edge and
       ``ctrl_rst_n`` falls before the next ``clk`` edge. The staging
       register clears and the bank is written with zeros, or with an
       undefined word inside the setup window. The other way round, a bank
       read accepted one cycle before ``rst_n`` falls waits for read data
       whose valid flop was cleared, and the control port hangs.
     - high
     - Both resets are synchronized on assertion and release. Each domain
       reads the other's synchronized reset as a timed path, and requests
       between the domains are toggles that each side ignores while it sees
       the other in reset. A memory access in flight at a core reset is
       answered SLVERR. A request accepted by the core before a control
       reset is finished and its answer dropped.
     - testbench ``resets`` (tasks ``test_core_reset`` and
       ``test_ctrl_reset``, each in phase 0 and phase 1); for release 1.4
       also ``eco_resets`` (control reset in a bank write)
   * - DR3
     - The sequencer goes idle at cycle 12 while the last segment is still in
       extrapolation (cycles 15 to 22). RUN is cleared and a geometry word is
       written at cycle 16, so that segment's ROIs use mixed ladder edges. A
       bank read and a RUN = 1 write in the same ``ctrl_clk`` cycle meet at
       a single-port bank.
     - medium
     - A memory access is granted only while the core's copy of RUN is 0 and
       the engine is drained, which means no segment between its pop and its
       last ROI written into the output buffer. The write channel is taken
       before the read channel. The Saffron-ROI interface document,
       section Where requests meet, gives the outcome of each collision.
     - ``hazards`` (geometry write right after RUN = 0 with a segment in
       flight), ``axi`` (RUN writes and bank reads together)
   * - DR4
     - ``rst_n`` held for 20 cycles at full pixel rate drops about 22 hit
       words, although ``pix_in`` has no ready.
     - medium
     - ``pix_pass`` has no reset, so neither reset interrupts the pixel
       stream. ``pix_out_valid`` is known two cycles after the clock starts.
     - testbench ``resets`` (tasks ``test_core_reset`` and
       ``test_ctrl_reset``, pixel stream compared word for word across the
       reset)
   * - DR5
     - The south row (covariance bank 784.48 um, two output-buffer macros of
       685.49 um and two 30 um channels, 2,215 um) does not fit in the
       1,470 um east half. Placed from the east corner it covers x = 725 to
       2,940 um, including the ``clk`` and ``rst_n`` site, under a macro
       that blocks Metal1 to Metal4.
     - medium
     - OB1 against the east edge, OB0 beside it, a gap of about 110 um at
       the centre for ``clk`` and ``rst_n``, the covariance bank west of the
       gap, and the west 600 um of the south edge for the control-port,
       control-clock and test pins.
     - floorplan check (pin sides, macro positions and orientations,
       keep-outs)
   * - DR6
     - At 8 lanes the 16 jobs without curvature fill rounds 0 and 1, so the
       curvature jobs land in round 2 and need ``C`` at cycle 7 and ``CSQ``
       at cycle 8, while the half sums of ``C`` exist only at cycle 6 and
       ``C`` was formed in ``fit_post``. Every segment stalls, and 10 cycles
       at 8 lanes is 80 lane-cycles against 72. At 6 lanes the round trip
       left four cycles, not six.
     - high
     - ``C`` and ``CSQ`` are formed in ``fit_seq`` in the spine. At 7 and 8
       lanes a segment's curvature jobs run in round 0 of the next segment,
       or in a round of their own when no segment follows. The specification
       gives the job table and a 4-cycle margin at every lane count.
     - ``workload`` (``cycles_per_segment`` times ``lanes`` at most 72),
       reference model self-check at 5 to 8 lanes
   * - DR7
     - At four lanes a lane holds five jobs a sub-sector, 640 words in a
       512-word bank. Repacking 60 coefficients and 10 offsets at 16 bits
       needs 1,120 bits a sub-sector against 1,024 in four banks.
     - medium
     - The buildable range is 5 to 8 lanes with 16-bit constants. Should
       synthesis point below five lanes, the architecture is reviewed again.
     - first synthesis record (cell count and the lane count taken from it)
   * - DR8
     - By the kit's Liberty and the platform's wire capacitance, the idle
       floor is 4.3 to 5.3 mW and full load with enable-based gating 18 to
       35 mW. Idle is then 12 to 29% of full load against 15%, and partial
       load 42 to 50% against 45%.
     - high
     - Gates at the root of each unit, and inside a unit only where the
       power runs show a saving. Pixel wires on Metal5 at relaxed spacing
       with few repeaters. The three power runs are judged at the first
       placement, before the outline is frozen, and an overrun is removed at
       its source, never by adding load at full rate.
     - power runs at placement (idle, partial and full load, with the
       activity of ``idle``, ``partial`` and ``workload``): 7.7% and 35.6%
       (run W1, estimates); the same runs on the routed design: 14.3% and
       40.7% (run R3)
   * - DR9
     - Every north-south net must pass bank row A through two 30 um
       channels, 248 raw Metal2 and Metal4 tracks (149 after the usual
       Metal2 adjustment) against about 345 wires: 142 of broadcast, 192 of
       products and 11 of bank control.
     - medium
     - ``fit_seq`` sits at the east end of the lane spine in the open east
       column. Broadcast and products run along the spine, and no
       north-south bus crosses a bank row.
     - global-route overflow and congestion map of the first placement
       (0 at P2), and of every routed run (0 at R1 to R3)
   * - DR10
     - After BIST, or after a core reset alone, the fit engine restarts on
       lost tables. RUN lives in the control domain and stays 1, so the
       sequencer pops against an empty geometry table or BIST patterns.
     - high
     - The control domain clears ``CTRL.RUN`` and ``STATUS.CONST_VALID``
       while it sees the core in reset, and ``fit_seq`` pops only while its
       copy of ``CONST_VALID`` is 1. From release 1.8 ``CONST_VALID`` takes
       a 1 only over a geometry table written since the core reset (DR80).
     - ``bist``, ``hazards``, ``make table_loss``
   * - DR11
     - ``rst_n`` asserted asynchronously during a constant-bank read moves
       the address and enable pins inside the macro's setup and hold window,
       which can corrupt the stored word.
     - high
     - Both resets are synchronized on assertion as well as release, so
       every SRAM pin changes on a clock edge and is timed.
     - testbench ``resets`` (task ``test_core_reset``, bank contents read
       back after the reload); recovery and removal in sign-off timing; the
       assertion through the clears in the own check
       ``check_reset_paths`` (DR43)
   * - DR12
     - Hold between ``clk`` and ``ctrl_clk`` was signed off with no limit on
       the skew of the two at the block pins. Any chip-level skew eats the
       hold margin of every crossing.
     - medium
     - A maximum pin skew of 0.10 ns at both corners. Every SDC adds it to
       the uncertainty between the two clocks, in both directions, for setup
       and hold, and the Saffron-ROI integration notes ask for it as a
       chip-level check.
     - sign-off timing (setup and hold slack) with those SDCs
   * - DR13
     - Flops that launch into the other domain were reset by a signal that
       asserts asynchronously, so a ``ctrl_rst_n`` fall could launch half a
       bank write.
     - high
     - Both resets are synchronized on assertion. The core ignores the
       request toggle in the cycle in which it sees the control domain in
       reset, because the same ``ctrl_clk`` edge launches both.
     - testbench ``resets`` (task ``test_ctrl_reset`` in phase 0 and
       phase 1, bank contents read back); from release 1.4 the request
       toggle clears on the clock edge and the request data has no reset
       (DR52), with ``eco_resets`` and the own check ``check_reset_paths``
   * - DR14
     - A bank access just after RUN = 0 is granted on a stale drained status
       while a segment is still reading its constants.
     - high
     - Every memory access is decided in the core domain by ``fit_seq``,
       from its own copy of RUN and its own drained state, and a granted
       access blocks pops until it is answered.
     - ``axi`` (RUN = 0 write with a segment in flight), ``hazards``
   * - DR15
     - The plan of release 1.1 put every clock gate at its clock pin and
       said nothing of the registers that must run while their gate is
       closed. Should a reset synchronizer or the register that forms a
       gate's enable sit behind that gate, a reset after a long idle never
       reaches the core, and a segment or AXI request in the first cycle
       after idle is lost.
     - high
     - The synchronizers are on the ungated clocks, and no enable is formed
       from its own gated clock: ``seg_rx`` opens on ``seg_valid`` in the
       same cycle, ``ctrl_regs`` on the AXI valid signals, ``mbist`` on its
       state. The plan lists them, and the specification no longer calls the
       port registers ungated.
     - ``resets`` (each reset in mid-traffic, an access in the first cycle
       after it), ``latency`` (isolated segments from idle), ``axi``;
       clock-gating checks in sign-off's slack, run R15
   * - DR16
     - With every gate at the pin, short branches are balanced by buffers
       ahead of their gates and long ones by wire. The two scale apart
       between corners, and the units share no clock path, so the register
       skew can pass 0.30 ns and hold repair grows.
     - high
     - The gates went back beside their units after the trials read 0.330,
       0.305 and 0.387 ns of skew (T11, T15, T17). The ECO now sizes up the
       branch buffers on the latest registers' clock paths.
     - clock-tree check on T24: 0.226, 0.209 and 0.196 ns at the slow,
       typical and fast corners; idle-power record
   * - DR17
     - A spare flop used by a metal-only fix has its clock tapped from the
       nearest leaf, unbalanced, and it sits in no scan chain, so the
       stored patterns lose the logic around it.
     - high
     - Accepted as the release asks: the spare flops stay out of the chains
       and unclocked. The integration notes say that a flop fix takes its
       clock from a leaf of the right branch with room under the fanout
       limit, is timed again at both corners, and leaves that flop out of
       scan, and that the patterns are generated again.
     - integration notes, section Metal-only changes; listed as open in
       the README
   * - DR18
     - With the gates at the pin, each enable travels back across the block
       and is captured by a clock that arrives one insertion delay early.
     - medium
     - Withdrawn with DR16. The enables are formed beside their gates.
     - clock-gating checks in sign-off's slack, run R15
   * - DR19
     - In ``bist`` no segment arrives, so ``in_buffer``'s gate could stay
       closed while March C- reads its macros, and ``mbist``'s own enable
       could sit behind its own gate.
     - medium
     - Every unit that owns a macro has ``bist_mode`` in its enable;
       ``mbist`` opens on its state, whose register runs from reset.
     - ``bist`` and the fault runs ``bist`` with ``+fault=ib``, ``bank`` and
       ``ob``, each expecting ``mbist_fail``
   * - DR20
     - The saving of the gates at the pin was not measured, and the balancing
       buffers ahead of the gates toggle in idle.
     - medium
     - Measured: 0.22 mW at best (T11) and lost on the layouts with spares
       (T15, T18), where the pixel stages came out late and hold repair put
       delay cells on the pixel input leg.
     - idle-power record, trials T11 to T18
   * - DR21
     - Sixteen gated trunks and their enables all leave the centre gap of
       the south row, where the bank-row channels are already full.
     - medium
     - Withdrawn with DR16. Trials T11 and T14 had ended global routing with
       one track over, and the routing stage now runs up to two more rounds
       where an overflow is left.
     - global-route overflow 0 on T24
   * - DR22
     - The plan bounded the tree by an unstated skew setting and allowed
       500 ps for port registers, looser than the specification's 0.30 ns
       register skew.
     - medium
     - The plan states the tree builder's 0.15 ns, the ECO's skew step and
       the 0.30 ns check at three corners. The 500 ps is sign-off's window
       for a block with macros, and is judged there.
     - clock-tree check; sign-off ``clocks``, run R15
   * - DR23
     - A spare flop without ``dont_touch`` could be removed or resized by a
       later repair.
     - medium
     - Left free as the release asks, since a ``dont_touch`` flop stops the
       tree builder. The ECO and final stages fail when any spare is missing
       or has another master.
     - spare list at the final stage (702 of 702 on T24)
   * - DR24
     - The unclocked spare flops could show up in sign-off's timing,
       structure and equivalence checks, and their tied pins hold untestable
       faults.
     - medium
     - Sign-off passes with the spares in place. Stuck-at coverage is not
       measured in this project, so their faults are not counted. A fix
       that uses spares needs its own equivalence run.
     - sign-off run R15 (``structure``, ``equiv``, ``constrained``,
       ``clocks``)
   * - DR25
     - The gates were not held through detailed placement and repair, and a
       spare cluster could land in the gate block.
     - low
     - Withdrawn with DR16. Spare clusters avoid the pixel fences.
     - floorplan check of each stage
   * - DR26
     - A size-1 gate at the pin would drive its unit's whole branch, and the
       clock pins' load grows.
     - low
     - Withdrawn with DR16. Each gate drives its branch's first buffer beside
       it, and the clock pins' capacitance is in the delivered Liberty
       views.
     - tree stage's checks; Liberty views in the hand-off
   * - DR27
     - A spare's input freed by cutting a shared tie net could leave other
       spare inputs on that net floating.
     - low
     - The integration notes say that only the stub to the spare's own pin
       is cut, and that the changed netlist is checked for undriven inputs.
     - sign-off ``structure`` on the changed netlist
   * - DR28
     - Counts did not agree: the pin count assumed 24 scan chains, and the
       spares' area share named no basis.
     - low
     - The plan gives 167 south pins for the 20 chains and the spares' share
       of release 1.0's routed cell area.
     - floorplan notes, sections Pins and Spare cells
   * - DR29
     - No figure is given for the insertion delays of ``clk`` against
       ``ctrl_clk``, though paths between the domains are timed as
       synchronous.
     - low
     - The clock-tree check reports the mean arrival of ``clk`` after
       ``ctrl_clk`` at each corner, and sign-off times the paths between
       the domains with the 0.10 ns pin skew.
     - clock-tree check on T24: +0.764, +0.503 and +0.349 ns; sign-off
       slack, run R15

   * - DR30
     - The plan said the map was tested by the BIST runs of the testbench,
       but with fault-free macro models no compare misses, so a swapped pair
       of bits or a set gate stuck at 0 would pass.
     - high
     - The fault layer arms each macro of its master in turn, one BIST
       session each, and the bench reads ``MBIST_MAP`` after each session:
       exactly the faulted macro's bit, with ``MBIST_FAIL`` equal to the OR.
       Every one of the twelve bits is seen set alone.
     - testbench ``bist +fault=ib``, ``+fault=bank``, ``+fault=ob`` on the
       RTL (sign-off bench) and on both netlists (sign-off gatesim), runs
       R22 and R23; the record Bench of release 1.2
   * - DR31
     - The plan did not say which compare register belongs to which macro,
       and at 6 to 8 lanes the field grows to 13 to 15 bits.
     - medium
     - ``ib_word_miss[k]`` compares the input buffer's read-data word
       ``k``, ``cs_word_miss[b]`` bank ``b`` with the covariance bank at
       ``b`` = ``LANES``, ``ob_word_miss[k]`` the output buffer's macro
       ``k``. The interface document gives the layout for each lane count.
       The metal-only change serves the built 5-lane layout. No other
       field uses bits 31:28.
     - the fault runs of DR30, and sign-off equiv and rtl, runs R22 and R23
   * - DR32
     - If ``mbist_fail`` took the input buffer's misses under another check
       flag than the map, a miss could give ``MBIST_FAIL`` = 1 with
       ``MBIST_MAP`` = 0.
     - medium
     - Both take ``check_ib_late & ib_word_miss`` and ``check_all_late``
       with the bank and output-buffer results, at the same edge, and the
       patched netlist is proved equal to that RTL.
     - sign-off equiv, runs R22 and R23; the bench compares the two after every
       session
   * - DR33
     - The map flops keep their spare names, so a check that matches
       registers by instance name alone would leave twelve points
       unmatched.
     - medium
     - Each map flop's output net takes the RTL register's name
       (``u_mbist.mbist_map[k]``), which the equivalence checks match.
     - sign-off equiv and rtl, runs R22 and R23; the equivalence check of
       ``make release_equiv``
   * - DR34
     - The map wires to the read logic ran up to 1.9 mm (1.7 mm after the
       move of DR35) on one ``sg13g2_buf_2``, which could break the slew
       limit, the
       ``clk`` to ``ctrl_clk`` setup or an antenna rule.
     - medium
     - Each map bit has its own buffer at its flop, and the router mends
       antennas with metal bridges alone.
     - sign-off electrical, slack and antenna, runs R22 and R23; the strict
       antenna
       deck; the patched paths' slack in the release 1.2 record
   * - DR35
     - ``clknet_leaf_0__00777_`` went from 4 to 8 sinks with a 260 um
       branch to cluster c21. Sign-off's clock check then read 180 ps of
       clock slew at ``spare_c21_flop_1/CLK`` at the typical corner, 8 pins
       over the 150 ps limit (run R21).
     - high
     - Bits 2 and 3 moved to cluster c23 on ``clknet_leaf_4__00777_`` (2 to
       4 sinks, 136 um), and leaf 0 keeps 6 sinks.
     - sign-off clocks, runs R22 and R23; own clock check on T27
   * - DR36
     - Bits 6 to 11 take their compare results from sibling leaves, and a
       skew between leaves could exceed one clock-to-output and a gate at
       the fast corner, also in the test modes where the BIST gate is open.
     - medium
     - Sign-off times hold in every mode at every corner on the final
       extraction. No hold fix was needed.
     - sign-off slack, runs R22 and R23; the patched paths' slack in the
       release
       1.2 record
   * - DR37
     - ``test_mode`` opens the BIST clock gate, so during shift and
       capture the map flops take values from the scan flops, and after a
       scan test ``MBIST_MAP`` is not 0 and need not equal the OR in
       ``MBIST_FAIL``. The map logic is not observable by scan.
     - medium
     - As for every register, the core reset must be asserted after a scan
       test before the STATUS fields mean anything, and the integration
       notes say so. The lost scan observability of the 62 used spares is
       stated, and stuck-at coverage stays unmeasured.
     - integration notes, section Memory BIST map; known weaknesses
   * - DR38
     - If ``mbist_fail`` reached STATUS through an extra register, a read
       during BIST could show the map and the flag one cycle apart.
     - low
     - Both are registers of ``mbist`` read straight by the STATUS
       multiplexer of ``ctrl_regs``, timed as paths from ``clk`` into
       ``ctrl_clk``.
     - sign-off equiv, runs R22 and R23
   * - DR39
     - The select is built from two synthesis nets of release 1.1 whose
       functions the plan asserts without proof.
     - medium
     - The patched netlist is proved equal to the resynthesized RTL, so the
       select is exactly the STATUS read. The bench reads every register
       and bank words through the same read data.
     - sign-off equiv and rtl, runs R22 and R23; testbench ``axi``
   * - DR40
     - "The fill stays" could mean metal fill, which new wires would short.
       DRC, LVS, antennas and extraction of the changed layout were not
       named.
     - low
     - The fill is the standard-cell filler, and the block has no metal
       fill. The whole sign-off runs on the changed layout, with its own
       extraction.
     - sign-off drc, lvs, antenna and parasitics, runs R22 and R23; strict
       antenna
       deck
   * - DR41
     - ``MBIST_MAP`` is read over the control port only, and leaving
       ``bist`` takes a core reset that clears it.
     - low
     - The integration notes give the read sequence: BIST, wait for
       ``MBIST_DONE``, read STATUS, and only then the core reset.
     - integration notes, section Memory BIST map
   * - DR42
     - The ECO balances the routed tree on the slow corner alone. On T32
       the register skew went from 0.284 to 0.248 ns at slow and from 0.110
       to 0.135 ns at fast. The latest group is the ungated first pixel
       stage, which the balancing can only delay others towards, and its
       mean moves 0.071 ns against the rest between slow and fast because
       its leg is mostly wire.
     - medium
     - The clock-tree check gates all three corners on the sign-off
       extraction, and the ECO report gives the skew at the fast corner
       before and after balancing beside the slow one.
     - own clock-tree check on the released layout; ECO report
   * - DR43
     - Sign-off times no path through a flop's asynchronous clear. When
       ``rst_n`` is asserted during a bank write or a BIST run, the core
       reset clears flops whose outputs reach SRAM pins, and on T27
       (release 1.2) the core reset reached ``u_in_buffer`` slice 3's
       ``A_MEN`` 0.687 ns after the setup window at the slow corner, through
       the repair chains of the old reset tree.
     - high
     - Planned reset tree of 1.7 ns (floorplan notes, section Reset and
       scan-enable trees), a new own check that times each reset's
       assertion into the SRAM pins with the clear arcs on, in every mode
       at the slow and fast corners, and the ECO's repair run with the
       clear arcs on. The check fails on T27, passes on T32 and T36, and
       fails on T39 (release 1.3) by 0.130 ns, at the same pin: the repair
       left the path as it was. Release 1.4 clears the write enable
       ``u_in_buffer.wr_en_q`` and the BIST write data
       ``u_mbist.bus_data`` on the clock edge through their D inputs (the
       latter reached slice 0's BIST data pins 0.341 ns late in ``bist``),
       and the check passes on its layout T40 in every mode (core reset
       into SRAM pins +1.139 ns at slow in ``func``).
     - own check ``check_reset_paths`` on T40 (failed on T39)
   * - DR44
     - Reset release at the far flops against the first ``clk`` edge,
       including ``shift`` and capture with the synchronizers bypassed.
     - low
     - No change. Recovery is at least 5.78 ns at the slow corner and
       removal at least 0.50 ns at the fast corner in func and bist, and
       15.72 and 0.56 ns in shift and capture (measured on T32).
     - sign-off slack (recovery and removal) in every mode
   * - DR45
     - The ECO's hold step inserts a delay cell ahead of every endpoint
       under its margin. On a held reset or scan-enable net the insertion
       fails (RSZ-3017), which would stop the ECO instead of reporting a
       tight removal. After placement only the Liberty slew limit guards a
       held net, and one intermediate trial had a held net at 1.063 ns.
     - medium
     - The ECO leaves endpoints on held nets out of its hold step and
       lists them in its report for sign-off to judge. The tree stage
       keeps every held net under half the Liberty slew and capacitance
       limits at placement.
     - ECO report; sign-off electrical and slack
   * - DR46
     - No routed run timed the scan enable: every sign-off mode holds it
       constant. The plan called the flow's half-period budget stricter
       than capture, but that budget counts from the mean ``clk`` arrival
       while some scan-enable pins sit on ``ctrl_clk`` flops, and on one
       intermediate trial it read -1.359 ns for a reason that has nothing
       to do with capture.
     - medium
     - The new own check times ``scan_en`` in ``shift`` as an input with
       the test ports' 10 ns budget (T32: setup +25.44 ns, hold
       +0.411 ns; T27: hold -0.050 ns at fast). The floorplan notes no
       longer claim the half-period budget. From release 1.4 capture
       (``test_mode`` 1, ``scan_en`` 0, both clocks at 40 ns) is a sign-off
       mode with its own constraints, in both configurations, and the
       reset-path check times it: on T39 its setup is +11.228 ns at slow
       and its hold +0.085 ns at fast (run R31).
     - own check ``check_reset_paths``; sign-off slack in ``capture``
       (R31 on T39, R32 on T40)
   * - DR47
     - Eight clock pins that are buffer inputs exceed 150 ps of slew at the
       typical corner: five on the 3.16 mm net below the ``fit_seq`` gate
       (0.246 to 0.295 ns) and three on trunk nets (0.154 to 0.159 ns).
       Every register and SRAM clock pin is within 150 ps.
     - low
     - No change in this release. Sign-off's clock slew limit judges the
       register pins and passes. A bound of 400 um between tree cells,
       which would cut such nets, doubled the clock power (T29b).
     - sign-off clocks
   * - DR48
     - The wire values set the via cuts back to 20 ohm in the database
       only. The estimator kept the platform's 2 ohm, so clock arrivals at
       global route ran 70 to 80 ps early, and the plan's claim that the
       estimates count vias as sign-off does was wrong.
     - medium
     - The cuts are set with ``set_layer_rc`` in kohm, which sets the
       estimator and the database. The tree builder prices wire by length
       and never sees vias; the plan says so.
     - released layout (built after the change)
   * - DR49
     - The balancing might add delay above the gates, where the clock runs
       in idle, or push insertion, port registers or SRAM pins over their
       limits.
     - low
     - No change. On T32 it only resized clock buffers; the ungated branch
       got smaller cells. Insertion is at most 2.023 ns at slow, port
       registers lie within -0.030 and +0.158 ns of the mean, SRAM clock
       pins within 0.081 ns, and no net has over 8 loads.
     - own clock-tree check; sign-off clocks; routed power runs
   * - DR50
     - The corner extractions scale only capacitance (1.12 and 0.88) and
       keep nominal resistance, so a wire-heavy leg such as the first pixel
       stage's may come out later at a real slow corner.
     - low
     - No change: sign-off forms its corners the same way, and the check
       reads the same files. Listed as a limit of the extraction.
     - none beyond sign-off's own extraction
   * - DR51
     - ``clk`` registers arrive 0.99 ns (slow) and 0.42 ns (fast) after
       the ``ctrl_clk`` registers, which eats into the paths between the
       domains.
     - low
     - No change in the base layers of release 1.4. On T39 the offset is
       1.060 ns at slow and 0.432 ns at fast, and 356 hold cells (5,211
       um2) serve paths into ``clk`` from ``ctrl_clk``; with the offset
       removed about 31 would remain. The floorplan notes (section Clock
       offset between the domains) plan the fix at the tree for the next
       base layers. Release 1.5 puts a chain of nine clock buffers at the
       ``ctrl_clk`` root: the offset is +0.017 ns at slow and -0.013 ns at
       fast on T43, with 57 hold cells on those paths, and the clock-tree
       check fails above 0.10 ns.
     - sign-off slack; ``make crossing_holds`` on T39 and T43; own check
       ``check_clocks`` on T43
   * - DR52
     - With the clear arcs on, the control reset's assertion reaches core
       flops (``u_const_store.bank_wdata``) 1.271 ns after their setup
       window at the slow corner, through the clears of ``ctrl_regs``.
     - medium
     - The late edge reaches the load enable of three bank write-data
       bits, which the decode's in-reset term does not mask in the netlist
       (-1.303 ns on T39 with the terms held), though ``bank_we`` is not
       reached. Release 1.4 takes the reset off the request data
       (``mreq_write``, ``mreq_addr``, ``mreq_wdata``), which the core reads
       only after a toggle, and clears ``mreq_toggle`` on the clock edge.
       The check now judges these rows: on T40 the control reset reaches
       core flops with +3.047 ns at slow.
     - own check ``check_reset_paths`` on T40; testbench ``resets`` and
       ``eco_resets``
   * - DR53
     - With the clear arcs on, a reset's assertion also reaches the clock
       gates' enables. A control reset asserted while the core runs changes
       the ``const_store`` gate's enable after its setup window, and a
       clipped clock pulse there would reach the constant banks, which must
       keep their contents over a control reset. T27 (release 1.2): -1.106
       ns, T36: -0.214 ns, T39: -0.591 ns at the slow corner; the core
       reset into the ``fit_seq`` gate -0.553 ns on T39.
     - high
     - The paths are masked. Every gate of the core has ``core_in_reset``
       in its test enable, so the latch input is 1 during a core reset
       whatever the enable does, and the control reset enters the store
       gate's enable through the decode's in-reset term (``_37867_``). The
       check now holds such terms by case analysis, counts a path masked
       when no path is left, and judges the mask's own path (+3.351 and
       +3.617 ns on T40). Left free, the masks make it fail again on T39
       and T40. In release 1.4 the control reset no longer reaches the
       store gate's enable late even without the masks (+0.100 ns), since
       the request data has no reset.
     - own check ``check_reset_paths`` on T40, with the masks left free
       on T39 and T40
   * - DR54
     - The first build of the patch tied the 84 clear pins that lose their
       reset to the nearest tie-high cells of the netlist, which hold the
       banks' write-mask pins. The weak tie nets ran up to 1.15 mm (routed)
       at the fanout limit, shared between SRAM pins and clear pins, where a
       coupled glitch could clear request registers. No Liberty limit
       failed.
     - medium
     - The clear pins are tied high through spare buffers, whose inputs
       the spares stage tied high: 14 buffers, at most eight pins each,
       each pin within 700 um of its buffer (median 208 um). No SRAM pin
       shares a net with them. No noise analysis was run.
     - ECO report of T40 (pins tied high and their buffers)
   * - DR55
     - The plan argued that a masked path is safe because every unmasked
       change arrives no later than the mask. The check proves less: that
       the mask settles before the sampling edge.
     - low
     - The plan now argues from the endpoints: each judged endpoint samples
       on the edge (flop inputs, SRAM pins, ports, and the gate's latch,
       which is closed while the clock is high), so what settles before it
       is safe. No counterexample was found in T40's database.
     - own check ``check_reset_paths`` on T40
   * - DR56
     - The reset-path check timed ``func``, ``bist`` and ``shift`` but not
       ``capture``, which release 1.4 signs off and in which the reset
       ports drive the clears directly.
     - low
     - The check runs in ``capture`` too, and passes on T40 at both
       corners.
     - own check ``check_reset_paths`` on T40
   * - DR57
     - Two judged rows pass with thin margins at the slow corner: the
       control reset into the ``fit_seq`` gate's enable (+0.100 ns, from
       ``ctrl_const_valid``) and the core reset into slice 0's BIST address
       in ``bist`` (+0.28 ns, from ``bus_addr[7]``).
     - low
     - No change. Both are judged, and a later layout that moves them
       fails the check. On T43 the two rows read +1.275 ns and +0.575 ns,
       since the balanced trees took the offset's hold cells off their
       paths, and the check judges every row against +0.20 ns at slow.
     - own check ``check_reset_paths`` on T40 and T43
   * - DR58
     - The new reset cases do not see a control reset that stops clearing
       the request toggle: a write launched at the reset edge is then
       carried out after the release, and leaves the same complete new word
       as a write that the core took before the reset. The specification
       does not say how many port stages lie before the core takes a
       request, so the bench accepts either. A planted fault that holds the
       write enable of the input buffer during reset is not seen either: it
       only writes a word that the reset discards.
     - low
     - No change to the bench. The timing of these registers is judged by
       the reset-path check and sign-off, which no zero-delay simulation
       can replace.
     - testbench ``eco_resets`` (four of six planted faults found)
   * - DR59
     - The block's IR figure holds only as sign-off computes it. Fed at the
       twelve taps alone, the router's own static analysis of T43 reads
       0.80% (9.6 mV) at 53.2 mW, about 0.91% at the 60.6 mW of sign-off's
       workload window, three times sign-off's 0.29%. The integration
       notes handed the chip the rest of the drop with no share stated,
       while the specification shares the limit between the levels. A
       maximum-density fix that removed a strap pair or two would cost
       about 2 mV; the grid fails 1.6% only with three straps in four gone
       (2.30%).
     - medium
     - The integration notes (section Supply) give both readings and
       share the specification's 2% at 1.25 times full load: the block
       takes at most 1.2%, which covers the higher reading (1.14% at that
       load), and the chip's grid down to the taps at most 0.8%. In
       release 1.6 the cause was found (release 1.6 record, section IR
       analyses): the router read the platform's metal estimates that the
       flow stores in the database, Metal1 ten times the LEF's sheet
       resistance, and sign-off's solver joins each SRAM's supply pins into
       one node. With the LEF's resistances and the SRAMs' pins left apart,
       the router reads 0.54% on T43, and the share rests on that reading.
       The own check ``make check_ir_share`` makes it at both grades with
       sign-off's per-instance power at 1.25 times and fails over 1.2%. On
       T52 it reads 0.94% (VSS) at 135 MHz and 0.80% at 115 MHz (run I1).
       TopMetal1 stays at 69.35% against 70%, so no strap is removed.
     - sign-off ir, R39 and R40; the router's analysis of T43 with
       straps removed (release 1.5 record, section Review); density run D2;
       the step-by-step comparison on T43 (release 1.6 record); own check
       ``make check_ir_share``, run I1 on T52, which fails on a copy with
       three Metal5 straps in four removed (run I2, IR-drop share check
       record)
   * - DR60
     - A control reset is synchronized on assertion, so the control port
       can still offer a response (``axi_rvalid``) at up to two
       ``ctrl_clk`` edges after ``ctrl_rst_n`` falls, and after the release
       it accepts the first access at the fourth edge. The specification
       allows both, but an AXI master that drives ``ctrl_rst_n`` from its
       own reset may take that response as a protocol error. Neither
       figure was written down.
     - low
     - The integration notes (section Resets) give the two-edge lag and the
       four-edge start. A new check runs an access of each kind in the
       first cycle after each reset, released on either clock phase, and
       checks that the port is quiet from the second edge after the fall
       to the second after the rise.
     - own check ``make first_access`` on the RTL and on T43's netlist;
       it fails on a planted fault (the control-register gate's enable
       without the write valids)
   * - DR61
     - The control port's budgets count from the mean ``ctrl_clk``
       register arrival, which the chain moved from about 0.97 ns to
       2.07 ns at slow. At the pins the inputs and ``ctrl_rst_n`` now need
       up to 1.53 ns (slow) and 0.67 ns (fast) of hold after the
       ``ctrl_clk`` edge, about 1.1 ns and 0.45 ns more than in release
       1.4. The integration notes did not say so.
     - low
     - The integration notes (section Insertion inside the block) give the
       pin-level arcs of the delivered views and ask the chip to time the
       port from those views.
     - the Liberty views of T43 (their setup, hold and clock-to-output
       arcs); ``make views_check`` on T43
   * - DR62
     - ``scan_in[0]`` is timed from the ``clk`` reference, but chain 0
       starts on a ``ctrl_clk`` flop. The specification gives a port on a
       divided clock that clock at the boundary. On T43 the two references
       lie 17 ps apart at slow, and the port meets hold in ``shift`` by
       +0.111 ns at fast (router's timer on T43).
     - low
     - Release 1.5 shipped with the ``clk`` reference, which sign-off
       passes. Release 1.6 times ``scan_in[0]`` from the ``ctrl_clk``
       reference in the constraints, and the interface document's port
       table says so; the delivered SDC of every mode carries it.
     - sign-off's port checks in ``shift``, R39 and R40, and R43 to R46
   * - DR63
     - The floorplan notes gave +2.277 ns as the setup of ``ctrl_clk`` to
       ``clk`` paths on T43. That is the worst path between flops. The
       worst crossing is the clock-gating check of
       ``u_const_store.u_store_gate``, +1.704 ns at slow, because the root
       gates' clock pins sit about 1.5 ns ahead of the ``ctrl_clk`` flops.
     - low
     - The floorplan notes (section What the balance moves) give both.
     - the router's timer on T43 at slow; sign-off slack, R39

   * - DR64
     - The plan let the output buffer's clock pins lead the mean register
       arrival by its 0.40 ns with 0.15 ns of tolerance, up to 0.55 ns,
       while the specification held every SRAM clock pin within 0.50 ns of
       that mean at slow, typical and fast. The plan measured slow and
       fast only.
     - high
     - The specification (section Clock trees) now gives each macro row's
       planned lead at slow and fast, within 0.15 ns, and keeps the 0.50 ns
       band at typical, where no lead is planned. The clock-tree check
       judges all three corners that way.
     - the plan's table against the specification; the clock-tree check's
       three corners on each routed layout
   * - DR65
     - The lead counts from the mean register arrival, not from each
       macro's own read registers, and a row at the lower edge of its band
       can leave a read register short: T43 timed at 7.407 ns lost at
       least 0.206 ns on its worst read path beyond the macro's own
       offset.
     - medium
     - Sign-off's setup check judges every read register on its own clock
       arrival; the band bounds the tree, not the read path. The plan
       gives each row's read margin before wire and skew.
     - sign-off's slack check at 135 MHz on the routed layout; the plan's
       margin table
   * - DR66
     - The routed ECO's tree repair counts the macro clock pins as sinks
       and can wear the lead off as skew, and the lead was set on placement
       parasitics with no correction. On a small routed test layout the
       repair read 0.453 ns of skew over a 0.262 ns register spread and cut
       a 0.350 ns lead to 0.295 ns.
     - medium
     - The lead buffers and roots are held, so the repair moves only the
       registers' tree; taking them out of timing during the repair made
       it undo its only round (T46, 0.397 ns left against 0.315 ns). The
       routed leads came out 0.06 to 0.22 ns longer than the tree stage's
       at slow on T48, and the plan now aims the tree stage lower by that
       correction. The clock-tree check measures the lead after the ECO.
     - the clock-tree check on the sign-off extraction, T48 and the
       release layout
   * - DR67
     - The plan offered a register on ``mem_rdata`` in ``const_store`` as a
       cut. Alone, it makes every control-port bank read return the word
       of the access before it, or X after a reset: ``fit_seq`` still takes
       ``mack_rdata`` at ``access_step`` 2.
     - medium
     - The cut is not made; the floorplan notes say that it would need
       ``access_done`` of a bank read at step 3 as well. The path met once
       the routed ECO was no longer stopped.
     - ``+test=axi`` on a copy of the RTL with the register alone: 8
       errors, ``+test=resets`` 14; with step 3 as well all 12 runs pass
       at 39 cycles
   * - DR68
     - The plan named the root gates' enables as candidates for an RTL cut.
       A registered enable breaks the first transfer after idle for
       ``u_store_gate`` and for ``seg_rx``'s gate.
     - medium
     - No enable is registered. The enable paths are long wires behind
       weak drivers, which the routed ECO repairs; on T46 they failed only
       because its repair had stopped at a reset path.
     - ``+test=latency``, ``workload`` and ``axi`` with the store gate's
       enable registered: 7, 41 and 41 errors; the first segment after
       idle lost with ``seg_rx``'s
   * - DR69
     - The plan took 1.288 ns from every reset-assertion row at 7.407 ns.
       Rows captured on ``ctrl_clk`` lose 2.499 ns, rows into a macro also
       its lead and tolerance, so T43's input-buffer row comes to
       -0.93 ns, and the control reset into ``u_fit_seq``'s gate enable to
       +0.025 ns, below the check's 0.20 ns.
     - low
     - The floorplan notes give the losses by capturing clock and T46's
       measured rows. The flops that drive SRAM pins and the BIST done and
       fail flags now clear on the clock edge; the routed ECO repairs the
       gate-enable rows.
     - the reset-path check on T46 and on the release layout, at both
       grades
   * - DR70
     - The constraints gave ``rst_n`` and ``ctrl_rst_n`` half their clock's
       period, 3.70 and 7.41 ns at 135 MHz, while the plan kept every port
       budget in ns and the integration notes gave the chip 4.35 and
       8.70 ns.
     - low
     - ``func`` and ``bist`` now give the resets 4.35 and 8.7 ns at both
       grades, and sign-off's port table says so; ``shift`` and ``capture``
       keep half the test clock.
     - sign-off's port checks at both grades
   * - DR71
     - The lead search started every buffer as ``buf_1``. A ``buf_1``
       driving a 2P macro's four clock pins (15.2 fF) through about 150 um
       of wire passes the 150 ps clock slew of the typical corner, and the
       held buffer can't be repaired later.
     - low
     - The lead buffers are at least ``buf_2``.
     - the router's timer on the kit's typical Liberty: ``buf_1`` 0.130 ns
       at 30 fF and 0.211 ns at 50 fF, ``buf_4`` 0.048 and 0.067 ns
   * - DR72
     - Shift at the fast corner with the clock gates open, every
       ``scan_in`` budget placed at its clock pin instead of the mean
       register arrival, and a minimum delay of 0 ns. Every one of the 20
       ports fails hold: ``scan_in[10]`` needs 0.723 ns after the ``clk``
       pin edge, ``scan_in[0]`` 0.666 ns after the ``ctrl_clk`` edge, and
       the least, ``scan_in[8]``, 0.299 ns. The shift view asks the same
       to 1 ps. At the slow corner the ports need 0.49 to 1.66 ns. The
       integration notes (Test hand-off) give the test ports a minimum
       delay of 0 ns from the mean clock arrival and say nowhere
       that a scan source clocked at the pin edge needs hold delay, as
       they do for the control port.
     - medium
     - No layout change. The integration notes (Test hand-off) give the
       hold that the ``scan_in`` bits need after the pin edge, 0.30 to
       0.72 ns at fast and 0.49 to 1.66 ns at slow, and ask a scan source
       clocked at the pin edge to add it. The views check now also
       compares each port against each clock (DR78).
     - OpenROAD's timer (``sta``) on T52 (netlist and both SPEFs, ``shift``
       with the budgets at the pins): flat against the shift views in a
       wrapper, all 20 ports within 0.9 ps at fast and 1.7 ps at slow
   * - DR73
     - Chain 0 shifted with ``scan_in[0]`` launched from the chip's
       ``clk`` edge, as the Test hand-off table says the test ports are
       timed. At the fast corner ``scan_in[0]`` then needs 0.766 ns of
       hold with the pins aligned (the constraints add the 0.10 ns pin
       skew between the clocks), 0.866 ns with ``ctrl_clk`` 0.10 ns
       late and 0.666 ns with it 0.10 ns early. ``scan_out[0]`` is timed
       on ``clk`` and does not move (hold +1.027 ns). The table says the
       test data ports are timed on ``clk``, and only a later bullet says
       that ``scan_in[0]`` counts from ``ctrl_clk``.
     - low
     - The Test hand-off section names ``scan_in[0]`` with ``ctrl_clk``
       and the other test ports with ``clk``, and gives the hold of
       ``scan_in[0]`` when the chip launches it from ``clk`` (0.766 ns at
       fast, 0.866 ns with ``ctrl_clk`` 0.10 ns late).
     - OpenROAD's timer (``sta``) on T52 at fast, ``shift`` with ``ctrl_clk``
       source latency 0 and ±0.10 ns
   * - DR74
     - ``scan_en`` switched between the last shift edge and the capture
       edge. No view has an arc on ``scan_en`` (each mode holds it by
       case analysis), so the chip can time it neither way. With
       ``scan_en`` left free in ``shift``, it reaches the 6,010 ``SCE``
       pins 0.557 to 1.077 ns after the pin at fast (1.261 to 2.214 ns at
       slow), while the register clocks arrive about 0.85 ns after the
       clock pin. Changed at a clock pin edge, it fails hold by 0.289 ns
       at ``u_geom_table.table_word[7][13]`` at fast and by 0.728 ns at
       ``u_fit_seq.mack_rdata[59]`` at slow, where the clock takes
       2.23 ns and ``scan_en`` 1.32 ns. The notes only ask that
       the test ports be settled before the mode's first clock edge.
     - medium
     - Open in part. The Test hand-off section gives the window in which
       ``scan_en`` may change at the pin, and Known weaknesses lists the
       missing arc. Views with ``scan_en`` free, which would carry its
       arcs, are not written in this release.
     - OpenROAD's timer (``sta``) on T52 at slow and fast, ``shift`` without the
       case analysis on ``scan_en`` and a budget of 0 ns at the ``clk``
       pin
   * - DR75
     - The IR share check on copies of the sign-off configuration with
       one tap removed, for each of the twelve taps in turn. Every copy
       fails, but only through ``MISS ... pin ... has no tap``. The
       readings stay under 1.2%: the worst is the north ``VSS`` tap at
       x = 1,480.32 um, 1.131% at 1.25 times the 135 MHz load, above the
       south tap's 1.111% that the notes and run I3 give as the case
       nearest the hot spot. ``VDD`` reads at most 1.018% (south tap at
       1,460.32 um). The notes also say that with a tap unfed the
       block's figure no longer holds, while its 1.2% share does.
     - low
     - The Supply section gives the worst single unfed tap (north VSS at
       x = 1,480.32 um, 1.13%) and says that the share holds with any one
       tap unfed while the check fails on the missing tap.
     - ``make check_ir_share`` with ``IR_SHARE_SIGNOFF`` on twelve
       scratch configurations, both grades
   * - DR76
     - The chip lands a tap through few TopVia2 cuts, or with its
       landing shifted on the tap. The check feeds each tap as an ideal
       source, and the notes give no tap current or cut count. The
       solver's wire currents put 9.2 to 15.3 mA through the taps at
       1.25 times the 135 MHz load (north ``VDD`` tap at 500.32 um the
       most). TopVia2 has 2.2 ohm a cut and a DC limit of about 8 mA a
       cut in the LEF, so one cut drops 33.7 mV (2.8%) and breaks the
       current limit, two cuts drop 16.8 mV, and the chip's 0.8%
       (9.6 mV) needs at least four cuts before its own grid. The full
       array of 7 by 3 cuts on a 14 x 6 um tap drops 1.6 mV. A tap moved
       by -5, +5 or +6.9 um in x, or by 2.9 um in y, inside its pin,
       reads the same to 0.001 mV and passes.
     - medium
     - The Supply section gives the tap currents at 1.25 times the
       135 MHz load, asks for the full TopVia2 array on each tap (21 cuts,
       1.6 mV) and counts the via drop into the chip's 0.8%. The check does
       not yet print each tap's current; that stays open.
     - a scratch copy of the check with the solver's wire currents
       written (same readings as I1); the kit LEF's TopVia2 values
   * - DR77
     - The pixel corridor filled on Metal5 at the kit's minimum width
       and space (lines 0.2 um wide, 0.21 um apart, as a ground net),
       on top of the platform fill elsewhere. It places 50,771 shapes
       (13.6% of the corridor) where the platform rules place 81, and
       brings the block's Metal5 to about 35.9% against the kit's global
       minimum of 35%. The worst pixel input at 135 MHz slow falls from
       +0.580 to +0.392 ns (-187 ps, -263 ps against the unfilled
       block), and the block's worst hold at fast from +0.064 to
       +0.055 ns (``u_seg_rx.skid_data[100]``). The 81 shapes are few
       because the corridor's Metal5 holds 262 mm of signal wire from
       936 nets, of which the 129 pixel nets are 50 mm, not because of
       the pixel wires. The notes say that Metal5 fill alone there makes
       no difference.
     - medium
     - No layout change. The Density and fill section gives the dense case
       and asks the chip to keep fill out of the corridor on Metal2 to
       Metal5, or no denser than the kit's filler there, until a dense fill
       is measured. The fill record notes the limit of its Metal5 case.
     - the layout tool's density fill on a copy of T52 with a
       scratch rule for Metal5 in the corridor, OpenROAD's extraction
       scaled as sign-off does, and OpenROAD's timer (``sta``) in ``func`` at
       135 MHz, slow and fast
   * - DR78
     - The views check compares only each port's worst setup and worst
       hold slack. ``rst_n`` and ``ctrl_rst_n`` have arcs to both clocks
       in the shift and capture views, and the arc of the clock that is
       not the worst is never compared. A copy of the fast shift view
       without the hold arc of ``rst_n`` to ``ctrl_clk`` passes
       (``PASS ... every difference within 10 ps``). Without both
       ``ctrl_clk`` arcs it fails only because setup was the worst there
       (+160.6 ps).
     - low
     - The judged runs of the views check now also write each port's worst
       setup and hold slack against each clock, in flat timing and in the
       wrapper, and the check fails on a difference over 10 ps or on an arc
       that only one side has (run V4). The copy without the hold arc of
       ``rst_n`` to ``ctrl_clk`` fails it (V5).
     - the views check's own wrapper script and compare script on the
       two scratch views
   * - DR79
     - The integration notes, section Known weaknesses, still say that
       the Liberty views are of mode ``func`` only, while section Views
       delivers views of ``shift``, ``capture`` and ``bist`` at both
       grades and the views check compares them.
     - low
     - The bullet now says that every mode has views and that ``scan_en``
       has no arc in any of them.
     - reading of the notes against ``build/views``
   * - DR80
     - A core reset between the table load and the ``CONST_VALID`` write
       clears the geometry table, and the later write of 1 arms the engine
       anyway: the segments are fitted against a table of zeros, with every
       access answered OKAY. A BIST run, or a core reset in the middle of
       the load, does the same. DR10's fix protects only a ``CONST_VALID``
       that is already 1 when the reset comes.
     - high
     - The geometry table keeps a flag for each word, cleared by the core
       reset and set by the word's granted write, and a write of 1 to
       ``CONST_VALID`` takes effect only while all 32 are set. Software
       reads ``CONST_VALID`` back at start-up and reloads the tables when
       it reads 0. A control reset keeps the flags.
     - ``make table_loss`` on the RTL and the routed netlist; fails on the
       RTL of release 1.7. ``+test=axi`` reads ``STATUS`` back after a
       write of ones before and after the geometry load
   * - DR81
     - The layout of release 1.8 (T55) missed two figures that release
       1.7's met: 24 SRAM clock pins led their registers by up to 0.611 ns
       at slow, beyond their lead bands, and the block held 1,276 hold
       cells against 1,200. The placer had left clock gates up to 388 um
       from their registers, the tree came out a level deeper, and routing
       added more to the deep register branches than the tree stage's
       corrections allow for; clock nets across a macro row also take long
       detours through the channels.
     - medium
     - Global placement puts every clock gate at its registers' centroid;
       the routed ECO routes detoured clock nets again ahead of the others
       and sizes every clock buffer over the tree's slew aim (T57).
     - own checks ``check_clocks`` and ``check_reset_paths``, and ``make
       crossing_holds`` (1,103 cells), on T57

Checked and found sound
-----------------------

These figures were recomputed and need no change:

* macro area 1.737 mm\ :sup:`2` at 6 lanes, and a core of about 2,940 um
  by 1,470 um at 53% utilization with the estimated cell area
* SRAM clock-to-output at the slow corner, with about 1.2 ns left for wire
  and clock skew between the output buffer and its read register
* every port budget, and the 0.5 ns port-register skew allowed with macros
* the 39-cycle latency and the 12-cycle rate at 6 lanes
* bank depth and the four covariance words a sub-sector
* the IR limit of 1.6% (19.2 mV) at full load, with an estimated drop under
  5 mV from six taps

The Saffron-ROI floorplan notes derive these figures.

The reading of release 1.5 worked these cases on T43 and found no fault
(release 1.5 record, section Review):

* an access in the first ``ctrl_clk`` cycle after each reset, released on
  either clock phase, on the RTL and on the netlist with and without the
  layout's delays
* a request toggle launched from ``ctrl_clk`` and taken in the ``clk``
  domain: no exception in the constraints, hold +0.106 ns and +0.067 ns
  between the domains at fast
* the lock-up latch of chain 0 in ``shift``: shift passes with the layout's
  delays up to 3 ns of ``ctrl_clk`` lead, and fails without the latch at
  1.06 ns, so the latch stays
* the control reset into the core gates' enables: the reset-path check
  passes in four modes at slow and fast

The readings of the 135 MHz grade worked these cases and found no fault:

* the curvature's round trip through ``fit_seq`` at 5 lanes: the RTL
  leaves two spare cycles before ``C`` and one before ``CSQ`` reach the
  lanes, so one added stage on the broadcast passes and two fail; no stage
  is added there
* a segment's latency with every stage the plan names: 39 or 40 cycles
  against 56, at 11.98 cycles a segment
* hold from ``DOUT`` into the read registers at fast: the kit's shortest
  clock to ``DOUT`` (1.87 ns on the 2P 256x32, 2.32 ns on the banks and
  2.35 ns on the output buffer) leaves at least 1.3 ns after the lead, its
  tolerance and the flop's hold
* setup into the macros: ``A_MEN`` has 6.32 ns at 7.407 ns, and about
  5.8 ns after the largest lead
* memory BIST at 135 MHz: the BIST clock pins take the same lead buffer as
  ``A_CLK``, the compares start at the read registers on the register
  tree, and the ``bist`` run and the three fault runs pass at 7.407 ns
* ``shift`` and ``capture`` into and out of the leading macros: hold does
  not depend on the period, and setup at 40 ns has over 30 ns left
* the pixel input at 63% of the period: 2.484 ns left inside from the mean
  register arrival
* the IR-drop scaling to the 135 MHz full load, which the plan gives with
  the open share (row DR59)
