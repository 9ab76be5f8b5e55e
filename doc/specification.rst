Saffron-ROI specification
=========================

Saffron-ROI is the region-of-interest (ROI) generator of the vertex-trigger
ASIC for one phi sector. It takes drift-chamber segments, fits each one with
the linearized least-squares fit described in "Development of FTK
Architecture: A Fast Hardware Track Trigger for the ATLAS Detector" (section
Track Fitting), carries the track to two pixel layers and sends out phi-z
windows on the pixel ladders that the track crosses. A 128-bit pixel hit
stream passes through the block from west to east. The block is built flat as
one level, ``saffron_roi``, in IHP SG13G2, with ``LANES`` + 7 SRAM macros.

The ports and registers are specified in the Saffron-ROI interface
document. This document gives the function bit-exactly, the
schedule, the reset and test behaviour, and the unit boundaries. The reference
model in ``model/`` follows this document; where the two differ, this
document rules and the model is wrong.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk``
     - 115 MHz (8.695 ns), or 135 MHz (7.407 ns) in the faster speed grade
   * - control clock ``ctrl_clk``
     - half of ``clk``: 57.5 MHz (17.39 ns) or 67.5 MHz (14.814 ns), rising
       edges on every second ``clk`` rising edge
   * - speed grades
     - one layout signed off at both clocks; port budgets in ns are the same
       at both
   * - scan shift clock
     - 25 MHz on both clock ports
   * - clock pin skew
     - ``clk`` and ``ctrl_clk`` reach the block pins within 0.10 ns of each
       other, either sign, at the slow and fast corners
   * - lanes
     - ``LANES`` = 5 to 8 (parameter of the top)
   * - throughput
     - one segment every 12 cycles at 5 and 6 lanes, 9 at 7 and 8
   * - latency, acceptance to last ROI
     - at most 56 cycles without contention
   * - input buffer
     - 256 segments, four RM_IHPSG13_2P_256x32_c2_bm_bist
   * - constant store
     - ``LANES`` lane banks and one covariance bank, RM_IHPSG13_1P_512x64_c2_bm_bist
   * - output buffer
     - 512 ROIs, two RM_IHPSG13_2P_512x32_c2_bm_bist

Number formats
--------------

All arithmetic is on two's-complement integers. ``sat16(x)`` clamps ``x`` to
the range -32768 to 32767. ``x >>> n`` is an arithmetic shift right, that is
``floor(x / 2**n)``. ``isqrt(x)`` is ``floor(sqrt(x))`` for ``x >= 0``. No
intermediate result in this section wraps; every register is wide enough.

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 10:0, 21:11, 32:22, 43:33, 54:44, 65:55
     - r-phi coordinates ``x0`` to ``x5``
     - signed 11 bits
   * - 76:66, 87:77, 98:88, 109:99
     - r-z coordinates ``z0`` to ``z3``
     - signed 11 bits
   * - 116:110
     - sub-sector ``ss``
     - unsigned 7 bits
   * - 127:117
     - event tag
     - 11 bits, passed to the ROIs unchanged

Every coordinate is sign-extended to 16 bits before it reaches a lane.

ROI word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - chi-square flag, 1 when the fit's chi-square is above the sub-sector's cut
   * - 62:52
     - event tag
   * - 51
     - layer (0 inner, 1 outer)
   * - 50:48
     - ladder
   * - 47:45
     - first module
   * - 44:42
     - last module
   * - 41:32
     - ``phi_lo[15:6]``
   * - 31:22
     - ``phi_hi[15:6]``
   * - 21:11
     - ``z_lo[15:5]``
   * - 10:0
     - ``z_hi[15:5]``

A segment gives one or two ROIs per layer, so two to four in all. The ROIs of
the inner layer leave before those of the outer layer, and within a layer the
lower ladder leaves first. ROIs leave in the order in which their segments
were accepted. A ROI with the chi-square flag set is sent like any other.

Fit
---

Products
~~~~~~~~

The fit computes ten scalar products. Each is split into two halves of three
terms, and each half is one lane job. A job ``j`` = 2 ``p`` + ``h`` computes
half ``h`` of product ``p``.

