017 Release 1.1: both revisions signed off under the release bars
==================================================================

Before the release run, ``runs/signoff.csv`` was renewed on the layouts of
run 016 and committed (``e2bfc65``): the short revision by a whole
``signoff run signoff/anglesite_cabac_short.toml --record -j 6``, which
passed (SIGNOFF PASS, 29 checks), and the tall revision by ``signoff run
signoff/anglesite_cabac.toml --only
bench,size,placement,routing,power,slack,sdc,exceptions,constrained,clocks,goals
--record -j 4``, which passed every check it ran. A first whole tall run
beside the short one was killed by the kernel's out-of-memory killer when
the clone of the release run below was building its layouts at the same
time; it had passed lock, size, structure, design, placement, crossings,
grid, lvs, coverage and equiv by then.

The release run started from a clean clone of ``main`` at ``e2bfc65`` in
``/var/cache``, with ``build/`` a link to a new, empty folder. Make built
both revisions from the committed files, and the synthesized netlist, the
stitched netlist and both final DEFs, GDS files and netlists were the same
to the byte as those of run 016 that the record runs had read
(10 minutes for both, from 14:54 UTC). Then ``make signoff-revision SIGNOFF_JOBS=6`` (tall) and
``make REVISION=short signoff-revision SIGNOFF_JOBS=6`` (short) ran side by
side, the short one started six minutes later: each is the revision's
``signoff run --release`` followed by its own checks. ``make signoff`` runs
the same two targets one after the other.

Tall revision (``signoff run signoff/anglesite_cabac.toml --release -j 6
--out build/signoff/full``; 65 minutes, 66 with the own checks, from 15:05
UTC)::

    PASS  size, design, structure, placement, equiv, bench (16 of 16),
          crossings, lvs, coverage, grid, electrical, parasitics, corners,
          slack (54 of 54), power, rtl, ir, routing, gatesim (24 of 24),
          macros, drc, mutants, exceptions, clocks (24 of 24), constrained,
          sdc, goals (9 of 9), record (19 of 19)
    N/A   lock, frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS anglesite_cabac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +43.9 ps (``func``, SS), hold +5.2 ps (FF), port registers within
21.5 ps of the mean clock arrival, clock-pin slew 26.6 ps, cell area
19,467 um2 (goal at most 20,650), power 125.1 mW on the workload at TT
(102.0 mW of it in the SRAMs; goal below 125.44), static drop 1.37% on VDD
and 1.47% on VSS, wire length 1.101 m, DRC clean on 150 of 748 windows
(88,561 markers in 13 rules that stock blocks break too), coverage 99.81% of
lines and 98.40% of branches, mutants 29 of 30 and 16 of 20.

Short revision (``signoff run signoff/anglesite_cabac_short.toml --release
-j 6 --out build/signoff/full_short``; 65 minutes, 66 with the own checks,
from 15:11 UTC)::

    PASS  the same 28 checks, and frozen (0 changes to ports and logic)
    N/A   lock, rebuilt, antenna, levels, faults
    SIGNOFF PASS anglesite_cabac-short: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +40.5 ps, hold +5.2 ps, port registers within 18.8 ps of the mean,
clock-pin slew 26.7 ps, cell area 19,515 um2 (goal at most 20,430), power
124.8 mW (goal below 125.13), static drop 1.45% on VDD and 1.33% on VSS,
wire length 1.074 m, DRC clean on 143 of 714 windows (88,476 markers in
stock rules). Every figure of both runs equals that of the record runs of
run 016, as the ``record`` check shows (19 of 19 within 2%).

Own checks
----------

After each sign-off the target ran the revision's own checks, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Tall
     - Short
   * - Clock insertion SS / TT / FF (ps, at most 380)
     - 323.7 / 259.3 / 226.6
     - 336.2 / 264.5 / 229.7
   * - Clock skew SS / TT / FF (ps, at most 60)
     - 43.6 / 42.4 / 44.6
     - 47.4 / 36.6 / 36.9
   * - Clock-pin slew at TT (ps, at most 60)
     - 27.9
     - 55.9
   * - Utilization (at most 80%)
     - 64.7% (132,349 cells)
     - 69.7% (134,472 cells)
   * - SLVT share (at most 35%)
     - 2.9%
     - 3.7%
   * - Hold buffers: scan only, no scan (at most 7,300 and 10,117 tall;
       4,600 and 7,641 short)
     - 740, 5,340
     - 634, 4,970
   * - Scan shift, every chain
     - 16 chains, 28,636 flops, 241 to 1,893 a chain
     - the same
   * - Four-state reset, RTL and netlist
     - every control output known
     - every control output known
   * - Pin compare with the tall revision
     -
     - 503 west, north and east pins unchanged

Views
-----

``make views`` and ``make REVISION=short views`` then ran in the same clone
(16:18 to 16:26 UTC) and both passed. Each wrote the GDS, the LEF abstract,
a Liberty model for SS, TT and FF (one layout session a corner), the
netlist, the SPEF, one SDC for each of ``func``, ``capture`` and ``shift``,
and the pin order, and read them back in fresh sessions::

    SDC READ-BACK PASS 3 modes
    LEF: 605 signal pins on the DEF's sides and layers (east 138, north 2, south 102, west 363); obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
    VIEW READ-BACK PASS LEF abstract and 3 timing models

Of the ten compared arcs at each corner, all lie within 2 ps of the block's
own timing but the setup arc of ``qreq_valid``, which reads later in the
model: 3.0 / 2.9 / 1.9 ps at SS / TT / FF (tall) and 3.0 / 2.4 / 0.5 ps
(short), inside the 10 ps that a later setup arc may take. No view file is
committed. The tests of the read-back (``views-sdc-test``,
``views-readback-test``) ran in the work tree on the same layouts in run
016 and rejected every fault.

CI
--

A clean-clone CI dry run of ``e2bfc65`` (``.ci/run`` with an empty
``HOME``, started beside the layout builds of the release run) passed in
1,117 s. The dry run of the previous commit ``661155b`` had failed: the scan
check reads every line of the stitch stage's chain list, and that list had
gained lines for the taps and gate copies, which ``07c185e`` moved to a
report of their own (the stitch stage then gave the same database to the
byte, and no later stage ran again).

Not checked or not closed
-------------------------

* The sign-off DRC ran on 150 of the tall die's 748 windows and on 143 of
  the short die's 714; the other windows were not checked.
* The ``rtl`` check rests 40 of 90,062 compare points (tall; 39 in the short
  revision), products of the context initializer, on 20,000 random cycles
  rather than a proof.
* ``lock`` is not applicable in a clone outside the project's workspace,
  where the locked folder is absent; the work tree's ``signoff run --only
  lock`` passed on the same limits file and testbench (the record runs).
