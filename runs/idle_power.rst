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

Trials
------

Each trial is routed and judged with the routed power runs (mW, typical
corner) and the breakdown above. Skew is the register skew of ``clk`` at the
slow corner, measured as the clock-tree check measures it (limit 0.30 ns).
Setup (slow corner) and hold (fast corner) are the flow's own final timing
after the ECO, except on T10 and T24, whose figures are sign-off's. Where
a trial's build folder was removed before a figure was read, the table
says not kept.
Trials T11 to T18 hold the clock gates at the clock pin; T15 on carry the
spare cells (commit ``85b9b59``).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - idle
     - partial
     - full
     - ungated clock
     - skew
     - setup / hold (ns)
     - result
   * - T10
     - release 1.0
     - 5.262
     - 15.366
     - 37.636
     - 1.152
     - 0.287
     - +0.450 / +0.081 (R11)
     - reference
   * - T12
     - gates at the pin, not held; stream spacing x3 on Metal3 and Metal5,
       x2 on Metal2 and Metal4
     - 5.363
     - 15.289
     - 37.417
     - 1.294
     - not measured
     - not kept / +0.029
     - worse: the tree builder moved the gates back to their units, and the
       fitted capacitance stayed at 0.104 (Metal3) and 0.119 fF/um (Metal5)
   * - T13
     - gates held at the pin, leaf buffers ``buf_4``
     - 5.049
     - 15.591
     - 38.888
     - 0.917
     - not measured
     - not kept
     - full load +3.3%, from the larger leaves of the gated branches
   * - T11
     - gates held at the pin
     - 5.041
     - 15.116
     - 37.579
     - 0.928
     - 0.330
     - +0.356 / -0.023
     - skew over the target
   * - T14
     - T13 and each stage flop set in the row of its pixel pin
     - 5.228
     - 15.923
     - 39.604
     - 0.992
     - not measured
     - +0.342 / +0.053
     - worse: the stream's vertical wire did not fall (Metal4 11.9, 15.9 and
       11.7% of the legs) and leg 1 got 352 repeaters
   * - T15
     - T11 with the spare cells
     - 5.257
     - 15.272
     - 37.576
     - 1.030
     - 0.305
     - +0.296 / -0.002
     - skew over the target; the pixel stages arrive 0.060 ns after the mean
       at the fast corner, and hold repair put delay cells on leg 1
       (0.22 mW in idle)
   * - T17
     - T15 with fences that admit other cells, so that clock leaves sit
       among the stage flops
     - 5.228
     - 15.277
     - 37.660
     - 0.985
     - 0.387
     - not kept / +0.040
     - skew over the target
   * - T18
     - T15 with the tree builder's skew bound at 0.10 ns
     - 5.450
     - 15.918
     - 39.100
     - 1.198
     - 0.237
     - +0.356 / +0.059
     - the pixel stages 0.107 ns late at the slow corner, hold cells again
   * - T20
     - gates beside their units (as 1.0) with the spare cells
     - 5.173
     - 15.189
     - 37.296
     - 1.052
     - 0.314
     - +0.410 / +0.058
     - skew over the target, at the far leaves of one 180 fF branch net of
       ``const_store``
   * - T19
     - T20 without ``buf_16`` in the tree, root ``buf_8``
     - 5.544
     - 15.991
     - 39.186
     - 1.416
     - not measured
     - not kept
     - worse
   * - T21
     - T20 with the tree builder's skew bound at 0.10 ns
     - 5.533
     - 16.159
     - 39.468
     - 1.423
     - 0.319
     - +0.555 / +0.020
     - worse, and the skew still over the target
   * - T23
     - T20 with at most 200 um between tree cells
     - 7.168
     - 17.995
     - 41.464
     - 2.986
     - 0.268
     - not kept / +0.045
     - insertion delay 2.71 ns at the slow corner, over 2.5 ns, and idle
       16.9% of full load
   * - T24
     - T20 with the skew step in the ECO (commit ``9282b37``)
     - 5.158
     - 15.196
     - 37.353
     - 1.037
     - 0.226
     - +0.525 / +0.064 (R15)
     - released as 1.1

