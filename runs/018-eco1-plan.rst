018 ECO 1 plan: input hold and stray band flag on the short revision
===================================================================

Release 1.1 is handed off, and the top integrates its short revision. Two
functional faults stand in it (design review, cases 29 to 34). An engine can
start a slice on a context table that software is still writing, and a word
for a band at or past the frame's band count can reach an engine unflagged.
We fix both by a functional ECO on the short revision's final layout, in the
form that the interface gives for release 1.2: ``CONTROL.SE_HOLD`` at
``0x000C`` and ``STATUS.SE_BAND`` in bit 5.

This plan was written before the recorded runs. Its counts come from the
ECO stage as scripted, run on the release 1.1 layout while the plan was
drawn up; the goals of the ECO's sign-off configuration are set from them.

Why an ECO
----------

A new synthesis would rename every gate, and the layout would be new: pins,
tree, timing views and test patterns would all have to be taken again by the
top. The change itself is small. It needs four registers and a few gates
beside the register file and the input stage, and it touches no path to a
port. The ECO keeps every start cell in place, the clock tree, the pins and
the outline, so the top keeps its integration of release 1.1 and only
regenerates the scan patterns of the one chain that gains flops.

What changes
------------

``eco/rtl.patch`` gives the function; the ECO stage (``eco/eco1.tcl``) builds
the same logic from cells on the frozen netlist, found by the names of its
registers. Synthesis of the patched copy gives the netlist that ``equiv``
proves the ECO netlist against, and it names the new registers, which the
ECO copies so that the proofs pair them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Function
     - Logic
     - Cells
   * - ``CONTROL`` decode
     - ``access_addr == 0x000C`` from the address register's outputs,
       served in the branch of an address that selects nothing, so the
       other registers' decode stays as it was
     - 7 gates
   * - Response
     - Status 0 instead of 2 for ``CONTROL``; read data bit 0 from
       ``SE_HOLD``
     - 3 gates
   * - ``SE_HOLD``
     - Set by the register file's reset, loaded by a ``CONTROL`` write,
       else kept
     - 1 flop, 8 gates
   * - Input hold
     - ``ready``'s next state is ANDed with ``~SE_HOLD``, so ``se_ready``
       still leaves straight from its register
     - 1 gate
   * - Stray band
     - ``main_band < band_count`` from the band register and the rate
       controller's count; where it fails, the band register's outputs reach
       the steering logic as band 7, so no engine takes the word and the
       register frees
     - 13 gates
   * - ``SE_BAND``
     - Event register in the input stage, ``STATUS`` event register, sticky
       flag with its write-1 clear, and its read in bit 5
     - 3 flops, 13 gates

The stray test reads the band register's outputs, not the port. A first
version judged the word as it was loaded, on the register's input. That
path starts at ``se_band`` with 40% of the period spent outside and missed
setup by 231 ps, so the judgement moved one register later. A stray word
then sits in the output register for one cycle, as a word for a band past the
last engine always has.

Expected counts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Goal in the sign-off configuration
   * - Cells added
     - 49 (45 gates, 4 flops), plus any hold or setup repair
     - at most 49
   * - Cells removed or replaced
     - none
     - 0
   * - Pins reconnected
     - 14: four register inputs (``acc_status[1]``, ``acc_rdata[0]``,
       ``acc_rdata[5]``, ``ready``), six steering inputs of the band
       register, four scan inputs
     -
   * - Nets touched
     - 93: 49 new, 44 existing whose pins change
     - ``nets_rerouted`` at most 120, for nets that the router moves beside
       them
   * - Fillers
     - about 180 give way to the new cells and are filled again
     -

A goal of 49 added cells leaves no room for repair buffers. The trial needed
none: the flow read setup +37.6 ps at SS on the paths through the steered
band outputs, and hold +21.8 ps at FF at the new scan inputs. A repair would
be a change of plan, which the sign-off run should show.

New flops
---------

Each new flop hangs on the clock leaf of a register of its own unit, and
follows that register in its scan chain. The scan check walks every chain,
the four new flops included, and the chain report of the ECO revision gives
chain 5 its new length of 1,897.

.. list-table::
   :header-rows: 1

   * - Flop
     - Anchor
     - Clock leaf
     - Chain
   * - ``u_reg_file.se_hold``
     - ``u_reg_file.events[5]`` (new), after ``events[4]``
     - ``clknet_leaf_26_clock_tap_engine0_out``
     - 5
   * - ``u_reg_file.events[5]``
     - ``u_reg_file.events[4]``
     - ``clknet_leaf_26_clock_tap_engine0_out``
     - 5
   * - ``u_reg_file.status_flags[5]``
     - ``u_reg_file.status_flags[4]``
     - ``clknet_leaf_25_clock_tap_engine0_out``
     - 5
   * - ``u_se_demux.err_se_band``
     - ``u_se_demux.err_se_order``
     - ``clknet_leaf_24_clock_tap_engine0_out``
     - 5

No scan coverage is lost: every new flop is in a chain.

Placement and routing
---------------------

Every start cell is locked. Each new cell starts at the centre of the cells
that it connects, clock and scan enable aside, and the router's incremental
session places the new cells legally, moving only fillers, and routes the
nets whose pins changed. Repair runs only if an edited endpoint misses setup
or has less hold slack than the routed hold margin of the flow (8 ps). Then
fill, supply connection, the router's checks and GDS follow, as in the final
stage of the flow.
