Placement timing
================

Runs P1 and P2 took the synthesized netlist through the floorplan, the scan
flop swap, the power grid, global and detailed placement (``make place``)
and timed the placed design in the three modes at the slow corner with
estimated parasitics, ideal clocks, 5% derates and 3% setup uncertainty.
The goal at this stage is WNS no worse than -0.43 ns (5% of 8.695 ns) in
``func``, and no structural miss in ``bist`` and ``shift``.

P1: 6 lanes, reset bypass folded
--------------------------------

``func`` missed by -2.876 ns, TNS -207.3 ns, over 132 endpoints. Every
failing path started at ``ctrl_rst_n`` (input budget 8.695 ns, half the
``ctrl_clk`` period) and ended at ``clk`` registers in ``const_store``
(bank address and data) and ``fit_seq`` (answer data and access state).
Synthesis had folded the ``test_mode`` bypass of the reset synchronizer
into the logic behind it, as an AND of the pin with the second stage, so
the case analysis ``test_mode = 0`` no longer cut the pin off from the
domain's reset and from the "control domain in reset" flag that the core
reads.

Fix: the bypass is an instantiated ``sg13g2_mux2_1`` in ``reset_sync``,
which synthesis keeps as it is. With ``test_mode`` at 0 the reset pins
again reach only the first synchronizer stage. We also moved to 5 lanes
here (record First synthesis and the lane count).

P2: 5 lanes
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - P1 (6 lanes)
     - P2 (5 lanes)
   * - ``func`` WNS / TNS (ns)
     - -2.876 / -207.3
     - +0.354 / 0.000
   * - ``bist`` WNS (ns)
     - -2.876
     - +0.354
   * - ``shift`` WNS (ns)
     - +14.19
     - +12.615
   * - worst hold, ideal clocks (ns)
     - -0.666
     - -0.663
   * - structural misses, all modes
     - 0
     - 0
   * - global-route estimate, overflow
     - 0
     - 0
   * - core (um)
     - 3,009.60 x 1,508.22
     - 2,913.60 x 1,459.08
   * - utilization after placement
     - 55.8%
     - 55.3%

The worst ``func`` path of P2::

    Startpoint: u_mbist.expect_ones[2]   (sg13g2_sdfrbpq_1, clk)
    Endpoint:   u_mbist.mbist_fail       (sg13g2_sdfrbpq_1, clk)
      ... 14 cells, the read compare of the BIST over the bank words ...
                         7.721   data arrival time
                         8.075   data required time
                         0.354   slack (MET)

The next paths run from the collected half sums in ``fit_seq`` to the
product results in ``fit_post`` (+0.616 ns): the 37-bit add and
saturation. The fit lanes' accumulate loop is not among the ten worst.

The hold figure comes from ideal clocks against the SRAMs' hold times on
address and data pins and is left to the clock tree and hold repair, which
this stage does not run. The global-route estimate is run at detailed
placement only to read congestion; its routes are not kept.

Layout at P2 (cells grey, macros green; pins at the edges):

.. image:: img/placed_l5.png

The picture is made by ``make place`` (the flow's picture script, from the
placed DEF) and scaled to 1,200 pixels with ImageMagick's ``convert``.

Unchecked here: clock tree, routing, extraction, the fast corner and the
sign-off timing, which come with the first full pass.
