IR-drop share check
===================

The specification allows 2% static drop per rail at 1.25 times full load,
and the integration notes (section Supply) give the block 1.2% of it and
the chip's grid 0.8%. The block's share rests on the router's own static
analysis of the routed database, the higher of the two readings once both
use the technology LEF. Sign-off's reading is lower because its solver
joins each SRAM's supply pins into one node (release 1.6 record, section
IR analyses). Until now that reading came from scratch scripts. The own
check ``make check_ir_share`` now makes it from the repository and is one
of ``make own_checks``.

The check
---------

One router session runs for each grade, on ``build/layout/final.odb``
(``IR_SHARE_DB``, which may also name a DEF). Each session works as
follows:

* Every routing and cut layer gets the technology LEF's resistance. The
  database keeps the platform's wire estimates that the layout stages
  wrote into the layers (Metal1 1.367 ohm a square against the LEF's
  0.135), and these are printed beside the LEF's values but not used.
* Each instance gets the per-instance power of sign-off's power run of its
  grade, times 1.25 (``IR_SHARE_SCALE``). No Liberty is read.
* Each SRAM supply pin stays a node of its own. Nothing ties the pins of a
  macro together.
* Each rail is fed at the taps of the ``[power]`` section of the sign-off
  configuration (``IR_SHARE_SIGNOFF``). Each tap becomes a 14 um square on
  its layer, moved inside the die where it would stick out, which is how
  sign-off places its sources. The configuration gives only the tap
  centres, so the size is a setting of the check (``IR_SHARE_TAP_SIZE``).
* The worst drop is read at the instance pins in the solver's voltage
  file and judged against 1.2% of 1.2 V (14.4 mV).

The power files default to ``build/signoff/saffron_roi_135/power`` and
``build/signoff/saffron_roi/power`` (``IR_SHARE_POWER_135`` and
``IR_SHARE_POWER_115``), so the check must run after both sign-off runs,
as ``make signoff`` does. The report is ``build/checks/ir_share.rpt``, with
a log for each grade beside it.

The check fails, and never passes silently, when:

* either rail at either grade reads over 1.2%
* an input is missing or unreadable (database, power file, technology LEF,
  sign-off configuration), a line of the power file or the voltage file
  can't be parsed, or the LEF gives no resistance for a layer
* a line of the power file names no instance of the database, or an
  instance with signal pins has no power (cells without signal pins are
  counted and allowed)
* a tap is on no supply pin of its net in the database, a supply pin has
  no tap, or a tap is not on the top layer of its grid
* the solver stops (the grid is not connected, for example), writes no
  voltage file, leaves a powered instance out of the file, or the session
  runs over ``IR_SHARE_TIMEOUT`` (900 s)

I1: T52
-------

We ran the check on T52 with the power files of R45 (135 MHz) and R46
(115 MHz), first on copies of the two ``instances.tsv`` files taken
beforehand and then on the sign-off folders themselves (the default
paths), with the same figures. A second run with
``IR_SHARE_SCALE=1`` and ``IR_SHARE_NAME=ir_share_full`` gave the
full-load column.

.. list-table::
   :header-rows: 1

   * - grade
     - power used
     - rail
     - full load
     - 1.25 times full load
     - verdict
   * - 135 MHz
     - 71.764 mW, 89.705 mW
     - VDD
     - 7.833 mV, 0.653%
     - 9.791 mV, 0.816%
     - PASS
   * - 135 MHz
     -
     - VSS
     - 8.991 mV, 0.749%
     - 11.239 mV, 0.937%
     - PASS
   * - 115 MHz
     - 61.135 mW, 76.419 mW
     - VDD
     - 6.673 mV, 0.556%
     - 8.341 mV, 0.695%
     - PASS
   * - 115 MHz
     -
     - VSS
     - 7.659 mV, 0.638%
     - 9.574 mV, 0.798%
     - PASS

From ``build/checks/ir_share.rpt``::

    power         build/signoff/saffron_roi_135/power/instances.tsv: 172577 instances, 71.764 mW
                  89.705 mW, 1.25 times the power file
                  0 instances without power, 0 of them without signal pins
    sources       VDD: 6 taps, 14 um squares on TopMetal1, 6 supply pins
    sources       VSS: 6 taps, 14 um squares on TopMetal1, 6 supply pins
    SRAM pins     each supply pin its own node, not tied across the macro

    rail        mV        %    limit  verdict worst instance pin
    VDD      9.791    0.816    1.200  PASS  clkbuf_0__00776_/VDD (1075.92, 488.13)
    VSS     11.239    0.937    1.200  PASS  clkbuf_sram_lead_2/VSS (1069.20, 491.79)

    IR share 135 MHz: PASS

Every figure equals the scratch reading of release 1.6 to the last digit
given, at both loads:

.. list-table::
   :header-rows: 1

   * - reading, 1.25 times full load
     - 135 MHz, VDD / VSS
     - 115 MHz, VDD / VSS
   * - scratch scripts (release 1.6 record, section IR analyses)
     - 0.816% / 0.937%
     - 0.695% / 0.798%
   * - ``make check_ir_share``, I1
     - 0.816% / 0.937%
     - 0.695% / 0.798%

