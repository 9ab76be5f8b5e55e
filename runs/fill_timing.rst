Metal fill and timing
=====================

The block ships without metal fill, and the chip fills it. On T52 at
135 MHz the worst setup path has +0.157 ns (an output-buffer read
register) and the worst hold path +0.065 ns, both extracted without fill.
We measured what fill's capacitance takes from those margins on copies of
T52. The layout itself was only read.

Method
------

``make fill_timing`` (``flow/fill.mk``) works under ``build/fill`` and
takes about eight minutes with ``-j2``. Each case is a copy of T52's
final database, filled by ``flow/fill.tcl`` and written as a DEF:

* The router's density fill (``density_fill``) with the platform's fill
  rules draws the fill over the whole outline, on Metal1 to Metal5 and
  TopMetal2. TopMetal1 is left out, because the block already covers
  69.35% of it against the kit's maximum of 70%.
* ``flow/extract_corner.tcl`` extracts each copy with OpenROAD and the
  platform's rules, as sign-off does, and scales the capacitance by 1.12
  for the slow corner and 0.88 for the fast one.
* ``flow/fill_timing.tcl`` times each case in ``func`` at both grades and
  both corners, one corner a session, with the platform's cell Liberty and
  the kit's SRAM Liberty. Fill changes no cell or net, so every case reads
  T52's own database and only the SPEF differs.
* ``flow/fill_compare.py`` compares the cases and gives the verdict. It
  passes only if the extractor sees the fill as drawn and both grades meet
  setup, hold and the slew and capacitance limits at both corners.

``make fill_density``, also in ``flow/fill.mk``, merges the GDS of the
``drawn`` copy and runs the kit's density rules on it with the kit's own
runner, in about ten minutes.

.. list-table::
   :header-rows: 1

   * - case
     - fill
     - extracted by
   * - ``unfilled``
     - none, T52 written again by the fill script
     - OpenROAD
   * - ``drawn``
     - the platform's rules, as fill shapes
     - OpenROAD
   * - ``grounded``
     - the same shapes drawn as wires of VSS
     - OpenROAD
   * - ``kit_spacing``
     - 4 um and 1 um squares 2 um apart and 0.42 um from other metal, the
       sizes and spacings of the kit's metal filler, as VSS wires
     - OpenROAD
   * - ``corridor_open``
     - ``grounded`` without Metal5 fill over the pixel corridor
     - OpenROAD
   * - ``corridor_clear``
     - ``grounded`` without fill on Metal2 to Metal5 over the corridor
     - OpenROAD
   * - ``router_unfilled``, ``router_drawn``, ``router_grounded``
     - the DEFs of ``unfilled``, ``drawn`` and ``grounded``
     - the router

The pixel corridor is the input band between the input-buffer row and
bank row A, less the macro halos, from y = 1,177.68 to 1,296.78 um across
the whole width.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - F1
     - first run, five fill cases and two router cases
     - fill not seen as drawn, grounded fill met everywhere, 6 min 12 s
   * - F2
     - ``corridor_clear`` added, path reports to the worst endpoints
     - as F1, 2 min
   * - F3
     - ``router_grounded`` added, slew and capacitance limits
     - as F1, 45 s
   * - F4
     - the record run, from an empty ``build/fill``
     - FILL TIMING NOT PASSED, 7 min 40 s, 69 tool sessions, 0.53 GB peak
   * - F5
     - the target on a database that already holds fill
     - failed at the fill step, as it must
   * - F6, F7
     - the verdict on copies of F4's reports, one with an unreadable
       line, one with a report removed
     - both failed, as they must
   * - F8, F9
     - the verdict on copies of F4's reports, judging ``grounded`` as if
       it were the drawn fill, once as written and once with its 135 MHz
       slow setup slack set to -0.010 ns
     - PASS and FAIL, which shows both branches of the verdict
   * - F10
     - ``make fill_timing`` again after the last edit of the verdict script
     - nothing rebuilt, the same report as F4, 8 s
   * - F11
     - ``make fill_density`` from an empty report folder
     - 11 density markers of 8 rules, none of a maximum-density rule,
       9 min 26 s, 1.9 GB peak
   * - F12
     - ``make fill_density`` on a GDS cut off after 2 kB
     - the kit's runner stopped, and the target failed, as it must

F4 ends with::

    fill as drawn seen by the extractor: no
    fill as a ground net seen by the extractor: yes
    FILL TIMING NOT PASSED: the extractor does not see the fill as drawn. With the fill as a ground net (grounded), timing meets setup, hold and the slew and capacitance limits at both grades and corners

