Release 1.9 record
==================

Release 1.9 lays out release 1.8's RTL again, unchanged, with a flow
that meets two figures that release 1.8's layout T55 missed: the SRAM
clock leads at the slow corner, and the area target's 1,200 hold cells.
The layouts of this release are T56a (not kept), T56 (commit
``f4b2a52``) and T57 (commit ``c36efb0``), the layout of the release.
Each starts from T55's scan database, since neither the netlist nor the
floorplan changed.

.. image:: img/routed_t57_small.png

T57 as routed (signed off by R66 to R69). The picture is the flow's
picture script on the final DEF (``make route_picture``), scaled to 899
pixels wide.

The misses of T55
-----------------

Release 1.7's layout T52 was built again from ``bba6146`` in a folder of
its own (its final DEF equal to the released one, ``8c857540...``), and
it and T55 were judged by the same scripts:

.. list-table::
   :header-rows: 1

   * - figure, sign-off extraction
     - T52 (release 1.7)
     - T55 (release 1.8)
   * - clock check at slow
     - PASS
     - FAIL: 24 SRAM clock pins beyond their bands, worst
       ``u_out_buffer.u_sram_low`` ``A_BIST_CLK`` at +0.611 ns against
       about +0.35 ns
   * - SRAM leads at slow: input buffer, banks, output buffer (ns)
     - 0.21 to 0.36; 0.39 to 0.49; 0.35
     - 0.45 to 0.52; 0.56 to 0.62; 0.60 to 0.61
   * - SRAM leads at fast (ns)
     - 0.12 to 0.16; 0.13 to 0.19; 0.15
     - 0.19 to 0.20; 0.22 to 0.26; 0.24 to 0.25
   * - mean ``clk`` register arrival, tree stage / routed, slow (ns)
     - 1.739 / 2.013
     - 2.031 / 2.049, after the ECO's trunk sizing
   * - hold cells (``make crossing_holds``)
     - 889
     - 1,276

Cause
-----

These measurements trace the misses (the scripts were run by hand on
the databases and are not kept):

* Where the clock gates stood. At detailed placement T55's gates stood up
  to 388 um from the centroid of the registers that they clock
  (``u_fit_seq`` 388, ``u_mbist`` 378, ``g_fit_lane[3]`` 367, ``u_out_buffer``
  288 um). The tree builder built 9 to 11 levels (2.080 to 2.179 ns at
  the tree stage, slow) against T52's 8 to 10 (1.814 to 1.915 ns), with
  six levels below the gates of ``u_out_buffer``, ``u_seg_rx``,
  ``u_fit_seq`` and ``u_mbist``.
* What routing added. From the tree stage to sign-off's extraction,
  T52's leads at slow grew by 0.07 to 0.32 ns and T55's by 0.20 to 0.43 ns
  (T55's after the ECO's trunk sizing), against the tree stage's
  corrections of 0.20 ns (banks and input buffer) and 0.05 ns (output
  buffer). The deep register branches gained more from routing than the
  SRAM lead paths, which are three cells long.
* A delay at the SRAM pins, which would have answered the symptom on T55
  alone, was not tried. The release 1.8 record says that such a delay
  would take the fast leads out of their bands; on T55's figures a delay
  that brings the output buffer's slow lead from 0.61 to about 0.40 ns
  (about 0.09 ns at fast) leaves its fast lead at about 0.16 ns, inside
  the band, so that sentence of the record is wrong.
