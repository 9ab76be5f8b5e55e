Saffron-ROI floorplan notes
===========================

``saffron_roi`` is laid out flat, as one level, in IHP SG13G2. The floorplan
follows the data flow from north to south. Segments enter at the north edge
above the input buffer, the fit runs in a lane spine between two rows of
constant banks, the post band turns fits into ROIs, and ROIs leave at the
east edge beside the output buffer. The pixel hit stream crosses the block
from west to east in a band that no macro covers.

The sizes below are derived from the kit's LEF and Liberty files at the
planned 6 lanes. Every figure marked as an estimate is replaced by the
measured one once the first synthesis and placement have run, and the outline
is frozen at RTL freeze.

Macro area
----------

Sizes are taken from the kit's SRAM LEF files.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - size (um)
     - area (um\ :sup:`2`)
     - count at 6 lanes
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - input buffer
     - 702.83 x 136.97
     - 96,267
     - 4
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane banks, covariance bank
     - 784.48 x 191.34
     - 150,102
     - 7
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - output buffer
     - 685.49 x 219.77
     - 150,650
     - 2

Each lane adds one 512x64 bank, so the macro area is 1.587, 1.737, 1.887 and
2.037 mm\ :sup:`2` at 5, 6, 7 and 8 lanes.

Core outline
------------

The core is sized at 53% utilization, macros included, with a 2:1 aspect
ratio and the long side east to west::

    A_core = (A_macro + A_cells) / 0.53
    W      = sqrt(2 * A_core)
    H      = W / 2

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lanes
     - 5, the count nearest the planned 31,000 cells (run S1)
   * - standard-cell count at the first synthesis
     - 42,823 (42,902 at RTL freeze)
   * - standard-cell area
     - 0.638 mm\ :sup:`2` (0.639 at RTL freeze)
   * - macro area at 5 lanes
     - 1.587 mm\ :sup:`2`
   * - core from 53% and 2:1
     - 2,898 x 1,449 um, raised to the bank rows' least width
   * - core, frozen
     - 2,913.60 x 1,459.08 um (4.251 mm\ :sup:`2`), 52.4% at the floorplan
   * - die, frozen
     - 2,927.04 x 1,474.20 um (4.315 mm\ :sup:`2`)

The plan was made with an estimated 0.55 mm\ :sup:`2` of cells. The table
shows how the outline moves with the cell area at 6 lanes.

.. list-table::
   :header-rows: 1

   * - cell area (mm\ :sup:`2`)
     - core (um)
   * - 0.45
     - 2,873 x 1,436
   * - 0.55 (estimate)
     - 2,938 x 1,469
   * - 0.65
     - 3,001 x 1,501

The macro rows below also set a least width. The input-buffer row needs
2,901 um, bank row A with the 500 um east column 2,913 um, and the south row
2,912 um, because the ``clk`` gap sits at the centre and each half must hold
its macros (2 x 685.49 + 30 um east, 600 + 784.48 um west). Below about
0.51 mm\ :sup:`2` of cells the macro rows, not the utilization, set the
width. At 7 and 8 lanes
the bank rows hold four banks each and the outline grows, so the row plan is
redone for those counts.

Since the RTL freeze the flow no longer computes the outline. The die
(2,927.04 x 1,474.20 um) stands in the flow's settings as the die plan's
slot, and the core follows from the die margins. The floorplan stage fails
with a message, and does not grow the outline, when the netlist's cells and
macros fill more than 60% of the frozen core or the macro rows need a wider
core. A synthesis at 8 lanes, for example, stops there at 65.1%.

Macro rows and bands
--------------------

From north to south:

#. Input-buffer row, flush with the north edge. IB0 to IB3 in R0 with pins
   facing south, 2,812 um of macro and three 30 um channels (2,901 um).
   The ``seg_*`` pins sit above the channels, each 32-bit group beside its
   macro.
#. Input band, with no macros. It holds ``seg_rx``, the input-buffer control
   and the pixel corridor. The pixel pins sit on the west and east edges at
   this height, so the pixel bus never passes over a macro.
#. Bank row A. Lane banks 0 to 2 in R0 with pins facing south, from the west
   edge, 2,413 um with two channels. This leaves an open east column about
   500 um wide from the input band down to the post band.
#. Lane spine. Lanes 0 to 2 sit under their banks and lanes 3 to 5 over
   theirs. ``fit_seq`` sits at the east end, in the east column, and drives
   the coordinates, ``C`` and ``CSQ`` west along the spine. Products come
   back the same way.
#. Bank row B. Lane banks 3 to 5 in MX with pins facing north.
#. Post band. ``fit_post``, ``extrap``, ``geom_table``, ``roi_sizer`` and
   ``roi_format`` in the east, below the east column, and ``ctrl_regs`` and
   ``mbist`` in the west.
#. South row in MX with pins facing north, 2,215 um. OB1 against the east
   edge, OB0 beside it, a gap of about 110 um at the centre of the edge for
   ``clk`` and ``rst_n``, and the covariance bank west of the gap (about
   x = 640 to 1,425 um).

The macro rows take 739 um of the height (136.97 + 2 x 191.34 + 219.77 um).
At the estimated 1,469 um core height this leaves about 730 um for the input
band, the spine, the post band and the halos.

Every macro has a 30 um halo. No signal crosses a macro except on Metal5, and
no standard-cell row shorter than 14 um is left beside a macro. No
north-south bus crosses a bank row, because the two 30 um channels of a row
carry 248 raw Metal2 and Metal4 tracks against about 345 wires.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``seg_valid``, ``seg_ready``, ``seg_data[127:0]``
   * - east, above the south row
     - ``roi_valid``, ``roi_ready``, ``roi_data[63:0]``
   * - west and east, at the input band
     - ``pix_in_*`` west, ``pix_out_*`` east
   * - south, centre gap
     - ``clk``, ``rst_n``
   * - south, west 600 um
     - control port, ``ctrl_clk``, ``ctrl_rst_n``, test ports

The west 600 um of the south edge carries 122 control-port and control-clock
pins and 5 + 2 x 20 test pins for the 20 scan chains. That is 167 pins, a
pitch of about 3.6 um.

Up to release 1.1 the pin placer set each pin within these regions. The
pins are part of the frozen die slot, and laid out from the RTL of release
1.2 the placer moved 547 of them (run R27), so from release 1.3 the
floorplan places every signal pin where release 1.1's final DEF has it,
from the table ``flow/pins.tsv`` that ``make pin_table`` writes from that
DEF and checks.

Clocking
--------

``clk`` (8.695 ns) and ``ctrl_clk`` (17.39 ns) both enter at the south edge.
The chip's clock generator makes ``ctrl_clk`` from the core clock, with a
rising edge on every second ``clk`` rising edge, so the two are timed
together as synchronous clocks and the block never divides a clock itself.
In ``shift`` both ports run at 25 MHz (40 ns).

The two clocks may differ by at most 0.10 ns at the block pins, at the slow
and the fast corner. Every SDC adds this figure to the uncertainty between
``clk`` and ``ctrl_clk``, in both directions, for setup and for hold. The
Saffron-ROI integration notes ask for it as a chip-level check.

Each clock gets its own tree from its pin. Port budgets count from the mean
clock arrival at the registers, and registers on port paths must sit within
500 ps of that mean, the limit for a block with macros. The tree builder
is bounded by a maximum skew of 0.15 ns, because otherwise it trades skew
for slack and the port registers drift apart. The routed tree is evened out
again in the ECO stage, on the extraction that sign-off times with (next
section). The clock-tree check holds every register within 0.30 ns at the
slow, typical and fast corners on that extraction.

Clock tree of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.1 and 1.2 met the 0.30 ns register skew only on the router's own
extraction (0.227 ns on T27). Sign-off's extraction read 0.339 ns at the
slow corner. Two causes lie behind that gap:

