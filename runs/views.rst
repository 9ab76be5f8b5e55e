Timing views at the sign-off RC corners
=======================================

The hand-off views of ``saffron_roi`` are a Liberty model of mode ``func``
at the slow and at the fast corner, the SPEF of each corner and the SDC of
each mode. Until now one SPEF with nominal RC served both Liberty views,
while sign-off times the slow corner at maximum RC and the fast corner at
minimum RC. This record covers how we matched sign-off's corners, how the
views compare with sign-off's flat timing, and the delivered constraints.

All figures are from the final layout of the flow at commit ``6dabdfd``
(``build/layout/final.odb``, SHA-256 ``5ac353ed...``). Two runs made them:

* V0, ``signoff run signoff/saffron_roi.toml --only parasitics,slack -v
  --out build/views_work/so1``, which passed both checks.
* V1, ``make views_check``, which times the flat block, the views in a
  wrapper and the delivered constraints, into ``build/views_check/``.

RC corners
----------

The scripts and logs that V0 left show how sign-off forms its corners.

* It extracts once, with OpenROAD's extraction and the kit's rules
  (``IHP_rcx_patterns.rules``, the same file as the platform's
  ``rcx_patterns.rules``), with the cut resistances of the technology LEF.
* It writes the result three times and changes only the capacitance unit
  of each copy: 1.12 pF for the slow corner, 1 pF for typical and 0.88 pF
  for the fast corner. Resistance stays nominal.

We do the same. ``flow/extract_corner.tcl`` reads the final DEF in OpenROAD,
extracts with the platform's rules and writes ``final_rcmax.spef`` and
``final_rcmin.spef``, each in a make step with its own content stamp. Apart
from the date line, both files are identical to V0's slow and fast SPEFs.
The nominal ``final.spef`` still comes from the layout tool's own extraction,
because the typical-corner power runs and the ECO read it.

We did not use the layout tool's extraction for the corners. Its total
capacitance is within 4% of sign-off's (median per net), but it gives the
nets a fifth to a third of the resistance (median 0.16, and 0.37 with
``-lef_res``). For example, ``pix_in_data[113]`` has 9.2 ohm against
45.2 ohm. On the port paths that moved the slow view by up to 157 ps.

Views
-----

``flow/views.tcl`` writes the slow view from the maximum-RC SPEF and the
fast view from the minimum-RC SPEF, each in a session of its own, from the
functional constraints less their ``set_driving_cell`` lines. The standard
cells are now read from the platform's Liberty, which sign-off times with.
The kit's later revision (0.1.4 against 0.1.3) made the slow view up to
105 ps slower on input setup.

Both SPEFs are also copied to ``build/views/saffron_roi_rcmax.spef`` and
``saffron_roi_rcmin.spef``, which replace ``saffron_roi.spef``.

Comparison with flat timing
---------------------------

Each view is read in OpenSTA as one cell in a wrapper netlist with the same
ports, with its abstract LEF. The budgets are those of ``func.sdc`` as the
flat timer holds them, with clocks, uncertainties, derates, loads and
driving cells. Each reference pin inside the block becomes its clock
arrival at that corner, added to input delays and taken off output delays.
OpenSTA takes the pin's late arrival for ``-max`` and its early arrival for
``-min``, on inputs and outputs alike, so the wrapper does the same.

The 5% derates are applied in the wrapper as well. The layout tool writes
the input checks of a view with the derates included and the clock-to-output
arcs without them, and OpenSTA derates delay arcs and not checks, so the
chip's derate lands where the view left it out.

The flat side is OpenSTA on the final DEF with the corner SPEF and the same
Liberty, one corner a session, as sign-off times it. It reproduces V0
exactly. The worst slacks are equal (setup 0.504553 ns slow and 2.895180 ns
fast, hold 0.350541 ns slow and 0.082610 ns fast), and the 516 output checks
that V0 lists per port agree within 1 fs. Sign-off lists an input port only
where it starts the worst path to some endpoint, so the input figures below
come from this flat run.

The table gives view minus flat for every port that the flat block times
(run V1). Clock ports, ports under case analysis and the six unread
``axi_*prot`` inputs are left out.

