Bench of release 1.2
====================

Release 1.2 adds ``MBIST_MAP`` to ``STATUS``, one read-only bit for each SRAM
macro, which is set when that macro returned a wrong word during memory BIST
since the last core reset. At 5 lanes the field takes bits 27:16, in the
order of the Saffron-ROI interface, section Memory BIST map. The testbench
checks the field within its twelve runs, as the Saffron-ROI verification
plan describes in its section Memory BIST map. The RTL was not changed for
these runs.

What was added
--------------

Every existing run and check of the testbench was kept as it was. The
following were added:

* In each fault run, STATUS is read after every BIST session. ``MBIST_MAP``
  must hold exactly the bit of the macro faulted in that session (0 after
  the first session, which has no fault), and ``MBIST_FAIL`` in STATUS and
  on the ``mbist_fail`` port must equal the OR of the field.
* The fault layer of the SRAM models takes a list of further instances of
  its master. After the four sessions on the first instance, each further
  instance plants one fault in a session of its own (stuck at 0, stuck at 1
  and coupling in turn). The ``ib`` run now has 7 sessions, ``bank`` 9 and
  ``ob`` 5, so every macro is faulted alone once or more.
* Before each of these added sessions the core reset is held until STATUS
  has been read in it, and the read must show only ``CORE_RESET``. After the
  last session a control reset must leave the field unchanged, and after
  the core reset that leaves ``bist`` the field must read 0.
* The clean ``bist`` run reads the field as 0 once BIST is done and again
  after BIST is left. The ``workload`` run reads it as 0 at its end, and the
  ``axi`` run reads it as 0 after reset and after a write of ones to bits
  27:16.

The later sites are matched on parts of the instance names (``g_slice[1]``,
``g_bank[1]``, ``u_sram_high`` and so on), which the synthesized and the
final netlists keep, and the testbench reads the field only through the
control port.

Commands
--------

From the project's root, with a build folder of its own outside the
repository (``SCRATCH`` below)::

    make bench_starts BUILD=$SCRATCH \
        BENCH_DIR=$SCRATCH/b12 BENCH_STARTS=1
    make bench_starts BUILD=$SCRATCH \
        BENCH_DIR=$SCRATCH/b11 BENCH_STARTS=1 \
        BENCH_RTL="<design.json's files, with rtl/mbist.v, rtl/ctrl_regs.v
                   and rtl/saffron_roi.v taken from rtl/release_1_1/>"
    signoff run signoff/saffron_roi.toml --only bench,coverage,mutants -j 4 \
        --out $SCRATCH/so_function

The first two run every run of ``design.json`` in the simulator from an
all-ones start. The sign-off run was limited to 4 cores.

Results on the RTL of release 1.2 and 1.1
-----------------------------------------

All twelve runs pass on the release 1.2 RTL. On the release 1.1 RTL the three
fault runs fail at their first session with a fault, because bits 27:16
read 0 there. The checks that expect the field at 0 pass on both, as they
must.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - run
     - 1.2 RTL
     - 1.1 RTL
     - first failing message on 1.1 RTL
   * - ``+test=workload``, ``partial``, ``idle``, ``latency``,
       ``backpressure``, ``resets``, ``axi``, ``hazards``
     - pass
     - pass
     -
   * - ``+test=bist``
     - pass
     - pass
     -
   * - ``+test=bist +fault=ib``
     - pass
     - fail, 14 errors
     - ``ib BIST session 1: STATUS reads 0000001a, expected MBIST_MAP 0001,
       MBIST_FAIL 1 and MBIST_DONE 1``
   * - ``+test=bist +fault=bank``
     - pass
     - fail, 18 errors
     - ``bank BIST session 1: STATUS reads 0000001a, expected MBIST_MAP
       0010, MBIST_FAIL 1 and MBIST_DONE 1``
   * - ``+test=bist +fault=ob``
     - pass
     - fail, 10 errors
     - ``ob BIST session 1: STATUS reads 0000001a, expected MBIST_MAP 0400,
       MBIST_FAIL 1 and MBIST_DONE 1``

Each failing message is followed by ``mbist_fail 1 with STATUS 0000001a``,
because the port no longer equals the OR of the field. ``MBIST_MAP`` is
printed relative to bit 16. The fault runs on release 1.2 print, for
example::

    BENCH INFO bank BIST session 0: STATUS 0000000a
    BENCH INFO bank BIST session 1: STATUS 0010001a
    BENCH INFO bank BIST session 4 on macro 1: STATUS 0020001a
    BENCH INFO bank BIST session 8 on macro 5: STATUS 0200001a
    BENCH INFO bank BIST session 8 after a control reset: STATUS 0200001a

