022: release 1.3
================

Release 1.3 is the 1,200 MHz grade of run 021 with the released revisions
unchanged. This record holds the released revisions' sign-off under the new
constraints and configurations, the grade's record and release runs, and
what the release clone compared.

Released revisions under the new constraints
--------------------------------------------

Commit ``bd4c0ea`` moved the function period into the make files and the
modes into each configuration, so the constraints and every configuration
changed. In a clean clone of ``bd4c0ea`` with an empty build folder,
``make released-digests`` built the tall, short and ECO layouts and found all
eleven files of ``runs/release-1.2.sha256`` the same. ``make REVISION=...
signoff-revision`` then ran ``signoff run --release`` and the own checks on
each, in the same clone:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR
     - Own checks
   * - tall
     - SIGNOFF PASS, 29 passed; N/A frozen, antenna, rebuilt, levels, faults
     - +43.9 / +5.2 ps
     - 125.12 mW, 1.47%
     - all passed (utilization 64.7%, SLVT 2.9%, scan 16 chains)
   * - short
     - SIGNOFF PASS, 30 passed; N/A antenna, rebuilt, levels, faults
     - +40.5 / +5.2 ps
     - 124.84 mW, 1.45%
     - all passed (pin compare with the tall revision clean)
   * - eco1
     - SIGNOFF PASS, 30 passed; N/A antenna, rebuilt, levels, faults
     - +40.5 / +4.6 ps
     - 124.85 mW, 1.45%
     - all passed (pin compare with the short revision clean, chain 5 of 1,897 flops)

The figures equal those of runs 017 and 019, as the layouts do. ``make
signoff-inputs`` wrote each run's inputs, configuration files and bench cases
to ``runs/signoff-inputs-REVISION.sha256`` (139 to 140 files each).

The grade's record run
----------------------

A whole ``--record`` run of the grade at ``1506b95`` had passed 21 checks
after 94 minutes when it was killed for memory, beside the ECO revision's
release run and a CI dry run. The record was then renewed at ``f5f5ddb`` (the
same layout) with ``signoff run --record --only`` on the fourteen checks
that give the recorded figures (size, placement, structure, bench, power,
parasitics, slack, corners, electrical, routing, exceptions, constrained,
clocks, sdc), all of which passed in 63 minutes:

.. code-block:: text

   figures: bench_cycles=41053 bench_gbin_per_s=2.223 bench_peak_gbin_per_s=3.414
   bench_qp_latency_cycles=7 synth_cells=1.0326e+05 die_area_um2=68830 core_area_um2=67666
   cell_area_um2=19256 wire_length_um=1.0705e+06 power_mw=134.89 period_ns=0.833
   setup_slack_ns=0.018794 hold_slack_ns=0.005854 timed_endpoints=1.8526e+05
   exceptions=12 excepted_endpoints=520 max_delays_ns=0.833

Setup is +18.8 ps at SS in ``func``; hold is +5.9 ps at FF in every mode
(+30.2 ps at SS, +17.1 ps at TT). The port registers lie within 14.2 ps of
the mean clock arrival (the limit is 41.7 ps, the plan aims for 30). Power on
the workload at TT is 134.89 mW: SRAMs 110.89, clock tree 11.04, leakage
4.60. The plan estimated about 136 mW.

Release run
-----------

The release clone was made from ``e1f012f`` with the lock beside it and an
empty build folder (``/var/cache`` scripts, not in the repository). There:

* ``make REVISION=g1200`` built the grade: synthesized netlist, DEF, netlist
  and GDS the same to the byte as the record run's in ``build/``.
* ``make released-digests`` built the tall, short and ECO layouts: 11 of 11
  files equal ``runs/release-1.2.sha256``.
* ``make released-inputs``: every input of the three released sign-offs of
  this run (138 to 139 files a list) unchanged. ``released-inputs-test`` and
  ``released-digests-test`` reject a changed digest.

