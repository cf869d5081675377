Run 002: first placement at three engines
=========================================

``make place`` on commit ``77ed408``: synthesis, floorplan sized from the
synthesized area, macros in mirrored pairs, pins, taps, grid, scan swap,
global placement, stitching of 16 chains and detailed placement.

The core is 334.2 x 209.0 um (aspect 1.599), sized from 17,743 um2 of cells
(2,088 um2 of it for the scan swap) and 40,202 um2 of SRAMs with their halos.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - Global placement
     - 122,391
     - 60.6%
     - 2.6%
     - -192
     - -6,867
   * - Detailed placement (after repair)
     - 121,846
     - 60.6%
     - 0.6%
     - +41.1
     - 0

The placed block meets the placement bound (worst setup slack no worse than
-45 ps at SS in ``func``, scan flops, clock gates, OCV and uncertainty in).
The negative slack after global placement was removed by the repair in the
detailed-placement stage; the worst remaining path starts at the ``scan_en``
port and runs through its buffer chain to an SE pin, bounded at one core
period in the flow's layout mode.

Hold shows -6 ps with ideal clocks and is not repaired before the tree.

The early sign-off on the placed DEF (``signoff run --early``) passed:

::

   PASS  placement    2 of 2 items passed, 13 s
   PASS  exceptions   3 of 3 items passed, 177 s
   PASS  constrained  26 of 26 items passed, 178 s
   PASS  sdc          30 of 30 items passed, 178 s
   figures: timed_endpoints=1.8447e+05 exceptions=12 excepted_endpoints=520 max_delays_ns=0.909

Its first try failed the sdc check, because the locked limits give no entry
for the scan ports, the reset and clock pins or the shift-mode budgets; those
entries were added to ``signoff/anglesite_cabac.toml``.

The placed, stitched netlist was proved equivalent to the RTL (the
equivalence checker exited 0) with ``scan_en`` and ``test_mode`` held at 0. Two settings weaken
that proof and are listed here: an unknown value in the RTL may take any
value (``golden_x: dont_care``, needed for reads past the three-entry band
arrays), and a register without a reset may hold any value after reset.
Without them the checker gave no answer within an hour.
