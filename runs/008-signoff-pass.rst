008 Sign-off passes
===================

``signoff run signoff/anglesite_cabac.toml -j 5`` on the run-005 layout with
the bench of commit ``ec8b365`` and no open item (configuration and bench of
commit ``3b97ac4``; 85 minutes, most of it DRC).

::

    PASS  lock, size, structure, design, placement, equiv, crossings, lvs,
          grid, bench (16 of 16), coverage, parasitics, electrical, slack
          (54 of 54), corners, rtl, power, ir, routing, gatesim (24 of 24),
          macros, drc, mutants (2 of 2), exceptions, clocks, constrained,
          sdc, goals (6 of 6), record (19 of 19)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS anglesite_cabac: 29 passed; not applicable: frozen,
          antenna, rebuilt, levels, faults

Mutants: 26 of 30 over all modules (86.7%), 15 of 20 in control logic (75%);
the survivors are those of run 007. The goals now hold the outline (336.312 x
211.140 um) and the quantizer latency; the figures equal runs 005 and 007
(setup +31.95 ps, hold +2.16 ps, 124.96 mW), within 2% of
``runs/signoff.csv``.