Across the three fault runs each of bits 16 to 27 was seen set alone.

Run times
---------

Each BIST session takes 5,133 cycles. The wall times are those of the
simulation in Verilator (the sign-off command's build options), the median
of three runs, with the testbench of release 1.1 on the release 1.1 RTL
before and the new testbench on the release 1.2 RTL after.

.. list-table::
   :header-rows: 1

   * - run
     - sessions
     - simulated time (us)
     - wall time before (s)
     - wall time after (s)
   * - ``+test=bist +fault=ib``
     - 7
     - 364
     - 0.29
     - 0.49
   * - ``+test=bist +fault=bank``
     - 9
     - 454
     - 0.32
     - 0.62
   * - ``+test=bist +fault=ob``
     - 5
     - 275
     - 0.32
     - 0.39

Before, each fault run took 229 us of simulated time. The twelve runs take
2.3 s of simulation in all in the sign-off run, far below the 40 s of the
verification plan.

Sign-off function group
-----------------------

The run in ``so_function`` passed all three checks. It ended with
``SIGNOFF PARTIAL``, as every run limited by ``--only`` does.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16 items pass, all twelve runs
   * - coverage, lines
     - 98.177%, 1,077 of 1,097 (98.155%, 1,064 of 1,084 on release 1.1)
   * - coverage, branches
     - 96.538%, 474 of 491 (96.48%, 466 of 483 on release 1.1)
   * - mutants, all
     - 86.667%, 26 of 30 caught (4 proved equivalent), bar 85%
   * - mutants, control
     - 85%, 17 of 20 caught (3 proved equivalent, 1 set aside), bar 70%

No line or branch of the new RTL is in ``coverage/uncovered.txt``. In the
run's line coverage data the fail map's set branches were taken 2,562 times
for the input buffer, 7,682 for the banks and 3,585 for the output buffer,
and its reset branch 726 times. The status word is a continuous assignment
and is reached through the STATUS read of the control port.

The draw of mutants is that of sign-off run R20, with the same seven
survivors. Numbers 10, 16, 30 and 33 of all are those of the Mutant
survivors record, and 97, 99 and 111 are of control logic. None of the fifty
drawn mutants lies in the new lines, so the check says nothing about them. We therefore
applied seven mutants of our own to scratch copies of the changed files and
ran every run from the all-ones start. Each was caught.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - mutant
     - runs that fail
   * - input buffer bits follow each compare instead of holding
     - ``fault=ib``
   * - bank bits set without the compare enable
     - ``workload``, ``axi``, ``bist`` and the three fault runs
   * - covariance bank reported on bit 20
     - ``fault=bank``, in session 8 only
   * - output buffer bits swapped
     - ``fault=ob``
   * - reset of the field lost
     - ``workload``, ``resets``, ``axi``, ``bist`` and the three fault
       runs
   * - field placed one bit lower in STATUS
     - the three fault runs
   * - output buffer bits enabled by the input buffer's compare
     - ``fault=ob``, in session 3

Gate level
----------

The bench was also run in the simulator on copies of the release 1.2
netlists, the synthesized one and the final one with the metal-only patch,
from a random start (``--two-state=random:1``). Each run includes its own
compile.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized (s)
     - final (s)
   * - ``+test=bist``
     - pass, 24
     - pass, 32
   * - ``+test=bist +fault=ib``
     - pass, 65
     - pass, 89
   * - ``+test=bist +fault=bank``
     - pass, 81
     - pass, 117
   * - ``+test=bist +fault=ob``
     - pass, 47
     - pass, 64
   * - ``+test=workload``
     - pass, 24
     - pass, 40
   * - ``+test=axi``
     - pass, 11
     - pass, 16

The later sites were armed by their netlist names, and the final netlist
printed the same STATUS words as the RTL in every session. A fault run on
the synthesized netlist of release 1.1 armed all six bank instances too, and
failed on the field as the release 1.1 RTL does.

Not checked
-----------

* The sign-off gate-level check (``gatesim``, in Verilator from three random
  starts and all ones) was not run. In sign-off run R20 it took about 5.5 s
  for each fault run on the final netlist, so with up to twice the simulated
  time we expect about 11 s for ``fault=bank``. This was not measured.
* On the netlists only six of the twelve runs were made, from one start.
* The field is read only after ``mbist_done``. Its value during BIST is not
  checked.
* Only 5 lanes were run, so the field's positions at 6 to 8 lanes are not
  exercised, although the testbench computes them from ``CONFIG.LANES``.
