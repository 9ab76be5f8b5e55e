Saffron-ROI integration notes
=============================

``saffron_roi`` is the region-of-interest generator for one phi sector, a
flat hard block of 2,927.04 x 1,474.20 um in IHP SG13G2. The chip feeds it
two synchronous clocks, two active-low resets, a segment link, an ROI link,
a pixel hit stream that passes straight through, an AXI4-Lite control port
and the test ports. The ports and registers are specified in the
Saffron-ROI interface document. These notes cover what the chip must
provide around the block, how it uses the hand-off views, and how the block
is tested.

Views
-----

``make handoff`` collects the views of the final layout in the hand-off
folder and writes the SHA-256 of every file into its manifest
(``MANIFEST.sha256``). The folder also holds the scan chain definition,
the spare cell list and the three routed power reports with their activity
dumps. From release 1.6 one layout serves two speed grades, 115 MHz and
135 MHz. The layout views are the same for both; the delivered constraints
and the power runs come once for each grade, in ``sdc/115/`` and
``sdc/135/``, and ``power/115/`` and ``power/135/``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - view
     - use at chip level
     - library corner
     - RC corner
   * - GDS (``saffron_roi.gds``)
     - merged into the chip layout, with the kit's cells and SRAM macros
       already merged in
     - none
     - none
   * - abstract LEF (``saffron_roi.lef``)
     - chip floorplan and routing. Pins, the twelve supply taps,
       obstructions on Metal1 to TopMetal1 over the whole outline, and
       antenna data on every signal pin but the six unread AXI protection
       inputs
     - none
     - none
   * - Liberty, slow (``saffron_roi_slow.lib``)
     - chip setup timing
     - slow, 1.08 V, 125 C (cells and SRAMs). The views and the sign-off
       figures use the platform's cell Liberty of revision 0.1.3, and the
       kit's revision 0.1.4 made the slow view up to 105 ps slower on input
       setup
     - maximum
   * - Liberty, fast (``saffron_roi_fast.lib``)
     - chip hold timing
     - fast, 1.32 V, -40 C (cells), -55 C (SRAMs)
     - minimum
   * - Liberty of the test modes, slow and fast
       (``saffron_roi_shift_slow.lib``, ``saffron_roi_capture_slow.lib``,
       ``saffron_roi_bist_135_slow.lib``, ``saffron_roi_bist_115_slow.lib``
       and their ``_fast`` twins)
     - chip timing of scan shift, scan capture and memory BIST, setup from
       the slow view and hold from the fast one (see below)
     - as the func views
     - as the func views
   * - netlist (``saffron_roi.v``)
     - flat timing with a SPEF, gate-level simulation, scan patterns.
       It holds the stitched scan chains and has no supply ports
     - any
     - none
   * - SPEF, maximum RC (``saffron_roi_rcmax.spef``)
     - parasitics of the netlist for flat timing at the slow corner
     - slow
     - maximum
   * - SPEF, minimum RC (``saffron_roi_rcmin.spef``)
     - parasitics of the netlist for flat timing at the fast corner
     - fast
     - minimum
   * - SDC (``sdc/GRADE/func.sdc``, ``shift.sdc``, ``bist.sdc`` and
       ``capture.sdc``, each with ``sdc/GRADE/common.sdc``; before release
       1.6 without the grade folder)
     - the block's constraints of each mode at the grade's clocks, for flat
       timing of the block inside the chip
     - any
     - any

The platform's extraction rules hold a single, nominal process corner.
Like sign-off, the flow forms maximum RC by scaling every capacitance by
1.12 and minimum RC by 0.88, and the two SPEFs carry that scale in their
capacitance unit. Each Liberty view is made from the SPEF of its corner.

Every Liberty view is a timing model of one mode, written on T57's
sign-off extraction from that mode's constraints less their driving cells,
one session a corner. Each mode holds ``test_mode``, ``scan_en`` and
``mbist_en`` by case analysis, so a view is only valid with the chip's
copies of these ports at the same values (Test hand-off below). From
release 1.4 every gate input is timed alone when a view is written, as
sign-off times it. The delivered SDC files state the port budgets as plain
delay commands referenced to a register clock pin, so they need nothing
beyond the netlist.

.. list-table::
   :header-rows: 1

   * - chip-level analysis
     - views
     - what differs from ``func`` in the block
   * - functional timing at either grade
     - ``saffron_roi_slow.lib``, ``saffron_roi_fast.lib``
     - nothing
   * - scan shift (``test_mode`` and ``scan_en`` high, both clocks 25 MHz)
     - ``saffron_roi_shift_*.lib``
     - clock gates open, reset synchronizers bypassed, so both resets
       act directly as section Resets says, with setup and hold arcs on
       both clocks; chain 0 starting on a ``ctrl_clk`` flop
   * - scan capture (``test_mode`` high, ``scan_en`` low, 25 MHz)
     - ``saffron_roi_capture_*.lib``
     - as shift, with the chains capturing
   * - memory BIST at a grade (``mbist_en`` high)
     - ``saffron_roi_bist_135_*.lib`` or ``saffron_roi_bist_115_*.lib``
     - the macros' BIST pins selected, gates and synchronizers in use

Shift and capture run at 40 ns whatever the grade, so their views serve
both grades. BIST runs at the grade's clocks and has a view for each grade.
The two differ only in their minimum-period arcs (38 ps on ``clk`` and
77 ps on ``ctrl_clk``, from the period-scaled setup uncertainty); every
other arc is the same to 0.5 ps (section Pin-level arcs of the views).
``make views_check`` compares every mode's views in a wrapper with flat
timing of T57 in that mode at both grades and holds every port to 10 ps.
On T57 the worst port of every mode is ``seg_data[34]`` setup, 8.7 ps
under flat at slow and 6.3 ps at fast, at both grades. The func and test
views then agree on that port, because its path is the same in every mode.