.. list-table::
   :header-rows: 1

   * - corner
     - ports, check
     - worst flat (ns)
     - worst view (ns)
     - view minus flat (ps)
     - without a clock driver (ps)
   * - slow
     - inputs, setup
     - 0.9682
     - 1.0138
     - +2.4 to +48.7
     - -6.1 to +1.6
   * - slow
     - inputs, hold
     - 0.3505
     - 0.2972
     - -58.5 to -5.5
     - -7.6 to +5.3
   * - slow
     - outputs, setup
     - 1.4014
     - 1.3467
     - -58.2 to -6.7
     - -6.4 to -0.6
   * - slow
     - outputs, hold
     - 0.5012
     - 0.5486
     - +5.2 to +48.5
     - -2.7 to +1.6
   * - fast
     - inputs, setup
     - 2.8952
     - 2.9237
     - +1.8 to +29.3
     - -4.5 to +0.8
   * - fast
     - inputs, hold
     - 0.1203
     - 0.0888
     - -32.7 to -4.2
     - -1.3 to +3.8
   * - fast
     - outputs, setup
     - 3.1826
     - 3.1501
     - -33.5 to -4.5
     - -1.9 to +0.1
   * - fast
     - outputs, hold
     - 0.1963
     - 0.2217
     - +3.1 to +28.9
     - -1.2 to +0.4

Every difference over 10 ps comes from the driving cell that the SDC puts
on the clock ports (``sg13g2_buf_4`` on ``clk`` and ``ctrl_clk``). In the
flat block that cell drives the port's wire to the root buffer. The view
sees only a pin capacitance of 0.19 pF on ``clk``, and its arcs are written
with no driver on the clock ports. The view then acts as if its clock came
up to 59 ps later at the slow corner, with the same sign on every port:
optimistic for input setup and output hold, pessimistic for input hold and
output setup. With the driving cell left off the clock
ports on both sides (the last column), every port agrees within 7.6 ps. At
the chip the clock pin is driven by the chip's own tree, which the chip
times against the view's pin capacitance, so we leave the writer as it is.

Before and after
----------------

The old views were written from the layout tool's nominal extraction with
the kit's Liberty. One slow-corner view was built for each cause alone,
each against the flat block without a driving cell on the clock ports
(scratch runs in ``build/views_work/proto``, same scripts).

.. list-table::
   :header-rows: 1

   * - slow view built with
     - input setup (ps)
     - input hold (ps)
     - output setup (ps)
     - output hold (ps)
   * - layout tool's nominal RC, kit Liberty (the old view)
     - -174.2 to +121.1
     - -107.6 to +164.3
     - +8.6 to +333.0
     - -313.7 to -51.2
   * - sign-off's SPEF, kit Liberty
     - -104.7 to -7.5
     - -45.9 to -7.3
     - -37.6 to -18.7
     - -34.2 to -17.0
   * - layout tool's maximum RC, platform Liberty
     - -157.1 to +18.3
     - -13.4 to +145.8
     - +9.5 to +115.2
     - -102.5 to -10.0
   * - layout tool's maximum RC, kit Liberty
     - -210.7 to -3.0
     - -33.3 to +123.7
     - -12.7 to +93.2
     - -126.1 to -31.8
   * - OpenROAD's maximum RC, platform Liberty (now)
     - -6.1 to +1.6
     - -7.6 to +5.3
     - -6.4 to -0.6
     - -2.7 to +1.6

Delivered constraints
---------------------

The working SDCs source the sign-off SDC procedures and call ``at_mean_arrival``,
which the chip team does not have. ``flow/sdc_references.tcl`` reads each
mode on the final layout with both corners loaded at their own SPEF, so
the procedures pick the register nearest the mean clock arrival at both.
``flow/deliver_sdc.py`` then writes ``build/views/sdc/`` with the procedures'
choice as plain ``-clock`` and ``-reference_pin`` words. All three modes
pick the same registers, so the modes share one ``common.sdc`` there.

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - mean register arrival, slow (ns)
     - fast (ns)
   * - ``clk``
     - ``u_in_buffer.wr_data_q[91]$_DFFE_PN0P_/CLK``
     - 1.8603
     - 0.7862
   * - ``ctrl_clk``
     - ``u_ctrl_regs.mreq_wdata[16]$_DFFE_PN0P_/CLK``
     - 0.8864
     - 0.3792

The working SDC picks its register one corner at a time, as sign-off does,
and the delivered one keeps the register chosen for both. V1 times the
final layout with each, one corner a session, and compares every port and
the worst slacks. The limit is 5 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup, working (ns)
     - worst hold, working (ns)
     - worst setup, delivered (ns)
     - worst hold, delivered (ns)
     - largest port change (ps)
   * - func, slow
     - 0.504553
     - 0.350541
     - 0.504553
     - 0.350229
     - -0.68 (``axi_arready`` setup)
   * - func, fast
     - 2.895180
     - 0.082610
     - 2.895603
     - 0.082610
     - +0.88 (``axi_rdata[29]`` setup)
   * - shift, slow
     - 11.488080
     - 0.350541
     - 11.488425
     - 0.350229
     - -0.68 (``axi_bvalid`` setup)
   * - shift, fast
     - 15.918797
     - 0.120302
     - 15.919220
     - 0.119920
     - +0.89 (``axi_arready`` setup)
   * - bist, slow
     - 0.504553
     - 0.350541
     - 0.504553
     - 0.350229
     - -0.68 (``axi_arready`` setup)
   * - bist, fast
     - 2.895180
     - 0.082610
     - 2.895603
     - 0.082610
     - +0.88 (``axi_rdata[29]`` setup)

