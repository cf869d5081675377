016 Release 1.1: hold buffers recovered in both revisions
==========================================================

Release 1.0 signs off, but about a sixth of its standard-cell area is hold
buffers, and most of them sit on scan hops (a flop's ``QN`` to the next
flop's ``SI``). This run finds why, changes the flow at each cause and lays
both revisions out again from the same synthesized netlist.

Diagnosis on the release 1.0 layouts
------------------------------------

Everything in this section was measured on the final layouts of release 1.0
(commit ``df1a4a5``, the layouts of run 015, unchanged since), before any
change to the flow.

Hold buffers by what they feed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` (``scripts/hold_buffers.py``) reads the final netlist
and follows each ``hold*`` buffer's output through further buffers to the
pins that it reaches, and its input back through buffers to where the path
starts. Areas are the kit's cell footprints.

.. list-table::
   :header-rows: 1

   * - Class
     - Tall
     - Short
   * - Feed only scan inputs
     - 36,352 (2,962 um2)
     - 22,910 (1,876 um2)
   * - Feed scan inputs and other pins
     - 1,508
     - 757
   * - Feed no scan input: register to register
     - 7,835
     - 6,185
   * - Feed no scan input: from an input port
     - 1,070
     - 838
   * - Feed no scan input: into an SRAM input
     - 1,204
     - 618
   * - Feed no scan input: to an output port
     - 8
     - 0
   * - All hold buffers
     - 47,977 (3,922 um2)
     - 31,308 (2,573 um2)

So 10,117 (tall) and 7,641 (short) hold buffers feed no scan input. Only
the SRAM inputs need hold delay by their nature (the SRAM views ask for
about 50 ps of hold at every corner). The port and register-to-register
buffers follow from the flow's margins and the port reference, below.

Scan hops with no hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-hops HOPS_STRIP=1`` (``scripts/hold_hops.tcl``) reads the final
layout at the fast corner alone, as sign-off does, takes every hold buffer
out (its loads move to its input net), estimates the wires from the
placement and reads the hold slack at each ``SI`` pin for a rising and a
falling data edge, with the specification's 8 ps hold uncertainty and no
further margin. Each hop is sorted by where the two flops' clocks part: the
same leaf buffer, the same branch (one tap's register tree or one clock gate
copy), or different branches.

.. list-table::
   :header-rows: 1

   * - Hops, FF, no hold buffers
     - Tall: hops
     - Tall: failing
     - Short: hops
     - Short: failing
   * - Same leaf buffer
     - 7,539
     - 0 (worst +12.8 ps)
     - 8,634
     - 0 (worst +11.2 ps)
   * - Same branch, other leaf
     - 3,499
     - 0 (worst +5.6 ps)
     - 2,588
     - 0 (worst +6.0 ps)
   * - Different branches
     - 17,528
     - 3,785 (worst -34.1 ps)
     - 17,394
     - 4,372 (worst -29.9 ps)

Every failing hop fails on the falling data edge at ``SI``. Of the 3,785
tall misses, 2,304 are within 5 ps, 790 within 5 to 10 ps, 439 within 10
to 20 ps and 252 beyond (median -3.7 ps); the short revision's 4,372 have a
median of -4.4 ps and 61 beyond 20 ps. The clock arrival of a hop's capture
flop less that of its launch flop is within 0.6 ps (5% to 95%) on one leaf
buffer, within 1.3 ps on one branch, and spread over -8.3 to +8.3 ps (tall)
and -8.7 to +8.9 ps (short) between branches, with extremes of 23 ps.

So a hop whose two flops share a branch meets hold with no buffer at all.
Yet release 1.0 put about 36,000 buffers on scan hops, because the hold
repair aimed at 15 ps over every endpoint at the tree and 20 ps (tall) or
12 ps (short) after routing, above the 11 to 19 ps that most hops have of
their own. The chains, stitched by position alone, cross branches in 61%
of hops.

Ports: the flow against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/endpoint_hold.tcl`` reads each endpoint's hold slack at FF as a
repair session of the flow does (slow and fast corners loaded, extracted
wires), and ``scripts/hold_summary.py compare`` sets it against sign-off's
hold at FF in mode ``func`` (release run 015) for the 612 (tall) and 599
(short) endpoints whose worst hold path starts at an input port.

.. list-table::
   :header-rows: 1

   * - Flow minus sign-off, port endpoints, FF
     - Mean
     - 5% to 95%
     - Range
   * - Tall, as release 1.0's flow reads it
     - +15.1 ps
     - +1.7 to +19.6 ps
     - -4.2 to +21.8 ps
   * - Short, as release 1.0's flow reads it
     - -0.8 ps
     - -2.3 to +1.5 ps
     - -10.8 to +5.7 ps

The flow refers the ports' delays to the register nearest the mean clock
arrival, as sign-off does. Two things made its choice differ. With both
corners loaded, ``at_mean_arrival`` picks one register over both corners, while
sign-off picks the fast corner's own for its hold run. And every stage read
the constraints before it had any parasitics, so the register was chosen on
a tree without wires. On the tall layout this gave a reference that the
flow put 11.7 ps later at FF than sign-off's (``se_data[143]``: flow +20.4
ps, sign-off +2.1 ps), which is why the routed hold repair had been raised
to 20 ps for all endpoints. The short layout's choice happened to land near
sign-off's.

Changes
-------

Each change goes at one of the causes above. The RTL, the synthesized
netlist (``1_synth.v`` is the same to the byte) and the locked limits are
unchanged.

* **Port references.** With the slow and fast corners loaded together, the
  SDC now refers each port's ``-max`` delay to the slow corner's register
  nearest its own mean arrival and each ``-min`` delay to the fast corner's,
  as sign-off does one corner at a time. Sign-off's own sessions, which load
  one corner, still take ``at_mean_arrival``. Every stage behind the tree
  reads the SDC again once its parasitics are in (placement estimates at the
  tree, global routes, extraction after detailed routing and after fill), so
  the reference is chosen on the stage's wires. Both corners stay loaded, so
  hold repair still sees setup at SS. On release 1.0's tall layout this
  alone brings the flow's hold at the port endpoints to +2.4 ps of sign-off's
  (mean; -8.4 to +6.4 ps), and its scan inputs to +0.7 ps (-3.9 to +6.3 ps).
* **Margins.** The tree and the routed hold repair aim at 8 ps
  (``hold_margin``, ``routed_hold_margin``) in place of 15 ps at the tree and
  20 ps (tall) or 12 ps (short) after routing. 8 ps covers the largest flow
  optimism measured above; ``flow/settings.tcl`` gives the derivation.
* **Chain order.** The stitch stage now fixes each flop's clock branch before
  it stitches: it copies the clock gates of more than 64 registers by
  position (moved here from the tree stage), and hangs every register and
  clock gate of ``core_clk`` on a tap buffer or gate driver of the nearest
  tap (``clock_tap_NAME``, ``clock_gatedrv_NAME``). These buffers and the gate
  copies are part of the stitched netlist that both revisions lay out, and
  the tree stage reads the taps from them rather than choosing by nearest x.
  The chains then run tap by tap from west to east and branch by branch
  within a tap, each branch walked in 5.4 um bands, and the order is cut into
  15 core chains of 1,893 flops; the ring chain is ordered the same way. The
  chains change branch 420 times (core) and twice (ring), against 17,528
  hops across branches before. No chain ends on a synchronizer's first stage
  (the floorplan check passes).
* **Delay cells.** ``HB1xp67`` to ``HB4xp67``, which the platform's ``*xp*``
  pattern bars, are freed around each hold repair (``with_hold_cells``) and
  barred again after it, so no other step can pick them. On the final
  layouts their falling edge at a scan input reads 8 to 17 ps at FF on
  placement estimates (one pin of the tall layout 156 ps), inside the
  5 to 320 ps range of the ``SI`` pin's falling-data hold table, where a
  slower edge only lowers the hold time.

Results
-------

Flow figures of both revisions, mode ``layout`` with slow and fast corners
loaded (``reports/*.metrics``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tall 1.0
     - Tall 1.1
     - Short 1.0
     - Short 1.1
   * - After the tree: cells, cell area
     - 151,478; 21,501 um2
     - 129,589; 19,661 um2
     - 154,736; 21,662 um2
     - 132,038; 19,705 um2
   * - After the tree: setup, hold
     - +28.7, +7.2 ps
     - +3.7, +8.0 ps
     - +8.6, -5.3 ps
     - +17.6, +8.1 ps
   * - Global route: cells, setup, hold
     - 159,238; +30.3, +14.7 ps
     - 130,803; +29.7, +8.6 ps
     - 159,717; +6.8, +7.2 ps
     - 133,413; +35.7, +9.4 ps
   * - Final: cells, cell area
     - 174,206; 23,309 um2
     - 132,349; 19,828 um2
     - 160,255; 22,094 um2
     - 134,472; 19,870 um2
   * - Final: utilization (plan's definition)
     - 76.0%
     - 64.7%
     - 77.5%
     - 69.7%
   * - Final: setup, hold
     - +22.6, +19.7 ps
     - +39.9, +7.8 ps
     - +16.7, +12.1 ps
     - +37.0, +8.1 ps

The thin setup after the tall tree (+3.7 ps) is a ``pa_valid`` path into
``u_cplx_pass`` whose hold repair took an ``HB4xp67`` (82 ps at SS); global
routing's repair restored it.

Hold buffers after the tree, by the same count on a netlist written from
each ``4_1_cts`` database (the judgement before routing):

.. list-table::
   :header-rows: 1

   * - Class, after the tree
     - Tall 1.0
     - Tall 1.1
     - Short 1.0
     - Short 1.1
   * - Feed only scan inputs
     - 17,391
     - 128
     - 18,347
     - 194
   * - Feed scan inputs and other pins
     - 705
     - 0
     - 709
     - 1
   * - No scan input: register to register
     - 5,810
     - 521
     - 5,776
     - 557
   * - No scan input: from an input port
     - 908
     - 469
     - 550
     - 332
   * - No scan input: into an SRAM input
     - 462
     - 2,233
     - 442
     - 2,109
   * - All (area)
     - 25,276 (2,132 um2)
     - 3,351 (271 um2)
     - 25,824 (2,155 um2)
     - 3,193 (258 um2)

Hold buffers of the final layouts (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Tall 1.0
     - Tall 1.1
     - Short 1.0
     - Short 1.1
   * - Feed only scan inputs
     - 36,352
     - 740
     - 22,910
     - 634
   * - Feed scan inputs and other pins
     - 1,508
     - 0
     - 757
     - 1
   * - No scan input: register to register
     - 7,835
     - 2,003
     - 6,185
     - 1,831
   * - No scan input: from an input port
     - 1,070
     - 818
     - 838
     - 799
   * - No scan input: into an SRAM input
     - 1,204
     - 2,519
     - 618
     - 2,340
   * - No scan input: to an output port
     - 8
     - 0
     - 0
     - 0
   * - All (area)
     - 47,977 (3,922 um2)
     - 6,080 (435 um2)
     - 31,308 (2,573 um2)
     - 5,605 (401 um2)

The SRAM inputs now carry more hold cells of their own: in release 1.0 many
of them shared the delay of a hold buffer on a flop's output that also fed
the next scan input (the class "scan inputs and other pins"), which the new
chains no longer need.

Scan hops on the new layouts (``make hold-hops``, FF alone, placement
estimates):

.. list-table::
   :header-rows: 1

   * - Hops
     - Tall
     - Short
   * - Same leaf buffer / same branch / other branch
     - 22,532 / 5,619 / 416
     - 24,310 / 3,865 / 398
   * - Failing with the hold buffers taken out
     - 3 (worst -1.7 ps)
     - 16 (worst -6.3 ps)
   * - Worst with the hold buffers in
     - +10.3 ps
     - +8.2 ps

Clock trees (``make clock-report``; SS / TT / FF):

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - Tall 1.0
     - Tall 1.1
     - Short 1.0
     - Short 1.1
   * - Mean insertion (ps)
     - 306.6 / 241.0 / 206.1
     - 301.5 / 237.4 / 203.3
     - 300.6 / 236.7 / 203.0
     - 313.5 / 246.5 / 211.1
   * - Latest (ps, at most 380)
     - 333.7 / 266.3 / 232.5
     - 323.7 / 259.3 / 226.6
     - 324.9 / 253.9 / 221.5
     - 336.2 / 264.5 / 229.7
   * - Skew (ps, at most 60)
     - 53.6 / 49.2 / 50.2
     - 43.6 / 42.4 / 44.6
     - 54.6 / 39.0 / 39.6
     - 47.4 / 36.6 / 36.9
   * - Clock-pin slew at TT (ps, at most 60)
     - 27.3
     - 27.9
     - 54.0
     - 55.9

Sign-off hold at FF against the flow on the new tall layout
(``scripts/endpoint_hold.tcl`` and ``hold_summary.py compare`` against a
``signoff run --only slack,clocks,electrical`` of the same layout): the 606
port endpoints read +1.7 ps (mean; 5% to 95%, -1.0 to +3.8 ps; range -7.6
to +8.4 ps) and one scan input in ten +0.5 ps (-5.5 to +4.1 ps).

Sign-off slack by mode and corner, worst over all paths (ps; the same
``--only`` runs, and release run 015 for 1.0):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Tall 1.0 setup / hold
     - Tall 1.1 setup / hold
     - Short 1.0 setup / hold
     - Short 1.1 setup / hold
   * - ``func`` SS
     - +27.0 / +23.6
     - +43.9 / +28.8
     - +15.3 / +22.4
     - +40.5 / +28.3
   * - ``func`` TT
     - +145.1 / +13.1
     - +152.5 / +17.6
     - +125.8 / +17.7
     - +146.4 / +16.3
   * - ``func`` FF
     - +196.7 / +2.1
     - +205.2 / +5.2
     - +180.7 / +9.6
     - +201.2 / +5.2
   * - ``capture`` and ``shift`` SS
     - +746.7 / +23.6
     - +740.1 / +28.8
     - +761.2 / +22.4
     - +754.8 / +28.3
   * - ``capture`` and ``shift`` TT
     - +799.9 / +13.1
     - +796.1 / +17.6
     - +810.0 / +17.7
     - +804.9 / +16.3
   * - ``capture`` and ``shift`` FF
     - +828.6 / +2.1
     - +827.4 / +5.2
     - +836.1 / +9.6
     - +832.9 / +5.2

The worst hold of both new layouts at FF is an SRAM write-data input of an
activity bank (``u_act_map.g_bank[7]`` in the tall layout,
``g_bank[13]`` in the short one, +5.2 ps).

Proofs of mutant survivors 24 and 101
-------------------------------------

Release 1.0 gave survivors 24 and 101 (run 013) as proved equivalent by a
k-induction whose scripts were not in the repository. Both proofs are now
project files in ``proofs/``, run by ``make mutant-proofs``, which fails
unless both end in PASS, and checked by ``make mutant-proofs-test``. Neither
target is in CI. Each mutant is made at run time from the committed RTL
(``proofs/mutate.py``); a replacement that does not match exactly once
stops the run, so a changed RTL cannot turn a proof into one of something
else (``mutate-test`` shows that rejection).

.. list-table::
   :header-rows: 1

   * - Proof
     - Solver
     - Depth
     - Time
     - Result
   * - 24: ``staging_buffer`` against a copy whose SRAM ``we_in`` is tied to 1
     - ``smtbmc z3``
     - k-induction, 4
     - 379 s
     - PASS
   * - 24, negative: ``we_in`` tied to 0
     - ``smtbmc z3``
     - bmc, 12
     - 8 s
     - FAIL at step 4, as required
   * - 101: ``decision_switch`` equals ``stage_valid[5] && stage_first[5]``
       in every cycle of the mutant ``rate_ctrl``
     - ``smtbmc z3``
     - k-induction, 12 half-cycles
     - 209 s
     - PASS
   * - 101, negative: ``stage_first[5]`` tied to 1
     - ``abc bmc3``
     - bmc, 160
     - 22 s
     - FAIL at step 113, as required

Proof 24 is a miter of two copies started in reset from one arbitrary state,
with the bench's SRAM model (its four-state checks switched off in a
run-time copy, since a two-state proof reads them as arbitrary values) and
the clock gates held open; the miter checks that ``word`` and ``out_word``
hold while their gate is shut. Proof 101 is an invariant on the mutant
alone, with the SRAM read data free, the kit's clock gate cell and three
reset edges, and ``rst`` and ``scan_en`` low after them. Neither proof
covers a 64-bit sum (the widest are 40 bits in ``rate_ctrl``); both run on
z3 all the same, and Yices did not finish the induction of 24 within 15
minutes. The negative check of 101 runs on ``abc bmc3`` because its
counterexample lies behind the 48-cycle configuration settle, which took
``smtbmc`` about a minute a step. In run 013 the negative check of 24 had
only failed the induction step; it now needs a counterexample from reset.
Both whole targets ran: ``mutant-proofs`` in 9 min 51 s and
``mutant-proofs-test`` in 33 s.
