Release 1.8 record
==================

Release 1.8 mends a fault in the control of the geometry table (design
review, row DR80) and closes gaps in the documents. The RTL change is laid
out anew in the die slot of releases 1.1 to 1.7, first with the flow of
release 1.6 (T53) and then with a routed ECO of the clock trunk (T55,
commit ``5093468``).

.. image:: img/routed_t55_small.png

T55 as routed (signed off by R61 to R64).

The fault
---------

A core reset between the table load and the ``STATUS.CONST_VALID`` write
clears the geometry table, and the later write of 1 armed the engine
anyway. The control domain cleared ``CONST_VALID`` only while it saw the
core in reset, which protects a ``CONST_VALID`` that is already 1 (DR10),
not one written afterwards. A BIST run, which takes a core reset, and a
core reset in the middle of the load open the same hole.

The geometry table now keeps a flag for each of its 32 words, cleared by
the core reset and set by the word's granted write, and a write of 1 to
``CONST_VALID`` takes effect only while all 32 are set. A control reset
keeps the flags. The flags add 32 flops and an AND tree in the core
domain, read by the control domain as a timed path of the two synchronous
clocks.

``make table_loss`` (``checks/table_loss_tb.sv``) loads the tables, loses
the geometry in a core reset, in a BIST run and in a core reset between
the geometry and the bank words, and each time writes ``CONST_VALID`` and
``RUN`` with four segments of the short case on offer. On the RTL of
release 1.7 it fails in those three cases and passes the reference and
control-reset cases::

    FAIL core reset at clk cycle 4675: CONST_VALID with no valid table: read 000c gave 00000001, expected 00000000 under mask 00000001
    FAIL core reset at clk cycle 5267: 8 ROIs left with no valid geometry table
    FAIL core reset at clk cycle 5899: 0 ROIs left, the reference gave 12

(the same three lines in the BIST and in-load cases, 9 errors). On the
mended RTL it passes at 5, 6, 7 and 8 lanes, with 12 ROIs in each
reference, and on T53's routed netlist. A run with a missing file fails.