The delivered SDC therefore times the final layout to the working SDC's
slacks within 0.9 ps in every mode at both corners. The working figures
equal V0's at each corner. The six unread ``axi_*prot`` inputs are written
as untimed, because the timer gives such a port a slack only when the
graph was built after its input delay, which depends on the order of the
session and not on the constraints.

Checks seen to fail
-------------------

Each check that V1 makes was run once on a bad input and failed.

* The view comparison, on the old slow view (the layout tool's nominal
  extraction with the kit's Liberty) against the flat block without a clock
  driver: ``FAIL ... 1161 differences over 10 ps``, with input setup from
  -174.2 to +121.1 ps and output hold from -313.7 to -51.2 ps.
* The constraint comparison, on a delivered ``common.sdc`` whose ``clk``
  reference is a late register (``u_pix_pass.stage_data[113]``):
  ``func_slow ... +258.27 ps roi_valid setup OVER`` and ``FAIL``.
* ``deliver_sdc.py``, on a ``common.sdc`` that sources a second file from
  the procedures' folder: it stopped with ``common.sdc sources a file outside
  the hand-off folder``. On references where ``shift`` picks another
  ``ctrl_clk`` register it stopped with ``shift and func pick different
  reference pins, so common.sdc can't be shared``. It wrote no file in
  either case.

Not checked
-----------

* The views are of ``func`` only. Shift and BIST at chip level are timed
  flat, from the netlist, the SPEF and the mode's SDC.
* Sign-off's own per-port figures cover the outputs and only some inputs.
  The inputs rest on the flat OpenSTA run, which agrees with sign-off
  wherever sign-off gives a figure.
* The typical corner has no view, and no full sign-off run was made on
  these outputs.
* The layout tool credits clock reconvergence between a reference pin and
  the launching register, which OpenSTA does not. Timed by the layout tool,
  the delivered SDC moves ``scan_out`` slacks by up to 70 ps against the
  working SDC, so V1 compares the constraints in OpenSTA. For the same
  reason, and because the flow reads the kit's Liberty, the flow's own
  summary (``final_timing.rpt``) reads 0.384 ns of setup slack at the slow
  corner where sign-off reads 0.505 ns.

Views of T6
-----------

``make views_check`` ran again on the layout of closure run T6, which R6 and
R7 signed off. The flat figures equal R6's worst slacks (setup +0.497 ns,
hold +0.025 ns). The differences keep the same cause and size as above.

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off's budgets, view minus flat
     - same, without a driver on the clock ports
   * - slow
     - -34.1 to +28.2 ps
     - -7.3 to +3.7 ps
   * - fast
     - -22.3 to +19.8 ps
     - -3.7 to +2.5 ps

The delivered SDC times T6 within 1.2 ps of the working SDC in every mode at
both corners::

    func_slow     0.496851  0.256882  0.496851  0.257530    +0.72 ps roi_data[59] setup
    func_fast     2.948444  0.025480  2.949638  0.024399    +1.20 ps rst_n setup

With sign-off's driving cell on the clock ports, the fast view reads the
worst input hold (``seg_data[101]``) at +4 ps against +25.5 ps flat, so the
view is pessimistic there by the cell's share, as at R3.

Views of T9 and T10
-------------------

On T9 the check failed: without the clock ports' driving cell, 23 port
figures at the slow corner and 18 at the fast corner differed from flat
timing by more than 10 ps, all of them ``scan_in`` inputs, up to 65 ps
(``scan_in[17]``, setup). The tree stage's repair had taken seven scan
input buffers out, so those ports drove a long net straight to a hold
buffer at the chain head, whose delay the view reduces to one arc. The
flow now holds those buffers (closure record, T10), and on T10, the layout
that R11 to R14 signed off, every port is within 10 ps again:

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off's budgets, view minus flat
     - same, without a driver on the clock ports
   * - slow
     - -13.8 to +5.8 ps (25 input holds over 10 ps)
     - -7.8 to +4.0 ps
   * - fast
     - -6.3 to +4.2 ps
     - -5.2 to +3.7 ps