Pins
----

Every signal pin lies on the die edge on Metal2 or Metal4 (north and south)
or on Metal3 or Metal5 (east and west). The Saffron-ROI pin map gives the
layer, edge and position of each of the 623 signal pins and of the supply
taps. It is generated from the final DEF by ``make pin_map``, which fails
when a port has no pin shape or when the netlist and the DEF disagree on
the ports. We saw it fail on two scratch copies of the final DEF, one with
the shape of ``clk`` removed and one without ``scan_out[7]``.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - segment link
   * - east
     - ROI link above the output buffer, pixel stream out at the input band
   * - west
     - pixel stream in, at the same height as its output
   * - south, centre
     - ``clk`` and ``rst_n``
   * - south, west 600 um
     - control port, ``ctrl_clk``, ``ctrl_rst_n`` and the test ports

Every input is timed as driven by ``sg13g2_buf_4``, and every output with
30 fF of load. A weaker driver or a heavier load needs a buffer on the chip
side. The port budgets are derived in the Saffron-ROI floorplan notes,
section Port budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - func and bist
     - shift
     - pin
   * - ``clk``
     - 115 MHz (8.695 ns) or 135 MHz (7.407 ns)
     - 25 MHz (40 ns)
     - south, x = 1,473.12 um, Metal2
   * - ``ctrl_clk``
     - 57.5 MHz (17.39 ns) or 67.5 MHz (14.814 ns)
     - 25 MHz (40 ns)
     - south, x = 592.32 um, Metal2

The chip runs the block at one grade's pair of clocks. The grade changes
nothing at the block's pins: the port budgets in ns, the 0.10 ns pin skew
and the insertion below are the same at both.

``ctrl_clk`` is made by the chip's clock generator from the core clock and
rises together with every second rising edge of ``clk``. In shift both
ports carry the same clock. The block times the two as one synchronous
system, and signals cross between them with no synchronizer.

Pin skew check
~~~~~~~~~~~~~~

The chip must deliver both clocks to the block pins within 0.10 ns of each
other, either sign, at the slow and at the fast corner, in every mode. The
block's SDCs add these 0.10 ns to the uncertainty between the two clocks
for setup and for hold. The crossings lie inside the block, so chip timing
with the Liberty views reports nothing when the skew is larger, and the
crossings lose their setup or hold margin unseen.

We ask the chip team to check it in the chip's own timing, with propagated
clocks and the chip's derates, at the slow and at the fast corner:

* Take the arrival of the rising edge at the block's ``clk`` pin and at its
  ``ctrl_clk`` pin. For ``ctrl_clk`` this is the edge that coincides with a
  ``clk`` rising edge.
* Check that the late arrival at either pin exceeds the early arrival at
  the other by at most 0.10 ns. Comparing late with early keeps the chip's
  on-chip variation inside the figure.
* Repeat with the 25 MHz shift clock on both pins.

The two pins are 880.80 um apart on the south edge, and ``ctrl_clk`` is
made from the core clock, so its branch starts later by the generator's own
delay. The chip's tree must balance both.

Insertion inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the block clocks its ``clk`` and ``ctrl_clk`` registers
together. A chain of seven to nine clock buffers (nine on T57) at the
``ctrl_clk`` pin brings that tree to the depth of the ``clk`` tree, so a parent sees about 1.1 ns more
``ctrl_clk`` insertion than with release 1.4. The crossings inside the block
are timed for edges that arrive at the two pins together, which the pin
skew check above asks of the chip. Insertion does not depend on the grade.
On T57, the layout of release 1.9, the mean register arrivals are (T55's of
release 1.8 in brackets):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean / latest (ns)
     - ``ctrl_clk`` mean / latest (ns)
   * - slow
     - 1.939 / 2.070 (2.049 / 2.212)
     - 2.007 / 2.020 (2.118 / 2.159)
   * - typical
     - 1.228 / 1.336 (1.309 / 1.442)
     - 1.256 / 1.267 (1.330 / 1.336)
   * - fast
     - 0.826 / 0.926 (0.881 / 0.998)
     - 0.845 / 0.855 (0.898 / 0.903)

From release 1.6 the SRAM clock pins lead the ``clk`` registers by 0.2 to
0.5 ns at slow (floorplan notes, section SRAM clock lead); this is inside
the block and changes nothing at its pins.

The Liberty views carry these latencies in the control port's arcs, and
the delivered SDCs place the port budgets at the mean register arrival of
each clock. The budgets of the control port are still those of the
Saffron-ROI interface document, 8.7 ns in and out, but they now count from
a point about 1.1 ns (slow) and 0.45 ns (fast) later than in release 1.4.
At the pins the views' arcs ask, in ns from the ``ctrl_clk`` or ``clk``
pin edge, over the views' input slews and output loads, what the tables
of section Pin-level arcs of the views give for every mode.

A master that drives the control port from flops clocked at the pin's edge
needs the hold delay that the control-port inputs' hold arcs give, as the
``clk`` ports always have. The chip should time the port from the views,
and balance the block's two clock pins by the views' clock-tree arcs
(design review, row DR61).

Pin-level arcs of the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below are written by ``make arcs_table`` from T57's views and
checked against them by ``make views_check``. Each range runs over every
entry of the arc's tables, so it spans the views' full input slews and
output loads.

.. include:: view_arcs.rst

Resets
------