Two trials stopped before routing. At the tree stage, a tree of ``buf_2``
and ``buf_4`` alone reached 2.55 to 2.65 ns of insertion delay (limit
2.5 ns), and without ``buf_16`` the ungated clock fell only from 0.915 to
0.859 mW in the placement estimate. On T20 we also tried sizing up every
clock leaf whose registers arrived over 0.12 ns after the mean (63 leaves of
the ``const_store`` branch). The skew did not move (0.325 ns), because the
delay is in the 393 um branch net that feeds those leaves, and the larger
leaves load it more. The router's own repair of a routed tree, run in the
ECO on T20 (T22), undid its only round, which had taken the skew from
0.358 to 0.435 ns in its own measure.

Release 1.1 layout
------------------

T24 is T20, the gates beside their units as in release 1.0 and the spare
cells, with one more step in the ECO. The const_store branch on T20 ran
round the macro rows once routed, and its far registers arrived 0.23 ns
after the mean. The ECO now sizes up, a step at a time, the slowest branch
buffer on the latest register's clock path, until the skew is 0.03 ns
inside the target. On T20 it sized 12 buffers of that branch, and the
clock-tree check reads 0.226, 0.209 and 0.196 ns at the slow, typical and
fast corners.

.. list-table:: Breakdown of the routed ``idle`` run, mW
   :header-rows: 1

   * - class
     - T10
     - T24
   * - clock tree above the gates
     - 0.404
     - 0.342
   * - pixel stages' clock branch
     - 0.577
     - 0.564
   * - other ungated clock
     - 0.142
     - 0.103
   * - clock gates
     - 0.028
     - 0.028
   * - stage flops, one and two
     - 2.234
     - 2.235
   * - stream repeaters, three legs
     - 1.842
     - 1.853
   * - spare cells (leakage only, not clocked)
     - none
     - 0.0001
   * - the rest
     - 0.034
     - 0.034
   * - standard cells
     - 5.262
     - 5.158

The stream on T24 has 17.83, 20.43 and 16.78 pF of wire on its three legs,
as on T10, with the same fitted capacitance per micron (Metal3 0.107,
Metal5 0.119 fF/um). The 0.10 mW gained comes from the ungated clock, and
it is within the spread of the trials with the same settings: T15, T20 and
T24 differ only in the placement that the spare cells moved, and their
ungated clock reads 1.030 to 1.052 mW.

What limits idle power
----------------------

Idle power on T24 is 5.158 mW, 13.8% of full load, against the release's
aim of 4.74 mW and 13.0%. The three levers the breakdown pointed to were
each tried:

* The clock gates at the clock pin (T11 to T18) cut the tree above them by
  up to 0.22 mW. The branches then all start at the pin, the short ones are
  balanced with buffers ahead of their gates, and after routing the register
  skew came out at 0.305 to 0.387 ns against 0.30 ns. The pixel stages also
  came out up to 0.135 ns after the mean arrival, and hold repair then put
  delay cells on the pixel input leg, which runs at full rate in idle. This
  is the risk that the specification names for gates near the root.
* The stream's wire (T12, T14). Spacing beyond double did not change the
  extracted capacitance per micron, so the neighbours are no longer what
  sets it. Metal3 reads slightly below Metal5 (0.104 and 0.119 fF/um), a
  gain of about 0.1 mW at most if every horizontal run could move to
  Metal3, where the 119 um band has 283 tracks for 258 double-spaced runs.
  Setting each stage flop in its pin's row did not shorten the vertical
  jogs, which come from layer changes and detours, not from the order of
  the bits.
* The stage flops' cell. All scan flops of the library draw the same
  clock-pin energy, and the stage flops must stay in the scan chains.

What remains is set by the design. The stream's 129 bits toggle on half the
cycles over 2.9 mm (about 2.3 mW in wire and 0.16 mW in the 30 fF output
loads), and its 258 flops take 1.4 mW of internal power. Together with the
pixel clock branch that is 4.4 mW, 11.8% of full load, before any other
clock.