* What the hold cells serve. Against T52, T55 held 145 more cells on shift
  paths into scan inputs, 154 more on input-port paths, 32 more on
  ``ctrl_clk`` to ``clk`` paths and 43 more at SRAM inputs. The tree
  stage repairs hold on placement parasitics, where the deeper branches
  below the far gates spread the units' arrivals, and the port budgets
  follow the later tree. 619 of T55's 1,276 cells sat on paths that met
  the 0.05 ns margin without them on its routed extraction. The table is
  in the floorplan notes, section Hold cells.

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - flow
     - tree stage, slow
     - routed register skew, slow / typical / fast (ns)
     - SRAM leads
     - hold cells
     - kept
   * - T56a
     - clock gates to their registers' centroid after global placement
     - 8 to 10 levels, 1.836 to 1.946 ns
     - 0.526 / 0.409 / 0.329 (FAIL)
     - all in band at slow and fast
     - 1,125
     - no
   * - T56 (``f4b2a52``)
     - T56a, and the routed ECO routes detoured clock nets again before
       it balances the tree
     - the same
     - 0.267 / 0.194 / 0.157
     - all in band
     - 1,098
     - no: the reset-path check fails (+0.131 ns)
   * - T57 (``c36efb0``)
     - T56, and the ECO sizes every clock buffer over the tree's slew aim
       a size up
     - the same
     - 0.240 / 0.175 / 0.150
     - all in band
     - 1,103
     - the layout of release 1.9

T56a. The gates stood 2 to 98 um from their registers' centroid at
detailed placement. The tree builder moved some of them again while it
built (``u_out_buffer``'s by 429 um, ``u_seg_rx``'s by 340 um), and the
tree came out one level shallower and 0.25 ns earlier at the tree stage.
The leads and the hold cells met their targets, but the routed skew did
not. The registers behind one net of ``u_fit_seq``'s tree came up to
0.5 ns after the rest at slow (the latest at 2.413 ns against a mean of
1.996 ns): the net has a pin box of 813 um and was routed 3,384 um long.
Its loads lie on both sides of the lane bank rows, which block Metal1 to
Metal4 and leave Metal5 running east to west, so the net can cross them
only in the 30 um channels between the banks. A global route of T56a's
netlist after the global-route stage, in a session of its own, gave the
net 1,231 um. The ECO's tree repair brought the skew from 0.614 to
0.524 ns and no further.

Two ways to keep the net short were tried on T56a's databases and not
kept. Every clock net routed first, held to 1.5 times its pin box and
100 um more: in the detailed route alone the net kept its 3,384 um, and
in the global route too its first round gave 1,188 um and the rounds
after the timing repair 3,593 and 3,578 um. Clock nets on Metal2 to
Metal5, in a global route of its own: other clock nets then came out up
to 3.8 mm long, and the clock wire 4% longer in all. Routing only the
detoured nets again, on the routed database and ahead of the other nets,
shortened them (T56's ECO, the same in T57's report)::

    Detoured clock nets routed again: 6 (net, pin box, length before and after, um)
      clknet_5_13__f__00774_              463.2   1006.5   1014.2
      clknet_5_11__f__00776_              421.8   1585.4    983.3
      clknet_6_0__f__00774_               812.8   3383.6   1210.2
      clknet_6_4__f__00774_               463.2   1643.2    943.5
      clknet_sram_lead_2                  549.1   1612.2   1173.9
      clknet_sram_lead_5                  288.2   1178.7    979.3

T56. The clock check passed at every corner, and sign-off's slack check
alone (``--only slack,electrical``, run E3a) passed at 135 MHz with setup
+0.172 ns and hold +0.071 ns. The own reset-path check failed in ``func``
and ``bist`` at 135 MHz::

    MISS func slow u_core_reset to outputs setup: slack 0.131 ns, below 0.20 ns

On T55 the same row read +0.298 ns. The core reset's synchronizer sits on
the ungated tree behind a ``buf_8`` that drove six leaves with a 0.224 ns
edge; it came about 0.10 ns after the mean register, while the port
budgets, which count from the mean, moved 0.10 ns earlier with the
shallower tree. The ECO sized only the trunk buffers over the slew aim.
Upsizing the ROI port registers alone was tried in a timing session: it
brought ``roi_data[26]`` to +0.202 ns and left ``roi_valid`` at
+0.148 ns, and was not kept.

T57. The ECO now sizes every clock buffer over the 0.15 ns aim: 18
buffers a size up and no trunk buffer. The thinnest reset row reads
+0.259 ns, and the clock check still passes at every corner. T57's DEF is
``a159b4a7...``, its GDS ``ccaf6c07...``.