``rst_n`` resets the core domain (``clk``) and ``ctrl_rst_n`` the control
domain (``ctrl_clk``). Both are active low. Inside the block each is
synchronized in two stages on assertion and on release, so a reset acts
only through clock edges.

* The clock of a domain must run while its reset is asserted. Without clock
  edges a reset has no effect, and at power-up the flops stay unknown.
* Each reset must stay asserted for at least four cycles of its own clock,
  which is 34.8 ns for ``rst_n`` and 69.6 ns for ``ctrl_rst_n`` at
  115 MHz, and 29.6 ns and 59.3 ns at 135 MHz.
* Each reset input is timed against its own clock with an input budget of
  4.35 ns for ``rst_n`` and 8.70 ns for ``ctrl_rst_n``, half of the
  115 MHz periods, at both grades, and a minimum delay of 0 ns. A reset from a source that is not synchronous to
  the clock is also allowed, because the first synchronizer stage resolves
  it.
* The two resets may be asserted alone or together, and released in any
  order.
* In ``test_mode`` the synchronizers are bypassed and both resets reach the
  flops' clear pins directly, with a budget of 20 ns against the 40 ns
  shift clock. The flops that drive SRAM pins, the request toggle and the
  BIST flags have their clear pins tied high and clear only at the next
  edge of their clock, and the control port's request registers have no
  reset.

A core reset alone loses the segments and ROIs held in the block and the
geometry table, and keeps the constant banks. The control domain clears
``CTRL.RUN`` and ``STATUS.CONST_VALID`` while it sees the core in reset.
Register accesses are served throughout, and memory accesses are answered
SLVERR. ``seg_ready`` and ``roi_valid`` are low from the second ``clk`` edge
after ``rst_n`` falls until at least the fifth edge after it rises.

A control reset alone returns the registers to their reset values, so the
sequencer finishes the segment it is issuing, pops no new one and drains.
While the control domain is in reset every AXI ready output is low. The
constant banks and the geometry table keep their contents. Neither reset
interrupts the pixel stream.

The control port follows its reset by the synchronizer's two edges. After
``ctrl_rst_n`` falls, a response already under way (``axi_bvalid`` or
``axi_rvalid``) can still stand at the first two ``ctrl_clk`` edges, and
from the second edge the port holds every ready and valid low. After
``ctrl_rst_n`` rises, the port stays quiet up to the second edge and
accepts its first access at the fourth. An AXI master whose own reset
drives ``ctrl_rst_n`` must therefore ignore the port for two ``ctrl_clk``
edges after it asserts the reset. An access offered in the first cycle
after either reset is held by the AXI handshake and taken, on either clock
phase of the release (``make first_access`` on the RTL and on T57's
netlist).

Start-up
~~~~~~~~

#. Start ``clk`` and ``ctrl_clk`` with ``test_mode``, ``scan_en`` and
   ``mbist_en`` low.
#. Assert ``rst_n`` and ``ctrl_rst_n`` for at least the minimum length, then
   release them.
#. Write the lane banks, the covariance bank and the geometry table over the
   control port, each bank word as its low half followed by its high half.
#. Set ``STATUS.CONST_VALID`` and read it back. It reads 0 unless all 32
   geometry words have been written since the last core reset (a BIST run
   included), and steps 3 and 4 are then repeated. Set ``CTRL.RUN``.

To change a table later, clear ``CTRL.RUN``, poll ``STATUS.DRAINED`` until it
reads 1, write the table, and set ``CTRL.RUN`` again. After any core reset,
steps 3 and 4 are repeated, since the geometry table is lost.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS``, and its supply pins are
six taps per net on TopMetal1. Three lie on the north edge and three on the
south edge, each on the block's TopMetal1 strap of its net nearest to one
sixth, one half and five sixths of the width. Every tap is 14 um wide and
6 um deep, flush with the die edge. The centres are those of the final DEF,
and sign-off places its supply sources there.

.. list-table::
   :header-rows: 1

   * - net
     - x (um)
     - y, south edge (um)
     - y, north edge (um)
   * - ``VDD``
     - 500.32, 1,460.32, 2,420.32
     - 3.00
     - 1,471.20
   * - ``VSS``
     - 480.32, 1,480.32, 2,440.32
     - 3.00
     - 1,471.20

Inside the block the taps sit on TopMetal1 straps 14 um wide at a pitch of
40 um a net, which run north to south over the full height. They feed
Metal5 straps and the Metal1 rails, as the Saffron-ROI floorplan notes
describe in section Power grid.

The chip's TopMetal2 grid must land on all twelve taps through TopVia2. The
block's static IR drop was signed off with an ideal source at each of them,
so a tap left unfed moves current onto its neighbours and the block's
figure no longer holds. On T57, the layout of release 1.9:

.. list-table::
   :header-rows: 1

   * - grade
     - sign-off's workload power
     - current a rail, at full load and at 1.25 times
     - sign-off's drop (run)
   * - 135 MHz
     - 73.5 mW
     - 61 mA, 77 mA
     - 0.42%, 5.1 mV (R66)
   * - 115 MHz
     - 62.7 mW
     - 52 mA, 65 mA
     - 0.36%, 4.3 mV (R67)

Both lie well under the block's limit of 1.6% per rail at full load. The
specification's limit, 2% per rail at 1.25 times full load, is shared
between the levels, since their drops add. The block takes at most 1.2% of
it, and the chip's grid down to the taps may drop at most 0.8% at 1.25
times full load, at either grade.