The first-access bench wrote ``CONST_VALID`` after a control reset with no
geometry loaded since power-on, and failed on the mended RTL ("CONST_VALID
and DRAINED read back: read 000c gave 00000002"). It now loads the
geometry first, and passes on the RTL and on T53's netlist. The reset
cases pass on both unchanged.

The locked bench
----------------

Until the lock changed, the locked bench's ``axi`` run wrote ``STATUS`` =
``0xFFFFFFFF`` right after power-on and expected ``CONST_VALID`` to read
1, which the mended rule forbids::

    BENCH FAIL at 2699.798 ns (cycle 311): STATUS RO bits after write: read of 000c gave 00000002, expected 00000003 under mask ffffffff

Every other check of the twelve runs passed. Sign-off's bench check failed
on that run, its gate-level check on that run on both netlists from every
start, and its coverage and mutant checks could not run, because they need
every run to pass. These four items stood in the pending list, so R54 to
R57 ended SIGNOFF OPEN and R58 and R59 failed. A copy of the project with
that expectation at ``0x2`` (a scratch folder, not kept) passed all twelve
runs, with the coverage and mutant figures below.

The locked copy now expects ``0x2`` at that read ("no geometry loaded"),
and after the run's first table load writes ``STATUS`` = ``0xFFFFFFFF``
again, expects ``0x3`` ("geometry loaded") and writes 0. The project
carries it unchanged and the four pending rows are gone. Sign-off's
design, bench, coverage and mutant checks on it (F1, before R61):

.. list-table::
   :header-rows: 1

   * - check
     - locked bench, release 1.8 RTL (F1, R61, R62)
     - copy with ``0x2`` (before the lock changed)
     - release 1.7 (R48)
   * - bench
     - 12 of 12 runs pass (16 of 16 items)
     - 12 of 12
     - 12 of 12
   * - coverage, lines / branches
     - 98.2% (1,083 of 1,103) / 96.6% (488 of 505)
     - 98.2% / 96.6%
     - passed (the percentages were not recorded)
   * - mutants, all / control
     - 27 of 30 (90%) / 17 of 20 (85%), survivors 9, 16, 32, 96, 98, 110
     - the same
     - the same six

Synthesis and scan
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 RTL
     - release 1.8 RTL
   * - cells
     - 43,219
     - 43,412
   * - cell area
     - 640,836 um2
     - 644,017 um2
   * - flops
     - 5,993
     - 6,025

The twenty scan ports are frozen with the die slot, so the 6,025 flops
fill chains of 301 and 302. The stitching stage and the scan check held the
chains to 300 flops, the plan's figure below the specification's 320; the
first scan check on T53 stopped there ("MISS chain 0 holds 302 flops, more
than 300"). Both now take 320, and the shift passes through all 20 chains
(753 shift cycles at 40 ns).

Layouts T53 to T55
------------------

T53 is the new RTL laid out with the flow of release 1.6. Global routing
needed all four of its rounds to clear the overflow (1 track after rounds
one to three). The routed ECO brought the register skew from 0.481 to
0.252 ns on the router's extraction, and the router's final timing at
135 MHz read +0.191 ns setup (slow) and +0.052 ns hold (fast). Sign-off
on T53 (R54, R55) passed every check that doesn't need the locked bench.

The clock-tree check failed at the slow corner, with typical and fast
passing:

.. list-table::
   :header-rows: 1

   * - slow corner, sign-off extraction
     - aim
     - T52 (release 1.7)
     - T53
     - T55 (release 1.8)
   * - latest ``clk`` register
     - at most 2.50 ns
     - 2.152 ns
     - 2.541 ns
     - 2.212 ns
   * - mean ``clk`` after mean ``ctrl_clk``
     - within 0.10 ns
     - +0.005 ns
     - +0.138 ns
     - -0.069 ns
   * - register skew
     - at most 0.30 ns
     - 0.233 ns
     - 0.253 ns
     - 0.275 ns
   * - SRAM clock pins in their lead band
     - all 36
     - all 36
     - 24 beyond, worst +0.614 ns against +0.35 ns
     - 24 beyond, worst +0.611 ns against +0.35 ns

At placement parasitics T53's ``clk`` tree read 2.080 to 2.179 ns with 9
to 11 levels, against T52's 1.814 to 1.915 ns with 8 to 10. Several clock
gates came out of placement far from the registers that they clock, and
the tree builder added levels below them:

.. list-table::
   :header-rows: 1

   * - gate
     - distance from its registers' centroid, T52 / T53
     - levels below the gate to most registers, T52 / T53
   * - ``u_out_buffer``
     - 356 / 672 um
     - 4 / 6
   * - ``u_seg_rx``
     - 31 / 389 um
     - 5 / 6
   * - ``g_fit_lane[3]``
     - 45 / 610 um
     - 3 / 5
   * - ``u_mbist``
     - 22 / 210 um
     - 3 / 6
   * - ``u_fit_seq``
     - 76 / 79 um
     - 4 / 6

Routing then added more to the deeper tree than the tree stage's
corrections allow for. The trunk buffer below the ``clk`` root, a
``sg13g2_buf_4``, drove 0.18 pF of routed wire with a 0.30 ns edge and
took 0.43 ns, and the balance chain (eight buffers, aimed at +0.061 ns)
and the SRAM lead buffers came out off their aims.

Trial T54 moved every clock gate to the median of its registers before
the tree was built, from T53's placement. The tree came out at 1.748 to
1.853 ns with 8 and 9 levels, and the routed block met the insertion
(2.194 ns) and the offset (+0.041 ns). But the register skew grew to
0.401 ns at slow, a bank's clock pin stood 0.022 ns beyond its band, and
the router's final setup was -0.182 ns at 135 MHz, from ``roi_ready``
into the output counter, whose registers came 0.19 ns before the mean.
T54 was not kept.

Resizing on T53's routed database in a timing session (not routed) showed
that the trunk buffer alone moved every ``clk`` register 0.24 ns earlier,
and that smaller SRAM root buffers moved the leads by 0.02 to 0.06 ns
only. T55 is T53's route with a routed ECO that sizes the trunk and
rebalances the chain on its own extraction (floorplan notes, section
Clock offset between the domains). It made four trunk buffers
``sg13g2_buf_16`` and took one chain buffer out, expecting +0.034 ns at
slow and +0.021 ns at fast on its extraction; sign-off's extraction reads
-0.069 and -0.017 ns. The ECO left no limit violation or router marker,
and the router's final timing reads +0.191 ns setup and +0.047 ns hold.

The leads of the input and output buffers' macros stay beyond their
bands at slow on T55, by up to 0.111 ns, while typical and fast pass.
A delay that brings them back at slow puts the fast leads, which have
0.03 ns to spare, out of their bands, because the registers' extra delay
lies in routed wire, which grows more from fast to slow than a buffer's.
The miss is listed as ``check_clocks`` in the pending list. Sign-off times
every path with the real arrivals.

Sign-off
--------

Five sign-off runs of each configuration were made in this release,
besides the fresh clones R60 and R65 below:

.. list-table::
   :header-rows: 1

   * - run
     - layout, options
     - 135 MHz
     - 115 MHz
   * - R54, R55
     - T53, ``--record``
     - SIGNOFF OPEN: 26 passed; open bench, coverage, mutants, gatesim
     - SIGNOFF OPEN: the same
   * - R56, R57
     - T55, ``--record``, before the lock changed
     - SIGNOFF OPEN: 26 passed, the same four open
     - the same
   * - R58, R59
     - T55, ``--release``, before the lock changed
     - SIGNOFF FAIL: nothing may be open at a release
     - the same
   * - R61, R62
     - T55, ``--record``, the locked bench copied, commit ``dae0813``
     - SIGNOFF PASS: 30 passed
     - SIGNOFF PASS: 30 passed
   * - R63, R64
     - T55, ``--release``, commit ``dae0813``
     - SIGNOFF PASS: 31 passed, the record check included
     - SIGNOFF PASS: 31 passed

.. list-table::
   :header-rows: 1

   * - item
     - T53 (R54 / R55)
     - T55 (R61 / R62)
   * - setup (slow) / hold (fast)
     - +0.354 / +0.076 ns; +1.604 / +0.076 ns
     - +0.354 / +0.070 ns; +1.604 / +0.070 ns
   * - IR drop, sign-off (worst rail)
     - 0.37% at 74.5 mW; 0.32% at 63.4 mW
     - 0.37% (VSS, 4.48 mV) at 74.5 mW; 0.32% (VSS, 3.82 mV) at 63.5 mW
   * - placed cells, cell area
     - 55,880, 864,680 um2
     - 55,869, 864,616 um2
   * - equivalence (sign-off)
     - 534 of 21,876 compare points on random cycles
     - the same
   * - coverage, mutants
     - could not run
     - 98.2% / 96.6%; 90% / 85%

R56 and R57 match R61 and R62 in every figure but the bench's: they
failed the ``axi`` run and ran no coverage or mutants. R61 and R62 left
``runs/signoff.csv`` as R56 and R57 wrote it. Excerpt of R61::

    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed, 330 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  rtl          7 of 7 items passed, 704 s
            note: not a full proof: 534 of 21876 compare points rest on 20000 random cycles
    SIGNOFF PASS saffron_roi_135: 30 passed; not applicable: rebuilt, levels, faults, record

R63 and R64 (``--release``) end::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS saffron_roi: 31 passed; not applicable: rebuilt, levels, faults

R60, a fresh clone of ``c601be9`` with an empty build folder and ``make -j4
signoff``, exited 2 after 5,709 s. Both sign-offs ended OPEN with 27
checks passed (the four items of the locked bench), its DEF and GDS
equal T55's, and every own check, the equivalence, reset, first-access
and table-loss benches, the IR share and the views check at both grades
passed but the clock leads. The exit came from the views check's own make
call, where two jobs wrote one stamp file::

    mv: cannot stat 'build/layout/5_detail_place.hash.new': No such file or directory

R65, a fresh clone of ``dae0813`` with an empty build folder and ``make
signoff`` without ``-j``, exited 0 after 4,191 s. Both sign-offs ended
SIGNOFF PASS with 31 checks, its DEF, GDS and routed netlist equal this
session's T55 byte for byte, its views-check summaries equal the ones
above, and its own checks ended as above: clock leads OPEN as listed,
IR share, reset paths, scan and placement PASS.

Own checks and runs
-------------------

Run on T55 at commit ``dae0813`` in this session's build, made from an
empty folder (DEF and GDS equal to R56's T55):

.. list-table::
   :header-rows: 1

   * - check
     - T55
   * - placement, four-state reset
     - PASS
   * - scan shift
     - PASS, 20 chains, 6,025 flops
   * - clock tree
     - FAIL at slow: 24 SRAM clock pins beyond their band, worst
       ``u_out_buffer`` ``A_BIST_CLK`` +0.611 ns against about +0.35 ns;
       typical and fast PASS (pending row ``check_clocks``)
   * - reset paths, four modes, both grades
     - PASS, thinnest judged row +0.253 ns (135 MHz, ``func`` and
       ``bist``, core reset to ``roi_data[19]``)
   * - IR share, 1.25 times full load, VDD / VSS
     - PASS: 135 MHz 0.822% / 0.872%, 115 MHz 0.700% / 0.743% (at full
       load 0.657% / 0.698% and 0.560% / 0.594%)
   * - equivalence of the routed netlist (``make equiv``)
     - PASS
   * - reset cases, first access, table loss, RTL and netlist
     - PASS
   * - routed power, 135 MHz: idle / partial of full load
     - 13.6% (6.339 of 46.478 mW) / 40.2%
   * - routed power, 115 MHz
     - 13.6% (5.402 of 39.595 mW) / 40.2%
   * - views check
     - PASS at both grades: every mode within 5.8 ps at slow
       (``seg_data[12]`` setup) and 3.7 ps at fast; the arcs table
       equals the views
   * - hold cells (``make crossing_holds``)
     - 1,276 cells, 17,426 um2 (974 on paths within ``clk``, 220 from input
       ports); over the 1,200 of the area target

The IR share check takes each grade's per-instance power from the
sign-off run's folder. Run first with the default folders, which R61 and
R62 (given folders of their own) had not written, it failed on the
missing input, as it should::

    MISS missing input build/signoff/saffron_roi_135/power/instances.tsv

and was run again on R61's and R62's files.

Hand-off and earlier releases
-----------------------------

``make handoff_record`` on T55 at ``dae0813`` wrote ``handoff/`` with 42
files in its manifest, and the two power summaries. The manifest equals
the one written from T55 before the lock changed, since nothing that the
hand-off holds depends on the testbench.

``make release_1_7`` rebuilt release 1.7 from ``bba6146`` in a folder of
its own, equal to its manifest (42 files) and power summaries, in about
19 minutes, before release 1.8's layout work.

Test command
------------

``.ci/run`` on a fresh clone of ``a0949a8`` with an empty ``HOME`` exited
0 in 249 s: the model self-check, sign-off's lock, design, bench, coverage
and mutant checks (SIGNOFF PARTIAL, as ``--only`` gives), the reset,
first-access and table-loss benches on the RTL, the flow through
placement, the equivalence of the placed netlist and the early sign-off
runs of both grades.
