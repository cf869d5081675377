023: the two-engine derivative, first layouts
=============================================

The derivative ``anglesite_cabac_4k60`` is ECO 1's patched RTL at two
engines, synthesized and laid out anew in an outline of its own
(``REVISION=4k60``). This record covers the first synthesis, the outline and
band plan, the placed trial, the spare-cell trials, the route that closed
(commit ``d8899f6``) and its record sign-off.

Synthesis
---------

The source copy (``make REVISION=4k60 d4k-sources``) sets ``NUM_ENGINES``
to 2 as the top's default. Synthesis at 909 ps with the released revisions'
settings (LVT, medium effort):

.. code-block:: text

   Note: [FLOW-040] 75386 cells, 20635 of them registers, area 41868.2; the clock of
   909 ps is met with 8 ps to spare, by an estimate of the layout

.. list-table:: Cells against the plan's estimate
   :header-rows: 1

   * - Part
     - Plan
     - Synthesis
   * - Shared logic
     - 16,400
     - 17,870
   * - An engine
     - 29,300
     - 28,758
   * - Two engines in all
     - about 75,000
     - 75,386

The split comes from the ECO revision's synthesis of the same copy at three
engines (104,144 cells): one engine is the difference, 28,758 cells.

Outline and band plan
---------------------

The floorplan stage (``flow/floorplan_4k60.tcl``) took 12,819 um2 of cells
(with 1,504 um2 for the scan flops that replace the plain ones) and 35,936
um2 of macros with halos, and sized the core for 60% at 1.6:1:

.. code-block:: text

   Outline: core 302.832 x 189.270 um, die 304.992 x 191.430 um, cells 12819 um2
   with 1504 um2 for scan, macros with halos 35936 um2, utilization 60.0%

The main block's plan needs 317.5 um for 16 banks in one north row, so the
macro stage (``flow/macros_4k60.tcl``) places 14 banks north and the last
pair, the row memories and each engine's bin buffers, row-above memory and
staging buffer in the south band, with the context tables above their
engines (specification, section *Two-engine derivative*):

.. code-block:: text

   Bands: north 14 banks from y 106.35, south band top 47.88, bank pair top 85.10,
   passage 19.25 um, south gaps 4.32 um, channel extra 3.00 um
   Pin band 41.30 to 105.30 um on the west and east edges, south 5% of the edge 9.57 um

Placed trial
------------

Before repair, after scan stitching (SS, ideal clocks, layout mode with scan,
clock gates, OCV and uncertainty in), one class of paths failed, five
endpoints in the report:

.. code-block:: text

   u_act_map.sram_stage_bank[1] -> u_act_map.rd_data[94]   -196.8 (VIOLATED)

It is the bank select of the activity map's read multiplexer, which drives
128 bits across the die, unbuffered out of synthesis. The same class failed
in the grade (run 021) and is repaired by the detailed placement stage's
electrical and setup repair in every revision, so nothing was changed before
the tree. After repair the first placed timing met with setup +68.9 ps
(TNS 0) and hold +7.9 ps at SS; the tree gave +40.2 ps, global routing
+66.3 ps with no overflow (no congestion report was written), and the
routed layout +68.6 ps setup and +9.6 ps hold by the flow's timing, with 0
router markers. The outline's width and height then went into the
configuration as goals.

On this layout (no spares yet) the own checks passed: insertion 315.6 ps at
SS, skew 33.7 / 33.5 / 36.4 ps, clock-pin slew 47.6 ps at TT; utilization
64.4%, SLVT 3.8%; scan shift through all 16 chains; four-state reset on the
source copy and the netlist.

A first sign-off trial (``--only structure,equiv,rtl,constrained,clocks``)
failed ``structure`` alone: the configuration listed ``bs_band[1]`` and
``bs_band[2]`` as constant outputs, and the check found no such output
(``2 [[allow]] names that match no finding``). They come from the output
register, whose high bits are never loaded with a 1, and the check does not
call a register's output constant. The entry was removed. The other four
checks passed (rtl in 946 s, constrained and clocks in 2,459 s beside other
runs).