The router's own static analysis read three times sign-off's drop on T43
(design review, row DR59). Release 1.6 found why: it read the platform's
metal estimates that the flow stores in the database, Metal1 ten times the
LEF's sheet resistance, and sign-off's solver joins each SRAM's supply pins
into one node. The block's share rests on the router's analysis with the
LEF's resistances and the SRAMs' pins left apart, the higher of the two
readings once both use the LEF. The own check ``make check_ir_share``
makes this reading from sign-off's per-instance power of each grade, fed
at the twelve taps, and fails when either rail reads over 1.2% at 1.25
times full load. On T57 it reads (from the per-instance power of R66 and
R67, the full-load column with the load factor set to 1):

.. list-table::
   :header-rows: 1

   * - grade
     - at full load, VDD / VSS
     - at 1.25 times full load, VDD / VSS
   * - 135 MHz
     - 0.67% / 0.73% (8.77 mV)
     - 0.84% / 0.91% (10.97 mV)
   * - 115 MHz
     - 0.57% / 0.62% (7.47 mV)
     - 0.71% / 0.78% (9.34 mV)

So the block's 1.2% share holds at both grades, and the grid is the one of
release 1.5. On T57 the worst pins sit at about (1,129, 487) um and
(1,134, 491) um, SRAM lead buffers beside the ``const_store`` gate south of
bank 4; on T55 they sat at about (975, 752) um (VDD, a clock buffer) and
(901, 771) um (VSS). On T52, with one tap unfed the reading stays under
1.2%, and the check
fails because a supply pin then has no tap. The worst such case is the
north VSS tap at x = 1,480.32 um, 1.13% at 1.25 times the 135 MHz full
load; the south one reads 1.11% (run I3, row DR75).

The check feeds each tap as an ideal source. On T52, at 1.25 times the
135 MHz full load, each tap carried 9.2 to 15.3 mA (the north VDD tap at
x = 500.32 um the most); the tap currents of T55 and T57 were not read. TopVia2 has 2.2 ohm a cut, so the chip must land
each tap with the full array of TopVia2 cuts that the tap takes (21 on a
14 by 6 um tap, 1.6 mV), and count that drop into its own 0.8%. One cut
alone would drop 33.7 mV and pass the LEF's current limit (row DR76). With the platform's
metal estimates the router would read 1.33% at the 135 MHz full load
(release 1.6 record, section IR analyses), and those values do not
describe the grid.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
may route over the block on TopMetal2 only, signals and supply alike. The
block's GDS holds no TopMetal2. A via down to TopMetal1 is allowed only onto
a supply tap of the same net.

* The chip's TopMetal2 over the block must meet the kit's TopMetal2 density
  window on its own.
* The block's parasitics were extracted with nothing above TopMetal1. Chip
  wires on TopMetal2 over it are not part of the block's timing.

Density and fill
~~~~~~~~~~~~~~~~

The block ships without metal or active fill. The kit's density rules on
T52's GDS (run D3) find no marker of a maximum-density rule. TopMetal1
covers 69.35% of the block (2,992,626 um2), against the kit's maximum of
70%, so the chip's fill must add no TopMetal1 over the block. Every other
marker is of a minimum-density rule, for the chip's fill to meet. Global
rules are judged over the whole block and the window rules over windows
of 800 x 800 um, stepped by 400 um with the last ones flush with the
block's edge:

.. The table is written by flow/density_windows.py (make density) from the density report of D3 on T52.

.. list-table::
   :header-rows: 1

   * - rule
     - limit (%)
     - lowest (%)
     - windows (um): lower-left corner, or the whole block
   * - AFil.g
     - 35.000 (min)
     - 30.98
     - whole block
   * - M1.j
     - 35.000 (min)
     - 25.88
     - whole block
   * - M1Fil.h
     - 25.000 (min)
     - 19.11
     - 6 of 800 x 800: (0, 0), (2000, 400), (2000, 674.2), (2127.04, 0), (2127.04, 400), (2127.04, 674.2)
   * - M2.j
     - 35.000 (min)
     - 18.07
     - whole block
   * - M2Fil.h
     - 25.000 (min)
     - 6.65
     - 21 of 800 x 800: (0, 0), (0, 400), (0, 674.2), (400, 0), (400, 400), (400, 674.2), (800, 0), (800, 400), (800, 674.2), (1200, 0), (1200, 400), (1200, 674.2), (1600, 0), (1600, 400), (1600, 674.2), (2000, 0), (2000, 400), (2000, 674.2), (2127.04, 0), (2127.04, 400), (2127.04, 674.2)
   * - M3.j
     - 35.000 (min)
     - 23.07
     - whole block
   * - M3Fil.h
     - 25.000 (min)
     - 7.86
     - 11 of 800 x 800: (0, 0), (0, 400), (0, 674.2), (1600, 0), (1600, 400), (2000, 0), (2000, 400), (2000, 674.2), (2127.04, 0), (2127.04, 400), (2127.04, 674.2)
   * - M4.j
     - 35.000 (min)
     - 20.64
     - whole block
   * - M4Fil.h
     - 25.000 (min)
     - 6.74
     - 17 of 800 x 800: (0, 0), (0, 674.2), (400, 0), (400, 674.2), (800, 0), (1200, 0), (1200, 400), (1200, 674.2), (1600, 0), (1600, 400), (1600, 674.2), (2000, 0), (2000, 400), (2000, 674.2), (2127.04, 0), (2127.04, 400), (2127.04, 674.2)
   * - M5.j
     - 35.000 (min)
     - 17.07
     - whole block
   * - M5Fil.h
     - 25.000 (min)
     - 10.56
     - 21 of 800 x 800: (0, 0), (0, 400), (0, 674.2), (400, 0), (400, 400), (400, 674.2), (800, 0), (800, 400), (800, 674.2), (1200, 0), (1200, 400), (1200, 674.2), (1600, 0), (1600, 400), (1600, 674.2), (2000, 0), (2000, 400), (2000, 674.2), (2127.04, 0), (2127.04, 400), (2127.04, 674.2)
   * - TM2.c
     - 25.000 (min)
     - 0.00
     - whole block

