Clean rebuild
=============

Release 1.1: T24
----------------

R17 is ``make signoff`` run as one command in a fresh clone of commit
``f44cae7``, with ``build/`` linked to an empty folder and the default of
four threads. It rebuilt everything and exited 0 in 29 minutes 32 seconds
of wall time (128 minutes of processor time; the project's release run R16
and the extra-rules run E2 shared the machine). It printed::

    SIGNOFF PASS saffron_roi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS place_check
    PASS check_scan
    PASS check_reset
    PASS check_clocks
    idle/full     13.8%  at most 15%  pass    routed, extracted parasitics
    partial/full  40.7%  at most 45%  pass    routed, extracted parasitics

All 123 figures of its sign-off report equal those of R16, the release run
on the layout built in the project's checkout, except the seconds that the
RTL simulation took. The final DEF and GDS and the power table are the same
byte for byte. ``make handoff`` in the clone then reproduced the committed
manifest::

    HANDOFF CHECK PASS: all 20 files of handoff/MANIFEST.sha256 rebuilt with the same SHA-256

R15 (``--record``, 19 minutes) and R16 (``--release``, 28 minutes) ran in
the project's checkout, where ``lock`` is compared::

    SIGNOFF PASS saffron_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS saffron_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

R18 is ``--release`` on R17's build folder, run from the project's checkout
with ``-D build`` pointing at the clone's build (26 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS saffron_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff_check`` in R17's clone, after it was brought to the later
commit ``611721e`` (documents and records only), built the hand-off folder
once more apart in 9 minutes and compared it::

    HANDOFF CHECK PASS: all 20 files of handoff/MANIFEST.sha256 rebuilt with the same SHA-256

The commit after, ``108318e``, changed the placement timing check, which
``make ci`` runs and ``make signoff`` does not, so that it allows the spare
flops' tied clock pins: the test command had stopped on them. R19 is
``make signoff`` in a fresh clone of ``108318e`` and R20 is ``--release``
on its build.

R19 ran alone on the machine and exited 0 in 24 minutes 57 seconds (114
minutes of processor time)::

    SIGNOFF PASS saffron_roi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS place_check
    PASS check_scan
    PASS check_reset
    PASS check_clocks
    idle/full     13.8%  at most 15%  pass    routed, extracted parasitics
    partial/full  40.7%  at most 45%  pass    routed, extracted parasitics

Its 123 sign-off figures equal R16's but the RTL simulation seconds, and the
final DEF, the GDS and the power table are the same byte for byte as those
of the project's build and of R17. ``make handoff`` in the clone reproduced
every checksum of the committed manifest::

    HANDOFF CHECK PASS: all 20 files of handoff/MANIFEST.sha256 rebuilt with the same SHA-256

R20 is ``--release`` on R19's build folder, run from the project's checkout
with ``-D build`` pointing at the clone's build (16 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS saffron_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run from the clean clones: ``make views_check`` and ``make
antenna_strict`` (run on the same layout in the project's checkout, see the
views and antenna records).

Release 1.0: T10
----------------

R13 is ``make signoff`` run as one command in a fresh clone of commit
``a17b09a``, with ``build/`` linked to an empty folder and the default of
four threads. It rebuilt synthesis, the layout, the GDS, the views, the
sign-off run, the own checks and the routed power runs in 23 minutes 4
seconds of wall time (101 minutes of processor time), and exited 0. The
clone did not sit beside the locked files, so sign-off reported ``lock`` as
not applicable there; R12 and R14 ran from the project's own checkout, where
``lock`` was compared.

It printed::

    SIGNOFF PASS saffron_roi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS place_check
    PASS check_scan
    PASS check_reset
    PASS check_clocks
    idle/full     14.0%  at most 15%  pass    routed, extracted parasitics
    partial/full  40.8%  at most 45%  pass    routed, extracted parasitics

All 123 figures of its sign-off report equal those of R11, the run on the
layout built in the project's checkout, except the seconds that the RTL
simulation took, and the final DEF and GDS are the same byte for byte. They
differ from R4's on purpose, since the flow changed after R4 (closure
record):

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R11 and R13
   * - setup slack (ns)
     - +0.505
     - +0.450
   * - hold slack (ns)
     - +0.083
     - +0.081
   * - cell area (um2)
     - 867,849
     - 827,227
   * - wire length (um)
     - 4,169,000
     - 4,095,745
   * - power, sign-off workload (mW)
     - 61.72
     - 61.55
   * - static IR drop
     - 0.30%
     - 0.30%

``make handoff`` in the same clone then reproduced the committed manifest::

    HANDOFF CHECK PASS: all 19 files of handoff/MANIFEST.sha256 rebuilt with the same SHA-256

R12 is ``signoff run signoff/saffron_roi.toml --release`` on the build in
the project's checkout (16 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

R14 is the same on R13's build folder, run from the project's checkout
with ``-D build`` pointing at the clone's build (15 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run from the clean clone: ``make handoff_check`` (which builds the
folder once more apart), ``make views_check`` and ``make antenna_strict``
(run on the same layout in the project's checkout, see the views and
antenna records).

Layout T6
----------

R8 is ``make signoff`` run as one command in a fresh clone of commit
``e40881d``, with ``build/`` linked to an empty folder and the default of
four threads. It rebuilt synthesis, the layout, the GDS, the views, the
sign-off run, the own checks and the routed power runs in 21 minutes 48
seconds of wall time (98 minutes of processor time). The clone did not sit
beside the locked files, so sign-off reported ``lock`` as not applicable
there; R9 below ran from the project's own checkout, where ``lock`` was
compared.

The sign-off run ended::

    PASS  slack        63 of 63 items passed, 136 s
    PASS  power        4 of 4 items passed, 543 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  lvs          12 of 12 items passed, 922 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the own checks and power runs printed::

    PASS place_check
    PASS check_scan
    PASS check_reset
    FAIL check_clocks, see build/checks/check_clocks.log
    idle/full     13.5%  at most 15%  pass    routed, extracted parasitics
    partial/full  40.2%  at most 45%  pass    routed, extracted parasitics

``make signoff`` therefore exits with an error, from our own clock check,
whose register skew target the layout misses (closure record, section
Clock skew on T6). Every other part passed.

Repeatability of T6
~~~~~~~~~~~~~~~~~~~

All 123 figures of the sign-off report equal those of R6, which ran on the
layout built in the project's checkout, except the seconds that the RTL
simulation took. The final DEF and the GDS are byte for byte the same in
both builds. The figures differ from R4's on purpose, since the flow
changed after R4 (commits ``50b69f9``, ``3147eef`` and ``ff6db05``):

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R6 and R8
   * - setup slack (ns)
     - +0.505
     - +0.497
   * - hold slack (ns)
     - +0.083
     - +0.025
   * - cell area (um2)
     - 867,849
     - 839,347
   * - wire length (um)
     - 4,169,000
     - 4,190,821
   * - power (mW)
     - 61.72
     - 61.81

Hand-off folder of T6
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the same clone then built the hand-off folder in 74
seconds, and its manifest matched the committed one::

    HANDOFF CHECK PASS: all 19 files of handoff/MANIFEST.sha256 rebuilt with the same SHA-256

The power summary was equal byte for byte.

Release run on T6
~~~~~~~~~~~~~~~~~

R9 is ``signoff run signoff/saffron_roi.toml --release`` on R8's build
folder, run from the project's checkout so that ``lock`` compares the
locked limits.
It ended (15 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 890 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS saffron_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run from the clean clone: ``make handoff_check`` (which builds the
folder once more apart), and ``make views_check`` (run on the same layout in
the project's checkout, see the views record).