Spare cells
-----------

The spare stage (``flow/spares.tcl``) puts clusters of 20 gates and a tie
cell on a 9 x 6 grid and moves each out of macros, halos and pin channels.
On a first trial three staging-buffer registers of engine 0 lay 32 to 39 um
from every cluster: placement puts them at the foot of the south channel
between the row-above memory and the staging buffer, 42 um deep, where no
grid cluster may stand. The stage now adds a cluster beside any register
that the grid leaves more than 26 um away, in a channel if need be:

.. code-block:: text

   Spare clusters: 40 from a 9 x 6 grid (33.6 x 31.5 um), 15 grid points joined a nearby cluster
   Spare cells: 800 in 40 clusters, 79.9 um2, against 75386 synthesized cells (at least 754); 40 tie cells, 1.7 um2
   Cluster spare_c39 added at (64.8, 5.4) for g_engine\[0\].u_engine.u_bit_packer.u_staging.out_word\[65\]$_DFFE_PP_, 35.0 um from the grid's clusters

The spare check then passed on the placed and on the final layout (farthest
register 23.0 um from a full cluster, engine 0).

Spare flops. A trial build with one DFFHQNx1 in each cluster (D tied low,
clock on the nearest tap, hung on a leaf by the tree builder) passed
sign-off's structure, equiv and rtl, but our scan check rejected it:

.. code-block:: text

   Problem: 39 sequential cells without scan, e.g. spare_c00_dff_1
   SCAN CHECK FAIL: chains none failed, 1 netlist problems (9 s)

The mix holds gates alone.

With the gates in, the first routed layout failed the flow's wiring check:

.. code-block:: text

   Loop net8109 M2 (257.229, 102.015)
   FLOW FAIL: 1 wiring faults after detailed routing

``net8109`` is a ``scan_en`` buffer net of engine 1's context cache, not a
spare's. The router's own mending command left the ring in place; removing
the net's wiring and routing it again in the incremental session cleared it
(0 faults, setup and hold unchanged). The detailed-route stage now routes
any net whose wiring closes a ring anew (``looped_nets`` and
``reroute_nets`` in ``tools/layout.tcl``); in the released revisions no net
has one, so their layouts do not change.

On that layout, ``--early`` on the placed DEF passed (lock, placement,
exceptions, constrained, sdc), and the trial ``--only
structure,equiv,rtl,constrained,clocks,lvs`` passed every check.

.. list-table:: Flow timing of the derivative with its spares (ps; SS with ideal clocks before the tree, SS and FF with propagated clocks after)
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup WNS
     - Hold WNS
   * - ``3_3_place``
     - 92,383
     - 61.0%
     - 1.8%
     - +70.9
     - +7.9
   * - ``4_1_cts``
     - 97,474
     - 64.0%
     - 3.4%
     - +31.8
     - +8.0
   * - ``5_1_grt``
     - 98,808
     - 64.5%
     - 3.9%
     - +78.5
     - +9.2
   * - ``6_final``
     - 99,839
     - 64.8%
     - 3.8%
     - +83.2
     - +7.9

Own checks of the final layout (``make REVISION=4k60 own-checks
own-checks-test``), all passing, with every test rejecting its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report, ``core_clk``
     - insertion 322.9 / 252.9 / 216.3 ps, mean 305.4 / 238.5 / 202.8 ps,
       skew 39.2 / 36.2 / 36.8 ps, clock-pin slew 64.6 / 44.3 / 34.1 ps at
       SS / TT / FF (limits 380, 60, and 60 at TT)
   * - Utilization
     - 64.8% (14,524 um2 over 22,417 um2 free of macros and halos)
   * - SLVT share
     - 3.8% (3,836 of 99,839 cells)
   * - Hold buffers
     - 533 feed only scan inputs, 4,397 feed no scan input (limits 4,600
       and 7,641)
   * - Floorplan
     - every line passes (bands, passage 19.19 um, pins 41.3 to 105.3 um,
       16 chains); the self-test catches its 12 faults
   * - Spares
     - 800 spares in 40 full clusters, farthest register 23.0 um; six faults
       rejected for their reasons
   * - Scan shift
     - 16 chains, 20,635 flops, lengths 241 to 1,360
   * - Four-state reset
     - every control output known after reset, RTL and netlist