T57's clock tree
----------------

Tree stage: ``clk`` 8 to 10 levels, 1.836 to 1.946 ns at slow on
placement parasitics; the chain of nine ``sg13g2_buf_4`` on ``ctrl_clk``.
The ECO's report::

    Clock skew of clk at the slow corner: 0.614 ns routed, 0.319 ns with detours routed again, 0.274 ns after balancing, 0.240 ns at the end
    Clock skew of clk at the fast corner: 0.358 ns routed, 0.173 ns with detours routed again, 0.156 ns after balancing, 0.150 ns at the end

``make check_clocks`` on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - register skew (ns)
     - latest ``clk`` register (ns)
     - ``clk`` after ``ctrl_clk`` (ns)
     - SRAM leads (ns)
   * - slow
     - 0.240
     - 2.070
     - -0.068
     - 0.214 to 0.486
   * - typical
     - 0.175
     - 1.336
     - -0.028
     - 0.129 to 0.287
   * - fast
     - 0.150
     - 0.926
     - -0.019
     - 0.084 to 0.186

Every check line reads PASS::

    Clock tree check slow: PASS
    Clock tree check typ: PASS
    Clock tree check fast: PASS

The row ``check_clocks`` left the pending list, which is again the
locked one.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - layout, options
     - 135 MHz
     - 115 MHz
   * - E3a
     - T56, ``--only slack,electrical``
     - both checks PASS; setup +0.172 ns, hold +0.071 ns
     - not run
   * - a run stopped by hand
     - T56, ``--record``, in the folder that R66 then took
     - stopped after its equivalence check, once T56's reset rows had
       failed; the figures that it and E3a wrote to ``runs/signoff.csv``
       were overwritten by R66
     - not run
   * - R66, R67
     - T57, ``--record``, commit ``c36efb0``
     - SIGNOFF PASS: 30 passed
     - SIGNOFF PASS: 30 passed
   * - R68, R69
     - T57, ``--release``, commit ``2a20e83``
     - SIGNOFF PASS: 31 passed, the record check included
     - SIGNOFF PASS: 31 passed, the record check included

.. list-table::
   :header-rows: 1

   * - item
     - T55 (R61 / R62)
     - T57 (R66 / R67)
   * - setup (slow) / hold (fast)
     - +0.354 / +0.070 ns; +1.604 / +0.070 ns
     - +0.172 / +0.056 ns; +1.422 / +0.056 ns
   * - IR drop, sign-off (worst rail)
     - 0.37% (VSS, 4.48 mV) at 74.5 mW; 0.32% at 63.5 mW
     - 0.42% (VSS, 5.07 mV) at 73.5 mW; 0.36% (VSS, 4.32 mV) at 62.7 mW
   * - placed cells, cell area
     - 55,869, 864,616 um2
     - 54,430, 850,277 um2
   * - equivalence (sign-off)
     - 534 of 21,876 compare points on random cycles
     - 532 of 21,876
   * - coverage, mutants
     - 98.2% / 96.6%; 90% / 85%
     - the same, with the same six survivors

Setup at 135 MHz lost 0.18 ns against T55 and hold at fast 0.014 ns; both
keep their sign. Excerpt of R66::

    PASS  bench        16 of 16 items passed, 94 s
    PASS  slack        84 of 84 items passed, 162 s
    PASS  clocks       32 of 32 items passed, 292 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 627 s
            note: not a full proof: 532 of 21876 compare points rest on 20000 random cycles
    PASS  lvs          12 of 12 items passed, 802 s
    PASS  drc          3 of 3 items passed, 805 s
    SIGNOFF PASS saffron_roi_135: 30 passed; not applicable: rebuilt, levels, faults, record

R68 and R69 (``--release``) end::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS saffron_roi: 31 passed; not applicable: rebuilt, levels, faults

Own checks and runs
-------------------