* The platform's wire file, which every stage sources for its estimates,
  sets each via cut to 2 ohm. The technology LEF and sign-off give 20 ohm
  (22 for contacts). The clock nets of T27 carried 121 kohm in the router's
  extraction and 547 kohm in sign-off's, most of the difference in the via
  stacks of the long trunks.
* The tree builder builds long single nets near the top of a gated branch,
  for example a 3.7 mm net with seven loads below the ``const_store`` gate
  and a 2.5 mm net above the gates. On such a net the extracted resistance
  sets the arrival, so the far leaves of ``const_store`` and ``fit_seq``
  came out late and the short branches of ``fit_post`` and the fit lanes
  early. On T27 the groups' mean arrivals spread from 1.66 to 1.81 ns and
  ``const_store`` alone from 1.69 to 1.97 ns.

The tree is now built and finished as follows:

* Every stage sets the via cuts back to the LEF's values after it sources
  the platform's wire file, for the estimator and the database alike, so
  that estimates after global routing, the router's extraction and
  sign-off's agree (within 0.3% of the clock nets' resistance on T29a).
  The tree builder prices wire by length and sees no vias.
* The tree builder keeps its settings: clusters of at most 8 sinks (the
  Liberty fanout limit), a 60 um cluster span, 0.15 ns of slew and skew,
  ``buf_16`` at the root, and no copies of gates. It prices its trunks by
  the clock layers' values, and for the tree stage Metal3 to Metal5 get
  values fitted to the sign-off extraction of the clock nets: 0.44 ohm/um
  and 20 ohm a via at 3.8 vias per 100 um, 1.19 ohm/um in all, and
  0.146 fF/um at the slow corner. With the platform's values, which give
  Metal5 half that RC, the ungated pixel branch came out latest after
  routing, and evening out the tree meant delaying every gated branch
  above its gate, where the clock runs in idle (idle power 14.9% of full
  load on T36, against 14.3% on T39).
* The ECO stage evens out the routed tree with the router's own tree
  repair, on the extraction rules and the LEF's vias, aiming at 0.20 ns. The
  repair adds or resizes delay on the early branches and reroutes what it
  changes. Limit, setup (to a 0.10 ns margin) and hold repairs follow on
  the new clock, and the ECO reports the skew before and after at the slow
  and fast corners on the sign-off extraction.

A bound on the distance between tree cells (400 um, T29b) also brought the
routed skew to 0.245 ns, but it doubled the clock power (idle 15.3% of full
load) and was dropped, and so was a non-default rule on the upper half of
the tree (T38, the same idle power). The figures of each trial are in the
release 1.3 record.

Clock gates and routed detours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two things set how far the routed tree departs from the tree stage's
estimate, and both are mended in the flow from release 1.9:

* Where a unit's clock gate stands. The placer gives a gate's output net,
  with hundreds of register pins, little pull, so a gate lands where its
  enable logic lies. On T53 the gates of ``u_out_buffer``,
  ``g_fit_lane[3]`` and ``u_seg_rx`` stood 705, 533 and 394 um from the
  centroid of their registers, and the tree built 9 to 11 levels, about
  0.29 ns deeper at slow than on T52. Routing then added more to the deep
  register branches than to the short SRAM lead paths, so 24 SRAM clock
  pins led by up to 0.611 ns at slow on T55, and the deeper tree raised
  the hold cells from 889 to 1,276 (next sections). The global-placement
  stage now puts every clock gate at the centroid of the registers that it
  clocks, and detailed placement gives it a site: on T57 every gate stands
  within 98 um of that centroid before the tree. The tree builder still
  moves some gates as it builds (``u_out_buffer``'s by 429 um), and the
  tree came out 8 to 10 levels deep, 0.25 ns shallower than T55's at the
  tree stage.
* Clock nets across a macro row. The SRAMs block Metal1 to Metal4 and
  Metal5 runs east to west, so a clock net whose loads lie on both sides
  of a macro row crosses it only in the 30 um channels between the
  macros. When the channels fill, the global router sends a few such nets
  far round. On T56's route a net of the ``fit_seq`` tree with a pin box
  of 813 um came out 3,384 um long, the registers behind it up to 0.5 ns
  after the rest at slow, and the register skew read 0.614 ns; the routed tree
  repair left 0.524 ns. The routed ECO now first takes every clock net
  that is over twice its pin box and over 600 um, removes its wires and
  routes it again ahead of the other nets, held to 1.5 times its box and
  100 um more, and extracts again before it balances the tree. On T56 six
  nets were routed again (the long one to 1,210 um) and the repair left
  0.274 ns.

The clock-tree check on T57, the layout of release 1.9 (T56's route with
the routed ECO's clock edges of section Clock offset between the domains),
on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - register skew (ns)
     - latest ``clk`` register (ns)
     - ``clk`` after ``ctrl_clk`` (ns)
     - SRAM leads (ns)
   * - slow
     - 0.240
     - 2.070
     - -0.068
     - 0.214 to 0.486
   * - typical
     - 0.175
     - 1.336
     - -0.028
     - 0.129 to 0.287
   * - fast
     - 0.150
     - 0.926
     - -0.019
     - 0.084 to 0.186

Only ``pix_pass`` and the six synchronizer flops (``u_core_reset``,
``u_ctrl_reset`` and ``u_mbist``'s functional-mode pair) are on the ungated
clocks. The port registers of ``seg_rx``, ``out_buffer`` and ``ctrl_regs``
sit behind their unit's gate, and each gate's enable is formed without its
own gated clock: from ``seg_valid``, ``rx_valid`` and ``seg_ready`` for
``seg_rx``, from the AXI valid signals and the port's state for
``ctrl_regs``, with ``bist_mode`` for every unit that owns a macro, and
from the controller's state for ``mbist``. A transfer in the first cycle after idle therefore
opens its gate in that cycle, and the clock-gating checks at the gate
inputs are part of sign-off's timing in every mode.

Clock gating
------------

Every unit except ``pix_pass`` is gated at the root of its own branch
through the ``clock_gate`` wrapper (``sg13g2_slgcp_1``). A register group
inside a unit gets its own gate only where the power runs show a saving.
``test_mode`` or ``scan_en`` forces every gate open.

``pix_pass`` stays on the ungated clock, two stages of minimum flops, with
stage one near one third and stage two near two thirds of the width. The
root gates add insertion delay that the ungated pixel flops do not see, so
the tree builder must balance the two groups to keep the port-register skew
inside its limit.

Each stage sits in a fence 250 um wide across the input band. Because the
stream toggles at full rate in idle as well, its three legs of about a
millimetre carry most of the idle power, so their nets longer than 100 um
are routed at double spacing on Metal3 and Metal5 to cut their coupling
capacitance. With 150 um and 200 um fences that rule overflowed global
routing at the fences' east edges (closure runs T5 and T7).

Reset and scan-enable trees
---------------------------

The synchronized core reset, the synchronized control reset and the scan
enable each reach about 6,000 pins. Until release 1.2 their buffers were
what electrical repair made of these nets during timing-driven placement,
chains rather than trees: the far core-reset flops sat behind up to 22
buffers (5.3 ns of tree delay at the slow corner) and the scan enable behind
up to 17. From release 1.3 each of the three nets gets a planned tree in
its own stage (``4_signal_trees``), after the spares and before detailed
placement. The stage first removes the plain buffers that repair left
below each driver, one by one through the database, and then builds the
tree by region.

.. list-table::
   :header-rows: 1

   * - tree
     - driver
     - loads
     - root
     - levels
   * - core reset
     - ``u_core_reset.u_bypass``
     - 5,522 reset pins and 7 logic inputs
     - ``buf_16`` beside the bypass mux
     - 8
   * - control reset
     - ``u_ctrl_reset.u_bypass``
     - 209 reset pins and 53 logic inputs
     - ``buf_16`` beside the bypass mux
     - 4
   * - scan enable
     - port ``scan_en``
     - 5,993 scan-enable pins
     - ``scan_enable_root`` (``buf_16``) at the pin
     - 8

The synchronizers stay as the RTL has them. The trees are planned as
follows:

* Each level splits its group into as many parts as the level below can
  serve, at most 8 loads a net (the Liberty fanout limit), by halving along
  the longer side of the group. A group that spans a macro row is cut at
  that row first, since a wire across it goes round the macros.
* A buffer sits at the centre of gravity of its children, on the nearest
  row. It goes into a pixel stage fence only if all its loads are inside
  that fence.
* A link longer than 650 um gets repeaters, close to the best spacing of a
  ``buf_16`` on this wire (about 670 um). Links across a macro row take the
  nearest channel or the east column. A load more than 200 um from its
  driver gets a repeater beside it, mostly the SRAM-pin registers under
  bank row A.
* Leaves need a drive resistance times load of at most 0.15 ns, which gives
  ``buf_4`` for eight flop pins. Nodes, repeaters and roots need 0.06 ns and
  get ``buf_8`` or ``buf_16``. A driver goes up a size while any of its
  loads sees more than 0.4 ns of slew.
* The trees' buffers and nets are held from every later repair, the clock
  tree builder and the ECO. A held tree cannot be mended later, so the stage
  fails when a net exceeds the fanout limit or half of the Liberty slew or
  capacitance limit at the slow corner on placement parasitics.

Reset release is timed by sign-off as recovery and removal in every mode.
The resets leave their synchronizers on a ``clk`` or ``ctrl_clk`` edge and
must reach the far flops before the next one, which the tree's 1.7 ns leaves
room for. Sign-off times no path through a flop's clear, so the assertion
of each reset into the SRAM pins is timed by an own check with the clear
arcs on. The scan enable is held constant in every sign-off mode, and the
same check times it in ``shift`` as an input with the test ports' 10 ns
budget at 40 ns.

Power grid
----------

* Metal1 rails in the standard-cell rows.
* Metal5 straps east to west, 2.2 um wide at a pitch of 68.04 um for each
  net, each centred on a rail of its own net. Over each macro a grid of its
  own crosses the Metal4 supply pins at a 25 um pitch. The pitch leaves
  tracks for the pixel bus.
* TopMetal1 straps north to south, 14 um wide at a pitch of 40 um.
* Every rail is joined to the TopMetal1 straps of its net by a four-column
  stack under each strap. A rail that lies under a Metal5 strap gets the
  same stack, through the strap; without it such a rail was fed at a single
  point and set the drop (run R2).

The chip feeds each rail (``VDD``, ``VSS``) at six taps on TopMetal1, three on
the north edge and three on the south, at one sixth, one half and five sixths
of the width. The block's supply pins are these taps alone, so the drop
analysis feeds the grid only there.

The limit is a static drop of 2% of the supply at 1.25 times full-load power.
Static drop scales with current, so this is 2% / 1.25 = 1.6% at full load,
or 19.2 mV per rail at the typical corner (1.20 V). The constant banks,
which each read every third cycle at full load, make the expected hot spot.
The plan's estimate was a drop under 5 mV from six taps; the sign-off drop
analysis at full-load power is in the run records.

Power targets
-------------

Standard-cell power is measured by the project's power script at the first
placement and at every routed run, with the activity of the testbench runs
``idle``, ``partial`` (one segment every 48 cycles) and ``workload``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - estimate before placement
   * - idle power / full-load power
     - at most 15%
     - 12 to 29%
   * - partial-load power / full-load power
     - at most 45%
     - 42 to 50%

The idle floor is set by the pixel stream. Its 129 wires across 2.9 mm are
estimated at 2.3 to 3.1 mW and its 258 flops at about 1.4 mW, which gives an
idle floor of 4.3 to 5.3 mW against a full load of 18 to 35 mW. The ratios
are judged before the outline is frozen. An overrun is removed at its
source, such as pixel wire capacitance or the ungated part of the tree,
never by adding load at full rate.

SRAM timing margins
-------------------

Every ``DOUT`` goes straight into a register beside the macro's pins, and
every address and enable comes from a register. The figures below are
interpolated from the kit's Liberty files at 0.107 ns clock and data slew and
5 fF on ``DOUT``. The capture register is taken as a scan flop
(``sg13g2_sdfrbpq_1``), since every flop is swapped for one after the
floorplan.

Read path at the slow corner (1.08 V, 125 C), 8.695 ns period, 0.261 ns
setup uncertainty, 0.342 ns flop setup and a 5% late derate on the macro:

.. list-table::
   :header-rows: 1

   * - macro
     - clock to ``DOUT`` (ns)
     - derate (ns)
     - left for wire and skew (ns)
   * - 2P 256x32
     - 5.31
     - 0.27
     - 2.52
   * - 1P 512x64
     - 6.47
     - 0.32
     - 1.30
   * - 2P 512x32
     - 6.61
     - 0.33
     - 1.16

A load-enable multiplexer in front of the read register (``sg13g2_mux2_1``,
about 0.28 ns at the slow corner) would take a quarter of the output-buffer
margin, so the register must take ``DOUT`` with no cell between.

Setup into the macros is easy. The worst pin is ``MEN`` at 0.45 ns, and with
0.41 ns from the launching flop there are about 7.6 ns left for logic and
wire. Hold is the harder side. The kit gives hold times on the address and
data pins of up to 0.99 ns at the slow corner and 0.35 ns at the fast corner,
against a flop clock-to-output of 0.22 ns and 0.12 ns. With 0.05 ns of hold
uncertainty every ``ADDR`` and ``DIN`` pin, functional and BIST, needs about
0.8 ns of added delay at the slow corner and 0.3 ns at the fast one. A
``sg13g2_dlygate4sd3_1`` gives 0.61 ns at the slow corner and 0.29 ns at the
fast one, so we expect about two delay cells on each of the roughly 1,600
such pins, some 3,000 cells in all. They come after synthesis, so the
outline must leave room for them beside the synthesized cells. The 7.6 ns
of setup margin on these paths carries them easily. Hold repair keeps a
margin of 0.1 ns.

Port budgets
------------

Each budget is the time taken outside the block, in func and bist. The time
left inside runs from the mean clock arrival at the registers to the
capturing register, after the setup uncertainty of 3% of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock (ns)
     - budget (ns)
     - left inside (ns)
   * - ``seg_valid``, ``seg_data`` in, ``seg_ready`` out
     - 8.695
     - 3.5
     - 4.93
   * - ``roi_valid``, ``roi_data`` out, ``roi_ready`` in
     - 8.695
     - 3.9
     - 4.53
   * - ``pix_in_valid``, ``pix_in_data`` in
     - 8.695
     - 4.7
     - 3.73
   * - ``pix_out_valid``, ``pix_out_data`` out
     - 8.695
     - 3.5
     - 4.93
   * - ``axi_*``
     - 17.39
     - 8.7
     - 8.17

The budgets of the reset and test ports are given in the Saffron-ROI
integration notes, sections Resets and Test modes. The pixel input has the
tightest figure. Its first register stage sits one third of the way across,
so each of the three wire spans of the corridor is about 980 um of Metal5
at relaxed spacing.

Spare cells
-----------

Spare gates and flops are placed so that a functional fix after tape-out
can be made in metal alone. They are added in a stage of their own
(``4_spares``), after global placement and after the scan chains are
stitched, and detailed placement legalizes them with the rest of the
cells. Every spare and its tie cells carry names that begin with
``spare_`` and the cluster number (``spare_c07_nand2_1``,
``spare_c07_tielo_0``).

We size the spares from the logic cells of the stitched placement, that
is the cells that synthesis made, less its buffers and tie cells. A spare
share of 1% to 2% of the logic is usual, and we take the middle of that
range. A cluster holds 20 gates, so the count follows as below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - logic cells at the stitched placement
     - 34,098
   * - spare share
     - 1.5%, 511 gates
   * - gates per cluster
     - 20
   * - clusters
     - 26 (511 / 20, rounded)
   * - spare gates
     - 520, 1.52% of the logic
   * - tie cells
     - 182
   * - spare area, ties included
     - 8,303 um\ :sup:`2`, 1.0% of the routed cell area of release 1.0
       (827,227 um\ :sup:`2`)

Each cluster has the same mix. Fixes need inverters and two-input gates
most often, so those come three to a cluster. The complex gates, the
multiplexers and the buffers serve wider fixes and longer wires.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - inputs held
     - in all
   * - ``sg13g2_dfrbpq_1``
     - 2
     - low
     - 52
   * - ``sg13g2_nand2_1``
     - 3
     - low
     - 78
   * - ``sg13g2_nor2_1``
     - 3
     - high
     - 78
   * - ``sg13g2_inv_1``
     - 3
     - low
     - 78
   * - ``sg13g2_a21o_1``
     - 1
     - high
     - 26
   * - ``sg13g2_a22oi_1``
     - 1
     - low
     - 26
   * - ``sg13g2_o21ai_1``
     - 2
     - low
     - 52
   * - ``sg13g2_mux2_1``
     - 2
     - low
     - 52
   * - ``sg13g2_xor2_1``
     - 1
     - low
     - 26
   * - ``sg13g2_buf_2``
     - 2
     - high
     - 52
   * - ``sg13g2_tielo``
     - 5
     -
     - 130
   * - ``sg13g2_tiehi``
     - 2
     -
     - 52

Every input of a spare is tied, and every output is left without a net.
All inputs of one cell take the same value, the one at which the typical
Liberty gives the cell the lower leakage. The saving is at most 0.12 nW a
cell and 24 nW over all spares, so this only settles the choice. A cluster
then has 33 inputs held low and 11 held high, and with the Liberty fanout
limit of 8 it needs five ``sg13g2_tielo`` and two ``sg13g2_tiehi``.

The spare flops are the plain ``sg13g2_dfrbpq_1``, which the flow's
synthesis may also use. Their data, clock and reset inputs are all tied
low, so they stay in reset. They are not clocked, which costs no clock
power and adds no load to the clock trees. A fix that uses one connects
its clock pin to a nearby leaf of the clock branch that it needs.

Placement
~~~~~~~~~

Eight clusters sit with the units where fixes are most likely. A unit is
found by the names of its registers, and its registers are cut in two
halves along their longer extent. Each half gets a cluster at the register
nearest its centre.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clusters
   * - control registers
     - ``u_ctrl_regs``
     - 2
   * - BIST controller
     - ``u_mbist``
     - 2
   * - sequencer
     - ``u_fit_seq``
     - 2
   * - ROI path
     - ``u_roi_sizer``, ``u_roi_format``, ``u_out_buffer.u_roi_tx``
     - 2

The other 18 clusters follow the logic density. They are k-means centres
over the logic cells, with the eight unit clusters held fixed, so they
settle where the mean distance from a logic cell to its nearest cluster is
least. Each centre starts where the logic is far from every cluster so
far, which gives the input band its own clusters although its logic is
sparse. A cluster point is then moved onto the nearest logic cell outside
the pixel stage fences, so that it lies in a row. On the first layout with
spares a logic cell was 90 um from its nearest cluster on average and
256 um at most, and detailed placement moved no spare more than 22 um
from its cluster point.

Seeded from the densest bins instead, the same rounds spread the clusters
slightly worse (282 um at most), and that layout left one track of
global-route overflow at the west edge of the first pixel stage fence,
far from any spare. The routing margin at the fence edges is therefore
thin, and a change of placement elsewhere can bring the overflow back.

Repairs and scan
~~~~~~~~~~~~~~~~

The combinational spares, their tie cells and the tie nets are marked
dont-touch, so that no later repair removes, resizes or buffers them. The
spare flops stay free, because the clock tree builder stops on a
dont-touch flop. The ECO stage and the final DEF are checked against the
list of the spares stage, and either fails when a spare is missing or has
another master.

The chains are stitched before the spares exist, so no spare flop is in a
chain, and the placement check does not count them as flops without a scan
input. The price is test coverage. The spares are not tested by scan until
a fix uses them, and a flop that a metal fix brings into use is not in any
chain, so its state can be neither loaded nor observed by the tester.

Metal-only change of release 1.2
--------------------------------

Release 1.2 adds ``STATUS.MBIST_MAP`` (Saffron-ROI specification, section
Memory BIST) on release 1.1's base layers. The cells, their places and the
fill stay as released, and only metal and via layers change. Spares take
the new logic through their pins, and only nets whose pins change are
routed again. The patch is a table of spare pins and the nets that they
take (``flow/eco_1_2.tsv``), applied to release 1.1's routed database by
the stage ``9_eco`` of release 1.2 (``flow/metal_eco.tcl``).

Logic to add
~~~~~~~~~~~~

Synthesis of the changed RTL, compared with release 1.1's netlist, gives
twelve new registers and a new next value for bits 27:16 of the read-data
register ``u_ctrl_regs.axi_rdata``. Every other register keeps its next
value.

* Map bit ``k`` holds once set and is set by the registered compare result
  of macro ``k`` while its check flag is high, exactly the terms by which
  ``mbist_fail`` is set:
  ``map[k] <= map[k] | (check & miss[k])``. The check flag is
  ``u_mbist.check_ib_late`` for bits 0 to 3 and ``u_mbist.check_all_late``
  for bits 4 to 11. The compare results are ``u_mbist.ib_word_miss[3:0]``
  (the input buffer's read-data words), ``cs_word_miss[5:0]`` (the banks,
  with the covariance bank at index 5, that is ``LANES``) and
  ``ob_word_miss[1:0]`` (the output buffer's macros).
* Read-data bit ``16 + k`` takes ``map[k]`` when a STATUS read loads the
  register, and its release 1.1 next value otherwise. In release 1.1 that
  next value is 0 whenever a STATUS read loads, so the new next value is
  ``select ? map[k] : old`` as well as ``old | (select & map[k])``.
* The select is high in state DECODE of a read of address 0x000C. Two nets
  of release 1.1 give it: ``_03114_`` is low exactly when DECODE loads a
  register read (an aligned read below 0x18 with address bits 15:5 clear),
  and ``_03176_`` is high exactly when address bits 4:2 equal 3. Then
  ``select = NOR(_03114_, NOT _03176_)``.

The map needs no mask with ``core_in_reset``: that signal is the inverse
of the core reset that holds the map registers clear.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

A cluster holds two flops and one ``sg13g2_a21o_1``, so twelve map bits
need six clusters. The first bit of a cluster sets through the A21O
(``A1`` check, ``A2`` compare result, ``B1`` its own output). The second
uses the ``sg13g2_a22oi_1`` with ``B2`` on the cluster's tie-high net,
followed by an inverter. Each map output drives a ``sg13g2_buf_2`` of its
cluster, which carries it to the read logic near the control port, up to
1.8 mm away.

.. list-table::
   :header-rows: 1

   * - map bits
     - compare results
     - cluster (x, y um)
     - clock leaf, sinks before and after
     - reset net, sinks before and after
   * - 0, 1
     - ``ib_word_miss[0]``, ``[1]``
     - c13 (1,440, 1,257)
     - ``clknet_leaf_0__00777_``, 4 to 6
     - ``net18553``, 3 to 5
   * - 2, 3
     - ``ib_word_miss[2]``, ``[3]``
     - c23 (1,578, 369)
     - ``clknet_leaf_4__00777_``, 2 to 4
     - ``net18493``, 4 to 6
   * - 4, 5
     - ``cs_word_miss[0]``, ``[1]``
     - c17 (1,395, 840)
     - ``clknet_leaf_1__00777_``, 5 to 7
     - ``net6227``, 4 to 6
   * - 6, 7
     - ``cs_word_miss[2]``, ``[3]``
     - c03 (1,673, 763)
     - ``clknet_leaf_2__00777_``, 1 to 3
     - ``net6453``, 3 to 5
   * - 8, 9
     - ``cs_word_miss[4]``, ``[5]``
     - c02 (1,646, 544)
     - ``clknet_leaf_6__00777_``, 3 to 5
     - ``net6422``, 3 to 5
   * - 10, 11
     - ``ob_word_miss[0]``, ``[1]``
     - c11 (2,134, 434)
     - ``clknet_leaf_16__00777_``, 1 to 3
     - ``net18618``, 3 to 5

The clusters are the ones nearest a leaf of the BIST controller's gated
branch (the tree under ``u_mbist.u_clock_gate``) that has room under the
Liberty fanout limit of 8, and, among those, nearest the compare
registers. The input buffer's compare registers lie beside the one leaf of
the north edge, which has room for two more sinks near c13. Bits 2 and 3
first took c21 on that leaf as well, 260 um away, and the branch to it
raised the leaf's clock slew to 180 ps at the typical corner, over the
150 ps limit (run R21). They now sit in c23 on a leaf of the south part of
the branch, and their compare results travel about 1 mm to them, which the
``clk`` period allows. The resets are nets of the core reset tree (from
``u_core_reset.u_bypass``) within 140 um, with room for two more pins. The
sign-off timing checks recovery and removal on them.

``check_all_late`` drives two pins in release 1.1 and would drive ten. An
inverter pair in c02 carries a copy to c02 and c11, so the flag drives
seven and the copy four.

The read logic takes three clusters next to the read-data register (bits
27:16 sit at x 637 to 681 um, y 415 to 476 um). Each gives four bits: two
``sg13g2_mux2_1`` (``S`` select, ``A1`` map, ``A0`` old next value), the
A21O, and the A22OI with its inverter.

.. list-table::
   :header-rows: 1

   * - read-data bits
     - cluster (x, y um)
   * - 16 to 19
     - c06 (744, 316)
   * - 20 to 23
     - c01 (608, 242), with the select logic
   * - 24 to 27
     - c16 (460, 378)

The select is an inverter and a NOR2 in c01, near ``_03114_`` and
``_03176_`` (about 130 um away). It drives c01's four gates and a
``sg13g2_buf_2``, which drives the eight gates of c06 and c16.

In all the patch uses 12 flops, 9 A21O, 9 A22OI, 12 inverters (including
the pair), 6 multiplexers, 13 buffers and 1 NOR2, which is 62 of the 520
spare gates in 9 of the 26 clusters (c01, c02, c03, c06, c11, c13, c16,
c17, c23). No NAND2, O21AI or XOR2 is used. The hand-off spare list marks
each used spare with its function, and a second table gives the spares
left by cluster and cell.

Pins, names and ties
~~~~~~~~~~~~~~~~~~~~

* Every input of a used gate is connected to its new net. Inputs of unused
  spares stay tied, and the tie cells stay where they are. A tie net whose
  last load is taken keeps its tie cell with an open output.
* The spares keep their instance names. The output net of each map flop
  takes the RTL register's name, ``u_mbist.mbist_map[k]``, by which the
  equivalence checks match it.
* The dont-touch marks of the used spares are lifted for the change and set
  again after it.

Timing
~~~~~~

* The new short paths are the set loops (map output through its set gate
  to its own data pin, on one leaf) and the compare registers into the set
  gates (the same leaf for bits 0, 1, 4 and 5, sibling leaves of the
  gated branch for the rest). Each has a flop's clock-to-output and a gate
  ahead of the hold check.
* The map reaches the read-data register from ``clk`` into ``ctrl_clk``,
  as ``MBIST_FAIL`` does, timed against the 8.695 ns between related
  edges. The buffers keep the long wires, up to about 1.7 mm, within the
  slew limit.
* The old next values now pass a spare on their way to the read-data
  register, up to 430 um of extra wire, within ``ctrl_clk``.

Scan
~~~~

The map flops are ``sg13g2_dfrbpq_1`` and lie on no chain, so scan can
neither load nor observe them. In the test modes the BIST clock gate is
open, so after a scan test the map holds whatever the shift left, and the
core reset clears it. Their logic is tested by the fault runs of the
testbench, which set every bit alone, on the RTL and on both netlists.

Functional change of release 1.4
--------------------------------

Release 1.4 closes the reset-assertion misses of release 1.3 (design
review rows DR43, DR52 and DR53) on release 1.3's routed layout T39. Only
metal and via layers change. The RTL change is a patch applied to a copy
(``eco/rtl.patch``), the layout change a table of pins and the nets that
they take (``eco/release_1_4.tsv``), applied by the stage ``9_eco`` of
release 1.4 (``flow/metal_eco.tcl``) to T39's database once its GDS equals
release 1.3's released checksum.

What the late edges reach
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset-path check times each reset's assertion with the flops' clear
arcs on. On T39 it failed at the slow corner, in ``func`` and ``bist``:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - what the late edge reaches
   * - core reset, clear of ``u_in_buffer.wr_en_q``, to slice 3's ``A_MEN``
     - -0.130
     - The macro pin itself. ``A_MEN`` is ``wr_en & ~test_mode``, and no
       term of the reset masks it. The clear lands at the end of the tree
       (4.29 ns after the clock edge), and 5.35 ns of repair chains lead
       to the far slice.
   * - core reset, clears in ``fit_seq``, to the ``fit_seq`` and
       ``const_store`` gate enables
     - -0.553, -0.384, -0.143
     - Nothing. Every gate of the core has ``core_in_reset`` in its test
       enable, taken from the reset tree, so the latch input
       ``GATE | SCE`` is 1 from the assertion edge on, whatever ``GATE``
       does.
   * - control reset, clear of ``u_ctrl_regs.mreq_addr[14]``, to the
       ``const_store`` gate enable
     - -0.591
     - Nothing. The core's request decode enters the gate enable through
       a NAND2 (``_37867_``) whose other input is the control reset tree.
       With that held, the worst control-reset path into a gate enable is
       +0.087 ns.
   * - control reset, clears of ``mreq_addr`` and ``mreq_toggle``, to
       ``u_const_store.bank_wdata`` (DR52, reported)
     - -1.718
     - The load enable of three bank write-data bits, which the in-reset
       term of the decode does not mask in the netlist (-1.303 ns with the
       terms held). ``bank_we`` is not reached late, so no bank is
       written, but a register bit can go metastable and the bank pins'
       data can change late.
   * - core reset in ``bist``, clear of ``u_mbist.bus_data``, to the BIST
       data pins of slice 0 (reported)
     - -0.341
     - The macro pins. The BIST enables of that cycle are cleared in time,
       so no BIST write takes the late data, but the pins change inside
       the window.

The check now holds these in-reset terms, and judges every class: SRAM
pins, gate enables, the flops that the reset does not clear and the
outputs, in every mode. Every pin that a reset tree drives other than a
clear pin is held at its asserted value by case analysis, and a path is masked when the timer then finds no path from the
clear pin to the endpoint, or when the endpoint is a gate enable whose
test enable then reads 1. The timer's constant propagation is the proof.
The mask's own path, from the synchronizer through the held pins to the
endpoint or to the gate's test enable, must meet the same edge. Every
judged endpoint samples on that edge (flop inputs, SRAM pins, ports, and
the gate's latch, which is closed while the clock is high), so the mask
and any change that it lets through settle before it. The check still
prints each class without the masks, for reference. With the mask pin
``_37867_/A`` and the ``fit_seq`` gate's test enable left free
(``PATHS_DROP_MASK``), the check fails on T39 with the control and core
misses above.

Fix
~~~

Three registers clear on the clock edge instead of from the end of the
reset tree, and the request data registers lose their reset:

* ``u_in_buffer.wr_en_q``: ``D = to_memory & rst_n`` through the A21O of
  spare cluster c11 (``A2`` on the core reset leaf
  ``core_reset_leaf_808_net``, which has room under the fanout limit),
  with its clear pin tied high. Its clock runs while the core is in reset,
  since the gates stay open. ``A_MEN`` then changes only after a clock
  edge, on a path that sign-off times.
* ``u_mbist.bus_data``: ``D = next & rst_n`` through the A21O of cluster
  c03, beside it. Its clear pin is tied high first, which frees the pin of
  its reset leaf (``core_reset_leaf_308_net``) that ``A2`` then takes.
* ``u_ctrl_regs.mreq_toggle``: ``D = next & ctrl_rst_n`` through the A21O
  of cluster c00 (``A2`` on ``ctrl_reset_leaf_29_net``), with its clear
  pin tied high. It launches into the core, so it now changes only on a
  clock edge of its own domain.
* ``mreq_write``, ``mreq_addr`` and ``mreq_wdata`` (81 registers): no
  reset. The core reads them only after a toggle, so they need no reset
  value.

A spare's inputs are tied high, so each A21O takes its ``B1`` from a
tie-low net of its cluster and serves as an AND gate. The 84 clear pins
that lose their reset are tied high through spare buffers, whose inputs
the spares stage tied high: each drives at most eight pins, and a pin
takes the nearest buffer with room within 700 um. The tie cells of the
netlist almost all hold SRAM pins, and a first trial that used them left
weak tie nets of up to 1.15 mm shared between bank write masks and clear
pins. No spare flop is used, so the scan chains keep every functional
register.

Two other fixes were weighed. Taking the clear of ``wr_en_q`` from an
earlier point of the tree needs no new gate, but every net of the core
reset tree above the leaves already drives eight pins, the Liberty fanout
limit. Masking ``A_MEN`` with the reset in the macro wrapper needs a gate
at each of the four slices, far apart, against one gate at the register.

Clock offset between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.4 the ``clk`` registers were clocked 1.060 ns after the
``ctrl_clk`` registers at the slow corner and 0.432 ns at the fast corner
(mean to mean, T39), because the ``clk`` tree is about 2.1 ns deep and the
``ctrl_clk`` tree was about 1.0 ns (design review, row DR51). ``make
crossing_holds`` then counted 356 hold cells on ``ctrl_clk`` to ``clk``
paths, of which about 31 were needed at zero offset.

From release 1.5 the tree stage balances the two trees. Right after the
tree is built, a chain of ``sg13g2_buf_4``, the tree's own buffer, goes
between the ``ctrl_clk`` port and its tree root. No delay cell goes on a
clock. The stage measures the mean register arrival of each clock on
placement parasitics at slow and at fast, as the clock-tree check does
(rising edge-triggered registers without macros and clock gates, midway
between early and late, derates at 1). It measures 0, 1 and 2 buffers and
then the count that a straight line through the nearest two counts gives
the smallest larger offset of the two corners. Hold repair runs after the
chain, on the balanced trees.

The placement estimate reads the offset lower than the sign-off extraction
at slow and a little higher at fast, because the ``clk`` tree's delay lies
mostly in long wires and the chain's in cells. The stage allows for it
with a correction for each corner, +0.13 ns at slow and -0.02 ns at fast,
taken from two trees:

.. list-table::
   :header-rows: 1

   * - tree
     - estimate at the tree stage (ns), slow / fast
     - sign-off extraction (ns), slow / fast
   * - T39, no chain
     - +0.937 / +0.456
     - +1.060 / +0.432
   * - T41, 8 buffers, no correction
     - +0.039 / +0.079
     - +0.176 / +0.060
   * - T43, 9 buffers, corrected
     - -0.083 / +0.027
     - +0.017 / -0.013

One buffer moves the offset by about 0.12 ns at slow and 0.05 ns at fast,
so the count alone sets the balance to within about 0.06 ns at slow. On
T43 the register arrivals are:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean / max (ns)
     - ``ctrl_clk`` mean / max (ns)
     - ``clk`` after ``ctrl_clk`` (ns)
   * - slow
     - 2.084 / 2.213
     - 2.068 / 2.079
     - +0.017
   * - typical
     - 1.301 / 1.430
     - 1.293 / 1.302
     - +0.008
   * - fast
     - 0.855 / 0.969
     - 0.868 / 0.876
     - -0.013

From release 1.8 the routed ECO checks the trunk and the chain again on
its own extraction. Every buffer between a clock port and a unit's clock
gate whose routed edge is slower than the tree's 0.15 ns aim takes the
largest clock buffer, and the chain then loses or gains the buffers that
bring the two mean arrivals nearest together at slow and fast. On T53
the buffer below the ``clk`` root drove 0.18 pF of routed wire with a
0.30 ns edge, and the ``clk`` registers came 0.138 ns after the
``ctrl_clk`` ones at slow, the latest at 2.541 ns. The ECO made four
trunk buffers ``sg13g2_buf_16`` and took one chain buffer out (T55):
-0.069 ns at slow and -0.017 ns at fast, the latest ``clk`` register at
2.212 ns (release 1.8 record).

From release 1.9 the rule holds for every clock buffer, not the trunk
alone: one whose routed edge is over the aim takes the next size up (the
trunk's the largest), and the held SRAM roots and lead buffers and the
chain keep theirs. On T56 a ``buf_8`` of the ungated tree drove six leaves
with a 0.224 ns edge at slow, and the core reset's synchronizer behind one
of them came about 0.10 ns after the mean register; the ROI ports' reset
rows then read +0.131 ns against the reset-path check's 0.20 ns. On T57
the ECO sized 18 such buffers and no trunk buffer, and the chain kept its
nine buffers: -0.068 ns at slow and -0.019 ns at fast, the latest ``clk``
register at 2.070 ns, the thinnest ROI reset row +0.259 ns.

Hold cells
~~~~~~~~~~

The hold repair at global route padded paths for the estimates' view of
the trees. On T42 it added about 1,750 cells, and on the sign-off
extraction at the fast corner 1,390 of them sat on paths that met the
0.05 ns margin without them, 172 of the 181 on ``ctrl_clk`` to ``clk``
paths among them. From T43 hold is repaired after the tree on placement
parasitics and after routing by the ECO on the sign-off extraction, and
global route runs no hold repair step. Its setup repair still runs hold
passes of its own, to a zero margin, and added 145 of T43's hold cells
(cell-class record, section Release 1.5). ``make crossing_holds`` classes
every hold cell by the worst hold path through it, at the fast corner:

.. list-table::
   :header-rows: 1

   * - paths served
     - T39 (release 1.3 and 1.4) cells / um2
     - T42 cells / um2
     - T43 cells / um2
   * - ``ctrl_clk`` to ``clk``
     - 356 / 5,211
     - 178 / 1,787
     - 57 / 619
   * - within ``clk``
     - 1,804 / 20,329
     - 2,236 / 23,551
     - 707 / 10,397
   * - input port to register
     - 500 / 5,020
     - 273 / 2,263
     - 86 / 858
   * - register to output port
     - counted with input ports
     - 207 / 1,584
     - 4 / 29
   * - reset and scan-enable trees
     - 5 / 78
     - 2 / 15
     - 0 / 0
   * - all
     - 2,665 / 30,638
     - 2,896 / 29,199
     - 854 / 11,903

Of the 57 cells on ``ctrl_clk`` to ``clk`` paths, 56 sit on paths that
would meet the margin without them on the sign-off extraction. They come
from the repair after the tree, on placement parasitics, which read the
fast-corner offset at +0.027 ns against the extraction's -0.013 ns. The
worst of these paths has -0.025 ns without its cells and +0.106 ns with
them.

The area target allows 1,200 hold cells. Release 1.8's layout (T55)
held 1,276, against 889 on release 1.7's T52, and its deeper tree
(section Clock gates and routed detours) accounts for the growth. By the
worst path through each cell at the fast corner (``make crossing_holds``):

.. list-table::
   :header-rows: 1

   * - paths served
     - T52 (release 1.7)
     - T55 (release 1.8)
     - T57 (release 1.9)
   * - ``ctrl_clk`` to ``clk``
     - 27
     - 59
     - 16
   * - within ``clk``, into SRAM inputs
     - 735
     - 778
     - 806
   * - within ``clk``, into scan inputs (``SCD``)
     - 32
     - 177
     - 59
   * - within ``clk``, other register inputs
     - 0
     - 16
     - 7
   * - ``clk`` to ``ctrl_clk``
     - 22
     - 26
     - 26
   * - input port to register
     - 66
     - 220
     - 189
   * - register to output port
     - 7
     - 0
     - 0
   * - all
     - 889
     - 1,276
     - 1,103

On T55 the shift paths between units took 145 more cells than on T52 and
the input ports 154 more: the tree stage repairs hold on placement
parasitics, where the deeper branches below the far gates spread the
units' arrivals further, and the port budgets follow the later tree. About
half of T55's cells (619) sat on paths that met the 0.05 ns margin
without them on its routed extraction. With the gates at their registers
the tree of T56 and T57 is 0.25 ns shallower at the tree stage, and the
scan-path and ``ctrl_clk`` cells fall back. The input-port cells stay
above T52's count; they were not traced further.

What the balance moves
~~~~~~~~~~~~~~~~~~~~~~

The paths between the domains lost the nanosecond that the offset gave
``ctrl_clk`` to ``clk`` setup, and hold between the domains no longer
leans one way. On T43 at slow, ``ctrl_clk`` to ``clk`` setup between
flops is +2.277 ns and ``clk`` to ``ctrl_clk`` setup +2.334 ns. The worst
crossing into ``clk`` is a clock-gating check, the enable of
``u_const_store.u_store_gate`` at +1.704 ns, because the root gates' clock
pins sit about 1.5 ns ahead of the ``ctrl_clk`` flops (design review, row
DR63). At fast, hold is +0.106 ns
into ``clk`` and +0.067 ns into ``ctrl_clk``, with no hold cell on the
second kind of path.

The control port's budgets follow the mean ``ctrl_clk`` register arrival,
which rose from about 0.97 ns to 2.07 ns at slow. The sign-off run's port
checks and the views check are made on T43 (see the release 1.5 record),
and the integration notes give what the parent sees.

The reset-assertion paths that launch from ``ctrl_clk`` lost the same
nanosecond, and most of them lost their hold cells too. The row of design
review DR57, the control reset into the ``fit_seq`` gate's enable, reads
+1.275 ns at slow on T43 against +0.100 ns on T40. On T40 its path carried
four hold cells (2.03 ns) that the offset had called for, three between
the synchronizer and the reset tree and one behind ``ctrl_const_valid``.
On T43 it carries none, and launches 1.19 ns later.
The core reset's clear of ``mbist_done`` reached its port through two
minimum inverters at -0.103 ns on T41, because the routed ECO held reset
paths into ports false. The ECO now repairs them, and the reset-path check
judges every row against +0.20 ns at slow.

The 135 MHz grade
-----------------

Release 1.6 adds a speed grade: the same block in the same die slot, with
``clk`` at 7.407 ns and ``ctrl_clk`` at 14.814 ns in ``func`` and ``bist``,
3% of each period as setup uncertainty (0.223 and 0.445 ns), and every port
budget kept at its figure in ns. One layout serves both grades: it is built
to the 135 MHz constraints and signs off at 115 MHz as well. The grade's
periods stand in one place of the constraints, which every mode reads with
the grade's name.

SRAM margins at 7.407 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The read path of section SRAM timing margins, at 7.407 ns and 0.223 ns of
setup uncertainty, with the same 0.342 ns flop setup and 5% late derate:

.. list-table::
   :header-rows: 1

   * - macro
     - clock to ``DOUT`` with derate (ns)
     - left for wire and skew at 8.695 ns (ns)
     - left at 7.407 ns (ns)
   * - 2P 256x32 (input buffer)
     - 5.58
     - 2.52
     - 1.26
   * - 1P 512x64 (constant banks)
     - 6.79
     - 1.30
     - 0.05
   * - 2P 512x32 (output buffer)
     - 6.94
     - 1.16
     - -0.10

The register beside ``DOUT`` still takes the data with no cell between, so
logic can't give the banks and the output buffer their time back. Their
read registers fail on T43 timed at 7.407 ns (219 bank and 64
output-buffer endpoints, worst -0.406 ns).

SRAM clock lead
~~~~~~~~~~~~~~~

The macros' clock pins are clocked before the registers, so that the read
register gets the lead on top of the table's figure. The planned lead, at
the mean ``clk`` register arrival on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - macro row
     - lead at slow (ns)
     - lead at fast (ns)
     - read path left at slow before wire and skew (ns)
   * - input buffer (north row)
     - 0.30
     - 0.13
     - 1.56
   * - constant banks (lane rows)
     - 0.50
     - 0.17
     - 0.55
   * - output buffer (south edge)
     - 0.35
     - 0.12
     - 0.25

Each macro clock pin must lie within 0.15 ns of its row's lead, at slow
and at fast; the clock-tree check measures it on the sign-off extraction.
The 0.50 ns band that earlier releases gave the macros holds now at the
typical corner only, where no lead is planned; registers keep their
0.30 ns skew limit. Sign-off's setup check judges each read register on
its own clock arrival, which the band does not cover.

How the tree stage builds it:

* Before the tree is built, the macros' clock pins leave their unit's gated
  clock net, so the tree builder balances the registers alone. Each macro
  is clocked by one gate: ``u_in_buffer``'s, ``u_const_store``'s and
  ``u_out_buffer``'s.
* After the tree, each of those gates gets a macro root beside it: a
  ``buf_4``, which loads the weak gate little, and a ``buf_16`` behind it
  that drives the wires. Every macro gets a lead buffer of its own on the
  root's net, which drives all its clock pins.
* The gate's output reaches the registers through the whole gated tree
  below it, four or five levels and about 0.8 ns at slow, so the macros
  lead. Every lead buffer sits beside the root and drives its own wire to
  its macro, and its size, from ``buf_2`` to ``buf_16``, is the one that
  comes nearest its row's aim at slow on placement parasitics.
* Placement parasitics read the routed registers' tree early. On T48 the
  routed leads came out longer than the tree stage's by 0.21 ns (banks),
  0.22 ns (input buffer) and 0.06 ns (output buffer) at slow, and by 0.10,
  0.11 and 0.02 ns at fast, the output buffer least because its macros lie
  beside their gate. The tree stage therefore aims each row at its planned
  lead less a correction of 0.20, 0.20 and 0.05 ns, that is at 0.30, 0.10
  and 0.30 ns, and the fast leads are what those cells give.
* The output buffer's two macros lie close to their gate, so its lead is
  bounded by the root and the largest lead buffer.
* The lead buffers and roots are kept from later resizing and removal.
  The lead buffers are at least ``buf_2``, since a ``buf_1`` on four clock
  pins leaves a slow edge.
* The routed ECO's tree repair counts the macro pins as sinks too, but it
  can't move the held lead buffers. On T46 the leads after the ECO were
  0.18 to 0.48 ns at slow and 0.03 to 0.18 ns at fast on the flow's
  extraction, inside every row's tolerance. With the lead buffers taken
  out of timing during the repair, its only round read worse and was
  undone, and the register skew stayed at 0.397 ns, against 0.315 ns with
  them in.

The first builds showed what to avoid. Tapping the lead buffers on the
units' own tree nets, and a single ``buf_16`` as the root, loaded the
gates: each gate's output slew rose from 0.14 to 0.24 ns, the three units
with macros came about 0.1 ns after the rest at the tree stage, and the
routed register skew read 0.483 ns at slow against T43's 0.280 ns (trial
T45). A single ``buf_4`` root left it too weak for the wires: the banks'
lead fell to 0.05 ns. Lead buffers spread out towards their macros made
the root's net run to all six banks, and on T47's tree stage four banks
led by -0.12 to 0.18 ns; beside the root they led by 0.27 to 0.33 ns on the
same placement.

What the lead moves:

* Setup into the macros. The worst pin, ``MEN`` (0.45 ns setup) after a
  flop's 0.41 ns, had 6.32 ns for logic and wire at 7.407 ns; the lead
  takes at most 0.65 ns of it (the banks' lead and tolerance), leaving
  5.7 ns.
* Hold at the macros' ``ADDR`` and ``DIN`` pins. The kit's hold times (up
  to 0.99 ns at slow and 0.35 ns at fast) are taken from a clock edge that
  comes earlier by the lead, so each pin needs that much less delay: about
  0.3 ns instead of 0.8 ns at slow and 0.13 ns instead of 0.3 ns at fast on
  the banks. Fewer hold cells follow on those pins.
* Hold from ``DOUT`` into the read register gets worse by the fast lead,
  at most 0.32 ns with the tolerance. The kit's shortest clock to ``DOUT``
  at fast is far above that plus the flop's hold time; sign-off's hold
  check at fast judges it.
* BIST runs on the same clock pins, so its writes, reads and compares see
  the same lead as the functional paths. In ``shift`` and ``capture`` the
  macros are deselected, and their paths are timed at 40 ns.

Logic paths at 7.407 ns
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis, placement and the tree stage's repair now run at 7.407 ns.
T43's failing logic classes (the fit lanes' ``term`` and partial products,
``extrap``, ``roi_sizer``, ``fit_post``, the output queue, the BIST word
compares) come from a layout sized for 8.695 ns: on the first layout
synthesized and repaired at 7.407 ns (trial T44), the tree stage's repair
closed setup except the SRAM read registers, which need the lead.

An RTL cut is made only where a routed path that the repair can't close
shows its cause in the RTL, one reason in each commit. The first routed
layout (T46) showed one such cause, the reset assertion into the SRAM pins
(section Reset assertion below). Two other paths failed on T46 only
because the routed ECO's setup repair stopped at that reset path before it
reached them, and both are wire and weak drivers, which the repair
handles:

* The memory-access read data: ``u_const_store.mem_bank_q`` selects one of
  the six banks' read registers, spread over the die, into
  ``u_fit_seq.mack_rdata`` (-0.216 ns on T45, through three cells driving
  0.3 to 0.4 pF at 1.2 to 1.5 ns of slew). A register on ``mem_rdata``
  would need ``fit_seq`` to finish a bank read one step later as well, or
  every control-port bank read returns the word before it (design review,
  row DR67). It is not made.
* The enables of the root clock gates (section Root clock gates). A
  registered enable breaks the first transfer after idle for
  ``u_store_gate`` and ``seg_rx``'s gate (row DR68), so none is made.

The accumulate loop stays in one cycle, and no cut is made on the segment
path: latency stays 39 cycles and throughput 59.9 lane-cycles a segment
against the 56 and 72 allowed.

Pixel input
~~~~~~~~~~~

The 4.7 ns input budget is 63% of 7.407 ns. What is left inside, from the
mean register arrival, falls from 3.73 ns to 2.48 ns. The first stage
register sits a third of the way across, behind about 980 um of Metal5 at
relaxed spacing; on T43 timed at 7.407 ns the path met with +0.334 ns.
The stage fences and the corridor stay as they are.

Root clock gates
~~~~~~~~~~~~~~~~

Each unit's gate sits at the top of its gated tree, so its clock pin
arrives 0.8 to 1.2 ns before the registers that launch its enable. The
enable has the period less that difference, the gate's setup (about
0.5 ns at slow) and the uncertainty: about 5.6 ns at 7.407 ns. T43's worst
gate enable, ``u_const_store.u_store_gate``'s from ``ctrl_clk``, had
+1.704 ns at 8.695 ns and so about +0.42 ns at 7.407 ns before repair. On
T44 the tree stage's repair started from -0.885 ns on ``u_fit_seq``'s gate
and closed it. Sign-off's clock-gating checks judge them in every mode.

Reset assertion
~~~~~~~~~~~~~~~

A reset that asserts on a clock edge must reach the flops' clears and let
their outputs settle at the SRAM pins and the gates' enables within a
period. At 7.407 ns every row captured on ``clk`` loses 1.250 ns (the
period less the smaller uncertainty), a row captured on ``ctrl_clk``
2.499 ns, and a row into a macro also its lead. T43's thinnest judged
row, the core reset into the input buffer's ``A_BIST_MEN`` in ``bist``,
had +0.575 ns at 8.695 ns and so comes to about -0.93 ns with the input
buffer's lead and tolerance. On T46 the reset-path check read:

.. list-table::
   :header-rows: 1

   * - row (slow corner)
     - 135 MHz (ns)
     - 115 MHz (ns)
   * - core reset to SRAM pins, ``func`` (input buffer ``B_MEN``)
     - -1.183
     - +0.067
   * - core reset to SRAM pins, ``bist`` (BIST address)
     - -1.360
     - -0.110
   * - core reset to outputs (``mbist_done``)
     - -0.742
     - above 0.20
   * - control reset to clock gate enables (``u_fit_seq``'s gate)
     - -0.608
     - above 0.20

The SRAM rows run through the whole reset tree, which no repair can
shorten. The flops that drive those pins (the banks' write enable and
data, the input buffer's read enable and the BIST enables and address)
are now cleared on the clock edge, as the input buffer's write enable and
the BIST write data already were, so their pins change as after any other
edge. The units' clocks run in reset, because ``bist_mode`` is high then.
The other two rows are long wires behind weak drivers, which the routed
ECO repairs to 0.25 ns once it is no longer stopped. The reset-path check
judges every row at both grades against +0.20 ns at slow.

The reset ports keep the budgets that the integration notes give, 4.35 ns
for ``rst_n`` and 8.7 ns for ``ctrl_rst_n`` in ``func`` and ``bist``, at
both grades (half of the 115 MHz periods); ``shift`` and ``capture`` keep
half the test clock.

Power and IR drop at 135 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. T43's routed full load, 36.6 mW of
standard cells and 16.9 mW of macros, comes to about 42.9 and 19.9 mW at
135 MHz; idle and partial load scale the same way, so their shares stay
near 14.2% and 41.0%. Leakage does not scale, which lowers the shares a
little. Sign-off's IR drop, 0.29% at its 60.6 mW, scales to about 0.34%
against the 1.6% limit.

The router's own analysis read 0.91% at sign-off's power on T43, which
scales to 1.07% at 135 MHz and 1.34% at 1.25 times full load, above the
1.2% that the integration notes give the block (design review, row DR59).
Its inputs explain the difference. It read the layer resistances that the
flow stores in the database, the platform's metal estimates, which put
Metal1 at 1.367 ohm a square against the LEF's 0.135 and Metal2 to Metal5
at 1.2 to 4.9 times the LEF's; that is a factor of 1.62. Sign-off's solver
joins every supply pin of each SRAM into one node, so each macro acts as an
ideal bar some 780 um wide, which is another factor of 1.81. With the
LEF's resistances, the router reads 0.54% on T43 at sign-off's power.
The block's share rests on that reading, the higher of the two once both
use the LEF, because no view of the SRAMs describes the internal grid that
the bar assumes. On T52 it reads 0.75% at the 135 MHz full load and 0.94%
at 1.25 times it, inside the block's 1.2%, so the grid does not change.
