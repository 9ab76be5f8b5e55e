Power grid and IR drop
======================

The first routed layouts missed the static drop limit of 1.6% per rail at
full-load power by a factor of four: R1 read 7.04% on VDD and 5.77% on VSS,
and R2, with TopMetal1 straps 6.4 times wider, 5.97% and 6.79% (81.5 mV).
The width of the straps was not what set it.

Diagnosis
---------

We read the sign-off solver's segment currents and pin voltages of R2
(its ``ir/VDD.current.csv`` and ``VDD.voltage.csv``):

* The worst pins lay on two rails, at y = 842.94 um (VDD) and 808.92 um
  (VSS), and pins on every rail with more than two vias saw at most 3.8 mV.
* Those rails had exactly one Metal1-to-Metal2 via each, against 70 to 73
  on the other rails, one under every TopMetal1 strap.
* Of the Metal1 segments that carried over 0.1 mA, 2,658 of 2,797 (VDD)
  lay on such rails; the largest, 0.714 mA, sat beside the single via.
* Along the rail the drop was flat from x = 0 to 700 um and fell towards
  x = 1,460 um: a line fed at one end.

One rail in nine of each net lies under a Metal5 strap of its own net.
pdngen made no stack from those rails to TopMetal1, and the Metal1 to
Metal5 connection, limited to a short via so that it would not wall off
Metal2 to Metal4, gave one via for the whole 2,914 um overlap. Each such
rail was therefore fed from one point and carried its cells' current along
up to 1,460 um of Metal1 (0.307 ohm per um). The straps were also offset by
half their width from their rails, since pdngen takes the offset to the
strap's centre.

Fix
---

The power-grid stage places pdngen's own four-column stack on each of these
rails under every TopMetal1 strap of its net (922 for VDD, 963 for VSS),
and centres the Metal5 straps on their rails. A quicker comparison loop
(OpenROAD's own grid analysis with the sign-off's powers and sources) read
9.68% before and 0.60% after; it reads higher than sign-off and served only
to compare options. Dropping the Metal1 to Metal5 connection instead left
pdngen unable to build the grid.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
   * - R1, TopMetal1 2.2 um
     - 7.04% (84.5 mV)
     - 5.77% (69.3 mV)
   * - R2, TopMetal1 14 um
     - 5.97% (71.6 mV)
     - 6.79% (81.5 mV)
   * - trial build with the rail stacks
     - 0.31% (3.75 mV)
     - 0.32% (3.79 mV)

The trial build routed with 0 overflow and 0 router violations, and the
kit's DRC deck, run on two clips around the new stacks (x 440 to 540 and
1,420 to 1,520 um, y 790 to 865 um), found markers only on the clip edges.
The figure of the final layout is in record Final sign-off run.

Power on the routed design
--------------------------

``make power_routed`` on the final layout (final netlist, extracted
parasitics, propagated clocks, typical corner; all 197,093 pins annotated):

.. list-table::
   :header-rows: 1

   * - load
     - standard cells (mW)
     - of which clock (mW)
     - macros (mW)
   * - idle
     - 5.385
     - 0.868
     - 0.004
   * - one segment per 48 cycles
     - 15.354
     - 3.708
     - 1.440
   * - full load
     - 37.768
     - 8.762
     - 16.931

Idle is 14.3% of full load (at most 15%) and partial load 40.7% (at most
45%). Against placement, most of the rise is the clock tree (1,507
buffers), then repair and hold buffers; the pixel stages' output nets
extract at 41 pF against 24 pF estimated at placement. Idle is within 0.7
points of its limit.
