Final sign-off run
==================

This record covers the first full sign-off runs, R3 and R4. The released
layouts and their sign-off runs are in the closure record (T10, R11 and
R12, release 1.0) and the idle-power record (T24, release 1.1), and their
sign-off and clean rebuilds (R12 to R20) in the clean-rebuild record.

R3 is the layout that the flow builds at the commit that joins every
strapped rail to its Metal5 strap (``32fa128``): the frozen RTL, the pixel
stages fenced at one third and two thirds, every port and scan input
buffered, 20 scan chains with one lock-up latch, the clock trees, routing,
the ECO stage and the GDS. The sign-off command ran in full on it (``signoff
run signoff/saffron_roi.toml --record``, 29 minutes).

Every check passed or was not applicable, except two. ``mutants`` is open
(25 of 30 caught against 85%, listed in ``signoff/pending``). ``goals``
failed on one of our own outline goals, the core height, because sign-off
measures the core over the rows (1,288.98 um), which stop at the macro
rows along the north and south edges; the outline is now held by the die's
width and height and the core width, and ``--only design,bench,placement,goals``
then passed 8 of 8 goals. R4 is the same layout under the corrected
configuration.

R4 (``signoff run signoff/saffron_roi.toml`` at commit ``0bb46c3``, 27
minutes) ends::

    PASS  slack        63 of 63 items passed, 303 s
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  lvs          12 of 12 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN saffron_roi (not signed off): 29 passed; open: mutants;
      not applicable: frozen, rebuilt, levels, faults

So every check passes but the mutants, which stand in ``signoff/pending``,
and the block is not signed off. Its figures equal R3's.

Worst paths at the slow corner in ``func`` (R4), by path group::

    clk           u_fit_seq.geo_addr[0] -> u_fit_seq.mack_rdata[13]       +0.505 ns
    asynchronous  u_core_reset.sync_second -> u_in_buffer ... rd_data[12] +1.158 ns
    ctrl_clk      u_core_reset.sync_second -> u_ctrl_regs.axi_rdata[11]   +1.250 ns

The worst ``clk`` path is the geometry read answer in the memory-access
path; the lane arithmetic is no longer among the worst.

Excerpt of R3::

    PASS  drc          3 of 3 items passed, 1742 s
    PASS  lvs          12 of 12 items passed, 1656 s
    PASS  routing      6 of 6 items passed, 1150 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  slack        63 of 63 items passed, 286 s
    PASS  clocks       24 of 24 items passed, 576 s
    PASS  electrical   28 of 28 items passed, 277 s
    PASS  ir           2 of 2 items passed, 1133 s
    PASS  power        4 of 4 items passed, 896 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  rtl          7 of 7 items passed, 1314 s
            note: not a full proof: 533 of 21744 compare points rest on
            20000 random cycles (g_fit_lane[0].u_fit_lane.pp_high[10] ...)
    PASS  gatesim      24 of 24 items passed, 375 s
    PASS  crossings    6 of 6 items passed, 245 s
    OPEN  mutants      1 of 2 items passed, 314 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  goals        9 of 10 items passed, 0 s
            fail core_height_um/min: 1289 (at least 1459)

.. list-table::
   :header-rows: 1

   * - figure
     - R3
   * - setup slack, worst over modes and corners
     - +0.505 ns
   * - hold slack, worst over modes and corners
     - +0.083 ns
   * - clock skew, insertion delay
     - 0.352 ns, 1.861 ns
   * - port skew
     - 0.252 ns
   * - clock slew at the typical corner
     - 94 ps (limit 150)
   * - power in the workload window, typical corner
     - 61.7 mW, 16.9 mW of it in the SRAMs, 8.6 mW of clock
   * - static IR drop at that power
     - 0.298% (3.58 mV), limit 1.6%
   * - DRC markers, router violations
     - 0, 0
   * - cells placed, cell area
     - 58,402, 867,849 um2
   * - utilization (cells and macros over the rows)
     - 65.4%
   * - wire length
     - 4.17 m
   * - synthesized cells
     - 42,890

The project's own checks on the same layout (``make own_checks``,
``make power_routed``): the floorplan and scan check, the shift through all
20 chains (5,981 flops, each stream seen after exactly its chain's length),
the four-state reset check on the netlist and the RTL, and the clock-tree
report (clk skew 0.289 ns at slow against 0.30, SRAM pins within 0.072 ns
of the mean register arrival, insertion 1.63 to 1.92 ns at slow) all pass.
Power on the routed design: idle 14.3% and partial load 40.7% of full load
(record Power grid and IR drop).

Unchecked here: the kit's extra DRC rules (left out by configuration, as a
release of this size leaves them out), the density rules, and the stricter
antenna deck of the sign-off notes. ``make signoff`` was not run as one
command from a clean checkout in this session; its parts (``make route``,
the sign-off command, ``make own_checks``, ``make power_routed``) were run
on the same tree one after another.

Layout R3, routed (cells grey, macros green, routing red and green):

.. image:: img/routed_r3.png

The picture is the flow's picture script on the final DEF, scaled to 1,200
pixels with ImageMagick's ``convert``.
