Antennas beyond the sign-off deck
=================================

The router checks and repairs antennas from the antenna values in the LEF
views, and sign-off runs the kit's antenna deck on the GDS. The kit's deck
takes a gate as protected when any diode sits on its net, also one that
only a higher metal joins. The sign-off command's notes on closing
(section ihp-sg13g2) give a stricter copy of that deck, which counts a
diode only where it protects the gate at the layer being judged, and they
allow an antenna ratio of up to 220 against the limit of 200 to stand. We
asked two questions: do the SRAM views give the router what it needs, and
does the stricter deck find anything on the final GDS.

SRAM antenna values
-------------------

Every SRAM LEF of the kit (28 files in ``libs.ref/sg13g2_sram/lef``) and
every platform copy (10 files, each the same as the kit's) gives
``ANTENNAGATEAREA`` on each input pin, with ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAMAXAREACAR`` for the metal inside the macro, and
``ANTENNADIFFAREA`` on each output. None of them lacks a value. For the
three masters that the block uses:

.. list-table::
   :header-rows: 1

   * - master
     - LEF the flow reads
     - input pins
     - with gate area
     - gate area per pin (um2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - platform copy
     - 284
     - 284
     - 0.20085, ``A_DLY`` 0.3367, ``A_BIST_EN`` 1.43 (Metal2) and 50.41 (Metal3)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - kit
     - 308
     - 308
     - 0.20085, ``*_DLY`` 0.3367, ``*_BIST_EN`` 1.43 and 27.17
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - kit
     - 312
     - 312
     - 0.20085, ``*_DLY`` 0.3367, ``*_BIST_EN`` 1.43 and 27.53

So the router sees the gates behind the SRAM pins, and the block needs no
run-time copy of an SRAM LEF with added values, unlike the sky130 SRAMs
that the notes describe.

Strict deck on the final GDS
----------------------------

``make antenna_strict`` writes the stricter copy of the kit's
``antenna.drc`` into ``build/antenna/`` at run time with the edit that the
notes give, checks that the edit changed exactly four lines, and runs the
copy with KLayout on one thread. We ran the same copy (the same file, byte
for byte) on C0's ``final.gds``, the layout of record Cell classes of the
routed layout, with topcell ``saffron_roi``.

The run took 22 minutes 49 seconds on one thread and 2.9 GB. It read every
layer of the design (6.2 million GatPoly, 13.3 million Metal1 and 18,216
TopMetal1 polygons, 38 diode recognition shapes from the 19 antenna
diodes), and the report holds no item in any of its 31 categories::

    Strict antenna deck: 0 markers

With no marker there is nothing to map to nets, and no net is over the
limit of 200, let alone the 220 that may stand. The flow's own check after
routing and the ECO reads 0 nets over its limit, and the 19 diodes that
the router placed are all on nets that the stricter deck also passes.

To see that the run can fail, we ran it on a small layout of one
``sg13g2_inv_1`` whose input holds a Metal1 plate of 229 um2 and no diode.
It gave 14 markers, Ant.b on both gates of the inverter from Metal1 up,
with a Metal1 ratio of 932. A marker's values give the ratio of each layer,
and its polygon is the gate, so on a real layout the net is the one on the
input pin of the cell under the polygon.

Strict deck on the later layouts
--------------------------------

``make antenna_strict`` ran again on the final GDS of closure run T6, which
R6 and R7 signed off, with 18 antenna diodes placed by the router (20
minutes on one thread)::

    Strict antenna deck: 0 markers in build/antenna/antenna.lyrdb

No gate is over the limit there either. The later layouts T9 (19 minutes)
and T10, which R11 and R12 signed off, gave the same result::

    Strict antenna deck: 0 markers in build/antenna/antenna.lyrdb

On T24, the layout of release 1.1 that R15 signed off, with 16 antenna
diodes, the deck ran for 23 minutes on one thread::

    Strict antenna deck: 0 markers in build/antenna/antenna.lyrdb

Not checked
-----------

* The strict deck ran on C0, T6, T9, T10 and T24. The trial layouts of record
  Cell classes of the routed layout (C1, C3) and the other closure trials
  were not run through it.
* We did not measure how close the largest ratios come to 200, since the
  deck writes only the gates above the limit.
