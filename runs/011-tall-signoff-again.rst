011 Tall revision signed off again
==================================

``signoff run signoff/anglesite_cabac.toml -j 5`` on the tall layout as the
current flow rebuilds it (byte-identical to the run-005 layout: MD5 of every
``.odb``, the final DEF and the GDS), with the configuration of commit
``284743d``, in which what both revisions share moved to
``anglesite_cabac_common.toml`` without a changed entry. 89 minutes, most of
it DRC, beside a CI dry run.

::

    PASS  29 checks, among them slack (54 of 54), clocks, drc, lvs, mutants,
          goals (6 of 6) and record (19 of 19: every figure within 2% of
          runs/signoff.csv)
    SIGNOFF PASS anglesite_cabac: 29 passed; not applicable: frozen,
          antenna, rebuilt, levels, faults

The figures equal run 008's: setup +31.95 ps, hold +2.16 ps, 124.96 mW,
1.125 m of wire.
