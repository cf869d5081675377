Project checks
==============

Sign-off does not trace scan chains, and it does not look for unknown values
at the ports after reset. We cover both with two checks of our own, which run
the simulator on the RTL and on netlists from the layout flow. Others
measure targets that the sign-off command does not: clock insertion and skew
to every flop and SRAM, utilization as the plan defines it, the SLVT share,
and the hold buffers by what they feed (the last sections below). For the
short revision another compares its pins with the tall revision's, and for
the eco2 revision and the grade with the short revision's. ``make
own-checks`` runs all of them on the final layout and netlist (``make
REVISION=short own-checks``, ``make REVISION=eco2 own-checks`` and so on for
the other revisions), and ``make own-checks-test`` shows each of them
failing on a bad input. Each run ends
with one line that starts with ``SCAN CHECK`` or ``RESET CHECK`` followed by
``PASS`` or ``FAIL``, and exits non-zero on failure. A missing file or tool, a
simulator error, a time-out or a log line that the script does not recognise
counts as a failure. The command lines are in ``tools/checks.mk``, and every
run writes its files under ``build/checks/`` (``build/checks_short/`` and
so on for the other revisions). On the eco2 revision, the grade and the
derivative the reset check runs the revision's own RTL copy, and the scan
check compares the chains with the revision's own stitch report.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Time
   * - ``make scan-check``
     - Stitched netlist, ``SCAN_NETLIST`` (default ``build/flow/3_3_place.v``;
       ``build/flow/6_final.v`` in ``make own-checks``)
     - about 20 s
   * - ``make reset-check``
     - RTL from ``rtl/files.f``, then ``RESET_NETLIST`` (default
       ``build/flow/1_synth.v``)
     - about 5 s
   * - ``make scan-check-inject``, ``make reset-check-inject``
     - Copies of the same inputs with one fault added
     - about 20 s

Scan shift
----------

The placed netlist has 16 chains. Chains 0 to 14 run on ``core_clk`` and
chain 15 on ``ring_clk``. Every flop is an ``SDFH``, which has only a ``QN``
output, so each flop inverts the data on its way through, and repair can add
buffers or inverter pairs between flops. We therefore take the expected
behaviour from the netlist rather than from the layout's own chain list.

The script reads the netlist and follows each ``SI`` pin back through buffers
and inverters to the flop or ``scan_in`` port that feeds it. Chain ``i`` is
then the sequence from ``scan_in[i]`` to the flop that drives
``scan_out[i]``. For every flop of a chain, the clock pin is followed back
through buffers, inverters and clock gates to a clock port, and the ``SE`` pin
must come from ``scan_en`` without inversion. A chain is expected to invert
when its flops and inverters add up to an odd number.

The simulation then runs the netlist from an unknown state with the kit's
cell models (without timing) and the SRAM models. The LVT and SLVT cells are
mapped onto the kit's RVT models in a copy of the netlist, since they share
function and pins. ``test_mode`` and ``scan_en`` are held at 1, and every
other input is idle. The core clock has a 10 ns period and the ring clock
14 ns, out of phase, so a chain that crossed between them would not shift
in step. Each chain receives 8 zeros, a single one, ``L + 8`` more zeros and
then random bits, where ``L`` is the longest chain of its clock. Each domain
shifts ``3 L + 72`` cycles, so the random part is also longer than any chain
and leaves the chain completely.

A chain passes when all of the following hold:

* It runs from ``scan_in[i]`` to ``scan_out[i]`` without a break, fork or
  loop, and every scan flop of the netlist lies in exactly one chain.
* All its flops shift on the rising edge of one clock, and that clock is the
  one the interface gives for the chain.
* Its length equals the layout flow's chain report
  (``build/flow/reports/scan_chains.txt``, which must exist unless
  ``SCAN_FLOW_REPORT`` is set empty).
* ``scan_out[i]`` is unknown until exactly cycle ``L_i`` (the flops start
  unknown), the single one appears at cycle ``L_i + 8`` and nowhere else in
  the first part, and every later bit equals the input of ``L_i`` cycles
  before, inverted where the chain inverts.

Result on ``build/flow/6_final.v`` of run 005 (5,751 core and 795 ring shift cycles,
7 s):

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverters in the chain
     - Output
     - Bits compared per chain
     - Errors
   * - 0 to 14
     - ``core_clk``
     - 1,893 each
     - 0 to 20
     - inverted
     - 3,859
     - 0
   * - 15
     - ``ring_clk``
     - 241
     - 0
     - inverted
     - 555
     - 0

