Idle power
==========

Release 1.0 (layout T10) draws 5.262 mW of standard-cell power in the routed
``idle`` run, 14.0% of full load. Release 1.1 aims at 4.74 mW and 13.0% on
the same RTL, bench and power windows. This record splits the idle figure by
source on T10 before any change, and then keeps the layout trials.

Breakdown of T10
----------------

``make power_breakdown`` reads the same database, parasitics (the router's
nominal extraction), activity window and typical corner as the routed power
run, puts every instance into one class and checks that the classes add up
to the report's total (5.2654 mW, of which 0.0037 mW is SRAM leakage outside
the standard-cell figure). A clock-tree cell counts as behind a gate when a
clock gate drives it, and otherwise by the sinks below it.

.. list-table:: Routed ``idle`` run on T10, mW at the typical corner
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree above the 17 gates
     - 20
     - 0.175
     - 0.229
     - 0.000
     - 0.404
   * - clock gates
     - 17
     - 0.028
     - 0.000
     - 0.000
     - 0.028
   * - pixel stages' clock branch
     - 49
     - 0.247
     - 0.331
     - 0.000
     - 0.577
   * - other ungated clock (6 synchronizer flops)
     - 13
     - 0.066
     - 0.076
     - 0.000
     - 0.142
   * - pixel stage one flops (Q drives leg 2)
     - 129
     - 0.710
     - 0.663
     - 0.000
     - 1.374
   * - pixel stage two flops
     - 129
     - 0.695
     - 0.166
     - 0.000
     - 0.861
   * - stream repeaters, leg 1 (129 port buffers)
     - 201
     - 0.067
     - 0.745
     - 0.000
     - 0.812
   * - stream repeaters, leg 2
     - 46
     - 0.015
     - 0.205
     - 0.000
     - 0.220
   * - stream repeaters, leg 3 (129 port buffers)
     - 259
     - 0.088
     - 0.722
     - 0.000
     - 0.810
   * - synchronizer flops
     - 6
     - 0.013
     - 0.000
     - 0.000
     - 0.013
   * - gated flops, gated tree, other logic
     - 53,000
     - 0.011
     - 0.000
     - 0.010
     - 0.021
   * - total standard cells
     -
     -
     -
     -
     - 5.262

Switching power is booked to the cell that drives the net. So the stream's
wires show up as the switching of stage one (leg 2) and of the repeaters.
Leakage is 0.014 mW in all.

The stream nets, traced from the stage flops through buffers as the routing
stage traces them, by leg (``build/power_routed/idle_stream_layers.txt``).
Switching is 0.5 C V^2 times the toggle rate of each net's driver, port
nets included. Leg 3's pin capacitance holds the 30 fF load of each output
port.

.. list-table:: Stream nets on T10
   :header-rows: 1

   * - leg
     - nets
     - pin pF
     - wire pF
     - switching mW
     - wire mm
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 1, west pins to stage one
     - 330
     - 0.89
     - 17.82
     - 0.769
     - 147.8
     - 2.2%
     - 34.8%
     - 11.7%
     - 51.3%
   * - 2, stage one to stage two
     - 175
     - 0.91
     - 20.19
     - 0.871
     - 161.6
     - 3.4%
     - 38.0%
     - 15.2%
     - 43.3%
   * - 3, stage two to east pins
     - 388
     - 4.91
     - 16.75
     - 0.891
     - 139.5
     - 2.6%
     - 35.6%
     - 10.2%
     - 51.6%

A least-squares fit of each net's wire capacitance on its length per layer
(603 nets with over 50 um of wire, rms error 5.8 fF of a mean of 89.6 fF)
gives 0.104 fF/um on Metal3 and 0.119 fF/um on Metal5, both at double
spacing, 0.162 fF/um on Metal4 and 0.218 fF/um on Metal2. The layer split
of capacitance below rests on this fit and is an estimate.

What the breakdown says:

* The stream's wires are 54.8 pF and about 2.3 mW, the largest part. Every
  bit toggles on half the cycles, and each leg is a third of the die.
  Horizontal wire (Metal3 and Metal5) is no longer than the straight span
  from pin to stage and stage to pin. The vertical jogs (Metal4 and Metal2,
  about 14% of the length) hold about 18% of the wire capacitance, because
  the pins and the flops in a fence are in no common order.
* The 258 stage flops take 1.40 mW of internal power. Their clock pins
  alone take 0.64 mW (0.021 pJ a cycle each from the Liberty tables). The
  five scan flops of the library (``sdfrbpq_1``, ``sdfrbpq_2``,
  ``sdfrbp_1``, ``sdfrbp_2``, ``sdfbbp_1``) have clock-pin energies within
  4% of each other, so a change of flop cell gains nothing. The repairs
  sized 67 of them up to ``sdfrbpq_2``, which is worth 0.015 mW.
* The ungated clock takes 1.15 mW. The tree above the gates is 0.40 mW,
  because each gate sits beside its unit and the tree reaches all of them
  at full rate.
* The repeaters are all ``buf_1``. Their own internal power is 0.17 mW.
