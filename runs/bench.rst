Testbench, coverage and mutants
===============================

Run B1 is the sign-off command's function group on the RTL at 5 lanes
(``signoff run signoff/saffron_roi.toml --only lock,design,bench,coverage,mutants``,
as ``make ci`` runs it).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - 14 of 14 items pass
   * - bench
     - all twelve runs pass (16 of 16 items), 34 s
   * - coverage
     - lines 97.9% (1,046 of 1,068), branches 96.3% (463 of 481); 86
       points in code that constants switch off are not counted
   * - mutants, all
     - 83.3%, 25 of 30 caught (4 others proved equivalent); the bar is 85%
   * - mutants, control
     - 85%, 17 of 20 caught (3 proved equivalent, 1 set aside); the bar is
       70%

Figures printed by the runs: ``lanes`` 5, ``cycles_per_segment`` 11.98
(59.9 lane-cycles against 72), ``latency_cycles`` 39 (limit 56).

Mutants
-------

The first draw, at 6 lanes, caught 23 of 30. One survivor showed a case no
run reached: a segment waiting at the input buffer's head while a new one
arrives with the buffer otherwise empty. The ``hazards`` run now trickles
segments in 20 cycles apart while the engine is stopped, which catches it.
The five survivors that remain change no port in any run we could write:

* ``saffron_roi.v``: ``core_in_reset`` inverted in one lane's clock-gate
  enable. The gates then open outside reset instead of in it; no flop
  behind them relies on its gate to hold a value.
* ``fit_seq.v``: part of ``seq_busy`` stuck at 0. The in-flight count
  keeps the sequencer's gate open whenever these terms are set.
* ``sram_1p_512x64.v``: the read enable held high during writes. The read
  register then takes the written word, which nothing reads before the next
  read.
* ``mbist.v``: the March C- state match inverted in the input buffer's
  compare enable. Only a faulty macro would show it, and the bench cannot
  plant one.
* ``extrap.v``: the chi-square flag loaded at the inner layer's compare,
  one cycle before the outer layer's, from a register that holds the same
  value for at least nine cycles.

The miss stands in ``signoff/pending``.

Gate level
----------

The sign-off gate-level runs on the synthesized netlist first failed in
cycle 1 from random and all-ones starts: the ROI monitor judged a
``roi_valid`` that the flops had powered up with, before the synchronized
reset acted. The bench now judges the ROI link and the AXI responses only
after each reset has been seen low for two edges of its clock.
