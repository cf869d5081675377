Integration notes
=================

Anglesite-CABAC is delivered as a hard block. Release 1.5, whose three
revisions give SIGNOFF PASS in their record runs (runs 025 and 026; none has
yet had a whole run under the release bars), is the one to take: the
``eco2`` revision, release 1.2's function with the four mends of
ECO 2, laid out anew in release 1.2's slot, with a 1,200 MHz grade of it in
the same slot and, for a 4K 60p chip, a two-engine part in an outline of its
own, both built from the same RTL. This page gives what the top needs to
place, clock, supply, reset, test and time it. Every figure names the run in
``runs/`` that gave it.

Which revision to take
----------------------

Both revisions sign off against the same locked limits (release 1.1, run
017; release 1.0 was run 015). Release 1.1 is a new layout of the same
synthesized netlist with about a fifth of release 1.0's hold buffers. Its
ports, pins, outline, function and chain lengths are release 1.0's; the
order of the flops along each chain and the mean clock insertion have
changed (sections *Clocks* and *Scan and test pins*).

.. list-table::
   :header-rows: 1

   * - Revision
     - Outline
     - Build folder
     - Use
   * - tall
     - 336.312 x 211.140 um (71,009 um2)
     - ``build/flow/``
     - the first hand-off; the reference for the short revision's pins
   * - short
     - 336.312 x 204.660 um (68,830 um2)
     - ``build/flow_short/``
     - release 1.1's short revision, the start of the ECO
   * - eco1
     - 336.312 x 204.660 um (68,830 um2)
     - ``build/eco1/`` (built at ``38bc359``)
     - release 1.2: the short revision with ECO 1
   * - eco2
     - 336.312 x 204.660 um (68,830 um2)
     - ``build/flow_eco2/``
     - release 1.5: release 1.2's function with ECO 2, laid out anew in the
       same slot, which the top takes
   * - g1200
     - 336.312 x 204.660 um (68,830 um2)
     - ``build/flow_1200/``
     - release 1.5's 1,200 MHz grade in the same slot, for a faster part
       (release 1.3's grade is built at ``38bc359``)

Release 1.2 (ECO 1) is the short revision's final layout with 45 gates and 4
flops added, and the same ports, pins, outline, cell places and clock tree
(runs 018 and 019). Its function differs from release 1.1 in two points of
:doc:`interface`: ``se_ready`` is held low by ``CONTROL.SE_HOLD``, which a
core reset sets, and a word for a band at or past the frame's band count is
dropped and flagged in ``STATUS.SE_BAND``. The firmware must load the
context table and clear the hold after every core reset (section *Start-up
and the context table*). The tall revision keeps release 1.1's function.

The top takes the short revision, as release 1.2. It leaves the south 6.48 um (24 rows, 3%
of the tall height rounded up to whole rows) to the proxy encoder's strip,
and placed with its north edge where the tall one's would be, it fits the
floorplan with or without the strip. Its west, north and east pins keep the
tall revision's coordinates from the north-west corner, so the top's routing
to those edges does not change between the two (``make REVISION=short
pin-compare``). The short revision is a new layout of the tall revision's
scan-stitched netlist, which the sign-off command's ``frozen`` check holds
unchanged but for physical repair, so both have the same function, scan
chains and test behaviour.

The 1,200 MHz grade (release 1.3) has release 1.2's function, registers,
ports and pin order, and each pin at the short revision's coordinates and
layer, in the same outline (``make REVISION=g1200 pin-compare``). It is a
new synthesis and layout at 833 ps (runs 021 and 022), so for the top it
differs from release 1.2 in its timing views and hand-off SDCs (``core_clk``
at 833 ps in ``func``, every bound of one function period at 833 ps), its
clock insertion (mean 284.9 ps at SS, 224.6 ps at TT and 192.9 ps at FF,
run 021) and its scan chains (16 chains of 241 to 1,894 flops in an order
of its own, whose test patterns are generated for it). The firmware's view
is release 1.2's. A 1.1 GHz part keeps release 1.2.

Release 1.5 (``eco2``) mends four faults of release 1.2 (:doc:`plan`,
section *ECO 2 (release 1.5)*): the ring node drops a packet whose header
came before its input opened after a ring reset, a band's second NAL unit
gets its own start code behind the first unit's last byte and counts in
``T``, answers keep their residual while a count's reserves are released,
and the count bounds the final size when held 0xFF bytes turn into zeros.
Its registers, ports, pin places and outline are release 1.2's (``make
REVISION=eco2 pin-compare``), so it drops into the same slot, but like the
grade it is a new synthesis and layout: its timing views, clock insertion
(mean 292.7 ps at SS, 230.3 ps at TT and 197.4 ps at FF, own clock report,
run 025) and scan chains (16 chains of 243 to 1,911 flops, 28,906 in all, in
an order of its own) are new, so the top balances it anew from its views and
generates every chain's test patterns for it. The firmware sees the mended
behaviour and otherwise release 1.2's. The grade (``g1200``) and the
two-engine part (``4k60``) of release 1.5 are built from the same RTL, each
in its slot and outline of before; their chains and tree are new too.

