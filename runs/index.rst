Runs
====

One row for each run that decided something. WNS, TNS and hold are at the
slow corner in mode ``func`` from the flow's own timing (ideal clocks before
the tree), in ps. Utilization is standard-cell area over the core less the
SRAM footprints and halos. Records of the runs are the ``.rst`` files beside
this one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Utilization
   * - 001 trial synthesis, 3 to 5 engines
     - ``6c5158f``
     - synthesis
     - 104,372 / 133,033 / 164,396
     - +13 / +7 / +16 (estimate)
     -
     -
     -
     -
     -
   * - 002 placement, 3 engines
     - ``77ed408``
     - detailed placement, scan stitched
     - 121,846
     - +41.1
     - 0
     - -6.0
     - not routed
     - not routed
     - 60.6%
