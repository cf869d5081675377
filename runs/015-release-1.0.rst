015 Release 1.0: both revisions signed off under the release bars
=================================================================

The release run started from a clean clone of ``main`` at commit
``26ae485`` in ``/var/cache``, with ``build/`` a link to a new, empty
folder. ``make signoff SIGNOFF_JOBS=8`` built both revisions from the
committed files to GDS (synthesis, both flows, fill and GDS in 16 minutes)
and ran each revision's own checks, which all passed. Its two sign-off runs
stopped at once, because the release bars refuse ``--record`` (which we had
passed to write the new figures in the same run): releases compare their
figures with ``runs/signoff.csv``.

The figures of the new layouts (runs 012 to 014) were then written by
``signoff run ... --only ... --record`` runs on the same layouts in the main
work tree, which the digests make the same to the byte, and committed
(``9a6ea80``, then ``df1a4a5``). The clone was brought forward with ``git
pull``; since no input of any layout stage changed, make rebuilt nothing.
``make signoff SIGNOFF_JOBS=12`` at ``9a6ea80`` failed the tall revision on
``record`` alone (cell area 22,948 um2 against 21,749 recorded, a row that
the first record runs had not renewed), and its short run was stopped;
``df1a4a5`` renews that row.

The release sign-off is commit ``df1a4a5``, in the same clone and build
folder: ``make signoff-revision SIGNOFF_JOBS=6`` (tall) and ``make
REVISION=short signoff-revision SIGNOFF_JOBS=6`` (short), each the
``signoff run --release`` of its revision followed by its own checks, the two
started six minutes apart to save time. ``make signoff`` runs the same two
targets one after the other.

Tall revision (``signoff run signoff/anglesite_cabac.toml --release -j 6
--out build/signoff/full``; 71 minutes with the own checks, from 08:22 UTC)::

    PASS  size, structure, placement, design (14 of 14), grid, equiv, bench
          (16 of 16), coverage, crossings, lvs, parasitics, electrical,
          slack (54 of 54), corners, rtl, power, macros, gatesim (24 of 24),
          routing, ir, drc, mutants, exceptions, clocks (24 of 24),
          constrained, sdc, goals (7 of 7), record (19 of 19)
    N/A   rebuilt, frozen, lock, antenna, levels, faults
    SIGNOFF PASS anglesite_cabac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +27.0 ps (``func``, SS), hold +2.1 ps (FF), port registers within
27.7 ps of the mean clock arrival, clock-pin slew 26.7 ps, power 125.4 mW
on the workload at TT (102.0 mW of it in the SRAMs), static drop 0.99% on
VDD and 0.89% on VSS, DRC clean on 150 of 748 windows (98,222 markers in 13
rules that stock blocks break too), coverage 99.81% of lines and 98.40% of
branches, mutants 29 of 30 and 16 of 20.

Short revision (``signoff run signoff/anglesite_cabac_short.toml --release
-j 6 --out build/signoff/full_short``; 72 minutes with the own checks, from 08:28
UTC)::

    PASS  the same 28 checks, and frozen (0 changes to ports and logic)
    N/A   rebuilt, lock, antenna, levels, faults
    SIGNOFF PASS anglesite_cabac-short: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +15.3 ps, hold +9.6 ps, port registers within 23.6 ps of the mean,
clock-pin slew 32.6 ps, power 125.1 mW, static drop 1.00% on VDD and 1.02%
on VSS, DRC clean on 143 of 714 windows (95,942 markers in stock rules).

Own checks
----------

After each sign-off the target ran the revision's own checks, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Tall
     - Short
   * - Clock insertion SS / TT / FF (ps, at most 380)
     - 333.7 / 266.3 / 232.5
     - 324.9 / 253.9 / 221.5
   * - Clock skew SS / TT / FF (ps, at most 60)
     - 53.6 / 49.2 / 50.2
     - 54.6 / 39.0 / 39.6
   * - Clock-pin slew at TT (ps, at most 60)
     - 27.3
     - 54.0
   * - Utilization (at most 80%)
     - 76.0% (174,206 cells)
     - 77.5% (160,255 cells)
   * - SLVT share (at most 35%)
     - 2.2%
     - 2.7%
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
and both passed. Each wrote the GDS, the LEF abstract, a Liberty model for
SS, TT and FF (one layout session a corner), the netlist, the SPEF, one SDC
for each of ``func``, ``capture`` and ``shift``, and the pin order, and read
them back in fresh sessions::

    SDC READ-BACK PASS 3 modes
    LEF: 605 signal pins on the DEF's sides and layers (east 138, north 2, south 102, west 363); obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
    VIEW READ-BACK PASS LEF abstract and 3 timing models

Of the ten compared arcs at each corner, all lie within 2 ps of the block's
own timing but the setup arc of ``qreq_valid``, which reads later in the
model: 8.7 / 6.1 / 4.9 ps at SS / TT / FF (tall) and 9.0 / 6.2 / 5.1 ps
(short), inside the 10 ps that a later setup arc may take. No view file is
committed.

A clean-clone CI dry run of ``df1a4a5`` (``.ci/run`` with an empty
``HOME``) passed in 1,059 s beside these views.

Not checked or not closed
-------------------------

* The sign-off DRC ran on 150 of the tall die's 748 windows and on
  143 of the short die's windows; the other windows were not checked.
* The ``rtl`` check rests 41 of 90,062 compare points (products of the
  context initializer) on 20,000 random cycles rather than a proof. Before
  the array fixes of run 012 the same note named 88 points of
  ``bin_stage_lps``.
* ``lock`` is not applicable in a clone outside the project's workspace,
  where the locked folder is absent; the work tree's ``signoff run --only
  lock`` passed on the same limits file.
