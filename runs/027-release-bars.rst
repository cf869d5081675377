027: release 1.5 under the release bars
========================================

This record continues run 026. Release 1.5's three revisions, and the short
and tall revisions again, ran ``signoff run --release`` in run 026's first
clean clone, with the lock beside it. The clone was made at ``0f83203`` and
moved to ``c93906a``; later commits change documents, records and make
targets that no sign-off reads. ``make REVISION=... final`` rebuilt nothing
there: the eco2, grade and derivative layouts are those of run 026's
clean-clone rebuild, and the tall and short final layouts, built in the clone
for the pin compare and for ``make released-inputs``, matched
``runs/release-1.5.sha256``. Once each run had passed, the clone moved to
the commit that adds its input list, and ``make REVISION=...
signoff-inputs`` accepted the report with every input equal.

Runs and memory
---------------

Run 026 showed that only two sign-offs fit side by side in this machine's
47 GB. The eco2 revision and the derivative started together at 6 cores each
(12:23). The grade was started beside them at 3 cores under a watchdog that
stops it alone when available memory falls under 3 GB, and it was stopped at
13:32 (2.8 GB available, 8 checks passed, none failed). It started again at
8 cores once the derivative had ended (14:20), and the short revision at 5
cores once the eco2 revision had ended (14:56), under the same watchdog, and
the tall revision at 7 cores once the grade had ended (16:00). Available
memory with two runs fell to 4.2 GB at its lowest. The tall revision's run,
alone on the machine for most of its time, took 48 minutes, against 74 to
127 minutes beside another run, so a run's time depends mostly on what runs
beside it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Cores
     - Time
     - Verdict
   * - eco2 (the top's)
     - 6
     - 7,638 s
     - SIGNOFF PASS, 29 passed
   * - Two-engine part
     - 6
     - 6,096 s
     - SIGNOFF PASS, 29 passed
   * - 1,200 MHz grade
     - 8
     - 4,968 s
     - SIGNOFF PASS, 29 passed
   * - short
     - 5
     - 4,461 s
     - SIGNOFF PASS, 30 passed (frozen among them)
   * - tall
     - 7
     - 2,860 s
     - SIGNOFF PASS, 29 passed

Not applicable in each run: antenna, rebuilt, levels and faults, and frozen
but in the short revision's, whose configuration freezes its layout. The
record check compares each figure with ``runs/signoff.csv`` and passed (19
of 19 items), so every figure equals the record run's within its tolerance.

.. code-block:: text

   figures: bench_cycles=41053 bench_gbin_per_s=2.037 bench_peak_gbin_per_s=3.129 bench_qp_latency_cycles=7
     synth_cells=1.0557e+05 die_area_um2=68830 core_area_um2=67666 cell_area_um2=19466 wire_length_um=1.0638e+06
     power_mw=125.22 period_ns=0.909 setup_slack_ns=0.046263 hold_slack_ns=0.004528 timed_endpoints=1.8686e+05
     exceptions=12 excepted_endpoints=520 max_delays_ns=0.909
   SIGNOFF PASS anglesite_cabac-eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS anglesite_cabac_4k60: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_cycles=41053 bench_gbin_per_s=2.223 bench_peak_gbin_per_s=3.414 bench_qp_latency_cycles=7
     synth_cells=1.0468e+05 die_area_um2=68830 core_area_um2=67666 cell_area_um2=19512 wire_length_um=1.0625e+06
     power_mw=136.13 period_ns=0.833 setup_slack_ns=0.026273 hold_slack_ns=0.005942 timed_endpoints=1.8686e+05
     exceptions=12 excepted_endpoints=520 max_delays_ns=0.833
   SIGNOFF PASS anglesite_cabac_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS anglesite_cabac-short: 30 passed; not applicable: antenna, rebuilt, levels, faults

   SIGNOFF PASS anglesite_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The eco2 revision: setup +46.3 ps at SS, hold +4.5 ps at FF, 125.2 mW at TT,
IR drop 0.98%, DRC 0, mutants 96.7% (control mutants 80%), bench 16 of 16,
gate-level simulation 24 of 24. The derivative: setup +92.1 ps, hold +5.8 ps,
104.0 mW, IR drop 1.15%, DRC 0, mutants 96.7%, bench 16 of 16 at two
engines, gate-level simulation 24 of 24. The grade: setup +26.3 ps, hold
+5.9 ps, 136.1 mW, IR drop 1.16%, DRC 0, mutants 96.7%, bench 16 of 16 at 0.833 ns,
gate-level simulation 24 of 24. The short revision, release 1.1's layout and
the same to the byte: setup +40.5 ps, hold +5.2 ps, 124.8 mW, IR drop 1.45%,
DRC 0, mutants 96.7%. The tall revision, release 1.0's layout and the same
to the byte: setup +43.9 ps, hold +5.2 ps, 125.1 mW, IR drop 1.47%, DRC 0.

Own checks
----------

The own checks ran in the clone after each run, on the same layouts, and
passed with run 026's figures. The eco2 revision: utilization 69.6%, SLVT
2.9%, hold buffers, pin compare (503 west, north and east pins unchanged, 102
south pins on the raised edge), scan shift through 16 chains (28,906 flops,
243 to 1,911 a chain) and the four-state reset on RTL and netlist. The
derivative: utilization 65.1%, SLVT 3.9%, hold buffers, the floorplan check,
the spare check, scan shift through 16 chains (20,845 flops) and the
four-state reset. The grade: utilization 69.7%, SLVT 4.5%, hold buffers, pin
compare against the short revision, scan shift through 16 chains (28,906
flops) and the four-state reset, with the clock report's insertion of
315.3 / 252.2 ps and skew of 40.0 / 38.8 ps at SS / TT. The short revision:
utilization 69.7%, SLVT 3.7%, hold buffers, pin compare against the tall
revision, scan shift through 16 chains (28,636 flops, 241 to 1,893 a chain)
and the four-state reset, with insertion 336.2 ps and skew 47.4 ps at SS.
The tall revision: utilization 64.7%, SLVT 2.9%, hold buffers, scan shift
through 16 chains (28,636 flops) and the four-state reset, with insertion
323.7 ps and skew 43.6 ps at SS.

Input lists
-----------

``runs/signoff-inputs-eco2.sha256`` (233 files),
``runs/signoff-inputs-g1200.sha256`` (233; release 1.3's list, written at
``ca55ce9``, is in the history) and ``runs/signoff-inputs-4k60.sha256``
(136; release 1.4's list stays at ``38bc359``) hold the inputs of release
1.5's runs. The tall and short lists (233 and 234 files) replace those of
run 022: release 1.5 had changed three of their inputs, the comments of the
constraints and of the common configuration and the cases' ``README.rst``,
and these runs signed the revisions off with them. ``make released-inputs``
now builds and compares all five revisions, and in the clone found every
list unchanged.

``make released-inputs-test`` used to change a digest of the tall list. That
list already failed on the three changed inputs, so the test's rejection
proved nothing. The test now changes a digest of the eco2 list, and first
requires that list to pass as it stands. In the clone it rejected the
changed digest, and it refused to judge when given the old tall list.
