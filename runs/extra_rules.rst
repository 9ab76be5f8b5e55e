Extra DRC rules
===============

The kit's KLayout deck has main rules and extra rules. Sign-off runs both
on a block, but a ``--release`` of over 10,000 cells leaves the extra ones
out, and on this die they take close to an hour, mostly on one core, so
the regular configuration sets ``extra_rules = false``. The extra rules run
on their own from ``signoff/saffron_roi_extra.toml``, which shares every
other setting with the regular one and allows three times the time-outs::

    signoff run signoff/saffron_roi_extra.toml --only drc --out build/signoff_extra

.. list-table::
   :header-rows: 1

   * - run
     - GDS
     - SHA-256 of the GDS
     - wall time
     - result
   * - E1
     - T10, release 1.0
     - ``bf1c3bff75bf9ba7...``
     - 46 minutes, 4 cores
     - PASS, 3 of 3 items, 0 markers
   * - E2
     - T24, release 1.1
     - ``79191314f25acaeb...``
     - 55 minutes, 3 cores
     - PASS, 3 of 3 items, 0 markers
   * - E3
     - T27, release 1.2
     - ``e0735192e89e02cc...``
     - 48 minutes
     - PASS, 3 of 3 items, 0 markers
   * - E4
     - T39, release 1.3
     - ``dccc9b9b3fb25419...``
     - 53 minutes
     - PASS, 3 of 3 items, 0 markers (862 rules)
   * - E5
     - T40, release 1.4 (``signoff/saffron_roi_eco_extra.toml``)
     - ``e74b7cfa1ca2e947...``
     - 48 minutes
     - PASS, 3 of 3 items, 0 markers (862 rules)
   * - E6
     - T43, release 1.5 (``signoff/saffron_roi_extra.toml``)
     - ``dea502902a0e29cb...``
     - 79 minutes, beside three other runs
     - PASS, 3 of 3 items, 0 markers (862 rules)
   * - E7
     - T52, release 1.6 (``signoff/saffron_roi_extra.toml``)
     - ``9234a96c562fcbcb...``
     - 61 minutes, beside other runs
     - PASS, 3 of 3 items, 0 markers (862 rules)

Each run checked the main back-end and front-end rules, the well rules and
the six parts of the extra rules; every report came out empty, for example
on E2::

    extra0.log: Number of DRC errors for maximum rule set: 0 ... completed in 2660.42 seconds
    extra4.log: Number of DRC errors for maximum rule set: 0 ... completed in 1580.0 seconds
    PASS  drc          3 of 3 items passed, 3284 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

E2's GDS is the one that R15 and R16 signed off and that the clean rebuild
R17 produced byte for byte. E3's is the GDS of release 1.2 that R23 and R24
signed off and that the clean rebuild R25 produced byte for byte; its
extra0 part took 2,404 seconds and extra4 1,428 seconds, with 0 errors in
every part. E4's is the GDS of release 1.3 that R28 and R29 signed off;
each of its six reports reads 0 errors. E5's is the GDS of release 1.4
that R32 and R33 signed off; it ran beside other runs. E6's is the GDS of
release 1.5 that R39 and R40 signed off and that R41 rebuilt byte for
byte; each of its six reports reads 0 errors. E7's is the GDS of release
1.6 that R43 and R44 signed off; each of its six reports reads 0 errors.

Not checked
-----------

* The density rules (``decks.density``) are not part of these runs. From
  release 1.5 they run from a configuration of their own (runs D1 and D2,
  release 1.5 record, section Density).
* The SRAM macros are the kit's black boxes and were not checked inside.