The two-engine part (``anglesite_cabac_4k60``, release 1.4, and release
1.5 with ECO 2) is described in section *Two-engine part* below.

Pictures of the final layouts, signal wires left out, are
``doc/images/final.png`` (tall), ``doc/images/final_short.png`` (short),
``doc/images/final_eco2.png`` (eco2), and ``doc/images/final_1200.png`` (the
1,200 MHz grade) and ``doc/images/final_4k60.png`` (the two-engine part) of
release 1.5, drawn by ``make final-picture``.

Outline and pins
----------------

Each revision has 605 signal pins. Their order, edge, layer and centre from
the north-west corner are in ``pin_order.csv`` among the views.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West, within the upper 64 um of the logic band
     - ``pa_``, ``qreq_``, ``qp_``, ``se_``
     - M4
   * - North, at the centre
     - ``core_clk``, ``core_rst_n``
     - M5
   * - East
     - ``bs_``
     - M4
   * - South, at the centre
     - ``ring_``, ``ring_clk``, ``ring_rst_n``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``
     - M5

Signals use M2 to M7 inside the block. The LEF abstract blocks M1 to M7
over the whole die and leaves M8 and M9 to the top.

Clocks
------

``core_clk`` runs at 1.1 GHz (909 ps) and ``ring_clk`` at 100 MHz; the two
are asynchronous and cross only through the register ring's
synchronizers. The port budgets of the specification count from the mean
clock arrival at the block's registers, so the top balances its own
registers against that mean. The block's own clock report (every register
and SRAM clock pin, extracted final layout, clock ports driven as the SDC
drives them) gives:

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Mean insertion SS / TT / FF (ps)
     - Latest SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
   * - tall
     - ``core_clk``
     - 301.5 / 237.4 / 203.3
     - 323.7 / 259.3 / 226.6
     - 43.6 / 42.4 / 44.6
   * - tall
     - ``ring_clk``
     - 104.6 / 76.5 / 61.5
     - 115.1 / 84.2 / 67.9
     - 13.9 / 10.9 / 9.5
   * - short
     - ``core_clk``
     - 313.5 / 246.5 / 211.1
     - 336.2 / 264.5 / 229.7
     - 47.4 / 36.6 / 36.9
   * - short
     - ``ring_clk``
     - 108.5 / 79.5 / 64.0
     - 121.5 / 88.5 / 70.9
     - 16.6 / 12.2 / 10.1

These are the figures of release 1.1 (``make clock-report`` in run 016, on
the layouts that the release run 017 rebuilt to the byte). The skew limit is
60 ps at every corner and the insertion cap 380 ps.

Against release 1.0 the mean ``core_clk`` insertion of the short revision,
the one that the top takes, is 12.9 / 9.8 / 8.1 ps later at SS / TT / FF
(300.6 / 236.7 / 203.0 ps in release 1.0), and that of the tall revision
5.1 / 3.6 / 2.8 ps earlier (306.6 / 241.0 / 206.1 ps). A top balanced to
release 1.0 must move its own registers by that much.

