Integration notes
=================

What the top needs to place, clock, supply and time Anglesite-CABAC. The
figures name the run in ``runs/`` that gave them.

Revisions
---------

Two revisions are delivered, and both sign off against the same limits. The
tall revision (336.312 x 211.140 um) is the first hand-off. The short
revision (336.312 x 204.660 um) leaves the south 6.48 um to the proxy
encoder's strip, 3% of the tall height rounded up to whole rows. Its west,
north and east pins keep their coordinates from the north-west corner, and
its ring, test and scan pins keep their x on the south edge, which is 6.48 um
higher. The top takes the short revision. Placed with its north edge where the
tall one's would be, it fits the floorplan with or without the strip, and its
pins on the three kept edges are those of the tall revision
(``make REVISION=short pin-compare``). Pictures of both final layouts,
signal wires left out, are ``doc/images/final.png`` (tall) and
``doc/images/final_short.png`` (short), drawn by ``make final-picture``.

Views
-----

``make views`` (tall) and ``make REVISION=short views`` write the hand-off
views of each final layout to ``build/flow/views/`` and
``build/flow_short/views/``: the GDS, the netlist and DEF, the SDC, the pin
order (``pin_order.csv``: pin, edge, layer, and centre from the north-west
corner), a LEF abstract
(every layer in use blocked over the die), the extracted parasitics (SPEF;
one set of RC rules serves every corner) and a Liberty timing model for each
of SS, TT and FF, written one corner a session, since a session with several
corners loaded gives the fast model the slow corner's clock-to-output. The
models are written without the SDC's port drivers, which the top supplies.
They leave out the path exceptions that name ``-through`` or ``-to`` (the
reset and crossing bounds), so they can be tighter than the block.

Outline and pins
----------------

The die and its pins are those of ``build/flow/6_final.def`` (``make
final``) and ``build/flow_short/6_final.def`` (``make REVISION=short
final``). West: ``pa_``, ``qreq_``, ``qp_`` and ``se_`` within the upper
64 um of the logic band. East: ``bs_``. North centre: ``core_clk`` and
``core_rst_n``. South centre: the ring, ``ring_clk``, ``ring_rst_n``, test
and scan pins. Signals use M2 to M7; M8 and M9 are the top's.

Clocks
------

``core_clk`` at 1.1 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Port budgets count from the mean clock arrival at our registers, so
the top balances our mean insertion against its neighbours. On the routed
layout of run 005 (extracted, every register and SRAM clock pin, the own
clock report):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion
     - Latest
     - Skew
   * - ``core_clk``
     - SS / TT / FF
     - 303.5 / 238.9 / 204.6 ps
     - 330.9 / 262.7 / 228.0 ps
     - 53.0 / 46.7 / 46.2 ps
   * - ``ring_clk``
     - SS / TT / FF
     - 101.5 / 74.3 / 59.9 ps
     - 111.9 / 81.8 / 65.9 ps
     - 14.1 / 10.8 / 9.1 ps

The sign-off command's mean arrival at the registers, which the port budgets
count from: ``core_clk`` 309.4 / 244.7 / 210.3 ps and ``ring_clk`` 102.2 /
74.8 / 60.4 ps at SS / TT / FF; port registers lie within 21.5 ps of it.

The SRAMs have typical timing views only, so figures that rest on them are
estimates.

Supply
------

The block's supply pins are its M7 straps, VDD and VSS alternating at a
10.8 um pitch, running north to south over the whole core. The static IR
check assumes that the top runs M8 straps across them, each net's straps
every 21.6 um, VDD's centred 5.4 um and VSS's 16.2 um above the tall
revision's south die edge, with a via stack at every crossing of straps of the
same net. The short revision's north edge lies where the tall one's does, so
the same straps lie 20.52 um (VDD) and 9.72 um (VSS) above its south edge,
modulo 21.6 um. The feed points are generated from each final DEF
(``make feed-points``, ``signoff/feed_points.toml``; ``make REVISION=short
feed-points``, ``signoff/feed_points_short.toml``). The limit is 3% static drop per rail, which the
top shares with its own grid; run 005 read 1.07% on each rail at 125.0 mW
(typical corner, workload run; an estimate, since the SRAMs have typical
views only).

Scan
----

16 chains: 0 to 14 on ``core_clk``, 15 on ``ring_clk``. ``SDFH`` has only an
inverted output, so data inverts at each flop. ``scan_en`` and ``test_mode``
are static; the shift mode's SDC holds them at 1. ``scan_out`` is tied low in
the RTL and driven by the chains in the layout.
