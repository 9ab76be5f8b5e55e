Power at placement
==================

Run W1 gave the standard-cell power of the three loads at placement
(``make power``): the placed, scan-stitched netlist of run P2 with the
stitching of the clock-tree work (written from ``5_detail_place``) ran the
testbench's ``idle``, ``partial`` and ``workload`` runs at the gate level,
and the power script read each run's window of activity into the placed
database at the typical corner (1.20 V, 25 C) with parasitics estimated
from placement. Every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - load
     - run and window (ns)
     - pins annotated
     - standard cells (mW)
     - macros (mW)
   * - idle
     - ``idle``, 42,105.5 to 60,365.0
     - 177,054 of 177,054
     - 1.918
     - 0.004
   * - one segment per 48 cycles
     - ``partial``, 42,105.5 to 58,739.1
     - 177,054 of 177,054
     - 8.853
     - 1.436
   * - full load
     - ``workload``, 48,722.4 to 61,225.8
     - 177,054 of 177,054
     - 24.871
     - 16.916

Idle is 7.7% of full load (target at most 15%) and partial load 35.6%
(target at most 45%).

What these figures leave out:

* The clock tree. At placement the clocks are ideal, so clock power is the
  gate cells and the ideal clock nets alone (0.03, 0.68 and 1.87 mW). A
  trial on the database after the clock tree, with the same activity and
  unpropagated clocks, gave 2.499, 10.683 and 29.071 mW, or 8.6% and
  36.7%.
* The 129 pixel input wires, which the power tool gives to the ports that
  drive them. They total 29.3 pF and switch at 0.50 transitions a cycle,
  about 1.21 mW in every run. Added to the clock-tree trial they give about
  12.2% and 39.3%. They are that long because both ``pix_pass`` stages
  were placed at 80 to 90% of the die width, not near one third and two
  thirds as the floorplan notes plan.

The power script was seen to fail on a SAIF of the idle window that
annotates 623 of 177,054 pins (below its 99% floor) and on a missing dump;
the ratio script on a missing report, a swapped run, a non-numeric figure
and a made-up partial figure of 12 mW (52.1%, a miss).
