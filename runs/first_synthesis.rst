First synthesis and the lane count
==================================

Run S1 synthesized the full RTL at each buildable lane count with the
project's synthesis script (``make synth LANES=N``), slow Liberty of the
cells and the SRAMs, the technology LEF for wire estimates, registers kept,
the RTL's clock gates kept and every flop mapped to ``sg13g2_dfrbpq_1``,
which the layout swaps one for one to the scan flop ``sg13g2_sdfrbpq_1``.
So the counts hold the scan flops and the clock gates.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - cells without buffers and ties
     - flops
     - clock gates
     - cell area (um2)
     - macro area (um2)
   * - 5
     - 42,823
     - 40,470
     - 5,967
     - 17
     - 637,634
     - 1,586,981
   * - 6
     - 44,890
     - 42,631
     - 6,217
     - 18
     - 666,297
     - 1,737,084
   * - 7
     - 47,159
     - 44,997
     - 6,521
     - 19
     - 701,726
     - 1,887,186
   * - 8
     - 49,536
     - 46,904
     - 6,735
     - 20
     - 732,468
     - 2,037,288

Every lane count is above the planned 31,000 cells, so we set ``LANES`` to
5, the count nearest it. The whole block is about 38% over the plan's
estimate. Per unit, the ROI path (sizer and extrapolator with six 16x16
multipliers, the geometry table in flops) is about 17,000 cells and the
fit engine about 21,000 at 5 lanes; the plan's figure did not allow for
either at this size.

``SCAN_CHAINS`` follows from the flops: 5,967 flops in 20 chains is at
most 299 a chain, inside the 300 that the plan sets (the specification
allows 320). That leaves 33 flops of room before a 21st chain is needed.

Outline
-------

At 5 lanes the floorplan script sizes the core at 53% utilization, counting
macros, from the synthesized cell area (638,642 um2 with the reset bypass
cells) and the macro area (1,586,981 um2), at 2:1. The bank rows set a
least core width of 2,913.4 um, so the width is raised to that and the
core comes out at 2,913.60 x 1,459.08 um (4.25 mm2, 52.4% at the floorplan),
the die at 2,927.04 x 1,474.20 um. These figures become final at RTL
freeze.

The synthesis estimate of -2.251 ns is from ideal clocks and fan-out wires
before repair, and its worst path runs from a reset pin through the reset
bypass, which the synthesis timer reads without the case analysis on
``test_mode``. Placed timing (record Placement timing) is the figure we judge.