F5 ran on a scratch copy of T52 that the router had filled, and stopped
at its first fill step with ``already holds fill``. F6 stopped with
``line not understood in .../grounded/timing/135_fast.tsv: summary
hold_wns -`` and F7 with ``missing timing report
.../kit_spacing/timing/115_slow.tsv``. Each exited non-zero.

The fill
--------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - share of the block
     - shapes over SRAMs
     - block with fill (F11)
   * - Metal1
     - 22,818
     - 5.29%
     - 0
     - 31.17%
   * - Metal2
     - 54,301
     - 12.58%
     - 0
     - 30.65%
   * - Metal3
     - 40,238
     - 9.33%
     - 0
     - 32.39%
   * - Metal4
     - 65,816
     - 15.25%
     - 0
     - 35.89%
   * - Metal5
     - 76,741
     - 17.78%
     - 40,854
     - 34.85%
   * - TopMetal2
     - 40,992
     - 47.50%
     - 15,930
     - 47.50%

Each layer's density with fill is D3's without fill plus the fill's
share, since fill keeps its distance from other metal. Fill lands on
Metal5 and TopMetal2 over the SRAMs and on no lower layer there.

The kit's density rules on the filled copy (F11) leave 11 markers, against
D3's 83 on the unfilled block. Metal4 as a whole, the Metal4 and Metal5
windows and TopMetal2 now pass. Active is not filled here.

.. list-table::
   :header-rows: 1

   * - rule
     - limit (%)
     - lowest (%)
     - windows (um), lower-left corner
   * - AFil.g
     - 35 (min)
     - 30.98
     - whole block
   * - M1.j, M2.j, M3.j, M5.j
     - 35 (min)
     - 31.17, 30.65, 32.39, 34.85
     - whole block
   * - M1Fil.h
     - 25 (min)
     - 20.84
     - (2000, 400), (2127.04, 400), (2127.04, 674.2)
   * - M2Fil.h
     - 25 (min)
     - 22.36
     - (1600, 0), (1600, 400)
   * - M3Fil.h
     - 25 (min)
     - 24.59
     - (1600, 400)

At the kit filler's spacings (``kit_spacing``) the shares rise to 7.97%,
13.91%, 10.06%, 16.19% and 18.31% on Metal1 to Metal5, which by the same
sum gives 33.85%, 31.98%, 33.13%, 36.83% and 35.38%. That copy holds its
fill as VSS wires and was not run through the density rules.

What the extractor sees
-----------------------

OpenROAD's extraction does not see the fill as drawn. The nominal, slow
and fast SPEFs of ``drawn`` are the same as those of ``unfilled`` but for
the date line, and those in turn are the same as T52's own
``final_rc*.spef``. Drawn as VSS wires, the fill is counted:

.. list-table::
   :header-rows: 1

   * - case
     - total net capacitance, nominal (pF)
     - against its reference
   * - ``unfilled``
     - 654.983
     -
   * - ``drawn``
     - 654.983
     - +0.000 pF
   * - ``grounded``
     - 676.500
     - +21.516 pF (+3.28%)
   * - ``kit_spacing``
     - 685.151
     - +30.167 pF (+4.61%)
   * - ``router_unfilled``
     - 673.924
     -
   * - ``router_drawn``
     - 686.672
     - +12.747 pF (+1.89%)
   * - ``router_grounded``
     - 695.824
     - +21.900 pF (+3.25%)

The router's extraction does count drawn fill, at 58% of what it gives
the same shapes as a ground net, which fits floating fill. Its
own documentation does not say how it treats fill, and it gives T52 2.9%
more capacitance than sign-off's extraction, so we take only its changes,
not its slacks.

A grounded shape adds more capacitance to its neighbours than a floating
one. The ``grounded`` case therefore bounds the drawn fill from above for
capacitance, and is what we judge the fill by. It is not a pass, because
sign-off's extraction never sees the fill that the chip will draw. Note
that it bounds capacitance, not every slack. In the router's extraction
the fill as drawn costs the worst hold path at the fast corner 0.3 ps
(``u_seg_rx.skid_data[100]``, +0.066 to +0.065 ns), where the same shapes
as a ground net give it 1.1 ps.

Timing before and after
-----------------------

Worst slack in ns, ``func``. Sign-off's figures are those of its reports
on T52 (R43 and R44).

