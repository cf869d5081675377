ECO 1
=====

ECO 1 turns the short revision of release 1.1 into release 1.2. It adds the
input hold (``CONTROL.SE_HOLD``) and the stray band flag (``STATUS.SE_BAND``)
of ``doc/interface.rst``, on the final layout, without a new synthesis,
placement or clock tree. Release 1.1's RTL, testbench and flow scripts stay
as they are, so ``make`` still builds release 1.1 to the byte.

Since release 1.5 the patches are the base of ECO 2 (``eco2/``), whose
revisions are laid out anew, and the ECO stage is no longer built:
``eco1.tcl``, ``picture.py`` and ``signoff/anglesite_cabac_eco1.toml`` stay
here, and run at commit ``38bc359`` (release 1.4) as described below.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``rtl.patch``
     - The RTL change, for ``patch -p1`` on a copy of ``rtl/``
   * - ``tb.patch``
     - The testbench change, for ``patch -p1`` on a copy of ``tb/``
   * - ``eco1.tcl``
     - The ECO stage on the short revision's final database
   * - ``eco.mk``
     - Make targets of the patched copy, its bench and the digests of the
       released layouts (at ``38bc359`` also the ECO stage)

``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco1/src/`` and
applies both patches. At ``38bc359``, ``make REVISION=eco1 final`` synthesizes the patched
copy (the netlist that the proofs compare with), then runs the ECO stage on
``build/flow_short/6_final.odb`` and writes ``build/eco1/6_final.*`` with the
GDS, the chain report and the ECO record (``reports/eco1.txt``: every cell
added with its place, every pin reconnected, the nets touched, the fillers
given up, and the timing of each edited endpoint).

The stage finds every net it needs by the names of the frozen netlist's
registers (a register's output, a register's input, a clock gate's enable)
and builds the patched logic from kit cells. The new registers take the
names that synthesis gives them in the patched netlist, so that the proofs
pair them. Each new flop hangs on the clock leaf of a register of its unit
and follows it in its scan chain. Every start cell is locked while the
router's incremental session places the new cells, moving only fillers, and
routes the nets whose pins changed. Repair runs only where an edited endpoint
needs it. The plan of the ECO is ``runs/018-eco1-plan.rst``.

``make REVISION=eco1 equiv`` proves the patched synthesis against the
patched RTL and the ECO netlist against the patched synthesis, and ``make
REVISION=eco1 own-checks`` runs the project's checks on the ECO layout, the
pin compare against the short revision included. The sign-off configuration
is ``signoff/anglesite_cabac_eco1.toml``, with the design JSON
``design_eco1.json`` of the patched copy.