.. list-table::
   :header-rows: 1

   * - product ``p``
     - result
     - terms of half 0
     - terms of half 1
   * - 0
     - curvature ``C``
     - x0, x1, x2
     - x3, x4, x5
   * - 1
     - ``phi0``
     - x0, x1, x2
     - x3, x4, x5
   * - 2
     - ``d0``
     - x0, x1, x2
     - x3, x4, x5
   * - 3, 4, 5
     - chi-square components ``q0``, ``q1``, ``q2``
     - x0, x1, x2
     - x3, x4, x5
   * - 6
     - ``z0``
     - z0, z1, z2
     - z3, C, CSQ
   * - 7
     - cot theta ``cot``
     - z0, z1, z2
     - z3, C, CSQ
   * - 8, 9
     - chi-square components ``q3``, ``q4``
     - z0, z1, z2
     - z3, C, CSQ

The four jobs 13, 15, 17 and 19 are the curvature jobs. They need ``C`` and
``CSQ`` of their own segment.

Job arithmetic
~~~~~~~~~~~~~~

A job reads one 64-bit constant word: coefficients ``k0`` (bits 15:0), ``k1``
(31:16) and ``k2`` (47:32), and an offset ``o`` (63:48), all signed 16 bits.
With terms ``t0``, ``t1`` and ``t2`` (signed 16 bits) the half sum is::

    H = (o << 15) + k0*t0 + k1*t1 + k2*t2

Offsets belong to the second half. The first-half words of the loaded tables
hold 0 there, and the lane adds the field in every job. A product is
``P = H0 + H1`` and its result is ``sat16(P >>> 15)``.

Curvature terms::

    C   = sat16(P0 >>> 15)
    CSQ = min(32767, (C*C) >>> 15)

Chi-square, from the results ``q0`` to ``q4`` of products 3, 4, 5, 8 and 9::

    chi2      = q0*q0 + q1*q1 + q2*q2 + q3*q3 + q4*q4      (unsigned, 33 bits)
    chi_flag  = (chi2 >> 12) > chi_cut

``chi_cut`` is the unsigned field 63:48 of the sub-sector's fourth covariance
word.

Job table
~~~~~~~~~

The lanes work in rounds of three cycles. Lane ``l`` in round ``r`` of a
segment runs the job in the table below, with the terms entering the
multiplier one a cycle in the order given above. The mapping is static.
The constant word of a job lies in lane ``l``'s bank at address
``{ss, r}`` (sub-sector in bits 8:2, round in bits 1:0).

At 5 and 6 lanes a segment takes four rounds (12 cycles). The two halves of
``C`` run in round 0 and the curvature jobs in round 3:

.. list-table:: 6 lanes
   :header-rows: 1

   * - round
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
   * - 0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 1
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - 2
     - 12
     - 14
     - 16
     - 18
     - idle
     - idle
   * - 3
     - 13
     - 15
     - 17
     - 19
     - idle
     - idle

.. list-table:: 5 lanes
   :header-rows: 1

   * - round
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
   * - 0
     - 0
     - 1
     - 2
     - 3
     - 4
   * - 1
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 2
     - 10
     - 11
     - 12
     - 14
     - 16
   * - 3
     - 13
     - 15
     - 17
     - 19
     - 18

At 7 and 8 lanes a segment takes three rounds (9 cycles). Its curvature jobs
run in lanes 2 to 5 in round 0 of the next segment, beside that segment's
two halves of ``C``. When no segment follows, the sequencer runs a round of
its own that holds only the curvature jobs. Their constant words lie at
round address 0 of their own segment's sub-sector.

.. list-table:: 8 lanes
   :header-rows: 1

   * - round
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - 0
     - 0
     - 1
     - 13 of the previous segment
     - 15 of the previous segment
     - 17 of the previous segment
     - 19 of the previous segment
     - 2
     - 3
   * - 1
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - 2
     - 12
     - 14
     - 16
     - 18
     - idle
     - idle
     - idle
     - idle

.. list-table:: 7 lanes
   :header-rows: 1

   * - round
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
   * - 0
     - 0
     - 1
     - 13 of the previous segment
     - 15 of the previous segment
     - 17 of the previous segment
     - 19 of the previous segment
     - 2
   * - 1
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 2
     - 10
     - 11
     - 12
     - 14
     - 16
     - 18
     - idle

An idle slot reads nothing from its bank. The words at unused round addresses
are never read.

Curvature margin
~~~~~~~~~~~~~~~~

