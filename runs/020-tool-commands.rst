020: router commands moved into tools/
======================================

The layout scripts had called the router's own commands and options
directly: ``follow_edits``, ``check_wiring``, ``repair_routed_timing``,
``set_net_routing``, ``write_gds``, ``set_opt_config -keep_logic
-copy_registers`` and ``extract_parasitics -for_timing``, in ``flow/``,
``eco/eco1.tcl`` and ``scripts/``. The busy trace (``scripts/trace.mk``) named
the simulator's log folder. Commits ``177fe25`` and ``4667de6`` put each of
these steps behind a procedure of ``tools/layout.tcl``, which
``flow/load.tcl`` sources, and name the log folder through ``tools/sim.mk``.
No step changed what it does, so the released layouts must come out the same
to the byte.

Byte identity
-------------

``make released-digests`` in a clean clone of ``4667de6`` with an empty build
folder built the tall, short and ECO layouts and compared them with
``runs/release-1.2.sha256``, the digests of a clean-clone rebuild of release
1.2 (``62e504c``) taken before any flow file changed:

.. code-block:: text

   build/flow/1_synth.v: OK
   build/flow/6_final.gds: OK
   build/flow/6_final.def: OK
   build/flow/6_final.v: OK
   build/flow_short/6_final.gds: OK
   build/flow_short/6_final.def: OK
   build/flow_short/6_final.v: OK
   build/eco1/1_synth.v: OK
   build/eco1/6_final.gds: OK
   build/eco1/6_final.def: OK
   build/eco1/6_final.v: OK

``make released-digests-test`` in the same clone printed "digest compare
rejects a changed digest". The baseline rebuild of ``62e504c`` also equalled
the clean-clone build of the release 1.2 run (run 019) in all eleven files.

Commands outside tools/
-----------------------

At ``4667de6``, ``git grep -w`` over everything but ``tools/`` finds none of
the router's own commands (the 39 that its guide lists as its own) nor the
options ``-for_timing``, ``-extract_args``, ``-keep_logic`` and
``-copy_registers`` (exit status 1, no line), and no name of the four tools;
inside ``tools/`` they stand in ``layout.tcl`` alone.