The hand-off SDC states its port delays at the clock port instead, with the
clock ports undriven as the top sees them (section *Hand-off views*).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is
synchronized in its own domain and then acts synchronously. Either reset
must stay low for at least 40 ns with both clocks running (4 ``ring_clk``
and 44 ``core_clk`` cycles); the derivation is in :doc:`plan`, section
*Resets*, and the behaviour at the ports in :doc:`interface`, section
*Resets*. In function mode each pin must reach its synchronizer within one
core period, and has no hold check. In the test modes, where
``test_mode`` bypasses the synchronizers, the reset pins are timed as
inputs against their clocks.

Start-up and the context table
------------------------------

With release 1.2 the engines take no syntax element word after a core reset
until the firmware clears ``CONTROL.SE_HOLD`` (``0x000C``, bit 0). The start-up
order is:

1. Release ``ring_rst_n`` and ``core_rst_n``. Ring accesses are refused
   (status 1) until the core is out of reset, so retry the first one. The
   node frames the ring's packets only after one idle ``ring_clk`` cycle on
   ``ring_in`` since power-up (:doc:`interface`, section *Register ring*).
2. Write the configuration registers (``FRAME_SIZE`` and the rest).
3. Read ``STATUS`` until the busy bits ``[20:16]`` are 0. After a reset they
   are 0 at the first read that is served.
4. Write the whole context table (``CTX_TABLE``, 230 words, even address
   before odd).
5. Write ``CONTROL`` = 0. From then on ``se_ready`` rises, and the encoder
   may send.

To change the table later, set the hold at a frame boundary, when the
encoder has sent the ``SLICE_END`` of every band and nothing of the next
frame, and repeat steps 3 to 5 (:doc:`interface`, section *Input hold
(release 1.2)*). A core reset alone, in the middle of traffic, also sets the
hold, so the firmware repeats steps 2 to 5 after it. With release 1.1, which
has no hold, the firmware can only write the table while every busy bit
reads 0, and a ``SLICE_START`` sent just after that read can still meet the
writes.

The encoder's firmware must also keep every word's band below the frame's
band count. A stray word sets ``STATUS.SE_BAND`` and is dropped in release
1.2; release 1.1 drops a word for band 3 or more without a flag, and lets a
word for a band from the band count up to 2 reach its engine.

Supply
------

The block's supply pins are its M7 straps, VDD and VSS alternating at a
10.8 um pitch and running north to south over the whole core. The static IR
figure assumes that the top runs M8 straps across them, each net's straps
every 21.6 um, with a via stack at every crossing of straps of the same net:

.. list-table::
   :header-rows: 1

   * - Revision
     - VDD straps above the south die edge
     - VSS straps above the south die edge
     - Feed points
   * - tall
     - 5.4 um, then every 21.6 um
     - 16.2 um, then every 21.6 um
     - ``signoff/feed_points.toml``
   * - short
     - 20.52 um, then every 21.6 um
     - 9.72 um, then every 21.6 um
     - ``signoff/feed_points_short.toml``

The short revision's straps are the tall revision's, seen from its raised
south edge. The feed points are generated from each final DEF (``make
feed-points``, ``make REVISION=short feed-points``). The limit is 3% static
drop per rail, which the top shares with its own grid; the release run read 0.99% on VDD and 0.89% on VSS (tall) and 1.00% on VDD and 1.02% on VSS (short), at about 125 mW on the workload at TT (estimates, since the SRAMs have typical views only).

Scan and test pins
------------------

There are 16 scan chains: 0 to 14 on ``core_clk`` with 1,893 flops each,
and 15 on ``ring_clk`` with 241, from ``scan_in[i]`` to ``scan_out[i]``,
28,636 flops in all. ``SDFH`` flops have only an inverted output, so the
data inverts at each flop. The order along the chains is that of the tall
revision in both revisions. In release 1.2 chain 5 holds the ECO's four new
flops and has 1,897: ``u_reg_file.events[5]`` and ``u_reg_file.se_hold``
follow ``u_reg_file.events[4]``, ``u_reg_file.status_flags[5]`` follows
``u_reg_file.status_flags[4]``, and ``u_se_demux.err_se_band`` follows
``u_se_demux.err_se_order``. Test patterns of chain 5 must be generated
again for release 1.2; those of the other chains stay.