Cycles count from the first cycle of a segment's round 0. The half sums of
``C`` leave the lanes at cycle 6. A curvature job takes ``C`` as its second
term and ``CSQ`` as its third, so ``C`` must reach the lanes by cycle 10 and
``CSQ`` by cycle 11 at every lane count: round 3 at 5 and 6 lanes, and round
0 of the next segment at 7 and 8 lanes, both start at cycle 9. That leaves
four cycles for the add, the square and the broadcast in ``fit_seq``.

.. list-table::
   :header-rows: 1

   * - lanes
     - rounds
     - cycles a segment
     - lane-cycles (limit 72)
     - curvature jobs in
     - ``C`` needed at
     - margin
   * - 5
     - 4
     - 12
     - 60
     - round 3
     - cycle 10
     - 4 cycles
   * - 6
     - 4
     - 12
     - 72
     - round 3
     - cycle 10
     - 4 cycles
   * - 7
     - 3
     - 9
     - 63
     - round 0 of the next segment
     - cycle 10
     - 4 cycles
   * - 8
     - 3
     - 9
     - 72
     - round 0 of the next segment
     - cycle 10
     - 4 cycles

Extrapolation and lookup
------------------------

The geometry table holds, for each layer ``L`` (0 and 1): the radius ``R``
(unsigned 16 bits), its inverse ``RINV`` (unsigned 16 bits), seven ladder
edges ``E[1]`` to ``E[7]`` and seven module edges ``M[1]`` to ``M[7]`` (signed
16 bits, ascending). For each layer::

    phi_L = sat16(phi0 + ((C*R) >>> 12) + ((d0*RINV) >>> 16))
    z_L   = sat16(z0 + ((cot*R) >>> 12))

``ladder(v)`` is the number of ``j`` in 1 to 7 with ``v >= E[j]`` and
``module(v)`` the number with ``v >= M[j]``, both signed compares, so each
lies in 0 to 7.

ROI sizing
----------

The covariance bank holds four words for each sub-sector, at address
``{ss, w}``. The terms ``Vab`` are of the parameters in the order ``C``,
``phi0``, ``d0``, ``z0``, ``cot`` (indices 0 to 4). Variances and
``chi_cut`` are unsigned, the other terms signed.

.. list-table::
   :header-rows: 1

   * - word ``w``
     - 15:0
     - 31:16
     - 47:32
     - 63:48
   * - 0
     - V00
     - V01
     - V02
     - V03
   * - 1
     - V04
     - V11
     - V12
     - V13
   * - 2
     - V14
     - V22
     - V23
     - V24
   * - 3
     - V33
     - V34
     - V44
     - chi_cut

The words hold the terms in the results' LSBs, with ``C`` and ``cot``
counted in sixteenths of their LSB: V00 and V44 hold 256 times the variance,
and V01 and V34 16 times the covariance, so that ``var_phi`` is the variance
of ``phi0 + (C*R)/4096`` and ``var_z`` that of ``z0 + (cot*R)/4096``. The
sizer uses the phi0-C and z0-cot blocks and leaves out the ``d0`` term of the
crossing and its correlations. The other terms are kept for software. For each layer, with ``R`` from the geometry table::

    r2      = (R*R) >> 16
    var_phi = max(0, V11 + 2*((V01*R) >>> 16) + ((V00*r2) >> 16))
    var_z   = max(0, V33 + 2*((V34*R) >>> 16) + ((V44*r2) >> 16))
    hw_phi  = 3*isqrt(var_phi)
    hw_z    = 3*isqrt(var_z)

The sizer needs only the sub-sector and the geometry, so it runs beside the
fit.

ROI formatting
--------------

For each layer::

    phi_lo = sat16(phi_L - hw_phi)      phi_hi = sat16(phi_L + hw_phi)
    z_lo   = sat16(z_L - hw_z)          z_hi   = sat16(z_L + hw_z)
    lad_lo = ladder(phi_lo)             lad_hi = ladder(phi_hi)
    first  = module(z_lo)               last   = module(z_hi)

If ``lad_lo`` equals ``lad_hi`` the layer gives one ROI with ladder
``lad_lo``. Otherwise it gives two, with ladders ``lad_lo`` and ``lad_hi``,
which carry the same windows and modules. Ladders are wider than any window in
the loaded geometry; a window that spans more than one edge is reported for
its two end ladders.