That is 28,636 scan flops in all, which matches the flow's chain report.

Fault injection
~~~~~~~~~~~~~~~

``--inject`` writes a copy of the netlist with one fault into the run folder
and checks that copy instead. ``--expect-failure CHAIN`` turns the verdict
round, so that the run passes only if the check fails on that chain.

.. list-table::
   :header-rows: 1

   * - Injection
     - Fault
     - Result
   * - ``cut:3``
     - ``SI`` of the middle flop of chain 3 tied low
     - Fails in the trace: chain 3 ends at the flop before the cut, 947 flops
       lie in no chain
   * - ``gate:7``
     - Test enable of a clock gate behind chain 7 tied low
     - Trace passes, simulation fails: chains 3, 5, 7, 9 and 10 never show a
       known bit
   * - ``swap:12``
     - ``SI`` of two neighbouring flops in chain 12 swapped
     - One flop falls out of the chain, so chain 12 is one flop short. This is
       caught by the comparison with the flow report and the count of loose
       flops. Without the report, the chain itself still shifts correctly at
       1,892 flops.

Not covered
~~~~~~~~~~~

* Timing. The models run without delays, so hold on the shift paths is left to
  static timing.
* Capture. Only shift is simulated, and no pattern is generated for faults
  in the logic.
* A chain that the layout built in the wrong order but with the right length
  and clock still passes. Order matters only to pattern generation, which
  reads it from the netlist.

Reset
-----

The interface specification sets the minimum length of either reset at 40 ns
with both clocks running. The testbench holds ``core_rst_n`` and
``ring_rst_n`` low from power-up, with every register and SRAM unknown, and
releases them at a falling edge after 44 ``core_clk`` cycles of 0.909 ns
(39.996 ns) and 4 ``ring_clk`` cycles of 10 ns (40.000 ns). All valids, data,
``test_mode`` and ``scan_en`` stay at 0 and all readies at 1.

The core logic leaves reset at the fifth rising ``core_clk`` edge after
``core_rst_n`` rises, and the ring node takes words from the third rising
``ring_clk`` edge after ``ring_rst_n`` rises. From there, the outputs are
sampled at every falling edge for 500 core cycles and 300 ring cycles. An
output fails if it is X or Z in any sampled cycle.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
   * - ``pa_ready``, ``qreq_ready``, ``qp_valid``, ``se_ready``, ``bs_valid``,
       ``bs_last``
     - Every core cycle
   * - ``ring_out_valid``
     - Every ring cycle
   * - ``qp_data``
     - Core cycles with ``qp_valid`` high
   * - ``bs_band``, ``bs_data``, ``bs_bytes``
     - Core cycles with ``bs_valid`` high
   * - ``ring_out_data``
     - Ring cycles with ``ring_out_valid`` high

The check runs twice, on the RTL and on a netlist with the kit's cell models:
the synthesized one by default, the final one (``RESET_NETLIST``) in ``make
own-checks``. Result of run 005: every control output known in every sampled
cycle, on the RTL and on ``build/flow/6_final.v`` (3 s each). ``bs_last``
failed here until ``port_beat.last`` in ``bs_arbiter`` got its reset
(commit ``63a6a4d``).

Fault injection
~~~~~~~~~~~~~~~

``--inject`` takes the reset away from one register in a copy of the input.
For the RTL, ``FILE:REGISTER`` deletes the register's constant assignment in
the reset branch of that file. For a netlist, an instance name prefix makes
every flop under that prefix hold its value through an added inverter, so it
keeps its unknown start value. ``make reset-check-inject`` removes the reset of
``skid_count`` in ``bs_arbiter`` (``u_bs_arbiter.skid_count`` in the netlist).
Both runs then fail with ``bs_valid`` unknown in all 500 cycles, and the
target passes.

Not covered
~~~~~~~~~~~

* Each reset alone, a reset in mid-traffic and a random start state. These
  are runs of the testbench.
* The cycles in reset. The interface requires the readies and valids to be low
  there, but that is not checked here.
* With idle inputs, the valids stay low for the whole run, so the data fields
  are never actually checked.
* Four-state RTL simulation can hide an unknown value behind an ``if`` or a
  ``case``. The netlist run is there to catch that.