Since release 1.1 the chains run through the clock tree's branches one after
another: the ``core_clk`` flops are taken tap by tap from west to east, and
within a tap branch by branch (one tap's register tree, or the registers
under one clock gate copy), each branch walked in 5.4 um bands. The 15 core
chains change branch 420 times in all and the ring chain twice, so a test
program written for release 1.0's chain order must be regenerated: the
lengths are the same, the flops along each chain are not. Each chain's
first and last flop are listed in the stitch stage's report
(``reports/scan_chains.txt``). ``test_mode`` and ``scan_en`` are static in
each test mode and change only while both clocks are stopped:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
   * - ``func``
     - 0
     - 0
     - 909 ps
   * - ``capture``
     - 1
     - 0
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns

``test_mode`` bypasses the reset synchronizers and opens no clock gate by
itself. The ring reset pin then drives the ring node's reset directly. The
core reset pin drives the reset distribution register, and each unit takes
its reset from a register of its own behind it, both scan flops: in capture a
unit's reset is the value shifted into its register, and a change of the pin
reaches the logic at the third ``core_clk`` edge after it. ``scan_en`` opens
every clock gate and selects the scan input of every flop. No chain ends on a
synchronizer's first stage. ``scan_out`` is tied low in the RTL and driven
by the chains in the layout.

Hand-off views
--------------

``make views`` (tall) and ``make REVISION=short views`` write the hand-off
views of the final layout to ``build/flow/views/`` and
``build/flow_short/views/``, and then read every view back in fresh sessions
of open tools. They are written from whatever final layout is present, so
they must be made again whenever a revision's layout is rebuilt. The
intermediate files and the logs go to ``views/work/``, which is not part of
the hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``6_final.gds``
     - The filled, routed layout. The fakeram macros are empty cells.
   * - Netlist
     - ``6_final.v``
     - The final, scan-stitched netlist, flat.
   * - DEF
     - ``6_final.def``
     - The final layout with its pins.
   * - Abstract
     - ``anglesite_cabac.lef``
     - Outline, signal and supply pins, and every layer in use blocked over
       the die (M1 to M7). M8 and M9 are left free for the top.
   * - Parasitics
     - ``anglesite_cabac.spef``
     - Extracted at the typical corner. The kit has one set of RC rules,
       which serves every corner.
   * - Timing models
     - ``anglesite_cabac_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - One Liberty model a corner (SS, TT, FF), each written in a layout
       session of its own.
   * - Constraints
     - ``anglesite_cabac_func.sdc``, ``_capture.sdc``, ``_shift.sdc``
     - One SDC a mode, which reads alone in a plain timer.
   * - Pin order
     - ``pin_order.csv``
     - Pin, edge, layer, and centre from the north-west corner.

What the timing models hold and leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are written in the layout mode of the project constraints, in
which ``test_mode`` and ``scan_en`` are free, so they hold the function and
the scan arcs together. They are written without the SDC's port drivers,
which the top supplies. They leave out the path exceptions that name
``-through`` or ``-to`` (the reset and crossing bounds), so they can be
tighter than the block.

Three conventions of the models matter when the top times them:

* Each clock pin has a clock tree arc, the block's insertion. The top must
  propagate its clocks. With ideal clocks, OpenSTA leaves the insertion out
  of the clock-to-output arcs.
* The clock-to-output arcs are nominal. The top's own 5% cell derate is
  applied to them, as to any other cell. The setup arcs already contain the
  block's derates.
* The setup arcs contain no clock uncertainty, which the top applies itself.

The read-back below compares setup and clock-to-output arcs only. The hold
arcs are not checked.

Constraints
~~~~~~~~~~~

The project SDC takes its mode from the environment and counts every port
budget from a register of the layout (``at_mean_arrival``), which a top
cannot resolve. The hand-off SDC of each mode is written from it by
``flow/handoff_sdc.tcl`` and contains only plain SDC: the clocks on the
clock ports with the mode's period, uncertainty, derates, case analysis,
output load, port delays as numbers, and every exception with its reason as
a comment.