The views (``make REVISION=4k60 views``) were written and read back: SDC of
3 modes, the LEF abstract and 3 timing models, and the spare list, equal to
``derivative/spare_cells.csv`` (the compare was seen failing on a copy of the
list with one place changed).

Record sign-off
---------------

``signoff run signoff/anglesite_cabac_4k60.toml --record -j 8`` at
``b3a48f4`` (the layout of ``d8899f6``, unchanged since):

.. code-block:: text

   SIGNOFF PASS anglesite_cabac_4k60: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_gbin_per_s=1.371 bench_peak_gbin_per_s=1.994 bench_qp_latency_cycles=7 synth_cells=75358
   die_area_um2=58385 cell_area_um2=14183 power_mw=104.34 setup_slack_ns=0.090832 hold_slack_ns=0.004814

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan or limit
     - Sign-off
   * - Setup slack (SS) / hold slack (FF)
     - at least 0
     - +90.8 ps / +4.8 ps
   * - Placed cells
     - at most 96,000
     - 88,120
   * - Power on the workload at TT
     - about 94 mW (estimate)
     - 104.3 mW (SRAMs 86.5, clock 8.7, leakage 3.9)
   * - Static IR drop, worst rail
     - about 0.9%, at most 3%
     - 1.13% (7.9 mV)
   * - Throughput on the workload
     - 1.375 expected, at least 0.8
     - 1.371 Gbin/s (peak 1.994)
   * - Port registers from the mean arrival
     - at most 45.5 ps, aim 30 ps
     - 19.6 ps
   * - Coverage
     - 
     - lines 99.8%, branches 98.5%
   * - Mutants
     - 
     - 29 of 30, control 16 of 20

The power estimate was low by 10 mW: the SRAMs take 86.5 mW against the
plan's scaling of release 1.2's 102 mW by 0.75, since the 16 activity banks
and the row memories do not scale with the engines. The IR drop follows the
power.

The draw left five survivors on the derivative's copy: 24 (the staging
buffer's write enable stuck at 1, the same mutant as release 1.1's 24), 91,
100, 103 and 106 (control mutants in the bin buffer, the rate controller's
decision switch and the binarizer's slice end). No test or proof was added
for them in this release.

Survivors 24, 91 and 100 are the mutations of release 1.1's survivors 24,
93 and 101 on the same lines (runs 013 and 016). 103 and 106 were applied by
hand to engine 1 of copies of the derivative's and the ECO revision's
sources, and both survive both benches (12 of 12 runs each):

* 103 (``pending_word[8:0] != requested[10:2]`` inverted in the bin buffer's
  ``pending_writable``) also allows a write when the slots are equal, which
  is the full case. On the bin buffer alone, with the output held after
  2,039 to 2,042 entries, entry 2,048 overwrites an unread word and 1,904
  entries come out wrong; the original stays clean at every hold point
  from 2,030 to 2,060. At chip level this needs a band-1 slice of about
  24,000 bins with ``bs_ready`` held low at a 2,048-entry boundary; no case
  has a band-1 slice over 16,847 bins, and no run holds ``bs_ready`` low
  while bytes are compared. In normal traffic it only adds a stall every
  2,048 entries (the two-engine peak figure falls from 1.994 to 1.982).
* 106 (``head_kind == KIND_SLICE_END`` stuck at 1 in ``take_slice_end``)
  keeps engine 1 from ever raising ``SE_KIND``. The bench sends reserved
  words to band 0 and band 1 before a single ``STATUS`` read
  (``check_status_w1c`` in ``+test=ring +seed=1``), so engine 0 sets the
  flag and hides engine 1, and ``reset_traffic`` sends its reserved word to
  band 0 only. A reserved word to band 1 alone, then the read, would kill
  it.

Neither is equivalent, so neither gets a proof; both are test gaps of the
locked bench, which may not change, and the derivative's bench patch may
touch only the places that assume three engines. They stay open.