The clone was then moved to ``2be57d9``, the release commit, which adds only
the grade's rows of ``runs/signoff.csv``, and ``make REVISION=g1200
signoff-revision SIGNOFF_JOBS=8`` ran the whole sign-off under the release
bars and the own checks:

.. code-block:: text

   SIGNOFF PASS anglesite_cabac_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup and hold, 54 items
     - setup +18.8 ps (``func``, SS), hold +5.9 ps (FF)
   * - Power, IR
     - 134.89 mW at TT on the workload; worst static drop 1.08% (VSS), 1.03%
       (VDD)
   * - Bench, coverage
     - 16 of 16 at 0.833 ns, 2.223 Gbin/s; 99.8% of lines, 98.4% of branches
   * - Gate simulation, mutants
     - 24 of 24; 29 of 30 and 16 of 20 (the patched copy's survivors)
   * - Equivalence, RTL
     - equiv and rtl passed
   * - DRC, LVS
     - passed (143 of 714 windows drawn; no LVS deck in the kit)
   * - Goals, record
     - outline, placed cells (117,273 of at most 160,000), throughput; the
       figures within the record's bounds

The own checks that followed in the same make all passed:

.. code-block:: text

   UTILIZATION PASS 68.8% (129440 cells, 19611 um2 over 28496 um2 free of 33 macros and halos), limit 80.0%
   SLVT PASS 3.4% (4417 of 129440 cells), limit 35.0%
   HOLD BUFFERS PASS
   PIN COMPARE PASS 503 west, north and east pins unchanged from the north-west corner, 102 south pins on the raised edge
   SCAN CHECK PASS: 16 chains, 28640 flops, lengths 241 to 1894, 5754 core and 795 ring shift cycles (10 s)
   RESET CHECK PASS: RTL: every control output known for 500 core and 300 ring cycles after reset (0 s)
   RESET CHECK PASS: netlist build/flow_1200/6_final.v: every control output known for 500 core and 300 ring cycles after reset (2 s)

The clock report (insertion, skew and slew at SS, TT and FF) gave the
figures of run 021. The sign-off ran in 51 minutes on 8 cores, alone on the
machine.

Hand-off views
--------------

``make REVISION=g1200 views`` wrote the grade's GDS, LEF abstract, Liberty
at SS, TT and FF (one corner a session), netlist, SPEF, SDC by mode and pin
order from the same layout in ``build/`` and read each back: ``SDC
READ-BACK PASS 3 modes`` (the ``func`` SDC's ``core_clk`` period 833 ps, as
the grade's limits give) and ``VIEW READ-BACK PASS LEF abstract and 3 timing
models``; ``views-sdc-test`` rejected each of its three faults and
``views-readback-test`` each of its three. In the release clone, after the
sign-off, ``make REVISION=g1200 views`` wrote and read them back again with
the same two results.

CI
--

A dry run of ``.ci/run`` in a clean clone of ``e1f012f`` with an empty
``HOME`` passed in 1,736 s, beside the grade's record run and the release
clone's builds. It ran the grade's flow through GDS with its floorplan check,
early sign-off, equivalence proofs and own checks with their tests, and its
bench at 0.833 ns, beside the tall, short and ECO flows and the function
checks. The commits after ``e1f012f`` change only ``runs/`` and the
documents.

The first CI run of the submitted ``be68109`` stopped after 374 s with exit
code 2 on a full disk, not on a check: the short flow's pins stage could not
write its DEF (``No space left on device``), and the benches' compiles and
archives of the sign-off's function checks broke off for the same reason. The
disk that CI shares held the build folders of earlier release clones and
studies, with about 2.4 GB free. Those folders were removed (105 GB free),
``.ci/run`` now prints the free space before it builds (``f3a80c8``), and a
dry run of ``f3a80c8`` in a clean clone with an empty ``HOME`` passed in
1,515 s, alone on the machine. Its build folder, sampled every 20 s, peaked
at 11.8 GB.