Clock insertion, skew and slew
------------------------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the extracted
final layout once per corner (SS, TT, FF), in a session with that corner
alone. It follows each clock from its port through buffers and clock gates
and reads the arrival of the rising edge, midway between early and late, at
every register clock pin and every SRAM clock pin. Insertion is the latest
arrival, skew the latest less the earliest. It also reads the slew at the
clock pins of registers, clock gates and SRAMs, which is the sign-off
command's clock slew, and the worst slew on any pin of the tree. Limits:
380 ps of insertion and 60 ps of skew at every corner, 60 ps of clock-pin
slew at TT. A pin with no arrival, a clock with no sinks or a missing slew
fails. ``make clock-report-test`` passes only if the report rejects a 1 ps
skew limit.

Result of run 005 (``core_clk``, 28,428 register and 33 SRAM clock pins;
``ring_clk``, 241 register pins), ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Mean
     - Skew
     - Clock-pin slew
     - Worst slew in the tree
   * - ``core_clk``
     - SS
     - 330.9
     - 303.5
     - 53.0
     - 35.0
     - 86.5
   * - ``core_clk``
     - TT
     - 262.7
     - 238.9
     - 46.7
     - 27.7
     - 87.3
   * - ``core_clk``
     - FF
     - 228.0
     - 204.6
     - 46.2
     - 24.8
     - 91.6
   * - ``ring_clk``
     - SS / TT / FF
     - 111.9 / 81.8 / 65.9
     -
     - 14.1 / 10.8 / 9.1
     - 28.2 / 21.6 / 19.0
     - 47.5 / 32.8 / 25.6

The worst slew in the tree is on the trunk's run down the centre channel,
where no repeater stands; it is within Liberty's limit (320 ps), which the
sign-off command's electrical check holds.

Utilization and SLVT share
--------------------------

``make utilization`` (``scripts/utilization.py``) reads the final DEF and the
kit's LEF views and divides the standard-cell area (taps, clock and repair
buffers in; fill and decap out) by the core area less the SRAM footprints
grown by their halos. It fails above 80%, a ceiling for routability: the
specification sets the starting figure (60%), not a final one. ``make slvt``
(``scripts/slvt_share.py``) counts SLVT cells among all standard cells, fill
left out, and fails above 35%. ``make utilization-test`` and ``make
slvt-test`` pass only if the scripts reject limits of 10% and 0.01%.

Run 005: utilization 72.1%, SLVT share 2.3% (the clock tree is SLVT).

Run 009 (short revision): utilization 77.7%, SLVT share 3.6%.

Run 014, the layouts of release 1.0: utilization 76.0% (tall, after the
20 ps routed hold margin) and 77.5% (short), SLVT share 2.2% and 2.7%.

Hold buffers
------------

``make hold-buffers`` (``scripts/hold_buffers.py``) reads the final netlist
and the kit's LEF views, and sorts every hold buffer (an instance named
``hold`` and a number) by the pins that it reaches through further buffers:
only scan inputs, scan inputs and other pins, or no scan input. A buffer of
the last class is further sorted by where its path starts and ends: at an
input port, into an SRAM input, to an output port, or between registers.
It prints the count and area of each class and fails when more buffers feed
only scan inputs, or more feed no scan input, than the revision's limit:
7,300 and 10,117 (tall), 4,600 and 7,641 (short), which are a fifth of
release 1.0's scan-only count and release 1.0's own no-scan count (run
016). A cell or pin that the LEF views do not know, an ``assign``, a
statement that it cannot parse and a buffer whose path has no source are
failures. ``make hold-buffers-test`` passes only if the script rejects a
limit of 0.

Run 016: 740 and 5,340 (tall), 634 and 4,970 (short).

Pin compare
-----------

``make REVISION=short pin-compare`` (``scripts/pin_compare.py``) reads the
final DEFs of both revisions. Both must have the same signal pins and the
same die width. Every west, north and east pin must keep its layer, its size
and its position measured from the north-west corner, and every south pin its
layer, its size and its x on the south edge. The script fails on any
difference, on a pin that changes edge, and on a DEF that it cannot read (a
missing outline or pin section, a pin without a shape or place, a count that
differs from the ``PINS`` line, an orientation other than ``N``). ``make
REVISION=short pin-compare-test`` moves one west pin and one south pin by one
database unit in the short layout as read, and passes only if both are
rejected. ``make views`` writes the same script's pin order of each revision
(``pin_order.csv``).

