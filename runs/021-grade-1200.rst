021: the 1,200 MHz grade, first layout
======================================

The grade is ECO 1's patched RTL synthesized anew at 833 ps and laid out in
the short revision's outline (``REVISION=g1200``). This record covers the
synthesis trials that set the plan's synthesis lever, the placed timing, the
first route (commit ``bd4c0ea``), the cause of release 1.1's IR rise and the
second route, which moves the clock taps off it (commit ``1506b95``).

Synthesis trials
----------------

Three syntheses of the patched copy at 833 ps, on the same constraints, by
the synthesis tool's own layout estimate (its ``FLOW-040`` note):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Estimate at 833 ps
   * - LVT, medium effort (as released)
     - 104,563
     - missed by 3 ps
   * - LVT, high effort
     - 104,563
     - the same build (high effort rated its own 0.5% worse and kept medium's)
   * - LVT and SLVT logic, medium effort
     - 103,297 (4,301 SLVT, 4.2%)
     - met with 1 ps to spare

For comparison, release 1.2's synthesis estimated 909 ps met with 9 ps to
spare, and its layout reached +40.5 ps at sign-off. The grade takes the
third trial (``SYNTH_SLVT``).

Placement
---------

The floorplan stage gave the short revision's core (334.15 x 202.50 um); the
macro stage placed all 33 macros where the short revision's pin stage has
them, and the pin stage copied the 605 pins unmoved. A first version of the
macro stage spread the logic band's macros by register count and put six of
them 0.10 to 0.27 um east of the short revision's places (ECO 1's four flops
change the counts), which the stage's own compare rejected; those macros now
take the short revision's places.

Before repair, after scan stitching (``3_2_stitch``, SS, ideal clocks, layout
mode with scan, clock gates, OCV and uncertainty in), two classes of paths
failed:

.. code-block:: text

   u_act_map.sram_stage_bank[3] -> u_act_map.rd_data[4]        -258.6 (VIOLATED)
     200.8  _116477_/Y (AND4x1_ASAP7_75t_L)
     353.9  _144943_/Y (AO332x1_ASAP7_75t_L)
   scan_en -> g_engine[2].u_engine.u_input_fifo.g_slot[0].u_gate.u_cell   -129.7 (VIOLATED)

Both are unbuffered loads that the synthesis leaves to layout (its
``FLOW-045`` note lists 257 such nets): the bank select of the activity map's
read multiplexer drives a column of 128 bits across the north band, and
``scan_en`` reaches every clock gate's test pin. The detailed placement
stage's electrical and setup repair buffers and sizes both, as it does in
the other revisions, and no other class failed, so nothing was changed
before the tree.

.. list-table:: Flow timing of the grade (ps; SS with ideal clocks before the tree, SS and FF with propagated clocks after)
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup WNS
     - Hold WNS
   * - ``3_3_place``
     - 122,445
     - 65.7%
     - 5.1%
     - +46.3
     - +9.5
   * - ``4_1_cts``
     - 127,363
     - 68.4%
     - 4.0%
     - +28.0
     - +7.6
   * - ``5_1_grt``
     - 128,383
     - 68.6%
     - 4.1%
     - +12.3
     - +8.6
   * - ``6_final``
     - 129,673
     - 68.9%
     - 4.1%
     - +10.8
     - +9.0

The short revision at 909 ps reached +40.6, +17.6, +35.7 and +37.0 at the
same stages. Global routing left no overflow (no congestion report was
written), and detailed routing 0 router markers and 0 wiring faults. The
worst paths of the final layout are the context initialiser's multiplier
(``u_init.qp_clipped[4]`` to ``u_init.products[40]``, +10.8), the west
input's skid register (``pa_valid`` to ``u_cplx_pass.head_data[17]``,
+18.3) and the binarizer's significance context (+19.0).

Checks of the first layout
--------------------------

On the first route (``bd4c0ea``):


* ``signoff run --only slack,electrical,corners``: setup +15.4 ps (``func``,
  SS), hold +9.5 ps (``func``, FF); 54 of 54 slack items, 19 of 19
  electrical items and 14 of 14 corner items passed.
* Own clock report (``core_clk``, every flop and SRAM): insertion 302.7 /
  238.2 / 205.2 ps at SS / TT / FF, skew 46.5 / 32.6 / 32.7 ps, clock-pin
  slew 52.4 / 35.5 / 27.0 ps. The TT slew, which sign-off bars at 60 ps, is
  20 ps below the short revision's 55.9 ps.