.. list-table::
   :header-rows: 1

   * - grade
     - corner
     - check
     - sign-off
     - unfilled
     - grounded fill
     - change
     - router, fill as drawn
   * - 135 MHz
     - slow
     - setup
     - +0.157
     - +0.157
     - +0.158
     - +1.4 ps
     - +0.9 ps
   * - 135 MHz
     - fast
     - hold
     - +0.065
     - +0.064
     - +0.064
     - +0.2 ps
     - -0.3 ps
   * - 135 MHz
     - fast
     - setup
     - +1.796
     - +1.795
     - +1.769
     - -25.6 ps
     - -13.7 ps
   * - 135 MHz
     - slow
     - hold
     - +0.252
     - +0.250
     - +0.251
     - +1.2 ps
     - +0.3 ps
   * - 115 MHz
     - slow
     - setup
     - +1.407
     - +1.407
     - +1.408
     - +1.4 ps
     - +0.9 ps
   * - 115 MHz
     - fast
     - hold
     - +0.065
     - +0.064
     - +0.064
     - +0.2 ps
     - -0.3 ps
   * - 115 MHz
     - fast
     - setup
     - +3.046
     - +3.045
     - +3.019
     - -25.6 ps
     - -13.7 ps
   * - 115 MHz
     - slow
     - hold
     - +0.252
     - +0.250
     - +0.251
     - +1.2 ps
     - +0.3 ps

No case has negative slack, so there is no TNS, and no case breaks a slew
or capacitance limit. The worst slew slack falls from 20% to 18% of its
limit at the slow corner (the ``B_CLK`` pin of input-buffer slice 1), and
the worst capacitance slack from 32% to 28%. The closer fill of
``kit_spacing`` moves the 135 MHz slow setup by +7.5 ps and the fast hold
by +4.7 ps, and the fast setup by -22.3 ps.

The unfilled extraction equals T52's own SPEFs, and its slacks lie within
2 ps of sign-off's, always below them (setup -0.2 ps at the slow corner
and -1.1 ps at the fast one, hold -2.0 ps and -0.8 ps). The difference is
in the router's timer. OpenROAD's timer, run once on the same SPEF and
Liberty outside the target, gave sign-off's +0.157225 and +0.064515 ns.

Worst paths
-----------

The ten worst setup endpoints at 135 MHz, slow, are the output-buffer read
registers, in the same order with and without fill, and every one gains
(slack with grounded fill, without, change):

::

    +0.158  +0.157    +1.4 ps  u_out_buffer.u_sram_high.rd_data[15]$_DFF_PN0_/D
    +0.160  +0.158    +2.1 ps  u_out_buffer.u_sram_high.rd_data[14]$_DFF_PN0_/D
    +0.178  +0.172    +5.8 ps  u_out_buffer.u_sram_low.rd_data[26]$_DFF_PN0_/D
    +0.180  +0.174    +6.0 ps  u_out_buffer.u_sram_low.rd_data[31]$_DFF_PN0_/D
    +0.181  +0.177    +3.4 ps  u_out_buffer.u_sram_low.rd_data[27]$_DFF_PN0_/D
    +0.181  +0.176    +4.9 ps  u_out_buffer.u_sram_low.rd_data[30]$_DFF_PN0_/D
    +0.181  +0.177    +4.6 ps  u_out_buffer.u_sram_low.rd_data[28]$_DFF_PN0_/D
    +0.182  +0.178    +4.5 ps  u_out_buffer.u_sram_low.rd_data[29]$_DFF_PN0_/D
    +0.189  +0.185    +4.0 ps  u_out_buffer.u_sram_low.rd_data[22]$_DFF_PN0_/D
    +0.190  +0.185    +4.8 ps  u_out_buffer.u_sram_low.rd_data[20]$_DFF_PN0_/D

The path is launched at the SRAM's ``B_CLK`` and ends at a register on a
short net from ``B_DOUT`` (8 fF), so fill slows both of its clocks and
hardly its data. In the path reports the SRAM clock pin is reached 30 ps
later (1.747 to 1.777 ns) and the data 38 ps later, while the register's
clock pin is reached 37 ps later (9.253 to 9.290 ns) with 3 ps more
reconvergence credit.

The ten worst hold endpoints at the fast corner move by -1.0 to +3.0 ps:

::

    +0.064  +0.064    +0.2 ps  u_seg_rx.skid_data[100]$_DFFE_PN0P_/D
    +0.072  +0.070    +1.6 ps  u_seg_rx.skid_data[122]$_DFFE_PN0P_/D
    +0.072  +0.071    +1.2 ps  u_seg_rx.skid_data[125]$_DFFE_PN0P_/D
    +0.073  +0.071    +1.7 ps  u_const_store.bank_wdata[22]$_SDFFE_PP0P_/SCD
    +0.073  +0.071    +2.3 ps  u_seg_rx.skid_data[118]$_DFFE_PN0P_/D
    +0.074  +0.073    +1.0 ps  u_seg_rx.skid_data[120]$_DFFE_PN0P_/D
    +0.074  +0.072    +2.0 ps  u_seg_rx.skid_data[121]$_DFFE_PN0P_/D
    +0.075  +0.072    +3.0 ps  u_seg_rx.skid_data[109]$_DFFE_PN0P_/D
    +0.076  +0.075    +1.3 ps  u_seg_rx.skid_data[123]$_DFFE_PN0P_/D
    +0.076  +0.077    -1.0 ps  u_mbist.element[1]$_DFFE_PN0P_/SCD

