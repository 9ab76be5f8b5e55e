Mutant survivors
================

Run B2 is the sign-off command's function group on the RTL at 5 lanes with
the bench of commit ``63c99a5``
(``signoff run signoff/saffron_roi.toml --only design,bench,coverage,mutants``).
Before it, the mutants check alone was repeated on the bench of run B1
(``--only mutants``) and again caught 25 of 30. Run G1 is
``--only gatesim`` with the same bench and models, on the synthesized
netlist and on the final netlist that ``build/`` held at the time.

Cause and fix
-------------

Five mutants of the draw survived B1. The one in ``mbist.v`` moves the
input buffer's compare out of March C-, so the input buffer is never
checked. Only a faulty macro shows that, and the kit's models cannot be
made faulty. We wrote SRAM models of our own, one for each master, which
instantiate the kit's behavioural core unchanged and add a fault layer on
the read data. With ``+fault`` the model plants faults in one instance of
that master, a different fault in each BIST session: none, a read bit
stuck at 0, a read bit stuck at 1, and a coupling fault written into the
core's array. Sign-off's ``[[macro]]`` entries name these models, so the
bench, the mutant runs and the gate-level runs all use them.

Sign-off caps the bench at twelve runs, and B1 used all twelve. One run for
each fault of each master would have taken nine more. We grouped them as
one run for each master (``+test=bist +fault=ib``, ``bank``, ``ob``), in
which the bench runs four BIST sessions through core resets and checks
``mbist_done`` and ``mbist_fail`` after each. The first session has no
fault and must end with ``mbist_fail`` at 0, the other three at 1. To free
three runs, the four reset runs (core and control reset, each at phase 0
and 1) became one run, ``+test=resets``, which makes all four in turn with
all of their checks. Merging only the phases of each reset would have freed
two runs, one short of the three fault runs. The clean ``+test=bist`` run is
unchanged.

The fault runs catch the ``mbist.v`` survivor, in ``+test=bist +fault=ib``.

The other four survivors were run with the mutant applied to a scratch copy
of the RTL outside the repository:

* Every run from zeros, all ones and eight random starts of the design
  (``make bench_starts``), for the two clock-gate survivors: 120 of 120 runs
  pass for each.
* The outputs of every run, read from a value dump of the bench's top level
  and compared change by change with the unchanged RTL's, from zeros, all
  ones and two random starts: 192 comparisons (12 runs, 4 starts, 4
  mutants), all identical. The dump and the comparison were scratch scripts
  and are not in the repository.
* For the ``seq_busy`` survivor, an assertion in a scratch copy of
  ``fit_seq.v`` that the removed terms are never high while every other
  term of the gate enable is low: 60 of 60 runs pass from five starts. With
  the in-flight count and ``ib_valid`` taken out of the other terms, it
  fires in 11 of 12 runs, so the assertion can fail.

A dump of the whole design for ``+test=axi`` confirmed that each scratch
mutant does act inside: lane 0's gated clock changed 16,360 times against
1,579, bank 3's read data changed 290 times against 258, and
``lookup_chi_flag`` rose one cycle earlier, while the sequencer's gate
enable was identical in all 791 changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 12 36

   * - number
     - mutant
     - B1
     - B2
     - shown by
   * - 10
     - ``saffron_roi.v:88``, ``core_in_reset`` inverted in lane 0's gate
     - survived
     - survived
     - no output change from any start. Every flop behind the gate has an
       asynchronous reset and loads data only with its valid.
   * - 16
     - ``sram_1p_512x64.v:24``, ``A_REN`` stuck at 1 in bank 3
     - survived
     - survived
     - no output change. The written word is replaced by a read before any
       use of bank 3's read register.
   * - 27
     - ``mbist.v:198``, ``MARCH`` match inverted for ``check_ib``
     - survived
     - caught
     - ``test=bist,fault=ib``
   * - 30
     - ``fit_seq.v:152``, part of ``seq_busy`` stuck at 0
     - survived
     - survived
     - no output change, and the gate enable never changes. The in-flight
       count covers these terms.
   * - 33
     - ``extrap.v:289``, ``lookup_chi_flag`` loaded at the inner compare
     - survived
     - survived
     - no output change. ``chi_flag`` changes at most once in 12 cycles,
       and the two compares are one cycle apart.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - B1
     - B2
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - twelve runs pass
     - twelve runs pass
   * - coverage, lines
     - 97.9%
     - 98.2% (1,064 of 1,084)
   * - coverage, branches
     - 96.3%
     - 96.5% (466 of 483)
   * - mutants, all (bar 85%)
     - 83.3%, 25 of 30
     - 86.7%, 26 of 30 (4 others proved equivalent)
   * - mutants, control (bar 70%)
     - 85%, 17 of 20
     - 85%, 17 of 20 (3 proved equivalent, 1 set aside)
   * - gatesim
     - not run
     - G1: 24 of 24, every run on both netlists from three random starts
       and all ones

Sign-off's macros check (``--only macros``) passed with the new models,
with 0 differences between each model's pins and the LEF. The pending row
of the mutants check was removed, since it no longer fails. The bench's figures are unchanged: ``cycles_per_segment`` 11.98 and
``latency_cycles`` 39.

``make check_sram_models`` drives the kit's models and ours with the same
20,000 cycles of random accesses and compares every read port in every
cycle. It passed. With a fault planted on purpose (``+fault=ib``,
``bank`` and ``ob`` in turn, on instances named for the purpose) it failed,
with the first difference in cycle 315 or 316. The fault runs were also
seen to fail with the coupling deposit switched off in a scratch copy of
the fault layer: session 3 then ends with ``mbist_fail`` at 0 for each
master.

Open and unchecked
------------------

* Four survivors remain. That they change no output rests on the runs of
  this bench and on the reasons above, not on a proof.
* The mutants check runs its simulations from all ones (its command files
  pass ``+verilator+rand+reset+1``) and its proofs from zeros. A change that
  showed only from a random start would not be caught by it. None was seen
  for survivors 10 and 30 from eight random starts.
* Each fault run plants one bit and one coupling pair in one instance of
  its master. The other instances rely on the shared compare paths, and the
  bench cannot tell which macro failed, since BIST gives one flag.