These windows lie inside the block, where the abstract blocks Metal1 to
TopMetal1 for routing. The chip's fill must therefore be drawn into the
block's area on the merged GDS, on every layer but TopMetal1.

The block's views and SPEFs are extracted without fill. We measured what
fill takes from the timing on copies of T52 (run F4, record Metal fill
and timing). The copies were filled by the router's density fill with the
platform's rules on Metal1 to Metal5 and TopMetal2. Sign-off's extraction
does not see fill shapes, so the fill was also drawn as wires of VSS,
which bounds its capacitance from above. That adds 3.3% to the block's net
capacitance, and both grades stay met at both corners. The figures are
the router's timer on the sign-off extraction, which reads up to 2 ps
below sign-off on the unfilled block:

.. list-table::
   :header-rows: 1

   * - grade
     - worst setup, slow (ns)
     - worst hold, fast (ns)
   * - 135 MHz, without fill
     - +0.157
     - +0.064
   * - 135 MHz, with fill as VSS
     - +0.158
     - +0.064
   * - 115 MHz, without fill
     - +1.407
     - +0.064
   * - 115 MHz, with fill as VSS
     - +1.408
     - +0.064

* The block's timing needs no keep-out in the chip's fill beyond the one
  on TopMetal1. Fill at the sizes and spacings of the kit's own metal
  filler, drawn as VSS, adds 4.6% and also stays met.
* The pixel inputs lose the most, up to 77 ps of their +0.658 ns at the
  slow corner, on the long nets behind their input buffers. If the chip
  wants that margin back for its pixel source, it can keep Metal2 to
  Metal5 fill out of the pixel corridor (y = 1,177.68 to 1,296.78 um over
  the whole width), which wins back 60 ps. With the platform's rules only
  81 Metal5 fill shapes fit in the corridor, whose Metal5 holds 262 mm of
  signal wire from 936 nets. A dense Metal5 fill there at the kit's minimum
  width and space (50,771 shapes) takes the pixel inputs to +0.392 ns and
  the block's worst hold at fast to +0.055 ns at 135 MHz: still met, but
  until a dense fill of Metal2 to Metal5 is measured, we ask the chip to
  keep fill out of the corridor on Metal2 to Metal5, or to fill it no
  denser than the kit's filler (row DR77).
* Not covered are fill as a floating net, coupling between signal nets
  through floating fill, a fill denser than the kit filler's, and the
  modes other than ``func``. The kit's density rules on the filled copy
  (run F11) still find Metal1 to Metal3 and Metal5 under the global
  minimum of 35% and six windows of Metal1 to Metal3 under 25%, so a chip
  fill that meets them adds more than we measured.

Pixel stream
------------

The pixel hit stream (``pix_in_valid`` and ``pix_in_data[127:0]``) enters on
the west edge and leaves as ``pix_out_valid`` and ``pix_out_data[127:0]`` on
the east edge, at the same height, two ``clk`` cycles later. It has no
ready and is never stalled. Its two register stages run on the ungated
``clk`` and have no reset, so the stream keeps flowing through either reset
and through ``bist``. In shift the pixel registers are part of the scan
chains and carry no pixel data.

All 129 bits pass through whatever the valid, so ``pix_out_valid`` and
``pix_out_data`` are known two cycles after ``clk`` starts, given known
inputs. The input budget of 4.7 ns allows for a receiver across the die,
and the output budget is 3.5 ns.

Test hand-off
-------------

The block has three modes, set by static ports. Scan test splits into
shift and capture, which sign-off and the views treat as modes of their own.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - clocks
   * - func
     - 0
     - 0
     - 0
     - the grade's, 135 and 67.5 MHz or 115 and 57.5 MHz
   * - shift
     - 1
     - 1
     - 0
     - both 25 MHz
   * - capture
     - 1
     - 0
     - 0
     - both 25 MHz
   * - bist
     - 0
     - 0
     - 1
     - the grade's

Each mode's SDC holds ``test_mode``, ``scan_en`` and ``mbist_en`` by case
analysis, so they carry no timing budget and must be settled before the
mode's first clock edge. The test data ports are timed from the mean clock
arrival at the registers of their clock, with minimum delays of 0 ns:
``scan_in[0]`` on ``ctrl_clk``, because chain 0 starts on a ``ctrl_clk``
flop, and the other ``scan_in`` bits, ``scan_out``, ``mbist_done`` and
``mbist_fail`` on ``clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - func and bist
     - shift
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 4.3 ns
     - 10 ns
   * - ``mbist_done``, ``mbist_fail`` (out)
     - 4.3 ns
     - 10 ns
   * - the other signal ports, resets aside
     - as in func
     - 3.5 ns

Measured from the clock pins, these budgets ask hold delay at every
``scan_in`` bit. In shift at the fast corner the inputs need 0.30 to
0.72 ns after the pin edge (``scan_in[0]`` 0.666 ns after the ``ctrl_clk``
edge), and 0.49 to 1.66 ns at slow, as the shift views give. A scan source
clocked at the pin edge must add that delay on the chip side, as for the
control port. A chip that launches ``scan_in[0]`` from ``clk`` adds its
pin skew between the clocks: 0.766 ns at fast with the pins aligned, and
0.866 ns with ``ctrl_clk`` 0.10 ns late (design review, rows DR72 and
DR73).