Run on T57 (``c36efb0``) in this session's build:

.. list-table::
   :header-rows: 1

   * - check
     - T57
   * - placement, four-state reset
     - PASS
   * - scan shift
     - PASS, 20 chains, 6,025 flops
   * - clock tree
     - PASS at slow, typical and fast (table above)
   * - reset paths, four modes, both grades
     - PASS, thinnest judged row +0.259 ns (135 MHz, ``func`` and
       ``bist``, core reset to ``roi_data[26]``)
   * - IR share, 1.25 times full load, VDD / VSS
     - PASS: 135 MHz 0.836% / 0.914%, 115 MHz 0.712% / 0.778% (at full
       load 0.669% / 0.731% and 0.570% / 0.623%)
   * - equivalence of the routed netlist (``make equiv``)
     - PASS
   * - reset cases, first access, table loss, RTL and netlist
     - PASS
   * - routed power, 135 MHz: idle / partial of full load
     - 13.7% (6.224 of 45.508 mW) / 40.4%
   * - routed power, 115 MHz
     - 13.7% (5.304 of 38.768 mW) / 40.4%
   * - views check
     - every mode within 8.7 ps at slow and 6.3 ps at fast, both grades
       (``seg_data[34]`` setup); the arcs table written again from T57's
       views
   * - hold cells (``make crossing_holds``)
     - 1,103 cells, 15,823 um2 (872 on paths within ``clk``, 189 from
       input ports)

The IR share check first failed on R66's power file, on a row that its
parser refused::

    MISS unparsed line 31 of /var/cache/saffron_runs/R66/power/instances.tsv: ANTENNA_36	sg13g2_antennanp	-4.769345508803813e-12	0.0	4.320007893077182e-12	-4.4933761572663045e-13

The kit's Liberty gives the antenna diode negative internal power, and
this one row's total came to -0.45 pW. The check now takes a row below
zero as no draw, counts such rows in its report, and still stops when
they come to more than 1 uW in all; a copy of R66's file with one fill row
at -0.002 W made it fail::

    MISS 2 rows of /var/cache/logs/bad_instances.tsv total -0.002 W below zero, more than 1e-06 W

The views check's comparisons passed at both grades, and its last step
failed as it should, since the committed arcs table was T55's::

    ARCS TABLE FAIL: doc/view_arcs.rst differs from build/views/arcs_table.rst, written from the views

``doc/view_arcs.rst`` was written again from T57's views (``make
arcs_table`` then reads ``ARCS TABLE PASS``).

Hand-off and rebuilds
---------------------

``make handoff_record`` on T57 wrote ``handoff/`` with 42 files in its
manifest, and the two power summaries. Release 1.8's manifest and
summaries moved to ``handoff/release_1_8/``, and ``make release_1_8``
builds that release from ``7bf3428``.

``make release_1_8`` in this session's build (683 s) printed::

    HANDOFF CHECK PASS: all 42 files of handoff/release_1_8/MANIFEST.sha256 rebuilt with the same SHA-256
    POWER SUMMARY PASS: 135 MHz equals handoff/release_1_8/power_summary_135.txt
    POWER SUMMARY PASS: 115 MHz equals handoff/release_1_8/power_summary_115.txt

R70, a fresh clone of ``46d17b9`` with an empty build folder and ``make
signoff`` without ``-j``, exited 0 after 4,518 s. Both sign-offs ended
SIGNOFF PASS with 31 checks, its DEF, GDS and routed netlist equal T57's
byte for byte, and every own check, the equivalence, reset, first-access
and table-loss benches, the power runs and the views check at both grades
passed (every mode within 8.7 ps at slow and 6.3 ps at fast, ``ARCS TABLE
PASS``).

Test command
------------

``.ci/run`` with an empty ``HOME`` passed on a clone of ``46d17b9`` in
338 s. Its early sign-off runs on the placed DEF end as partial runs, for
the placed design alone::

    SIGNOFF PARTIAL saffron_roi_135 (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv
