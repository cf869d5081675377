019 Release 1.2: ECO 1 on the short revision, signed off
========================================================

Release 1.2 is the short revision of release 1.1 with ECO 1 (plan: run
018). It adds the input hold (``CONTROL.SE_HOLD``) and the stray band flag
(``STATUS.SE_BAND``) of :doc:`../doc/interface`, with every start cell, the
clock tree, the pins and the outline of release 1.1 kept.

Logic changed
-------------

``eco/rtl.patch`` changes three files of the RTL copy:

* ``reg_file.sv``: ``CONTROL`` at ``0x000C`` (``SE_HOLD``, reset 1) is
  served in the branch of an address that selects nothing, so the select
  register stays as it was; ``STATUS`` gains the sticky flag ``SE_BAND`` in
  bit 5, with its event register and write-1 clear.
* ``se_demux.sv``: ``ready``'s next state is ANDed with ``~hold``, so
  ``se_ready`` still leaves straight from its register; a word whose band is
  not below ``band_count`` is steered as band 7 while it sits in the output
  register, so no engine takes it and the register frees, and it sets the
  event register ``err_se_band``.
* ``anglesite_cabac.sv``: the two new signals between them.

The ECO stage (``eco/eco1.tcl``) builds the same logic from kit cells on the
short revision's final database, finding every net by the names of the
frozen netlist's registers and of the input stage's clock gate.

Cells, nets and places
----------------------

From the stage's record (``build/eco1/reports/eco1.txt``) and the sign-off
``frozen`` check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (run 018)
     - Result
   * - Cells added
     - 49
     - 49: 45 gates and 4 flops (``cells_added`` 49)
   * - Cells removed, resized or moved
     - 0
     - 0, 0 and 0
   * - Pins reconnected
     - 14
     - 14
   * - Nets rerouted
     - 93 touched, goal at most 120
     - 98 (``nets_rerouted``); 93 nets whose pins changed, and 5 that the
       router moved beside them
   * - Fillers
     - about 180 give way
     - 181 of 330,530 removed, the gaps filled again
   * - Repair cells
     - none expected
     - none: no edited endpoint needed one

The register-file cells lie between x = 164 and 182 um and y = 56 and 77 um,
beside the address, write-data and status registers; the input-stage cells
between x = 96 and 152 um and y = 46 and 66 um, beside the band register and
``ready``. ``doc/images/eco1_cells.png`` shows them in red (``make
REVISION=eco1 eco-picture``). All four flops are in chain 5, which grows
from 1,893 to 1,897 flops:

.. list-table::
   :header-rows: 1

   * - Flop
     - Place (um)
     - Clock leaf
     - Chain 5 position
   * - ``u_reg_file.se_hold``
     - 171.3, 76.4
     - ``clknet_leaf_26_clock_tap_engine0_out``
     - 1635, after ``events[5]``
   * - ``u_reg_file.events[5]``
     - 173.0, 56.4
     - ``clknet_leaf_26_clock_tap_engine0_out``
     - 1634, after ``events[4]``
   * - ``u_reg_file.status_flags[5]``
     - 181.4, 62.1
     - ``clknet_leaf_25_clock_tap_engine0_out``
     - 1568, after ``status_flags[4]``
   * - ``u_se_demux.err_se_band``
     - 151.4, 55.4
     - ``clknet_leaf_24_clock_tap_engine0_out``
     - 1275, after ``err_se_order``

The first layout of the ECO named two new flops with plain brackets, where
the start database escapes them (``events\[5\]``). Sign-off read the ten
nets on their pins without parasitics and failed ``parasitics``; the stage
now names them as the start database does.

Timing before and after
-----------------------

Sign-off ``slack`` on the short revision of release 1.1 (release run of the
released revisions, commit ``a9805f1``) and on the ECO revision (record run,
commit ``2d3fc10``), in ps; every mode has the same worst figures at each
corner:

.. list-table::
   :header-rows: 1

   * - Slack
     - Release 1.1 short
     - Release 1.2
   * - Setup ``func``, SS
     - +40.5
     - +40.5
   * - Setup ``func``, FF
     - +201.2
     - +200.6
   * - Setup ``capture`` and ``shift``, SS
     - +754.8
     - +754.7
   * - Hold, every mode, SS
     - +28.3
     - +28.3
   * - Hold, every mode, FF
     - +5.2
     - +4.6

The worst hold moved by 0.6 ps at FF. The port delays refer to the register
nearest the mean clock arrival of each corner, and with four new sinks that
register changed (``u_rate_ctrl.set_total[21]`` for
``g_engine[2].u_engine.u_input_fifo.head[210]``), 0.6 ps earlier; the worst
path is now the input ``se_data[154]`` into the skid register. The ECO's own
paths have more: the flow read +37.6 ps at SS on the paths through the
steered band outputs into the input FIFOs' clock gates, and +21.8 ps hold at
FF at the new scan inputs.

Clock figures (own report at SS / TT / FF, and sign-off): insertion 336.2 /
264.5 / 229.7 ps, skew 47.4 / 36.6 / 36.9 ps, clock-pin slew at TT 55.9 ps,
port registers within 18.8 ps of the mean, the same as release 1.1's short
revision to the tenth of a ps, with 28,432 core sinks (4 more).

Sign-off
--------

The figures were recorded before the release run: ``signoff run
signoff/anglesite_cabac_eco1.toml --only
size,frozen,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
--record -j 6`` (every check passed but ``goals``, whose throughput and
latency goals need the bench), then ``--only bench --record``, committed as
``2d3fc10``.

The release run was taken twice from a clean clone of ``main`` with
``../shared`` beside it and an empty build folder. The first, at
``5e1019e`` (21:29 UTC), had passed 23 checks (bench, gatesim, DRC and LVS
among them) when the session ended and stopped it, before its mutants,
timing audits, goals and record. It was taken again at ``62e504c``, which
adds the testbench patch's check of ``CONTROL`` through unmapped writes
(below); this second run is the release run of release 1.2.

In the clone of ``62e504c``, ``make REVISION=eco1`` built the tall, short
and ECO layouts and the patched copy with its synthesis from 23:11 to 23:21
UTC, then ``make released-digests``, ``make REVISION=eco1 signoff-revision
SIGNOFF_JOBS=6`` (``signoff run --release`` and the own checks) and ``make
REVISION=eco1 views``. Every layout equals the recorded builds to the byte:

.. code-block:: text

    bf7a99489aacf931...  build/flow/6_final.gds        (release 1.1)
    25d0403761e52cae...  build/flow/6_final.v          (release 1.1)
    0bb6abc8562ec8d2...  build/flow_short/6_final.gds  (release 1.1)
    de121ac53d7ab0a5...  build/flow_short/6_final.v    (release 1.1)
    0bcdad42903a562e...  build/eco1/1_synth.v
    b4a17f3729bb4b5d...  build/eco1/6_final.def
    537b1fd883993de4...  build/eco1/6_final.gds
    dc4185fbf3166653...  build/eco1/6_final.v

``make released-digests`` passed in the clone. ``signoff run
signoff/anglesite_cabac_eco1.toml --release -j 6`` ran from 23:21 to 00:32
UTC (4,180 s to its last timing audit):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  bench        16 of 16 items passed, 1161 s
    PASS  slack        54 of 54 items passed, 1465 s
    PASS  coverage     3 of 3 items passed, 1516 s
    PASS  rtl          7 of 7 items passed, 1588 s
    PASS  gatesim      24 of 24 items passed, 3107 s
    PASS  drc          3 of 3 items passed, 3444 s
    PASS  mutants      2 of 2 items passed, 3731 s
    PASS  clocks       24 of 24 items passed, 4180 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS anglesite_cabac-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record runs': setup +40.45 ps (``func``, SS), hold
+4.61 ps (FF, ``se_data[154]`` into the skid register), cell area 19,520.5
um2, 124.85 mW at TT, IR drop 1.45%, 49 cells added, 98 nets rerouted.
The other 16 checks passed too (size, placement, structure, design,
crossings, parasitics, grid, electrical, corners, power, IR, routing,
macros, exceptions, constrained, sdc). Its notes are release 1.1's: DRC on
143 of the die's 714 windows, 88,542 markers in 13 rules that stock blocks
break too; ``rtl`` rests 39 of 90,074 compare points on 20,000 random
cycles; mutant survivors 24, 93, 101, 103 and 107, as in release 1.1. The
own checks of ``signoff-revision`` passed after it: clock report at three
corners (the figures above), utilization 69.7%, SLVT 3.7%, hold buffers
634 scan only and 4,970 without scan, pin compare against the short
revision (605 pins, the 503 west, north and east pins unchanged from the
north-west corner and the 102 south pins unchanged on the same edge, since
both dies are 204.660 um high), scan shift through all 16 chains (chain 5
with 1,897 flops) and the four-state reset on RTL and netlist. ``make
REVISION=eco1 views`` then wrote the hand-off views and read them back
(SDC read-back of 3 modes, LEF abstract and 3 timing models, each written
in a session of its own corner).