Run 009: 605 pins in each revision; the 503 west, north and east pins are
unchanged from the north-west corner, and the 102 south pins keep their x
on the raised edge.

The eco2 revision's and the grade's pins are compared with the short
revision's, with the same script and rules: the outlines are equal, so every
pin must stay exactly where it was (``make REVISION=eco2 pin-compare``, and
its test).

Busy trace
----------

``make busy-trace`` (``scripts/busy_trace.sv``, ``scripts/trace.mk``) binds a
probe into the top and runs the released testbench and RTL in the simulator
on the four runs whose traffic holds a word of a band's next slice taken
before the frame of its previous slice has ended (``ctx_repeat``,
``reset_traffic``, ``stalls`` with seed 1, ``interleave``). For each such
word it follows the edge that takes it, its cycles in the input stage, the
edge at which it enters its input buffer, and its engine's busy bit and the
``STATUS`` sample of it. It fails if a word waits in the input stage while
its buffer has room and nothing ahead of it waits, if its own busy bit is 0
once it is in its buffer, if no busy bit at all is 1 from the second edge
after the word is taken, or if no such word is seen. The statement that it
checks is the one in :doc:`interface`, section *STATUS timing*.
``TRACE_RTL_LIST`` runs it on another RTL copy.

``make busy-trace-test`` runs eleven bad inputs that must each fail for its
own reason while the testbench passes. The first is the behaviour that the
documents gave before release 1.2 (the word held in the shared input register
until its frame ends, and not counted as busy), which the RTL contradicts.
The others feed each check of the probe a wrong view.

On the released RTL the three runs with traffic show 15 such words each, 12
taken before the previous slice's last beat and 3 after. Words waited in
the input stage for up to 89 cycles, always behind a full input buffer, and
their own engine's busy bit was 0 for up to 152 samples while they waited,
with another engine's bit at 1. The trace of ``ctx_repeat`` has a band 1
word taken at edge 30002 that entered its buffer at edge 30019, while band
1's last beat left at edge 30012, so bit 17 read 0 in between although the
word was taken before the beat. The documents before release 1.2 said the
word would wait in the shared register until the frame ends; it moves on as
soon as the buffers let it, and waits at the head of its own buffer.

Release digests
---------------

``make released-digests`` builds the tall and short layouts and compares them
with the SHA-256 digests of release 1.3 in ``runs/release-1.3.sha256``,
taken from a rebuild of release 1.3 (commit ``2be57d9``) in a clean clone
before any flow file changed for release 1.4: the GDS, DEF and final netlist
of both and the tall revision's synthesized netlist (the short revision
shares it). The tall and short GDS and final netlists are also those of
release 1.1 (``runs/release-1.1.sha256``, run 017). The list's other lines,
the ECO revision of release 1.2 and the grade of release 1.3, are layouts
that this checkout no longer builds: since release 1.5 the grade is built
from ECO 2's RTL and ECO 1's stage runs at ``38bc359``. ``make signoff`` runs the compare
after the sign-offs, and ``make released-digests-test`` passes only if a list
with one digest changed is rejected.

Sign-off inputs
---------------

A released revision's sign-off may stand from an earlier run under
``--release`` only where everything that the run read is the same as at the
release commit. ``make signoff-inputs`` (with ``REVISION``) writes a digest
list in ``runs/signoff-inputs-REVISION.sha256`` from the run's own report:
every file that the report lists as an input, with the digest that the run
took (the layouts, netlists, RTL, bench and SDC), the configuration with every
file it includes, the design JSON and the bench's case files. It refuses a
report that is not a passing run under ``--release``, and an input whose
content differs from the report's digest. ``make released-inputs`` builds the
revisions that are still built (tall, short, eco2, the 1,200 MHz grade and the
two-engine part) and compares the checkout with their lists, and ``make
released-inputs-test`` passes only if a list with one digest changed is
rejected.

Function period
---------------

``make sdc-period-test`` sources the constraints in a plain Tcl shell with
``FUNC_PERIOD_PS`` unset and set to a non-number, and passes only if both stop
at the period check before any other command; with the revision's period they
must get past it. The hand-off SDC read-back (below) also compares the
``func`` SDC's ``core_clk`` period with the limits file of the revision.