No view has an arc on ``scan_en``, because every mode holds it by case
analysis. Between the last shift edge and the capture edge it reaches the
scan flops 0.56 to 1.08 ns after the pin at fast and 1.26 to 2.21 ns at
slow. Driven from the chip's clock edge, it must change no earlier than
0.73 ns after the edge at the ``clk`` pin (0.29 ns at fast), and settle
1.88 ns before the next edge at slow (row DR74).

Memory BIST
~~~~~~~~~~~

The controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; up r0) over all twelve SRAM macros at once, through their BIST
ports. ``mbist_en`` may change only while ``rst_n`` is asserted, so that
BIST never starts on live traffic.

#. Run both clocks at their func rates, with ``test_mode`` and ``scan_en``
   low.
#. Assert ``rst_n`` and raise ``mbist_en``.
#. Release ``rst_n``. The controller starts after the reset synchronizer.
#. Wait 5,132 ``clk`` cycles (at every lane count), then read ``mbist_done`` and ``mbist_fail``
   (also ``STATUS.MBIST_DONE`` and ``STATUS.MBIST_FAIL`` over the control
   port).
#. Assert ``rst_n`` and lower ``mbist_en``.
#. Release ``rst_n`` and reload the tables as in the start-up steps 3 and 4.

.. list-table::
   :header-rows: 1

   * - output
     - before the end
     - from cycle 5,132 until the third ``clk`` edge after ``rst_n`` falls
   * - ``mbist_done``
     - 0
     - 1
   * - ``mbist_fail``
     - 0, or 1 from the first read that differed
     - 0 when every read matched, 1 otherwise

The length counts ``clk`` rising edges from the first edge that sees
``rst_n`` high to the edge after which ``mbist_done`` reads 1. That is
44.6 us at 115 MHz. It does not depend on the data read, so a tester can
strobe both outputs at any cycle from 5,132 on.

We measured it with the BIST length run (``make bist_length``), a short
bench that releases ``rst_n`` with ``mbist_en`` high and counts the edges,
then checks that both outputs hold for 200 cycles and clear after the core
reset that leaves ``bist``. It read 5,132 cycles with ``mbist_fail`` at 0 on
the frozen RTL and on the final netlist of layout C0, which matches R3,
with the kit's SRAM models. On a
scratch copy of the final netlist with one BIST data input of an
output-buffer macro tied low, it read the same length with ``mbist_fail`` at
1 and failed. The testbench's own ``bist`` run prints 5,114 cycles, because
its count leaves out the two control-port accesses that it makes after the
release. Its fault runs (B2) plant a stuck-at-0, a stuck-at-1 and a
coupling fault in one macro of each kind and see ``mbist_fail`` rise after
each.

During ``bist`` the pixel stream flows, ``seg_ready`` and ``roi_valid`` stay
low, and memory accesses over the control port are answered SLVERR. BIST
leaves test patterns in every macro, which is why the reload is needed.

Memory BIST map
~~~~~~~~~~~~~~~

From release 1.2 the block also reports which macro failed BIST, in
``STATUS.MBIST_MAP`` (bits 27:16), one bit a macro. The ``mbist_fail`` port
is unchanged and still gives the OR of these bits. Only a core reset clears
the map, so failure analysis must read it before the core reset that leaves
``bist``:

#. Run BIST as above, from a core reset with ``mbist_en`` high.
#. Wait until ``mbist_done`` or ``STATUS.MBIST_DONE`` reads 1, keeping
   ``rst_n`` released and ``mbist_en`` high. ``ctrl_clk`` must run and
   ``ctrl_rst_n`` must be released, since the map is read over the control
   port.
#. Read ``STATUS`` at ``0x000C``.
#. Decode bits 27:16 with the table of the Saffron-ROI interface document,
   section Memory BIST map, which gives the macro instance of each bit and
   where it is placed.

Then leave ``bist`` as in the last two steps above. A block whose BIST
passed reads 0 in bits 27:16. A set bit points at its macro or at the read
register of the macro's wrapper, since BIST reads the macro through that
register. The macros of one kind share their BIST bus, so a bus fault can
set the bits of every macro of that kind together. The map reads 0 while
the core domain is in reset and in func, and a control reset leaves it
unchanged.

Scan
~~~~

Full scan uses ``sg13g2_sdfrbpq_1`` in 20 chains, stitched by location in
the layout flow. The chains exist only in the final netlist. The RTL ties
``scan_out`` low.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - content
   * - 0
     - 302
     - the 211 ``ctrl_clk`` flops, the lock-up latch ``scan_lockup_0``
       (``sg13g2_dllrq_1``), then 91 ``clk`` flops
   * - 1 to 4
     - 302
     - ``clk`` flops
   * - 5 to 19
     - 301
     - ``clk`` flops

From release 1.3 the twelve ``MBIST_MAP`` flops are ordinary scan flops,
and from release 1.8 the 32 geometry flags. The chains hold 6,025 flops,
so a full load or unload takes 302 shift cycles. The lock-up latch is open while ``ctrl_clk`` is low. It holds the
last ``ctrl_clk`` flop's bit for half a cycle, so chain 0 shifts correctly
whichever tree reaches its flops first. Up to release 1.4 ``clk`` reached
its flops about 1 ns later; from release 1.5 the two trees are balanced.

The scan chain definition of the hand-off folder (``saffron_roi_scan.txt``)
gives each chain's ports, length and order, the clock of every flop and the
latch. ``make handoff`` traces it from the final netlist and checks it
against the layout's stitch report and the shift constraints.