Targets
-------

* Idle standard-cell power at most 15% of full load, and at one segment
  every 48 cycles at most 45%. Idle means no segments, a quiet control port,
  the pixel stream at full rate and every macro deselected. Full load means
  segments back to back and random pixel traffic.
* Standard-cell power is that of every cell but the SRAM macros, the clock
  tree and the cells that the layout adds included, at the typical corner
  (1.20 V, 25 C), on the routed netlist with extracted parasitics and
  propagated clocks, over the testbench's activity windows. Nets driven by
  the input ports are counted by the chip.
* Static IR drop at most 2% of the supply at 1.25 times full-load power, that
  is 1.6% (19.2 mV at 1.20 V) per rail at full load, fed from the block's six
  supply taps per rail.
* Latency from acceptance to the last ROI at most 56 cycles; lanes times
  cycles a segment at most 72.
* Timing closed in every mode at the slow and fast corners.

Schedule and flow control
-------------------------

* The input buffer accepts a segment whenever it has room, whatever the fit
  engine does. ``seg_ready`` is low while the core domain is in reset and in
  ``bist``.
* ``fit_seq`` pops a segment when the input buffer is not empty, its copy of
  ``CTRL.RUN`` and of ``STATUS.CONST_VALID`` are both 1, no memory access is
  being served, and the output buffer has room for four ROIs more than the
  segments already in flight can write (``ob_free >= 4*(inflight + 1)``).
* Rounds of the next segment follow those of the last without a gap, so the
  steady-state rate is 12 cycles a segment at 5 and 6 lanes and 9 at 7 and 8.
* With nothing popped the block takes 258 segments before ``seg_ready``
  falls: 256 in the input buffer and two in ``seg_rx``.
* A segment is in flight from its pop until its last ROI is written into the
  output buffer. The engine is drained when no segment is in flight.

Latency
~~~~~~~

From acceptance at the port to the last ROI at the port, at 6 lanes, with an
empty engine and ``roi_ready`` high:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register
     - 1
   * - buffer write and read (1 when the buffer is empty)
     - at most 3
   * - bank read
     - 2
   * - four rounds
     - 12
   * - lane pipeline
     - 3
   * - half-sum add
     - 1
   * - hand-off from the spine to the post band
     - 1
   * - chi-square flag
     - 1
   * - extrapolation and lookup
     - 7
   * - sizing
     - 1
   * - formatting of up to four ROIs
     - 4
   * - output buffer
     - 3
   * - output register
     - 1
   * - total
     - 40

The limit is 56. The accumulate loop and the wait for ``C`` are inside this
count; no stage may add pipeline registers beyond the 16 cycles of slack.

Control and memory access
-------------------------

``CTRL.RUN`` starts and stops the sequencer. A segment whose fit has started
is always finished. The constant banks and the geometry table are read and
written over the control port only while the engine is stopped and drained.
Each such access is decided in the core domain by ``fit_seq``, from its own
copy of ``CTRL.RUN`` and its own drained state, in the cycle in which the
request arrives there:

* granted, when the copy of RUN is 0, the engine is drained, the core is not
  in ``bist`` and the control domain is not in reset. The access is done and
  answered OKAY. No segment is popped while a granted access is served.
* refused otherwise, answered SLVERR, and nothing is changed.

Because the grant and the pop use the same copy of RUN in the same domain, a
RUN write and a memory access can never meet at a macro, whatever their order
on the control port. A 64-bit bank word is written as two 32-bit writes: the
low half goes into a staging register in ``ctrl_regs`` (always OKAY), the
high half commits the staged low half and itself as one word. A read of
either half reads the whole word from the bank.

``fit_seq`` pops only while its copy of ``STATUS.CONST_VALID`` is 1, and
``CONST_VALID`` becomes 1 only over a loaded geometry table, so the engine
never fits against tables that were lost. The geometry table keeps a flag
for each of its 32 words, which the core reset clears and a granted write of
the word sets. A write of 1 to ``CONST_VALID`` takes effect only while all
32 flags are set; otherwise it is answered OKAY and ``CONST_VALID`` stays
0.

Resets
------

