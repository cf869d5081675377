026: release 1.5 sign-off
=========================

This record continues run 025: the rebuild of release 1.5's layouts in clean
clones, the record sign-offs of the 1,200 MHz grade and the two-engine part,
and the eco2 revision's run under the release bars.

Rebuild to the byte
-------------------

A clean clone of ``0f83203`` (release 1.5's RTL, bench and layout inputs are
``da48a5e``'s; later commits changed documents, CI and records), with the lock
beside it and an empty build folder, built the tall revision's stitched
netlist and the short revision's pins, then the final layouts of the eco2
revision, the grade and the derivative side by side: 416 s, 395 s and 280 s.
The synthesized netlist, GDS, DEF and final netlist of each were the same to
the byte as those of run 025's build, which were signed off. A second clean
clone ran ``make release-digest-list`` (new in ``7007704``), which builds all
five layouts one after the other and writes ``runs/release-1.5.sha256`` (19
files); the list was the same as the first clone's digests, and ``make
released-digests`` and its test on a changed digest passed there.

Sign-off runs and memory
------------------------

Three sign-off runs were started side by side at 4 cores each: the
derivative's and the grade's record runs in the working checkout, and the
eco2 revision's ``--release`` run in the first clean clone. Each run's own
process held 7 to 9 GB, and with their tools at their peaks the machine's
47 GB ran out: available memory fell to 2.7 GB at 06:53, and a watchdog
stopped the derivative's run at 07:12 (15 checks passed, none failed) and, once that
was started again at 3 cores, the eco2 revision's ``--release`` run at 07:33,
with 16 checks passed (lock, size, structure, design, equiv, placement, lvs,
grid, crossings, parasitics, electrical, slack, corners, bench 16 of 16,
power, coverage) and none failed. No more than two sign-offs run side by
side on this machine.

The eco2 revision's ``--release`` run was started again at 08:22, at 3 cores,
and stopped at 08:48 with 9 checks passed and none failed: from the first
runs' times it could not end within the time left for these runs, and it
slowed the derivative's record run. The grade's ``--release`` run, started in the same
clone at ``c205365`` once the grade's record was in ``runs/signoff.csv``,
was stopped at 09:59 for the same reason, with 8 checks passed and none
failed.

The eco2 revision's own checks ran in the clean clone after its stopped run,
on the same layout, and passed with run 025's figures: utilization 69.6%,
SLVT 2.9%, hold buffers, pin compare (503 west, north and east pins
unchanged, 102 south pins on the raised edge), scan shift through 16 chains
(28,906 flops, 243 to 1,911 a chain), the four-state reset on RTL and
netlist, and the clock report (core clock insertion 317.4 / 253.5 ps, skew
47.2 / 39.2 ps at SS / TT).

The grade's record run
----------------------

The grade's record run (working checkout, 4 cores, 05:52 to 09:01) passed:

.. code-block:: text

   figures: bench_cycles=41053 bench_gbin_per_s=2.223 bench_peak_gbin_per_s=3.414 bench_qp_latency_cycles=7
     synth_cells=1.0468e+05 die_area_um2=68830 core_area_um2=67666 cell_area_um2=19512 wire_length_um=1.0625e+06
     power_mw=136.13 period_ns=0.833 setup_slack_ns=0.026273 hold_slack_ns=0.005942 timed_endpoints=1.8686e+05
     exceptions=12 excepted_endpoints=520 max_delays_ns=0.833
   SIGNOFF PASS anglesite_cabac_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +26.3 ps at SS (+132.9 ps at TT, +183.5 ps at FF), hold +5.9 ps at FF
(+15.0 ps at TT, +27.5 ps at SS), IR drop 1.16%, DRC 0, mutants 96.7%
(control mutants 80%), line coverage 99.8% and branch coverage 98.5%. Its
figures replaced release 1.3's grade in ``runs/signoff.csv`` (``c205365``):
against release 1.3, cell area 19,512 um2 for 19,256, 136.1 mW for 134.9,
setup slack +26.3 ps for +18.8. The grade's own checks then passed in the
working checkout with run 025's figures: utilization 69.7%, SLVT 4.5%, hold
buffers, pin compare against the short revision, scan shift through 16
chains (28,906 flops), the four-state reset on RTL and netlist, and the
clock report (insertion 315.3 / 252.2 / 220.1 ps, skew 40.0 / 38.8 / 41.0
ps and clock-pin slew 45.6 / 31.9 / 25.8 ps at SS / TT / FF).

The derivative's record run
---------------------------

The derivative's record run, started again at 07:24 at 3 cores in the
working checkout, passed:

.. code-block:: text

   figures: bench_cycles=41053 bench_gbin_per_s=1.371 bench_peak_gbin_per_s=1.994 bench_qp_latency_cycles=7
     synth_cells=76314 die_area_um2=58385 core_area_um2=57317 cell_area_um2=14250 wire_length_um=7.7402e+05
     power_mw=104.02 period_ns=0.909 setup_slack_ns=0.092052 hold_slack_ns=0.005777 timed_endpoints=1.3658e+05
     exceptions=12 excepted_endpoints=520 max_delays_ns=0.909
   SIGNOFF PASS anglesite_cabac_4k60: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +92.1 ps at SS (+187.1 ps at TT, +231.9 ps at FF), hold +5.8 ps at FF
(+14.4 ps at TT, +26.2 ps at SS), IR drop 1.15%, DRC 0, mutants 96.7%
(control mutants 80%), line coverage 99.8% and branch coverage 98.6%. The
bench passed 16 of 16 items at two engines, the first whole two-engine run
with the bench's ``ROW_BITS`` bound for the mended count (run 025). Its
figures replaced release 1.4's part in ``runs/signoff.csv`` (``0412a93``):
against release 1.4, cell area 14,250 um2 for 14,183, 104.0 mW for 104.3,
setup slack +92.1 ps for +90.8. The derivative's own checks then ran in the
working checkout on the same layout: clock report (insertion 301.9 / 239.6
/ 207.7 ps, skew 34.3 / 34.9 / 38.0 ps, clock-pin slew 68.5 / 47.1 / 36.3
ps at SS / TT / FF), utilization 65.1%, SLVT 3.9%, hold buffers and the
floorplan check (61.5% of the free core, release 1.4's outline of 5,608
sites by 701 rows) passed, as did the spare check (780 spares in 39
clusters, at least 764 asked; the farthest register of each unit that it
lists within 23.1 um of a cluster), scan shift through 16 chains (20,845
flops, 243 to 1,374 a chain) and the four-state reset on RTL and netlist.

What is left
------------

Release 1.5's three revisions are signed off by record runs. None has a
whole run under the release bars, so ``runs/`` holds no input list for them
(``make signoff-inputs`` needs a ``--release`` report). Two such runs fit
side by side on this machine, about three hours each.
