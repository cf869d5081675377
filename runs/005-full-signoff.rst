005 Tall layout and the whole sign-off
======================================

Commit ``2cc2ad2`` for the layout (``make final`` on 8 threads, about 4
minutes from synthesis to GDS); ``signoff run signoff/anglesite_cabac.toml
-j 5`` on it at commit ``81a8eec`` (82 minutes, most of it DRC). A clean
clone's ``make ci`` rebuilt the same layout: the same clock figures to the
tenth of a picosecond, and a second build's DEF equal byte for byte.

Changes since run 004
---------------------

* Port buffers kept with ``set_dont_touch`` (setup repair had removed the one
  on ``qreq_valid``; sign-off's electrical check failed it in run 003).
* With that fix the LVT tree read 390.0 ps of insertion at SS, over the cap;
  the tree's buffers and clock gates became SLVT: 330.9 ps.
* The bench's ``scan_out`` check went (it holds for the RTL only); the
  crossings and the reserved input bits are listed; IR feed points model the
  top's M8 straps (integration notes); the quantizer latency is a goal.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Cells
     - Utilization
   * - 3_3_place
     - +64.7
     - 0
     - +8.4
     - 122,326
     - 60.8%
   * - 4_1_cts
     - +34.2
     - 0
     - -8.9
     - 151,059
     - 70.0%
   * - 5_1_grt
     - +26.7
     - 0
     - +15.0
     - 158,404
     - 72.1%
   * - 5_2_route
     - +27.9
     - 0
     - +5.7
     - 158,430
     - 72.1%
   * - 6_final
     - +27.9
     - 0
     - +5.7
     - 158,430
     - 72.1%

The flow's own slack, in ps, with the slow and fast corners loaded
together; the hold miss after the tree is repaired at global route. Global
route: overflow 0, no congestion
warning. Detailed route: 0 router markers, 0 wiring faults.

Sign-off report, in short
-------------------------

::

    PASS  lock, size, structure, design, placement, equiv, crossings, lvs,
          grid, coverage, bench (16 of 16), parasitics, electrical (19 of 19),
          slack (54 of 54), corners, rtl, power, ir, gatesim (24 of 24),
          macros, routing, drc (3 of 3), exceptions, constrained, clocks
          (24 of 24), sdc, goals
    OPEN  mutants      24 of 30 caught (at least 26), 15 of 20 in control logic
    ERROR record       runs/signoff.csv has no row for anglesite_cabac
    SIGNOFF FAIL anglesite_cabac (not signed off): 27 passed; failed: record;
          open: mutants

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS / TT / FF
     - +32.0 / +145.3 / +198.5 ps
   * - Setup slack, ``capture`` and ``shift`` at SS
     - +754.4 ps
   * - Hold slack, every mode, SS / TT / FF
     - +14.9 / +15.4 / +2.2 ps
   * - Clock latency (mean, SS), skew, port-register skew, clock-pin slew (TT)
     - 309.4 ps, 46.0 ps, 21.5 ps, 27.0 ps
   * - Power on the workload (TT)
     - 125.0 mW: SRAMs 102.0, clock 10.8, leakage 4.6
   * - Static IR drop
     - 1.07% (7.5 mV) on VDD and on VSS
   * - DRC
     - 0 markers in rules beyond a stock block's, on 150 of 748 windows;
       97,384 markers in 13 rules that stock blocks break too
   * - Coverage
     - 99.7% of lines, 98.3% of branches
   * - Mutants
     - 80% over all modules, 75% in control logic
   * - Sign-off utilization (SRAMs counted)
     - 81.6%
   * - Wire length
     - 1.125 m, 1.45 million vias

Every SRAM's power is 3.09 mW on the workload, from its Liberty clock-pin
energy, above the 2.5 mW that the specification asks the IR check to count,
so ``[power]`` adds nothing to them (design review, case 11). The SRAMs have
typical views only, so the power and IR figures and the paths through the
SRAMs are estimates.

Open items
----------

``record`` wants the figures of a run made with ``--record`` in
``runs/signoff.csv``; run 007 is that run. ``mutants`` was open in the
pending list with six survivors over all modules; run 007 records the bench
checks that caught two of them.
