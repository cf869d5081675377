009 Short revision: three layouts
=================================

The short revision is laid out from the tall revision's scan-stitched
netlist (``build/flow/3_2_stitch.v``) in an outline 24 rows lower:
336.312 x 204.660 um, the tall die less 6.48 um (3.07%) at the south edge.
Pins are copied from the tall layout. ``make REVISION=short final`` takes
about 13 minutes on 8 threads, and the tall databases stayed byte-identical
through the flow changes that it needed (MD5 of every ``.odb``, the final DEF
and the GDS compared before and after).

First layout: logic rebuilt
---------------------------

Placement started at 65.2% utilization (plan: near 65%) and the layout
routed at the first attempt, with setup +13.3 ps and hold +5.0 ps at the
final stage. The sign-off command's ``frozen`` check failed it:

::

    FAIL  frozen       1 of 2 items passed
          fail logic: 18979 changes: g_engine[0].u_engine.u_arith_coder.bin_stage_lps[0]
          (its logic differs from remap10569.Y, remap10570.Y and 6 more on), ...

Setup repair had rebuilt cones of logic (the ``remap`` cells), which the
frozen netlist does not allow: only sizes, buffers, inverter pairs, cloned
gates and swaps of like pins may differ. Every short stage now sets
the repair setting that keeps the netlist's logic and copies no register
(``keep_netlist_logic`` in ``tools/layout.tcl``), so that repair only
sizes, buffers and clones gates.

Second layout: a port hold miss at sign-off
-------------------------------------------

Without rebuilt logic, setup at the final stage fell to +1.7 ps (hold
+5.2 ps, 0 router markers). ``frozen`` then passed, and the slack check read:

::

    FAIL  slack        51 of 54 items passed
          fail hold/func/FF: -0.000492 ns (at least 0), se_data[92] to
          u_se_demux.skid_data[92]$_DFF_P_/D; 8 of 61485 endpoints miss, by 0.001559 ns in all
    figures: setup_slack_ns=0.015225 hold_slack_ns=-0.000492

The eight paths are ``se_data`` inputs into the skid registers of
``se_demux``, whose gated branch arrives about 50 ps after the mean at the
fast corner with the hold derate. The flow had read +5.2 ps on them because
it times both corners in one session, where the SDC's input budgets count
from a register near the mean arrival at both corners; sign-off counts from
the fast corner's own mean. The short revision's routed hold repair now aims
at 12 ps (``short_routed_hold_margin``) in place of 5.

Third layout
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Final setup (flow)
     - Final hold (flow)
     - Sign-off setup
     - Sign-off hold
     - Utilization
     - Cells
   * - first (logic rebuilt)
     - +13.3 ps
     - +5.0 ps
     - not run (``frozen`` failed)
     -
     - 77.7%
     - 159,186
   * - second (logic kept)
     - +1.7 ps
     - +5.2 ps
     - +15.2 ps
     - -0.5 ps
     - 77.5%
     - 159,836
   * - third (hold margin 12 ps)
     - +2.2 ps
     - +12.0 ps
     - +14.7 ps
     - +6.2 ps
     - 77.7%
     - 160,420

The third layout was judged at global route first: overflow 0 after the
router's own rerouting (``GRT-9012``: 8% of the die above 115% of its
tracks, most near the west end of the logic band, no gcell edge short of
tracks), setup +3.7 ps and hold +8.7 ps. Detailed routing left 0 router
markers. Sign-off's slack check on it (``--only slack``) passed 54 of 54
items. Its clock report (own script, extracted):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Mean
     - Skew
     - Clock-pin slew
   * - SS
     - 344.2 ps
     - 304.2 ps
     - 58.6 ps
     - 36.3 ps
   * - TT
     - 271.4 ps
     - 239.8 ps
     - 49.4 ps
     - 30.3 ps
   * - FF
     - 231.7 ps
     - 205.6 ps
     - 45.3 ps
     - 27.9 ps

Skew at SS is 1.4 ps under its 60 ps target, against 7 ps in the tall
revision. Its extremes are the ``se_demux`` skid registers (latest) and the
clock pin of activity bank 4 (earliest); the tree was not rebuilt for more
margin. The own checks all passed on this layout (utilization 77.7%, SLVT
3.6%, pin compare, scan shift through all 16 chains in the tall chain
order, four-state reset), as did the floorplan check and both equivalence
steps.
