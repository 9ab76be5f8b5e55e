Own checks
==========

The project's own checks, what each holds, and the bad input on which each
was seen to fail. The failing inputs were scratch copies outside the
repository; the commands are those of the Makefile.

.. list-table::
   :header-rows: 1

   * - check
     - holds
     - bad input tried
     - seen
   * - floorplan and scan check (``make place_check``, also after the
       floorplan and power-grid stages)
     - utilization, macro rows, orientations and halos, keep-outs, pin
       sides, routing layers, scan flops only
     - the placed DEF with input-buffer macro 0 flipped to MX; output-buffer
       macro 0 moved 100.32 um east onto its neighbour; the covariance bank
       moved to x = 0; input-buffer macro 3 moved 1 um off the grid
     - exit 1 with "is in MX, expected R0"; "overlaps"; "lies outside the
       core"; "off the site and row grid". The unmodified DEF passes
   * - supply connection (power-grid stage)
     - every supply pin on VDD or VSS, each net in one piece
     - the flow without the ``VDDARRAY!`` connection; the flow without the
       macro grid's Metal5 to TopMetal1 vias
     - 13 macro pins not on VDD, make fails; PSM-0069 on VDD, make fails
   * - placed timing (``make place_timing``)
     - no constraint that matches nothing, no unconstrained endpoint, no
       unclocked register, no loop, in each mode
     - an SDC with ``roi_rdy`` for ``roi_ready``; an SDC without the ROI
       output delays
     - STA-0366, exit 1; "65 unconstrained endpoints", exit 1
   * - reference model self-check (``make model_check``)
     - job tables, bank loads, results equal at 5 to 8 lanes, vectors equal
       to a fresh generation
     - 16 edited copies of the model (rounding, saturation, C and CSQ
       swapped, shifts, compare direction, sizer factor, layer order, job
       placement at 7 lanes, curvature word address)
     - all 16 exit 1
   * - equivalence (``make equiv``)
     - the placed netlist equals the RTL
     - the placed netlist with its first ``sg13g2_and2_1`` (instance
       ``_38026_``) changed to ``sg13g2_or2_1``
     - NOT-EQUIVALENT, exit 1; the unmodified netlist is EQUIVALENT
   * - first access after a reset (``make first_access``)
     - on the RTL and the routed netlist, an access of each kind taken and
       read back in the first ``ctrl_clk`` cycle after a control reset, a
       core reset and both, released on either clock phase; the control
       port quiet from the second edge after ``ctrl_rst_n`` falls to the
       second after it rises
     - the RTL with the control-register gate's enable built without the
       write valids (``FIRST_ACCESS_RTL`` naming a scratch
       ``ctrl_regs.v``); a file list naming a missing file
     - FIRST ACCESS FAIL, 34 errors ("write to 0008 not answered"), exit
       1; "missing rtl/nonexistent.v", exit 1. The RTL and T43's netlist
       pass
   * - SRAM clock lead in the clock-tree check (``make check_clocks``,
       release 1.6)
     - every SRAM clock pin within 0.15 ns of its macro row's planned
       lead at slow and fast, within 0.50 ns of the mean at typical; the
       count of pins beyond
     - T48's routed layout against the first plan (input buffer 0.10 ns)
     - "SRAM clock pin u_in_buffer.g_slice[3].u_sram.u_macro/B_CLK leads
       by +0.399 ns, 0.149 ns beyond its limit", exit 1. T52 passes at
       three corners
   * - reset paths at both grades (``make check_reset_paths``, release
       1.6)
     - every judged reset-assertion row at least +0.20 ns at slow in four
       modes, at 135 and at 115 MHz
     - T46 and T51, routed at 7.407 ns
     - "MISS func slow u_core_reset to SRAM pins setup: slack -1.183 ns"
       (T46); "u_core_reset to outputs setup: slack 0.159 ns" (T51), exit
       1. T52 passes at both grades
   * - speed grade of the delivered SDC (``flow/deliver_sdc.py``)
     - the grade's clock periods read from ``constraints/grade.sdc`` and
       written out in place of its ``source`` line
     - grade 150, which the file does not hold
     - "constraints/grade.sdc has no speed grade 150; it has 115, 135",
       exit 1
