024: release 1.4
================

Release 1.4 is the two-engine derivative of run 023 with the released
revisions unchanged. This record holds the baseline of release 1.3, the
grade's input list, the release run and the CI dry run.

Baseline of release 1.3
-----------------------

Before any file that a released revision builds or signs off from changed,
a clean clone of ``2be57d9`` with an empty build folder built the tall,
short, ECO and grade layouts (5 minutes; the grade's GDS, DEF and netlists
the same as the record build's). ``make released-digests`` found all eleven
files of ``runs/release-1.2.sha256`` the same, and the digests of the
fifteen files (GDS, DEF and final netlist of the four layouts, and the
synthesized netlists of the tall and ECO revisions and the grade) became
``runs/release-1.3.sha256`` (commit ``ca55ce9``).

The grade's input list
----------------------

The grade's ``--release`` sign-off in that clone at ``2be57d9`` failed only
``lock``: the lock now holds the derivative's limits file, which that commit
lacks (``1 of 104 locked files are missing or changed``). The clone was
moved to ``ca55ce9``, which adds that file, the baseline and the released
digests' new list and changes nothing that the grade builds or signs off
from, and the sign-off ran again:

.. code-block:: text

   SIGNOFF PASS anglesite_cabac_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check of the grade passing. ``make REVISION=g1200
signoff-inputs`` wrote ``runs/signoff-inputs-g1200.sha256`` (138 inputs),
which ``make released-inputs`` now compares with the three earlier lists.

Release run
-----------

A clean clone with the lock beside it and an empty build folder, made at
``375f30b``, where ``make`` built all five layouts in 7 minutes; the
derivative's synthesized netlist, GDS, DEF and final netlist were the same
as the record build's, and ``make released-digests`` found the fifteen files
of ``runs/release-1.3.sha256`` the same. The clone was then moved to
``5b76855``, which adds the grade's input list, the decoder check's fix and
documents:

* ``make released-digests``: 15 of 15 the same;
* ``make released-inputs``: tall 138, short 139, ECO 139 and grade 138
  inputs unchanged; the tests of both compares reject a changed digest;
* ``make REVISION=4k60 signoff-revision``, which runs ``signoff run
  --release -j 8`` and the own checks:

.. code-block:: text

   SIGNOFF PASS anglesite_cabac_4k60: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_gbin_per_s=1.371 bench_peak_gbin_per_s=1.994 bench_qp_latency_cycles=7 synth_cells=75358
   die_area_um2=58385 cell_area_um2=14183 power_mw=104.34 setup_slack_ns=0.090832 hold_slack_ns=0.004814

  Lock, equiv, rtl, LVS, DRC, gatesim (24 of 24), mutants and the record
  against ``runs/signoff.csv`` passed. Every own check passed with the
  figures of run 023 (the same layout), and ``make REVISION=4k60
  own-checks-test`` passed: each own check rejected its bad input.
* ``make REVISION=4k60 views``: ``SDC READ-BACK PASS 3 modes``, ``VIEW
  READ-BACK PASS LEF abstract and 3 timing models`` and ``SPARE LIST
  READ-BACK PASS 800 spares, equal to derivative/spare_cells.csv``.

The clone was then moved to ``38bc359``, which adds only the cases
compare's build folder (a make rule that no layout or sign-off reads) and
documents. There ``make`` built nothing anew (the derivative's final DEF kept
its time stamp), ``make released-digests`` found 15 of 15 the same, ``make
released-inputs`` found the four lists unchanged, and ``make REVISION=4k60
signoff-inputs``, which refuses a report with an input whose content differs
from the checkout's, accepted the release run's report and wrote
``runs/signoff-inputs-4k60.sha256`` (39 inputs of the run and 96
configuration and bench data files). Release 1.4 is ``38bc359``.

CI dry run
----------

``.ci/run`` in a clean clone with an empty ``HOME`` (``make ci``, five
flows with their own checks and equivalence proofs, the function checks of
the released RTL and the ECO copy, the derivative's with its mutants, the
benches, the cases compare and the model's checks):

* at ``a22ee65`` it stopped at once in the model's decoder check
  (``TypeError: coded_bytes() missing 1 required positional argument:
  'engines'``), which ``5b76855`` fixes;
* at ``5b76855`` it stopped in the cases compare, whose log went into a
  build folder that a clean checkout does not have yet
  (``cannot create build/d4k_cases/engines3.log``), which ``38bc359`` fixes;
* at ``38bc359`` it passed in 2,233 s beside the release run's sign-off, and
  again in 1,699 s alone on the machine, with the build folder at most 14.7
  GB (sampled every 20 s).