That is expected, since the inputs are the same: the same database
(sha256 ``8df20910...``), the same power files, the LEF's resistances and
untied SRAM pins. The sources differ only in where they come from. The
scratch scripts held the tap rows at y = 7.0 and 1,467.2 um as numbers,
and the check derives the same centres from the configuration's taps at
y = 3.0 and 1,471.2 um and the die edge. The worst pins are those of the
scratch reading, in the cell row south of bank 4. The check read from
``final.def`` with the platform's LEFs gives the same four figures.

Both grades together took 4.8 s (wall) and at most 0.37 GB. Each solve
took about 0.6 s.

I2: thinned grid
----------------

``make check_ir_share_bad`` writes a copy of the database that keeps one
Metal5 strap in four of each net (``checks/ir_share_thin.tcl``, straps
counted from the south edge), and runs the check on it with
``IR_SHARE_NAME=ir_share_bad``. The check fails at both grades::

    Thinned VDD: 95 of 123 Metal5 strap pieces removed, 39 of 53 straps
    Thinned VSS: 84 of 111 Metal5 strap pieces removed, 36 of 49 straps
    ...
    rail        mV        %    limit  verdict worst instance pin
    VDD     17.105    1.425    1.200  FAIL  clkbuf_0__00776_/VDD (1075.92, 488.13)
    VSS     19.542    1.629    1.200  FAIL  clkbuf_sram_lead_5/VSS (1067.00, 491.10)

    MISS VDD drop 1.425% over 1.2%
    MISS VSS drop 1.629% over 1.2%
    IR share 135 MHz: FAIL
    ...
    VDD     14.571    1.214    1.200  FAIL  clkbuf_0__00776_/VDD (1075.92, 488.13)
    VSS     16.648    1.387    1.200  FAIL  clkbuf_sram_lead_5/VSS (1067.00, 491.10)
    ...
    IR share check: FAIL

The target exits 2. The same target with ``IR_SHARE_THIN_LAYER=TopMetal1``
(one TopMetal1 strap in four kept, and every strap under a tap) leaves
Metal5 pieces that hung on a removed strap alone. The solver then finds
the grid cut and stops, and the check fails with ``MISS no solution for
VDD`` at both grades.

I3: one tap missing
-------------------

We removed the south VSS tap at x = 1,480.32 um from a copy of the
sign-off configuration and pointed ``IR_SHARE_SIGNOFF`` at it
(``IR_SHARE_NAME=ir_share_tap``). That tap is the one nearest the hot
spot.

.. list-table::
   :header-rows: 1

   * - grade
     - VSS, all twelve taps (I1)
     - VSS, tap at 1,480.32 um missing (I3)
   * - 135 MHz
     - 11.239 mV, 0.937%
     - 13.335 mV, 1.111%
   * - 115 MHz
     - 9.574 mV, 0.798%
     - 11.360 mV, 0.947%

VDD is unchanged. The reading alone stays under 1.2%, so the check
would pass on it. It fails because it compares the taps with the supply
pins of the database::

    MISS VSS pin on TopMetal1 at (1480.32, 3.00) has no tap
    IR share 135 MHz: FAIL

A tap that is missing from both the layout's pins and the configuration
is not noticed, and the check then judges the higher reading.

Other failing inputs
--------------------

Each of these was run once with ``CHECKS_DIR`` in a scratch folder, and
each ended in ``IR share check: FAIL`` with exit 2:

.. list-table::
   :header-rows: 1

   * - input
     - report line
   * - a power file that does not exist
     - ``MISS missing input ...``
   * - the first 1,000 lines of the 135 MHz power file
     - ``MISS 54347 cells with signal pins have no power, such as _37966_ ...``
   * - a power line with ``abc`` as its total
     - ``MISS unparsed line 5 of ...``
   * - a power line for an instance that the database lacks
     - ``MISS 1 lines of ... name no instance of build/layout/final.odb, such as ghost_cell``
   * - a technology LEF without the Metal2 to Metal5 resistances
     - ``MISS no resistance for layer Metal2 in ...``
   * - a missing technology LEF or database
     - ``MISS missing input ...``
   * - a configuration that is not valid TOML, or missing
     - ``MISS no taps read from ...``
   * - ``IR_SHARE_TIMEOUT=1``
     - ``MISS 135 MHz: no verdict, time-out after 1 s, see ...``

Not covered
-----------

* The SRAMs' internal grid is unknown. The check takes each supply pin as
  its own node, which gives the higher reading, and sign-off's tie gives
  the lower one. The true figure lies between them.
* The 1.25 times load scales every instance's power, leakage included. No
  workload at that power was simulated.
* The check judges static drop only. Dynamic drop and electromigration
  are not judged.
* The 14 um source squares and their move inside the die follow the
  sources that sign-off placed on T52. They are settings of the check and
  are not read from sign-off, so a change there would not be followed.
* ``check_ir_share_bad`` thins an ``.odb`` only. It was not tried with a
  DEF in ``IR_SHARE_DB``.
* The full ``make own_checks`` was not run. We ran it with
  ``OWN_CHECKS=check_ir_share`` and ``CHECKS_DIR`` in a scratch folder,
  and it printed ``PASS check_ir_share``.
* The default power paths were not read by a run of the check, since all
  runs used the copies. The copies were equal to the files in the sign-off
  folders when they were taken.
