006 RTL freeze
==============

The RTL is frozen at commit ``63a6a4d`` (the last change to ``rtl/``). From
here on only the layout, its scripts and physical repair change the netlist;
a functional change would be an ECO (a patch in ``eco/`` applied to a copy).

Changes that the runs called for
--------------------------------

The full sign-off of runs 003 and 005 and the own checks on the final layout
called for no change to the RTL. The failures they found were in the
configuration (crossings and reserved inputs not listed), in the bench (a
``scan_out`` check that holds for the RTL only) and in the flow (a port
buffer removed by repair, the clock tree); each is recorded in run 003 and
fixed outside ``rtl/``. The one open item, mutants, concerned the
bench, not the RTL (run 007).

Outline
-------

Figures from the synthesis and floorplan of run 005 (``build/flow/1_synth.v``
and the floorplan stage's log), computed by ``flow/floorplan.tcl``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard-cell area
     - 15,655 um2 (104,055 cells)
   * - The same with every flop at the size of its scan twin
     - 17,743 um2 (2,088 um2 for scan)
   * - SRAM footprint (33 macros)
     - 34,895 um2 (40,202 um2 with 1 um halos)
   * - Core area at 60% utilization: 17,743 / 0.60 + 40,202
     - 69,774 um2
   * - Core at 1.6:1, in whole sites and rows
     - 334.15 x 208.98 um (69,831 um2)
   * - Die, with a 1.08 um margin
     - 336.312 x 211.140 um, 71,009 um2

The macros' three bands take 86.0 um (north), 74.8 um (logic band) and
48.0 um (south) of the core's height.