The 25 slow-corner input holds over 10 ps with sign-off's budgets come from
the driving cell on the clock ports, as above. The delivered SDC times T10
within 0.7 ps of the working SDC in every mode at both corners::

    func_slow     0.449673  0.312017  0.449673  0.312573    -0.62 ps axi_araddr[3] setup
    func_fast     2.919608  0.097006  2.918931  0.097207    +0.68 ps pix_out_data[123] setup

Views of T24 (release 1.1)
--------------------------

``make views_check`` on T24, the layout that R15 signed off, passes. Every
port is within 10 ps of flat timing once the clock ports carry no driving
cell:

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off's budgets, view minus flat
     - same, without a driver on the clock ports
   * - slow
     - -13.6 to +7.1 ps (48 input holds over 10 ps)
     - -7.4 to +6.1 ps
   * - fast
     - -6.4 to +4.2 ps
     - -5.3 to +4.7 ps

As on T10, the slow-corner input holds over 10 ps with sign-off's budgets
come from the driving cell on the clock ports. There are 48 of them here
against 25 on T10, at up to 13.6 ps against 13.8 ps. The delivered SDC
times T24 within 1.9 ps of the working SDC in every mode at both
corners::

    func_slow     0.525292  0.312947  0.525292  0.313100    +1.85 ps pix_out_data[31] setup
    func_fast     2.862685  0.086479  2.864259  0.086479    -1.58 ps roi_data[48] setup

Views of T39 (release 1.3)
--------------------------

``make views_check`` on T39 (release 1.3, commit ``30bd052``) failed on one
port. Without a driver on the clock ports, the views read the input hold of
``seg_valid`` 26.9 ps below flat timing at the slow corner and 12.5 ps below
at the fast corner. Every other port was within 7.9 ps.

The worst hold path from ``seg_valid`` is the same on both sides. It ends at
``u_seg_rx.skid_data[6]`` through the skid register's input mux, and not at
the clock gate of ``seg_rx``, whose gating hold has 2.26 ns of slack. The
capture clock agrees within 1 ps, and neither side credits reconvergence on
this path. The difference lies in one arc of the mux cell ``_45727_``
(``sg13g2_a22oi_1``), whose ``A1`` and ``B2`` inputs both carry
``seg_valid``::

    flat timing               0.1022   2.7630 v _45727_/Y (sg13g2_a22oi_1)
    layout tool, as written   0.0775   2.6624 v _45727_/Y (sg13g2_a22oi_1)

By default the layout tool times inputs of a gate that carry one signal as
switching together, and shortens the early delay of such an arc (27.6 ps
here). Sign-off and the flat run time every arc alone. The views take their
checks from the layout tool's timing, so the slow view asked 28.4 ps more
hold of ``seg_valid`` (13.3 ps at the fast corner). The same setting moved
the hold tables of about 100 other inputs by up to 9.5 ps. ``flow/views.tcl``
now has the layout tool time every gate input alone, through the layout
hooks, before it writes a view. We checked the two suspects of the
sign-off notes first: each corner's view is written in a session of its
own, and from constraints without ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - corner, comparison
     - ``seg_valid`` hold before (ps)
     - after (ps)
     - largest other difference after (ps)
   * - slow, no clock driver
     - -26.9
     - +1.5
     - -7.9 (``seg_data[13]`` setup)
   * - fast, no clock driver
     - -12.5
     - +0.8
     - -5.4 (``seg_data[13]`` setup)
   * - slow, sign-off's budgets
     - -29.1
     - -0.7
     - -10.3 (``axi_rdata[10]`` setup)
   * - fast, sign-off's budgets
     - -13.7
     - -0.4
     - -7.2 (``axi_rdata[26]`` setup)

With sign-off's budgets the slow corner now records 20 differences over
10 ps, all of them output setups from the driving cell on the clock ports,
against 48 before. The input holds among those 48 came from the mux timing
as well as from that cell, so the input holds recorded on T10 and T24 may
partly have the same cause; we did not time those layouts again. The flat
figures did not change. These runs were made in a build folder of their
own, where T39 was routed again from the changed make include, and its
database, DEF and GDS came out identical to T39's.

The comparison failed on the old views as above. It also failed on the new
slow view with the falling hold table of ``seg_valid`` raised by 20 ps
(``seg_valid`` at -18.5 ps, one difference over 10 ps). No sign-off run
was made on these views of T39. The layout tool's own timing in the other
stages, hold repair included, still takes such inputs as switching
together, which errs on the safe side for hold.