* Shift with ``test_mode`` and ``scan_en`` at 1 and ``mbist_en`` at 0, both
  clock ports on the same 25 MHz clock, rising together.
* Hold ``rst_n`` and ``ctrl_rst_n`` high while shifting, because in
  ``test_mode`` they clear the flops directly. In capture they act as
  direct resets under the tester's control.
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 on the same clocks.
  From release 1.4 capture is a sign-off mode of its own, and its
  constraints are delivered as ``sdc/capture.sdc``.
* 167 scan flops have their clear pins tied high, as section Resets says:
  the 81 request registers of the control port, which have no reset, and
  the 86 flops that drive SRAM pins, the request toggle and the BIST done
  and fail flags, which a reset in capture clears through their data
  input at the next capture edge.
* ``test_mode`` opens every clock gate and deselects every macro, so the
  macros take no part in scan and are tested by BIST.
* ``scan_in[0]`` feeds the ``ctrl_clk`` flops first, and from release 1.6
  its budget counts from the ``ctrl_clk`` reference; the 0.10 ns pin skew
  limit holds in shift as well.

Our own scan check shifted a pattern through all 20 chains of the final
netlist and saw each one at its ``scan_out`` after exactly the chain length
(runs R3 and T10, and on T57 of release 1.9).

Unless a pattern generator is installed, stuck-at coverage is not
measured. None is installed here, so the block is handed off with its
chains checked for shift and no test patterns or coverage figure.

Metal-only changes
------------------

The block carries 26 clusters of spare cells for functional fixes that
change metal alone. Each cluster holds 20 gates (two reset flops, NAND2,
NOR2, inverters, AND-OR, OR-AND, multiplexers, XOR2 and buffers) and the
tie cells that hold their inputs. The clusters sit with the control
registers, the BIST controller, the sequencer and the ROI path, and the
rest follow the logic density. The Saffron-ROI floorplan notes derive the
count and the mix in section Spare cells.

The spare list of the hand-off folder (``saffron_roi_spares.txt``) is
written from the final DEF by ``make spare_list``. It fails when the DEF
is missing, holds no spare, has a component line that it cannot read, or
lacks a spare that the layout made. We saw it fail on a scratch copy of
the final DEF without the spares.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``name``
     - instance, ``spare_c<cluster>_<kind>_<index>``, tie cells
       ``spare_c<cluster>_tielo_<index>`` and ``spare_c<cluster>_tiehi_<index>``
   * - ``cell``
     - master
   * - ``x_um``, ``y_um``
     - lower-left corner of the placed cell, as in the DEF
   * - ``orientation``
     - DEF orientation

A fix is made as follows:

#. Write the change in the RTL and work out the gates that it needs.
#. For each gate, take the nearest spare of that kind from the list.
#. Cut each input that the fix uses from its tie net at the spare's pin,
   on the stub to that pin alone. One tie cell holds up to eight pins, so a
   cut in the tie net's trunk would leave the pins beyond it floating. The
   tie cell stays and holds the other pins, and the changed netlist is
   checked for undriven inputs.
#. Route the new inputs and the output in metal. The output pin of a spare
   has no net, so the output needs no cut.
#. For a flop, also cut ``D``, ``CLK`` and ``RESET_B`` from the tie net,
   connect ``RESET_B`` to the synchronized reset of its domain, and connect
   ``CLK`` to a nearby leaf of the right clock branch (``clk`` or
   ``ctrl_clk``). A leaf may drive at most eight pins (the Liberty fanout
   limit), so the flop joins a leaf that drives fewer.
#. Prove the changed netlist equal to the changed RTL, and time it again
   at both corners with propagated clocks.

Only the metal and via layers change, from Metal1 up. The base layers up
to and including the contacts stay as they are. The hand-off views
(netlist, SPEF, Liberty, abstract and GDS) are written again from the
changed layout, and the spare list is written again with them. A used
spare keeps its name and stays in the list, so each fix records the spares
that it took.

The spare flops are not clocked and are not in the scan chains, which were
stitched before the spares were placed. A flop that a fix brings into use
is therefore not in a chain, and the tester can neither load nor observe
it, so any scan patterns of the chip are generated again and lose the
logic around it. Its clock leaf is not balanced for it, which the timing
run of the last step must cover. The spares themselves are not tested by
scan until they are used.

Release 1.2 was the first such fix (the fail map of section Memory BIST
map). Its patch was a table of spare pins and nets, applied by a stage of
the flow to release 1.1's routed database, and it took 62 of the 520
spare gates in 9 clusters, the twelve map flops among them. Those flops
were on no scan chain. Release 1.3 lays the block out anew with the fail
map in the RTL, so its map flops are in the chains and its 26 spare
clusters are all free again.

A later metal-only change takes this form:

* The frozen RTL and scripts of the base release stay as they are, so that
  make rebuilds the base database from committed files, and the change
  starts only from a database whose GDS equals the released checksum.
* The change is a scripted stage on that database. Any change of RTL or
  testbench is a patch in ``eco/``, which make applies to a copy of the
  frozen files, so the base keeps building.
