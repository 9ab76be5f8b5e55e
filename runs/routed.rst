Routed layouts and the first sign-off runs
==========================================

R1 is the first layout taken to a GDS: the placed design of run P2 with
the scan chains stitched (20 chains of 298 to 299 flops, one lock-up
latch), one clock tree per clock, timing repair after the tree at the
slow and fast corners, global and detailed routing, antenna repair, fill
and the GDS merge. The sign-off command ran in full on it (``signoff run
signoff/saffron_roi.toml``, 28 minutes).

R2 is the next layout, with three changes that R1 called for or that the
plan asked for: the BIST compare registered per macro (RTL), the pixel
stages fenced at one third and two thirds of the width, and TopMetal1
straps of 14 um. Sign-off ran only the checks that these changes could
move (power, ir, slack, electrical, clocks, crossings, structure).

.. list-table::
   :header-rows: 1

   * - check
     - R1
     - R2
   * - drc, lvs
     - pass (0 markers), pass
     - not run
   * - routing, antenna, placement, grid, macros
     - pass (0 router violations)
     - not run (the flow's router showed 0)
   * - equiv, rtl, gatesim, bench, coverage, size
     - pass (rtl: 533 of 21,702 points rest on 20,000 random cycles)
     - not run
   * - crossings, structure
     - fail: the mbist_en entries matched nothing; AXI protection inputs
       unread and unlisted
     - pass, after the configuration was corrected
   * - setup slack, slow corner
     - -0.225 ns, 1 endpoint (BIST compare into ``mbist_fail``)
     - -0.245 ns, 8 endpoints (``fit_seq`` round phase to lane 0's term
       mux, across the spine)
   * - hold slack, fast corner
     - +0.096 ns
     - -0.018 ns, 1 endpoint (a scan path into ``u_mbist.func_first``)
   * - clocks
     - pass; skew 0.430 ns, port skew 0.331 ns
     - fail: ``u_core_reset.sync_first`` clocked at 2.461 ns against a
       mean of 1.930 ns (limit 0.5 ns with macros)
   * - electrical
     - fail: 10 pins over capacitance, 2 over slew
     - fail: 17 pins over capacitance, 1 over slew, and 206 ports that
       meet logic without a buffer
   * - power (typical, workload window)
     - 60.5 mW in all, 16.9 mW in the SRAMs, 8.4 mW of clock
     - 61.2 mW, 16.9 mW, 9.1 mW
   * - static IR drop, VDD / VSS (limit 1.6%)
     - 7.04% (84.5 mV) / 5.77%
     - 5.97% / 6.79% (81.5 mV)
   * - mutants
     - open, 25 of 30 (listed)
     - not run

Diagnosis
---------

* Setup in R1: the BIST compared all twelve macros' read words with the
  expected pattern in one cycle, fourteen cells deep from a register that
  fans out to 640 compare bits. The compare is now registered per macro
  and the fail flag takes the results a cycle later (RTL change, before
  the freeze). In R2 this path is gone; the new worst paths cross the
  spine from ``fit_seq`` at its east end to lane 0 at the west end, as
  the pixel fences moved cells in the input band.
* IR: the solver's currents show up to 0.7 mA in single Metal1 rail
  segments beside the tap straps, and only one rail stack every 86 um or
  so. With TopMetal1 straps 6.4 times wider the drop moved by about a
  sixth, so the straps are not what sets it; the work goes on in the grid
  (record Power grid and IR drop, when it exists).
* Electrical: a handful of long nets over the 300 fF limit after routing,
  and in R2 the input ports lost their buffers in timing repair; an ECO
  stage on the routed database follows.
* Port skew: one reset synchronizer flop sits on a late branch of the
  tree.

Layout R2, routed (cells grey, macros green, routing red and green):

.. image:: img/routed_r2.png

The picture is the flow's picture script on the final DEF, scaled to 1,200
pixels with ImageMagick's ``convert``.