Released revisions
------------------

The released revisions were built again from a clean clone at ``a9805f1``
(``../shared`` beside it) and signed off under the release bars, one after
the other, with ``make signoff-revision``:

* tall: SIGNOFF PASS, 29 passed (lock included), own checks passing (65
  minutes from 17:20 UTC);
* short: SIGNOFF PASS, 30 passed (lock and frozen included), own checks
  passing (65 minutes from 18:19 UTC).

Their GDS and final netlists are the same to the byte as release 1.1's
(``make released-digests`` against ``runs/release-1.1.sha256``):

.. code-block:: text

    bf7a99489aacf931...  build/flow/6_final.gds
    25d0403761e52cae...  build/flow/6_final.v
    0bb6abc8562ec8d2...  build/flow_short/6_final.gds
    de121ac53d7ab0a5...  build/flow_short/6_final.v

Between ``a9805f1`` and the release commit, no file that the tall or short
revision builds from changed; the clone of the release run built both again,
and ``make released-digests`` passed there too.

Function
--------

The patched testbench (``eco/tb.patch``) keeps the 12 runs of the released
one. Every run releases ``SE_HOLD`` after each reset, once the table is
loaded, and four runs carry the new tests, each also runnable alone:

.. list-table::
   :header-rows: 1

   * - Test
     - Inside run
     - On the released RTL
   * - ``+test=control``: reset value, read-back, ``se_ready`` low while the
       hold is 1
     - ``ring``
     - fails: ``se_ready`` high with the hold at 1, 12 errors
   * - ``+test=hold_load``: a ``SLICE_START`` in the cycle after a ``STATUS``
       read's sample during a table load; no word taken until the hold is
       cleared, and the slice coded with the new table
     - ``ring``
     - fails, 29 errors
   * - ``+test=hold_next``: the same load while a next-slice word waits
     - ``ring``
     - fails, 20 errors
   * - ``+test=hold_reset``: core reset alone in mid-traffic, table load,
       first slice
     - ``reset_traffic``
     - stops: a word reaches engine 1 before the table and frame set-up,
       whose assertion fires (row 45 past the band's last row)
   * - ``+test=se_band``: ``band_count`` 2, a band 2 word and bands 3 to 7;
       flag set, words dropped, the other bands and the frame's size exact,
       the flag cleared by a write of 1
     - ``interleave``
     - stops: the band 2 word reaches engine 2, whose assertion fires

On the patched copy every run passes (sign-off ``bench`` 16 of 16 items),
coverage passes and the mutants pass (2 of 2 items). ``make busy-trace``
settles the busy bit of a next-slice word on the released RTL
(:doc:`../doc/checks`, section *Busy trace*).

CI
--

A dry run of CI (``.ci/run`` in a clean clone, an empty build folder and
an empty ``HOME``) passed in 1,757 s at ``5e1019e`` and in 1,516 s at
``62e504c``, each beside a release run: the released RTL's function checks, the ECO configuration's function
checks with mutants, both released flows with their proofs and own checks,
the ECO stage with its two proofs and own checks, both benches, the busy
trace and its test, and the model's checks.

Not done
--------

* After the first release run, ``eco/tb.patch`` gained one check:
  ``CONTROL`` keeps its value through writes to unmapped addresses (in
  ``+test=ring``). It kills a hand mutant of the new decode (a write to any
  unmapped address changing ``SE_HOLD``) that the bench had let through. The
  release run at ``62e504c`` ran the patch with it.
* The sign-off mutant draw of the patched copy holds no mutant in the new
  logic (29 of 30 and 16 of 20 caught, the survivors of release 1.1). Fifteen
  hand mutants of the new logic were all caught by the bench.

* The ECO's new logic is proved and simulated, but no stuck-at test
  patterns were generated for chain 5; the scan check shifts it.
* The released revisions' sign-off ran at ``a9805f1``; the later commits
  change only the ECO, its documents and the trace make file, none of which
  the released layouts or their configurations read.