* The change has its own sign-off configuration. It includes the same
  limits, holds the base in a ``[frozen]`` table (base layers, pins, pin
  order and outline, from the base release's final DEF), and sets its own
  targets.

Release 1.2 was held otherwise: its changed RTL stood in ``rtl/`` with
release 1.1's three files kept aside, and the main sign-off configuration
pointed at the patched layout. The Saffron-ROI release notes, section
Release 1.2, say how it is built now.

Release 1.4 is the first change made in this form (floorplan notes,
section Functional change of release 1.4). Its RTL patch, its table of
pins and its sign-off configuration are kept at its release commit
``51548cd``, from which ``make release_1_4`` builds it. It took three
AND-OR gates (clusters c00, c03 and c11) as AND gates and 14 buffers,
whose outputs tie 84 clear pins high, and used no spare flop, so every
functional register stayed on the scan chains. Release 1.5 takes the
change into ``rtl/`` and ``tb/`` and lays the block out anew with the
spare clusters of release 1.3, none of them used. The hand-off spare list
marks each used spare with its function.

The 1.2 patch also showed what a used spare flop needs: a nearby clock
leaf of its branch that drives fewer than eight pins (the fanout limit),
with a new wire short enough to keep the leaf under the clock slew limit.
A leaf with a 260 um branch to a flop broke sign-off's clock slew on a
trial of that patch (design review row DR35), and the twelve flops then
found such leaves on the BIST branch. We keep the 26 clusters of 20 gates
of release 1.1, placed among their units, since the clock leaves of every
unit lie among its flops and the clusters do too.

Known weaknesses
----------------

* Idle standard-cell power is 13.7% of full load at both grades (6.224 of
  45.508 mW at 135 MHz, 5.304 of 38.768 mW at 115 MHz, routed power runs on
  T57, release 1.9; 13.6% on T55, release 1.8) against the limit of 15%.
  Most of it is the pixel stream, which runs at full rate in idle. Release 1.3 aimed at 13.9% and missed it (release 1.3
  record).
* The equivalence of the final netlist with the RTL is not a full proof in
  sign-off: 532 of 21,876 compare points rest on 20,000 random cycles
  (R66). Our own equivalence run proves T57's routed netlist equal to the
  RTL, with ``scan_en`` and ``test_mode`` held at 0; glitches on clocks and
  resets lie outside it.
* The kit's extra DRC rules and its density rules run apart from the
  sign-off runs of a release, each from a configuration of its own. On
  release 1.6's GDS (T52) the extra rules found no marker in 862 rules (run
  E7); they were not run on T55 or T57. The
  stricter antenna deck of the sign-off notes is recorded in the antenna
  record.
* The block ships without fill. The density rules on T52's GDS (run D3)
  find 83 markers of 12 minimum-density rules and none of a maximum-density
  rule (section Density and fill); they were not run on T55 or T57. TopMetal1 covers 69.35% of the block,
  0.65 points under the kit's maximum of 70%, so a grid change that adds
  TopMetal1 must run the density rules again.
* Stuck-at coverage is not measured, because no pattern generator is
  installed.
* Every mode has Liberty views, but none has an arc on ``scan_en``,
  which every mode holds by case analysis (section Test hand-off, row
  DR74).
* The 520 spare gates, flops included, are not tested until a fix uses
  them, and a spare flop that a fix uses is on no scan chain. In release
  1.2 the twelve ``MBIST_MAP`` flops were such flops, so after a scan test
  the core reset had to follow before STATUS was read. In release 1.3 they
  are in the chains.
* Release 1.2 met the register skew of 0.30 ns only on the router's own
  extraction (0.227 ns) and read 0.339 ns on the sign-off extraction at the
  slow corner. On the sign-off extraction at the slow, typical and fast
  corners, release 1.3 reads 0.176, 0.156 and 0.140 ns (T39), release 1.4
  0.178, 0.158 and 0.141 ns (T40), release 1.5 0.195, 0.174 and 0.154 ns
  (T43), release 1.6 0.233, 0.185 and 0.140 ns (T52), release 1.8
  0.275, 0.192 and 0.169 ns (T55) and release 1.9 0.240, 0.175 and
  0.150 ns (T57).
* Sign-off times no path through a flop's clear. With the clear arcs on,
  releases 1.0 to 1.3 let the core reset's assertion reach ``u_in_buffer``
  slice 3's ``A_MEN`` late at the slow corner (0.130 ns on T39), and the
  control reset reach core registers and, unmasked, the ``const_store``
  gate's enable. Release 1.4 clears the registers behind these paths on the
  clock edge or takes their reset off, and our reset-path check passes on
  T40 and T43 in every mode. At 135 MHz release 1.6 clears the flops that
  drive SRAM pins and the BIST flags on the clock edge too, and the check
  passes on T52, T55 and T57 in every mode at both grades. A block of an
  earlier release should be reset
  only while its core is idle.
* From release 1.4 the 81 request registers of the control port have no
  reset (section Scan), and hold unknown values after power-up until their
  first load.
* The mutants check, drawn on release 1.8's RTL, catches 27 of 30 (90%)
  against at least 85%, and 17 of 20 control mutants (85%) against at
  least 70% (runs R66 and R67). Six mutants survive: 9, 16 and 32 of all
  mutants and 96, 98 and 110 of the control mutants, the six of release
  1.4's draw renumbered. That they change no output rests on simulation
  of release 1.6's RTL, not on a proof (verification plan, section Mutant
  survivors); those runs were not repeated on release 1.8's RTL. No item
  of sign-off is open.
* After BIST the banks hold test patterns, and only the geometry table is
  guarded by ``CONST_VALID``: software must reload the banks too, as the
  start-up steps say.
* The SRAM clock lead is aimed at the tree stage with a correction
  measured on one layout (T48); the clock-tree check judges the leads of
  each layout on the sign-off extraction. On T55 the leads of the input
  and output buffers came up to 0.111 ns beyond their bands at slow; on
  T57, with the clock gates at their registers, all 36 pins lie in their
  bands at slow and fast (0.214 to 0.486 ns and 0.084 to 0.186 ns).