Port delays in the hand-off SDC count from the clock edge at the block's
clock port. In the project SDC, a budget counts from the register nearest the
mean clock arrival, and the timer takes that register's late arrival for a
``-max`` delay and its early arrival for a ``-min`` delay. Setup at the ports
binds at the slow corner and hold at the fast one, so each side is moved by
the arrival at the corner where it binds:

* ``-max``: the late arrival at the slow corner is added to input delays and
  subtracted from output delays.
* ``-min``: the early arrival at the fast corner is added to input delays and
  subtracted from output delays.

For example, the west activity input has a budget of half a core period
(454.5 ps) after the mean register clock. On the tall revision its hand-off
input delay is 454.5 + 314.3 = 768.8 ps (``-max``) and 0 + 182.9 = 182.9 ps
(``-min``). The arrivals are measured on the extracted final layout with the
clock ports undriven, as the top sees them, so they are lower than the
sign-off figures of the Clocks section, which include the SDC's port driver.
Each SDC states its own figures in its first lines. The figures of the
release 1.1 layouts are these (ps; ``make views`` in run 016):

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - SS mean
     - SS late (``-max``)
     - FF mean
     - FF early (``-min``)
   * - tall
     - ``core_clk``
     - 291.2
     - 314.3
     - 198.7
     - 182.9
   * - tall
     - ``ring_clk``
     - 76.8
     - 85.5
     - 50.8
     - 45.4
   * - short
     - ``core_clk``
     - 303.0
     - 327.3
     - 206.4
     - 190.3
   * - short
     - ``ring_clk``
     - 80.3
     - 87.4
     - 53.7
     - 50.5

On release 1.0's tall revision the function mode's port slacks with the
hand-off SDC were within 0.6 ps of those with the project SDC (final netlist
and SPEF in OpenSTA, setup at SS, hold at FF, 15 ports; not measured again
for release 1.1). The difference comes from the
reference register, which the layout tool and OpenSTA pick from registers
equally near the mean.

The hand-off SDC has no ``set_driving_cell``, like the models, because the
top drives the ports with its own cells. It keeps ``set_load 10`` on the
outputs, which the top replaces with its own loads.

In shift mode, OpenSTA passes no rising edge through an ICG whose ``SE`` pin
is held at 1, so a literal copy of the project's shift mode leaves every gated
register unclocked (33,407 unconstrained endpoints on the tall revision). The hand-off shift SDC
therefore holds ``SE`` at 1 on the scan flops and at 0 on the clock gates,
which times the gates' clock path as in function mode. The project SDC itself
is unchanged, and sign-off times these registers in its own way.

Read-back
~~~~~~~~~