At the fast corner the ten worst setup endpoints are first-stage pixel
registers, which lose 24 to 56 ps and keep more than 1.7 ns. At 115 MHz
the same endpoints come out in the same order with the same changes, the
setup slacks 1.250 ns higher. The lists at both grades and corners, and
those of the router's extraction, are in ``build/fill/fill_timing.rpt``.

Pixel stream
------------

The pixel inputs lose the most. At the slow corner the worst one
(``pix_in_data[29]`` into ``u_pix_pass.stage_data[29]``) goes from +0.658
to +0.581 ns with grounded fill, and loses 42 ps in the router's
extraction of the fill as drawn. Its input buffer (``sg13g2_buf_1``) drives
a 1.28 mm net, 543 um of it on Metal5, 357 um on Metal4 and 356 um on
Metal3. Fill raises that net's load from 182 to 194 fF, its slew from 1.15
to 1.23 ns and the buffer's delay from 0.765 to 0.815 ns.

Fill on Metal5 over the corridor plays no part in this. Only 81 Metal5
shapes fit there beside the 129 pixel wires, and taking them out
(``corridor_open``) moves the pixel paths by 0.1 ps. Taking out Metal2 to
Metal5 over the corridor (``corridor_clear``, 15,812 shapes) wins back
60 ps of the 77 ps at the slow corner and 20 ps of the 26 ps at the fast
one. At the slow corner it also takes back 26 ps of the 54 ps of hold that
fill gave the pixel paths.

.. list-table::
   :header-rows: 1

   * - case
     - pixel setup, 135 MHz slow
     - pixel setup, 135 MHz fast
     - pixel hold, 135 MHz fast
   * - ``unfilled``
     - +0.658
     - +1.795
     - +0.070
   * - ``grounded``
     - +0.581
     - +1.769
     - +0.084
   * - ``corridor_open``
     - +0.581
     - +1.769
     - +0.084
   * - ``corridor_clear``
     - +0.641
     - +1.789
     - +0.075
   * - ``router_drawn`` (against ``router_unfilled``)
     - -41.6 ps
     - -13.7 ps
     - +6.2 ps

Conclusion
----------

Fill bounded from above as a ground net leaves both grades met at both
corners with at least +0.158 ns of setup and +0.064 ns of hold. The
router's extraction of the fill as drawn moves no worst slack by more
than 13.7 ps, and the worst hold by -0.3 ps. The chip needs no fill rule
beyond the one the integration notes already give (no TopMetal1 fill over
the block). The corridor keep-out is not needed for timing, and we do not
ask for it.

Not measured
------------

* Fill as the chip draws it is not seen by sign-off's extraction. The
  ground-net bound stands in for it, and only the router's extraction,
  whose treatment of fill is undocumented, counts the fill as drawn.
* Coupling between signal nets through a floating fill shape, which a
  grounded shape hides, is not modelled.
* The filled copies were not checked by the kit's DRC deck, only the
  ``drawn`` copy by its density rules. It stays under the kit's global
  minimum of 35% on Metal1 to Metal3 and Metal5, and under 25% in six
  windows, so a chip fill that meets those rules adds more than was
  measured here.
* Fill over the SRAMs on Metal5 and TopMetal2 lies above wiring inside
  the macros, which their Liberty does not model. Whether the kit allows
  fill over its SRAMs was not checked.
* No active or poly fill was drawn. TopMetal2 fill lies over TopMetal1,
  which holds no signal wire, so it was drawn for density alone, and the
  chip's own TopMetal2 wiring over the block is not part of these runs.
* Only ``func`` was timed, not ``shift``, ``bist`` or ``capture``, and not
  the typical corner.

Review
------

A later reading (design review, row DR77) filled the pixel corridor's
Metal5 at the kit's minimum width and space, 50,771 shapes where the
platform's rules place 81, and timed it at 135 MHz. The pixel inputs fell
to +0.392 ns at slow and the block's worst hold to +0.055 ns at fast:
still met, but more than the cases above. The finding on Metal5 over the
corridor holds for the platform's rules only, and the integration notes
ask the chip to keep dense fill out of the corridor on Metal2 to Metal5.
That run was made in a scratch folder and is not a case of the target.