* Utilization 68.9%, SLVT 4.1% (5,287 of 129,673 cells), hold buffers 4,904
  (639 feed only scan inputs, 4,264 feed no scan input), pin compare with
  the short revision clean (605 pins), scan shift through all 16 chains
  (28,640 flops, 241 to 1,894 a chain), four-state reset of the RTL and the
  netlist: all passed.
* Equivalence: the synthesized netlist against the patched RTL and the final
  netlist against the synthesized one, both EQUIVALENT (exit 0).
* Sign-off lock, design, bench and coverage on the grade's configuration:
  all passed; ``bench_gbin_per_s`` 2.223 and the peak 3.414 at 0.833 ns, the
  quantizer latency 7 cycles.
* Sign-off ``--only power,ir``: 134.82 mW at TT on the workload, static drop
  1.26% on the worst rail (8.82 mV).

Release 1.1's IR rise and the second route
------------------------------------------

The release 1.0 and release 1.2 short layouts were rebuilt in clean clones
(``df1a4a5`` and ``62e504c``) and ``signoff run --only ir`` was run on each
with the same sign-off version:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst VDD
     - Worst VSS
   * - Release 1.0 short
     - 7.00 mV (1.00%), ``clock_sram_31`` by engine 1's tap
     - 7.15 mV (1.02%), ``clock_delay_1310``
   * - Release 1.1 and 1.2 short
     - 10.17 mV (1.45%), ``clock_delay_1373`` at (41.4, 81.3) um, west tap
     - 9.34 mV (1.33%), ``clock_delay_1371``

Power (125.13 and 124.84 mW), the rails' total current (178.8 and 178.3 mA),
the grid and the number of clock delay cells (1,617 and 1,647) are the same
in both. What moved is the west tap. Release 1.1 puts each tap at the mean x
of its registers, which for the west tap lies inside the halo of the
row-estimate SRAM (x 23.4 to 40.2 um); legalization set the tap and its gate
driver at x 41.31 um, and the tap's 60 levelling delay cells and 9 SRAM clock
buffers, which the tree builds at the tap, followed. The rows there start at
the halo and reach their first strap connection at x 44.77 um (VDD) and
44.58 um (VSS); the M5 straps over the SRAM connect to no rail. So the
cluster's 392 uA on VDD entered its rails from one end, and the 3.6 um stub
added about 5.5 mV. Release 1.0's west tap stood at x 50.5 um, between
connections. Without the stub, release 1.1's worst points read 6.71 and
6.75 mV (0.96%).

The grade's first layout had the same cluster: ``clock_tap_west`` and
``clock_gatedrv_west`` at x 41.31 um. For the second route each tap stands at
least one strap pitch (5.4 um) clear of the halo of any macro in its rows
(``grade_clock_tap_clearance``; the released revisions are unchanged). The
tree stage moved three taps:

.. code-block:: text

   Tap engine0 moved from x 110.51 to 107.20, clear of the macro halos
   Tap engine1 moved from x 202.36 to 193.87, clear of the macro halos
   Tap west moved from x 31.86 to 46.56, clear of the macro halos

.. list-table:: First and second route of the grade
   :header-rows: 1

   * - Figure
     - First (``bd4c0ea``)
     - Second (``1506b95``)
   * - Flow setup WNS after the tree, global and detailed route (ps)
     - +28.0, +12.3, +10.8
     - +22.9, +13.7, +18.3
   * - Flow hold WNS after routing (ps)
     - +9.0
     - +9.1
   * - Cells, utilization, SLVT
     - 129,673, 68.9%, 4.1%
     - 129,440, 68.8%, 3.4%
   * - Insertion at SS / TT / FF (ps)
     - 302.7 / 238.2 / 205.2
     - 303.3 / 240.3 / 207.2
   * - Skew at SS / TT / FF (ps)
     - 46.5 / 32.6 / 32.7
     - 44.3 / 40.3 / 39.9
   * - Clock-pin slew at SS / TT / FF (ps)
     - 52.4 / 35.5 / 27.0
     - 50.5 / 34.6 / 26.6
   * - Static IR, worst rail (sign-off)
     - 1.26%
     - 1.08% (VSS; VDD 1.03%, release run 022)

With the taps moved, the worst VDD point is ``clock_sram_30`` by engine 1's
tap at (194.0, 82.9) um, 7.20 mV down, and the worst VSS point lies at the
north band's edge, 7.55 mV up: about the 6.7 mV that the analysis gave for
release 1.1 without the stub, times the 1.09 of the faster clock. The second
route was made twice, in a trial folder and in place, and both came out the
same to the byte (GDS, DEF, netlists).