Every check runs in a fresh session, and a view that is missing or a report
line that cannot be parsed fails the read-back.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Fails on
   * - ``views-sdc``
     - Each mode's SDC with ``6_final.v``, the kit's SS Liberty and the SRAM
       Liberty, in OpenSTA (``sta``), followed by ``check_setup
       -unconstrained_endpoints``
     - Any error, any query that matches nothing, any unconstrained
       endpoint, and any ``source``, environment variable or reference pin
       in the SDC
   * - ``views-readback``
     - The LEF with the kit's technology LEF in OpenROAD, against
       ``6_final.def`` and ``pin_order.csv``
     - A different outline, a pin missing on either side, a pin on another
       edge or layer, no obstruction on one of M1 to M7, any obstruction on
       M8 or M9
   * - ``views-readback``
     - Each corner's model in OpenSTA, against the block's own timing at the
       same corner (``6_final.v``, the SPEF and the function mode's SDC)
     - An arc that differs by more than 2 ps or 2% of the block's figure,
       whichever is larger, but for a setup arc up to 10 ps later

The model is timed in a wrapper netlist with the function mode's clocks
(propagated), its global derates, its output load and zero port delays. The
compared figures are these:

* Clock to output, for ``bs_valid``, ``bs_data[5]``, ``qp_valid``,
  ``pa_ready`` and ``ring_out_valid``: the latest arrival at the port after
  the edge at the clock port.
* Setup, for ``pa_valid``, ``se_data[3]``, ``qreq_valid``, ``bs_ready`` and
  ``ring_in_valid``: how long before the capturing edge at the clock port the
  data must be at the port, without the clock uncertainty.

A setup arc of the model may also read up to 10 ps later than the block's own
figure, since that only costs the top margin, while an earlier setup arc or
any clock-to-output difference could hide a miss. On the release 1.1
layouts (``make views`` in run 016) every compared arc was within 2 ps but
one: the setup arc of ``qreq_valid`` reads 3.0 / 2.9 / 1.9 ps later than the
block at SS / TT / FF in the tall models, and 3.0 / 2.4 / 0.5 ps in the short
ones (release 1.0: 8.7 / 6.1 / 4.9 and 9.0 / 6.2 / 5.1 ps). The model writer
and the plain timer give the AO cells on that path slightly different
delays, so the top loses up to 3 ps of setup at ``qreq_valid``.

``views-sdc-test`` reads a copy of the function mode's SDC with a wrong port
name, and one without the output delay of ``pa_ready``, and expects each to
fail for its own reason. ``views-readback-test`` expects failure on a LEF
with an M8 obstruction, a typical model whose ``bs_valid`` clock-to-output
arc is 50 ps late, and a missing SPEF.

Figures that rest on typical SRAM views
---------------------------------------

The SRAMs have a typical timing view only. The SDC gives their cells a 10%
derate in place of 5%, and the SS and FF figures use the typical view.
These are estimates:

* setup and hold on paths into and out of the SRAMs at SS and FF;
* the SRAM clock pins' share of the insertion and skew figures;
* power on the workload, of which the SRAMs are about 80%, and with it the
  static IR drop;
* the timing models' arcs through SRAM paths.

Two-engine part
---------------

``anglesite_cabac_4k60`` (release 1.4, ``REVISION=4k60``) is release 1.2's
function at two engines, for a 4K 60p part. It has the same 605 pins, port
names and register map, and its hand-off views have the same form as the
other revisions' (``make REVISION=4k60 views``, which adds the spare list).
The firmware differences (``ENGINES`` reads ``0x32``, at most two bands, so
``BAND_ROWS`` must be at least half the frame height) are in
:doc:`interface`, section *Two-engine part (release 1.4)*. For the top it
differs from release 1.2 as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Two-engine part
   * - Outline
     - 304.992 x 191.430 um die (core 302.832 x 189.270 um): an outline of
       its own, 15.2% less area than release 1.2's 336.312 x 204.660 um
   * - Pins
     - Release 1.2's pins on the same edges and layers, at places of their
       own: west and east pins from 41.3 to 105.3 um above the south edge,
       ``core_clk`` and ``core_rst_n`` north at x 136 um, ring, test and
       scan pins south within 15 um of x 152.6 um; ``pin_order.csv`` among
       the views gives every one
   * - ``core_clk`` insertion
     - Mean 305.4 / 238.5 / 202.8 ps, latest 322.9 / 252.9 / 216.3 ps and
       skew 39.2 / 36.2 / 36.8 ps at SS / TT / FF (own clock report, run
       023), so the top balances this part anew from its views
   * - ``bs_band``
     - Carries 0 or 1 on every beat. Between reset and the first beat it
       keeps its power-up value, as ``bs_data`` does; the top may leave
       the receiving logic of ``bs_band[2:1]`` unused
   * - Supply
     - M7 straps as in the other revisions; the IR figure assumes the top's
       M8 straps at the tall revision's offsets from this part's south edge
       (VDD at 5.4 um, VSS at 16.2 um, each every 21.6 um;
       ``signoff/feed_points_4k60.toml``)
   * - Scan
     - 16 chains of its own (15 on ``core_clk`` with 1,359 or 1,360 flops,
       chain 15 on ``ring_clk`` with 241), 20,635 flops; test patterns are
       generated for it
   * - Spare cells
     - 800 spare gates in 40 clusters, each with a tie cell, for
       metal-only changes; ``derivative/spare_cells.csv`` lists each with
       its place and tie net