Each domain has one reset input, ``rst_n`` for the core domain (``clk``) and
``ctrl_rst_n`` for the control domain (``ctrl_clk``), both active low. Each
is synchronized in two stages on assertion and on release, so every flop of
the domain is cleared and released on a clock edge, and no SRAM pin changes
outside its clock's timing window. The control port's request address, data
and direction registers have no reset value, since the core reads them only
after a change of the request toggle. The clock of a domain must run while
its reset is asserted, and the reset must stay asserted for at least four
cycles of that clock. In ``test_mode`` the synchronizers are bypassed.

The two clocks are synchronous, so each domain reads the other's synchronized
reset directly, as a timed path, in its next cycle. Requests between the
domains are toggles: a request is a change of the requester's toggle, and it
is answered by a change of the responder's toggle. Each side ignores the
other's toggle, and returns its own to 0, while it sees the other domain in
reset.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The input buffer, the fit engine, the output buffer and the geometry table
  are cleared. Segments held in the block are lost. ``seg_ready`` and
  ``roi_valid`` are low from the second ``clk`` edge after ``rst_n`` falls
  until at least the fifth edge after it rises.
* The constant banks keep their contents. The geometry table is lost, so the
  control domain clears ``CTRL.RUN`` and ``STATUS.CONST_VALID`` while it sees
  the core in reset, and software must reload the geometry, set CONST_VALID
  and set RUN again. Until all 32 geometry words have been written after the
  reset, a write of 1 leaves ``CONST_VALID`` at 0, whether the reset came
  before the load, in its middle or after it.
* A memory access in flight when the core enters reset is answered SLVERR.
  A write may have been done.
  A memory access that arrives while the core is in reset is answered SLVERR.
  Register accesses are served as usual.
* The pixel stream is not interrupted.