The 1,200 MHz grade
-------------------

``make REVISION=g1200 own-checks`` runs every check above on the grade's
final layout: the clock report, utilization, SLVT share and hold buffers, the
scan shift against the grade's own chain report (it stitches its own chains),
the four-state reset on the patched RTL and the grade's netlist, and the pin
compare against the short revision's final DEF. The floorplan check reads the
grade's outline against the tall revision's, as for the short revision.

Hand-off views
--------------

``make views`` ends with two read-backs of the views just written, each in
fresh sessions of open tools (``scripts/views_readback.py``; the details and
tolerances are in :doc:`integration`, section *Hand-off views*).
``views-sdc`` reads each mode's SDC with the final netlist in OpenSTA and
fails on an error, a query that matches nothing or an unconstrained
endpoint. ``views-readback`` holds the LEF abstract to the final DEF (pins,
edges, layers, obstructions on M1 to M7 and none above) and each corner's
Liberty model to the block's own timing on ten named port arcs.
``views-sdc-test`` and ``views-readback-test`` pass only if a wrong port
name, a missing output delay, an M8 obstruction, a changed arc and a
missing SPEF are each rejected.

The two-engine derivative
-------------------------

``make REVISION=4k60 own-checks`` runs the checks above on the derivative's
final layout (clock report, utilization, SLVT share, hold buffers, scan shift
against its own chain report, four-state reset on its source copy and
netlist), its floorplan check, and the spare check. It has pins of its own,
so there is no pin compare.

The floorplan check (``scripts/check_floorplan.py --revision 4k60``) holds the
placed layout to the derivative's band plan: a 1.6:1 core in whole sites and
rows with the 1.08 um margin, about 60% starting utilization, 14 activity
banks flipped at the north edge, every other SRAM but the context tables R0
or MY at the south edge with the last bank pair among them, the context
tables in the logic band, a passage of at least 16 um above the south bank
pair, and west and east pins within the 64 um pin band below the north band
and above the south 5% of the edge. Its self-test runs twelve faults, eight
of the derivative's plan (a south bank flipped, a west pin in the south 5%,
a north bank moved down, the core one row lower, the north band lowered, a
north and a south bank swapped, a staging buffer lifted and a context table
moved) and four of the other revisions' (a bank turned to R0, a supply strap
on M8, a scan flop taken off its chain, the soft blockages removed), and
each must be caught by the check it targets.

The spare check (``scripts/spare_check.py``, ``make REVISION=4k60
spare-check``) reads the final DEF and netlist. It holds every cluster to the
mix of ``flow/spares.tcl``, the spare count to at least 1% of the synthesized
cells, every register and clock gate to within 30 um of a full cluster, and
the tie-off: every spare input on a net whose only driver is a tie cell, no
spare output driving anything, and no tie net reaching a cell that is not a
spare. ``make REVISION=4k60 spare-check-test`` passes only if copies of the
layout with an open spare input, a missing spare, a tie net that reaches a
register, a spare output that drives a load, a register far from every
cluster and too few spares are each rejected for that reason. The views
(``make REVISION=4k60 views``) write the spare list again from the final
layout and compare it with the committed ``derivative/spare_cells.csv``.

``make cases-check`` generates every case again, at three engines and at
two, and compares them with ``tests/cases`` and ``tests/cases/engines2`` to
the byte; ``make cases-check-test`` passes only if a copy with one changed
byte in a locked case and in a two-engine case is rejected. ``make
d4k-bench3`` runs the derivative's bench patch at three engines on the
eco2 revision's sources and compares its runs, verdicts and ``FIGURE`` lines
with those of ``make eco2-bench``; ``make d4k-bench3-test`` passes only if a
changed figure and a missing run log are each rejected.


ECO 2's tests on release 1.2
----------------------------

Each of ECO 2's four tests ends one of the bench's runs: ``reset_ring_frame``
the ``reset_ring`` run, ``nal_units`` the ``padding`` run, ``count_window``
the ``quantizer`` run and ``count_bound`` the ``frame_cap`` run, each after
the run's first part and, but for the ring test, which resets the ring
itself, a core reset. ``make eco2-bench-released`` builds
the mended bench on release 1.2's RTL (ECO 1's copy without ECO 2's
patch), runs those four runs, and passes only if each of them fails. Their
first parts pass on release 1.2, so each failure is that of its new test.
