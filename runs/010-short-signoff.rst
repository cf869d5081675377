010 Short revision signs off
============================

``signoff run signoff/anglesite_cabac_short.toml -j 5 --record`` on the
third short layout of run 009 (layout of commit ``e880194``, configuration of
commit ``284743d``; 83 minutes, most of it DRC). It wrote the short
revision's rows of ``runs/signoff.csv``, which later runs compare with.

::

    PASS  lock, size, structure, design, frozen (0 changes to ports and logic),
          placement, grid, equiv, crossings, lvs, coverage, bench (16 of 16),
          parasitics, electrical, rtl, corners, slack (54 of 54), power, ir,
          gatesim (24 of 24), macros, routing, drc, mutants, exceptions,
          constrained, clocks (24 of 24), sdc, goals (6 of 6)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS anglesite_cabac-short: 29 passed; not applicable: antenna,
          rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tall (run 008)
     - Short
   * - Die
     - 336.312 x 211.140 um
     - 336.312 x 204.660 um
   * - Setup slack (``func``, SS)
     - +31.95 ps
     - +14.74 ps
   * - Hold slack (FF)
     - +2.16 ps
     - +6.21 ps
   * - Port registers from the mean arrival (SS)
     - 21.5 ps
     - 35.7 ps (``u_cplx_pass.head_data[16]``)
   * - Clock-pin slew (TT)
     - 27.0 ps
     - 30.3 ps
   * - Power on the workload (TT)
     - 124.96 mW
     - 125.17 mW, 101.96 of it in the SRAMs
   * - Static IR drop
     - 1.07% a rail
     - 1.02% VDD, 1.14% VSS
   * - Wire length
     - 1.125 m
     - 1.196 m
   * - DRC (the windows that the deck drew; the others were not checked)
     - 0 markers beyond a stock block's rules (150 of 748 windows)
     - 0 markers beyond a stock block's rules (143 of 714 windows;
       103,987 markers in 13 rules that stock blocks break too)
   * - Mutants
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20 (the same survivors)

The ``rtl`` check notes that 88 of 90,062 compare points
(``bin_stage_lps`` of the arithmetic coders) rest on 20,000 random cycles
rather than a proof; the two-step equivalence of ``make REVISION=short
equiv`` proves the final netlist equal to the synthesized one, which the tall
revision's first step proves equal to the RTL.

The port register figure passes the command's bound of 45.5 ps (5% of the
period) but is above the 30 ps that the plan aims for; the tree was not
changed for it. Power, IR drop and the SRAM paths are estimates, since the
SRAMs have typical views only.