Control reset alone (``ctrl_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The control registers return to their reset values, so ``CTRL.RUN`` and
  ``STATUS.CONST_VALID`` are 0. The sequencer finishes the segment whose
  rounds it is issuing, pops no new one, and the engine drains. Segments in
  the input buffer stay there.
* The AXI port accepts nothing while the control domain is in reset: from
  the second ``ctrl_clk`` edge after ``ctrl_rst_n`` falls until the second
  edge after it rises, every ready and valid output of the AXI port is low,
  and no response is pending afterwards.
* A request that the core had accepted before the reset is finished in the
  core, and its answer is dropped. A request that was being launched at the
  reset edge is not accepted, so a control reset never writes a bank or the
  geometry table.
* The constant banks and the geometry table keep their contents.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 115 or 135 MHz, ``ctrl_clk`` half of it
   * - ``shift``
     - 1
     - 1
     - 0
     - both 25 MHz
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk`` 115 or 135 MHz, ``ctrl_clk`` half of it

``test_mode`` bypasses the reset synchronizers, opens every clock gate and
deselects every macro. ``scan_en`` also opens the clock gates. Scan capture
runs with ``test_mode`` at 1 and ``scan_en`` at 0 on the 25 MHz clocks; its
paths are the functional ones at a longer period.

Test port timing
~~~~~~~~~~~~~~~~

Test ports are timed from the mean clock arrival at the registers, with
minimum delays of 0 ns, like the functional ports.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``, ``bist``
     - ``shift``
   * - ``scan_in`` (input), ``scan_out`` (output), on ``clk``
     - 4.3 ns
     - 10 ns
   * - ``mbist_done``, ``mbist_fail`` (outputs), on ``clk``
     - 4.3 ns
     - 10 ns
   * - ``rst_n`` (input)
     - half the ``clk`` period, 4.35 ns
     - 20 ns
   * - ``ctrl_rst_n`` (input)
     - half the ``ctrl_clk`` period, 8.70 ns
     - 20 ns
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - held by case analysis (``func`` 0, 0, 0; ``bist`` 0, 0, 1)
     - held at 1, 1, 0

Scan
~~~~

Full scan uses ``sg13g2_sdfrbpq_1`` in ``SCAN_CHAINS`` = 20 chains of at
most 320 flops, stitched by location. Where a chain
passes from ``ctrl_clk`` flops to ``clk`` flops it has a lock-up latch. In
``shift`` both clock ports carry the same 25 MHz clock and rise together;
the 211 ``ctrl_clk`` flops lead chain 0, followed by one lock-up latch
(``sg13g2_dllrq_1``) that is open while ``ctrl_clk`` is low. No chain ends
on a synchronizer's first stage. ``scan_en`` has a buffer tree of its own.
Twenty chains of 301 and 302 hold the 6,025 flops of 5 lanes, the twelve
``mbist_map`` flops among them from release 1.3 and the 32 geometry flags
from release 1.8, since the twenty scan ports are frozen with the die
slot. A larger lane count
needs 20 chains at 6 lanes, 21 at 7 and 22 at 8 (6,277, 6,583 and 6,799
flops). In release 1.2 the ``mbist_map`` flops
were spare flops of the metal-only change and lay on no chain.

Memory BIST
~~~~~~~~~~~

``mbist_en`` is static. It may change only while ``rst_n`` is asserted, so
BIST never starts on live traffic. After ``rst_n`` is released with
``mbist_en`` high, the controller runs March C- (up w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; up r0) on all macros through their BIST ports. It
keeps every macro deselected for one cycle around each change of the
macros' ``BIST_EN``. When it ends it raises ``mbist_done``, and ``mbist_fail``
is 1 if any read differed. Both stay until the third ``clk`` edge after
``rst_n`` falls. During
``bist`` the pixel stream flows, ``seg_ready`` and ``roi_valid`` stay low, and
memory accesses over the control port end with SLVERR.

Release 1.2 adds a fail map, as a metal-only change on the base layers of
release 1.1. The controller records which macro failed in
``mbist_map[LANES+6:0]``, which software reads as ``STATUS.MBIST_MAP``. Bit
``k`` is set when macro ``k`` returns a word that differs from the expected
one. The macros are counted in the order of their read data in section
Memory BIST connections: the input buffer's macros 0 to 3, the lane banks 0
to ``LANES`` - 1, the covariance bank, and the output buffer's macros 0 and
1. The bits are set from the same registered compare results as
``mbist_fail`` and at the same edge, so ``mbist_fail`` is always the OR of
``mbist_map``. Only the core reset clears them. In ``func`` BIST never runs
and the map stays 0. The map registers run on the controller's gated clock,
like the rest of ``mbist``, and not on an ungated branch, so idle power does
not grow. The Saffron-ROI interface document, section Memory BIST map, gives
the bit layout for each lane count and the macro instance behind each bit.

BIST leaves the macros holding test patterns. Leaving ``bist`` therefore
takes a core reset, which clears ``STATUS.CONST_VALID`` and ``CTRL.RUN``, and
software must reload the constants and the geometry before setting them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - clock
   * - ``seg_rx``
     - input register and skid buffer of the segment link, segment counter
     - ``clk``, gated by link activity
   * - ``in_buffer``
     - 256-segment FIFO, show-ahead head register
     - ``clk``, gated
   * - ``fit_seq``
     - pop, bank addresses, job issue, C and CSQ, collection of half sums,
       in-flight count, memory-access decision
     - ``clk``, gated
   * - ``fit_lane``
     - 16x16 signed multiply in two stages, one-cycle accumulate loop
     - ``clk``, gated per lane
   * - ``const_store``
     - lane banks and covariance bank, read registers at the macro pins
     - ``clk``, gated
   * - ``fit_post``
     - products, chi-square and its flag, hand-off to ``extrap``
     - ``clk``, gated
   * - ``extrap``
     - crossings at both layers, ladder and module lookup
     - ``clk``, gated
   * - ``geom_table``
     - radii, inverse radii, ladder and module edges in flops
     - ``clk``, gated on write
   * - ``roi_sizer``
     - window half-widths from the covariance
     - ``clk``, gated
   * - ``roi_format``
     - one or two ROIs per layer
     - ``clk``, gated
   * - ``out_buffer``
     - 512-ROI FIFO, ``roi_tx`` output register, ROI counter
     - ``clk``, gated
   * - ``pix_pass``
     - two register stages of 129 bits, no reset
     - ``clk``, ungated
   * - ``ctrl_regs``
     - AXI4-Lite slave, registers, staging of bank words
     - ``ctrl_clk``, gated
   * - ``mbist``
     - March C- over all macros, fail flag and, from release 1.2, the fail
       map of the macros
     - ``clk``, gated off outside ``bist``

Library cells stand behind wrappers: ``clock_gate`` (``sg13g2_slgcp_1``,
test enable from ``test_mode`` or ``scan_en``), ``reset_sync`` and one
wrapper per SRAM type (``sram_2p_256x32``, ``sram_1p_512x64``,
``sram_2p_512x32``). An SRAM wrapper ties ``A_DLY`` and ``B_DLY`` high and
the bit masks to all ones, brings out the BIST port, deselects the macro in
``test_mode`` and holds the register that takes ``DOUT`` with no logic
between. The macro holds ``DOUT`` between reads, so that register loads on
every edge of its clock.

Clock trees
~~~~~~~~~~~

Each clock has one tree. The unit clock gates sit near the root of their
branches. ``pix_pass`` and the reset synchronizers are ungated. The port
registers of ``seg_rx``, ``out_buffer`` and ``ctrl_regs`` sit behind their
unit's gate, whose enable follows the port's valid signals in the same
cycle. The trees are held to these targets at the slow, typical and fast
corners:

* skew over the registers' clock pins (clock gates and SRAMs aside) at most
  0.30 ns per clock;
* the SRAMs' clock pins ahead of the mean register arrival by the planned
  lead of their macro row, within 0.15 ns, at the slow and fast corners, so
  that each read register gets the lead on top of its period; the leads
  are derived in the Saffron-ROI floorplan notes (section SRAM clock lead),
  and at the typical corner the pins lie within 0.50 ns of that mean;
* insertion delay at most 2.5 ns at the slow corner;
* registers on port paths within 2% of the period or 300 ps of the mean
  arrival (3% or 500 ps with macros), and clock slew at most 150 ps at the
  typical corner, as sign-off holds them.

Unit boundaries
~~~~~~~~~~~~~~~

The core domain's units meet at these signals. All are active high and
registered at their source unless noted. ``rst_n`` inside the block means a
domain's synchronized reset.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``rx_valid``, ``rx_data[127:0]``, ``rx_ready``
     - ``seg_rx``
     - ``in_buffer``
     - segment into the buffer; ``rx_ready`` is the buffer's room
   * - ``ib_valid``, ``ib_data[127:0]``, ``ib_pop``
     - ``in_buffer``
     - ``fit_seq``
     - head segment, show-ahead; ``ib_pop`` (from ``fit_seq``) takes it
   * - ``cov_valid``, ``cov_words[255:0]``
     - ``const_store``
     - ``roi_sizer``
     - one pulse a segment in pop order: the four covariance words, word
       ``w`` in bits ``64*w+63:64*w``
   * - ``fit_valid``, ``fit_tag[10:0]``, ``fit_c``, ``fit_phi0``,
       ``fit_d0``, ``fit_z0``, ``fit_cot`` (16 bits each), ``fit_chi_flag``
     - ``fit_post``
     - ``extrap``
     - one pulse a segment in pop order, at least 10 cycles after its
       ``cov_valid`` and at least 9 cycles after the previous ``fit_valid``
   * - ``ob_free[9:0]``
     - ``out_buffer``
     - ``fit_seq``
     - 512 minus the ROIs written and not yet read from the macros; up to
       five more ROIs wait in the read queue and the output register
   * - ``seg_done``
     - ``roi_format``
     - ``fit_seq``
     - one pulse when a segment's last ROI is written into the output buffer
   * - ``roi_wr_valid``, ``roi_wr_data[63:0]``
     - ``roi_format``
     - ``out_buffer``
     - one ROI into the output buffer
   * - ``geo_we``, ``geo_addr[4:0]``, ``geo_wdata[15:0]``, ``geo_rdata[15:0]``
     - ``fit_seq``
     - ``geom_table``
     - table access, ``geo_addr`` = ``{L, w}``; ``geo_rdata`` follows
       ``geo_addr`` combinationally
   * - ``geo_radius[31:0]``, ``geo_rinv[31:0]``, ``geo_ladder[223:0]``,
       ``geo_module[223:0]``
     - ``geom_table``
     - ``extrap``, ``roi_sizer``
     - the table: layer ``L`` in bits ``16*L+15:16*L`` of the first two;
       edge ``j`` of layer ``L`` in bits ``16*(7*L+j-1)+15:16*(7*L+j-1)``
   * - ``bist_mode``
     - ``mbist``
     - ``seg_rx``, ``fit_seq``, ``const_store``, ``out_buffer``
     - ``mbist_en`` registered in the core domain; 1 in ``bist``

Between the domains, all launched from registers:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``mreq_toggle``, ``mreq_write``, ``mreq_addr[15:0]``,
       ``mreq_wdata[63:0]``
     - ``ctrl_regs``
     - ``fit_seq``
     - memory request; a change of ``mreq_toggle`` is one request.
       ``mreq_addr`` is the AXI byte address; ``mreq_wdata`` is the written
       high half above the staged low half for a bank, and the written bits
       15:0 for the geometry table
   * - ``mack_toggle``, ``mack_err``, ``mack_rdata[63:0]``
     - ``fit_seq``
     - ``ctrl_regs``
     - answer; a change of ``mack_toggle`` answers the request
   * - ``ctrl_run``, ``ctrl_const_valid``
     - ``ctrl_regs``
     - ``fit_seq``
     - ``CTRL.RUN`` and ``STATUS.CONST_VALID``
   * - ``ctrl_in_reset``
     - ``reset_sync`` of ``ctrl_clk``
     - core
     - control domain in reset
   * - ``core_in_reset``
     - ``reset_sync`` of ``clk``
     - ``ctrl_regs``
     - core domain in reset
   * - ``core_drained``, ``seg_count[15:0]``, ``roi_count[15:0]``,
       ``mbist_done``, ``mbist_fail``, ``mbist_map[LANES+6:0]`` (from
       release 1.2)
     - core
     - ``ctrl_regs``
     - status

Memory BIST connections
~~~~~~~~~~~~~~~~~~~~~~~

``mbist`` drives one BIST bus for each macro type, shared by all macros of
that type, and ``bist_en`` to every macro's ``BIST_EN``. The units pass the
buses to their SRAM wrappers and return the wrappers' read registers.

.. list-table::
   :header-rows: 1

   * - macros
     - bus from ``mbist``
     - read data to ``mbist``
   * - input buffer, four 2P 256x32
     - ``bist_ib_wr_en``, ``bist_ib_wr_addr[7:0]``, ``bist_ib_wr_data[31:0]``,
       ``bist_ib_rd_en``, ``bist_ib_rd_addr[7:0]``
     - ``ib_bist_rdata[127:0]``, macro ``i`` in bits ``32*i+31:32*i``
   * - constant banks, ``LANES`` + 1 1P 512x64
     - ``bist_cs_mem_en``, ``bist_cs_we``, ``bist_cs_addr[8:0]``,
       ``bist_cs_wdata[63:0]``
     - ``cs_bist_rdata[64*LANES+63:0]``, lane bank ``b`` in bits
       ``64*b+63:64*b``, the covariance bank at ``b`` = ``LANES``
   * - output buffer, two 2P 512x32
     - ``bist_ob_wr_en``, ``bist_ob_wr_addr[8:0]``, ``bist_ob_wr_data[31:0]``,
       ``bist_ob_rd_en``, ``bist_ob_rd_addr[8:0]``
     - ``ob_bist_rdata[63:0]``, macro ``i`` in bits ``32*i+31:32*i``

A wrapper's read register holds a BIST read two cycles after the read enable
is registered in ``mbist``.

Test vectors
------------

The reference model (``model/``) writes the vectors that the testbench reads
into ``tests/cases/``. Every file is for ``$readmemh``: it may begin with
``//`` comment lines, then holds one hexadecimal word a line, and the first
word is the number of words that follow. The load files write only the words
that the job table reads, and the 8-bit count file limits a case to 255
segments.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - content
   * - ``load_L5.mem`` to ``load_L8.mem``
     - 48 bits, ``{address[15:0], data[31:0]}``
     - the AXI writes that load the lane banks, the covariance bank and the
       geometry table for that lane count, low half before high half
   * - ``CASE_seg.mem``
     - 128 bits
     - the segments of the case, in order
   * - ``CASE_roi.mem``
     - 64 bits
     - the expected ROIs of the case, in order
   * - ``CASE_count.mem``
     - 8 bits
     - the number of ROIs of each segment of the case

The cases are ``workload`` (240 segments), ``partial`` (40), ``latency``
(16) and ``short`` (64). The segments use sub-sectors 0 to 7, and the load
files hold only those sub-sectors, so a load takes a few thousand cycles.
