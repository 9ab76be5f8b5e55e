Saffron-ROI integration notes
=============================

``saffron_roi`` is the region-of-interest generator for one phi sector. It
is delivered as a hard block in IHP SG13G2 with GDS, LEF, Liberty at the slow
and fast corners, a netlist, SPEF and the SDC of each mode. The chip feeds it
two synchronous clocks, two active-low resets, a segment link, an ROI link, a
pixel hit stream that passes straight through, an AXI4-Lite control port and
the test ports. The ports and registers are specified in the Saffron-ROI
interface document. These notes cover what the chip must provide around them.

Every input is timed as driven by ``sg13g2_buf_4``, and every output with
30 fF of load. A weaker driver or a heavier load needs a buffer on the chip
side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - func and bist
     - shift
     - edge
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - south, centre
   * - ``ctrl_clk``
     - 57.5 MHz (17.39 ns)
     - 25 MHz (40 ns)
     - south, west part

``ctrl_clk`` is made by the chip's clock generator from the core clock, and
rises together with every second rising edge of ``clk``. The block times the
two as one synchronous system, and signals cross between them with no
synchronizer.

The chip must therefore deliver both clocks to the block pins with a skew of
at most 0.10 ns, either sign, at the slow and at the fast corner, in every
mode. This is a chip-level check. The block's SDCs add the 0.10 ns to the
uncertainty between the two clocks, and a larger skew at the pins breaks
setup or hold on the crossings without any report from the block's own
timing.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``ctrl_rst_n`` the control
domain (``ctrl_clk``). Both are active low. Inside the block each is
synchronized in two stages on assertion and on release, so a reset acts
only through clock edges.

* The clock of a domain must run while its reset is asserted. Without clock
  edges a reset has no effect, and at power-up the flops stay unknown.
* Each reset must stay asserted for at least four cycles of its own clock,
  which is 34.8 ns for ``rst_n`` and 69.6 ns for ``ctrl_rst_n``.
* Each reset input is timed against its own clock with 50% of the period as
  input budget (4.35 ns for ``rst_n``, 8.70 ns for ``ctrl_rst_n``) and a
  minimum delay of 0 ns. A reset from a source that is not synchronous to the
  clock is also allowed, because the first synchronizer stage resolves it.
* The two resets may be asserted alone or together, and released in any
  order.
* In ``test_mode`` the synchronizers are bypassed and both resets act
  directly.

A core reset alone loses the segments and ROIs held in the block and the
geometry table, and keeps the constant banks. The control domain clears
``CTRL.RUN`` and ``STATUS.CONST_VALID`` while it sees the core in reset.
Register accesses are served throughout, and memory accesses are answered
SLVERR. ``seg_ready`` and ``roi_valid`` are low from the second ``clk`` edge
after ``rst_n`` falls until the second edge after it rises.

A control reset alone returns the registers to their reset values, so the
sequencer finishes the segment it is issuing, pops no new one and drains.
While the control domain is in reset every AXI ready output is low. The
constant banks and the geometry table keep their contents.

Neither reset interrupts the pixel stream.

Start-up
~~~~~~~~

#. Start ``clk`` and ``ctrl_clk`` with ``test_mode``, ``scan_en`` and
   ``mbist_en`` low.
#. Assert ``rst_n`` and ``ctrl_rst_n`` for at least the minimum length, then
   release them.
#. Write the lane banks, the covariance bank and the geometry table over the
   control port, each bank word as its low half followed by its high half.
#. Set ``STATUS.CONST_VALID``, then ``CTRL.RUN``.

To change a table later, clear ``CTRL.RUN``, poll ``STATUS.DRAINED`` until it
reads 1, write the table, and set ``CTRL.RUN`` again. After any core reset,
steps 3 and 4 are repeated, since the geometry table is lost.

Test modes
----------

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
     - 115 MHz and 57.5 MHz
   * - shift
     - 1
     - 1
     - 0
     - both 25 MHz
   * - bist
     - 0
     - 0
     - 1
     - 115 MHz and 57.5 MHz

``test_mode``, ``scan_en`` and ``mbist_en`` are static. Each mode's SDC holds
them by case analysis, so they carry no timing budget and must be settled
before the mode's first clock edge. The scan and BIST ports have these
budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - budget
   * - ``scan_in``, ``scan_out``
     - shift
     - 40 ns
     - 10 ns in and out
   * - ``mbist_done``, ``mbist_fail``
     - func, bist
     - ``clk``
     - 4.3 ns out

The block has ``SCAN_CHAINS`` chains (24 by default) of at most 300 flops.
A chain that passes from ``ctrl_clk`` flops to ``clk`` flops has a lock-up
latch. The 0.10 ns pin-skew limit holds in shift as well. ``scan_out`` is
tied low in the RTL and driven only in the stitched netlist.

Memory BIST
~~~~~~~~~~~

``mbist_en`` may change only while ``rst_n`` is asserted, so that BIST never
starts on live traffic. The sequence is:

#. Assert ``rst_n`` and raise ``mbist_en``.
#. Release ``rst_n``. The controller runs March C- over every macro.
#. Wait for ``mbist_done``, then read ``mbist_fail`` (also in ``STATUS``).
#. Assert ``rst_n`` and lower ``mbist_en``.
#. Release ``rst_n`` and reload the tables as in the start-up steps 3 and 4.

During ``bist`` the pixel stream flows, ``seg_ready`` and ``roi_valid`` stay
low, and memory accesses over the control port are answered SLVERR.
``mbist_done`` and ``mbist_fail`` stay until the next core reset. BIST leaves
test patterns in every macro, which is why the reload is needed.

Supply taps
-----------

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are six
taps per net on TopMetal1, three on the north edge and three on the south,
at one sixth, one half and five sixths of the width. The chip feeds them from
its own TopMetal2 grid, which the block does not use.

The block's static IR drop is signed off from these taps to its cells,
against the limit derived in the Saffron-ROI floorplan notes, section Power
grid. The drop in the chip's grid down to the taps adds to it and must be
budgeted at chip level. The exact tap positions follow from the frozen
outline and are given by the block's LEF.

Pixel stream
------------

The pixel hit stream (``pix_in_valid`` and ``pix_in_data[127:0]``) enters on
the west edge and leaves as ``pix_out_valid`` and ``pix_out_data[127:0]`` on
the east edge, at the same height, exactly two ``clk`` cycles later. It has
no ready and is never stalled. Its two register stages run on the ungated
``clk`` and have no reset, so the stream keeps flowing through either reset
and through ``bist``. In shift the pixel registers are part of the scan
chains and carry no pixel data.

All 129 bits pass through whatever the valid, so ``pix_out_valid`` and
``pix_out_data`` are known two cycles after ``clk`` starts, given known
inputs. The input budget of 4.7 ns allows for a receiver across the die,
and the output budget is 3.5 ns (the Saffron-ROI floorplan notes, section
Port budgets).
