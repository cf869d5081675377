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
corners loaded, the helper picks one register over both corners, while
sign-off picks the fast corner's own for its hold run. And every stage read
the constraints before it had any parasitics, so the register was chosen on
a tree without wires. On the tall layout this gave a reference that the
flow put 11.7 ps later at FF than sign-off's (``se_data[143]``: flow +20.4
ps, sign-off +2.1 ps), which is why the routed hold repair had been raised
to 20 ps for all endpoints. The short layout's choice happened to land near
sign-off's.
