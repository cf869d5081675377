Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second reading of the plan added
cases 21 to 24, a review of the signed-off revisions added cases 25 to
27, the hold-buffer recovery of release 1.1 case 28, and the review of the
release 1.2 ECO plan cases 29 to 34, the review of the 1,200 MHz grade's plan
cases 35 to 39, and the review of the two-engine derivative's plan cases 40
to 44. Each row gives the failing case, its severity, the fix now in
the specification (or the reason for none) and the test or run that covers
it. Test names are bench runs (``+test=NAME``); runs are recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sixteen SRAMs of about 300 um total width in a 330 um south band,
       with their left-edge pins facing the logic and a register beside every
       pin, needed 126% density in the gaps and left no room for the clock
       trunk
     - High
     - Mirrored pairs share one pin channel; row-above and context tables
       move into the logic band; registers sit at the logic band's edge;
       channels hold only pin escape and hold buffers and are sized from
       their count
     - Floorplan check in CI (channel width and density); global route
       without overflow at the channel mouths
   * - 2
     - One clock gate per enable group (about 400 per engine in the context
       cache) cannot be balanced by a tree built on listed tap nets, and the
       stock tree that balances them exceeds the insertion cap
     - High
     - Coarse gates, one per register group of a unit stage, listed with
       their taps; fine enables stay data enables
     - Own clock script: insertion and skew to every flop and SRAM pin at
       SS, TT and FF, both revisions
   * - 3
     - With toggle handshakes reset by their own domains, a core reset after
       an odd number of accesses repeats the last write, a ring reset
       mid-access changes address and data while the core samples them, and
       packets arriving during a core reset are lost
     - High
     - Four-phase handshake; each side sees the other's reset through a
       synchronizer; a core reset voids the access (status 1), a ring reset
       leaves it untouched and drops its response; a packet that cannot be
       served is refused in place
     - ``reset_ring``: each reset alone and together at minimum length in
       every cycle of a ring read and write, after odd and even counts
   * - 4
     - An output stage gated on ``bs_ready | !bs_valid`` keeps ``bs_valid``
       high through a reset while ``bs_ready`` is low
     - High
     - The ``clock_gate`` wrapper ORs the local reset into the enable
     - ``reset_traffic`` in RTL and in gate simulation from all ones; the
       four-state reset run
   * - 5
     - Correcting quantizers only from completed rows leaves four rows in
       flight unseen; last rows 30% over their estimate overrun the class
       size
     - High
     - Counts every 16 macroblocks; a worst-case reserve for answered
       macroblocks not yet counted; band boost (see case 21 for the complete
       bound)
     - ``frame_cap``
   * - 6
     - The engine-count rule could choose two engines, which sustain only
       1.375 Gbin/s against 1.6
     - Medium
     - Choose from 3 to 5, nearest 80,000 cells and under about 110,000;
       two only if three do not fit, with the goal then pending
     - First synthesis counts and ``workload``
   * - 7
     - Padding with cabac_zero_words alone misses sizes: each takes 3 bytes,
       so a pad of ``S - 2`` bytes is 2 short or 1 over
     - Medium
     - ``P div 3`` cabac_zero_words and ``P mod 3`` trailing_zero_8bits,
       ``P`` counted after emulation prevention, appended by the last band
     - ``padding``: coded sizes ``S`` to ``S - 4`` and a nearly empty frame
   * - 8
     - The throughput figure was ill defined: paced input cannot read above
       its own rate, and a full 4K frame is far past the bench's time
     - Medium
     - Frame size and band rows are registers; the workload sends a few rows
       per band as fast as ``se_ready`` allows; bins over the time until the
       heaviest band ends, bins from the case file
     - ``workload``
   * - 9
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, and a bare
       max delay keeps a hold check
     - Medium
     - ``-ignore_clock_latency`` with ``set_false_path -hold``, each with its
       reason, on the crossing and the reset pins
     - ``signoff run --early`` in every mode
   * - 10
     - The short revision would re-stitch scan and change the frozen netlist
     - Medium
     - The short revision starts from the tall revision's stitched netlist
       and keeps its chain order
     - Short revision's ``[frozen]`` check
   * - 11
     - The SRAM power for IR was counted twice: the Liberty's clock energy
       already gives about 3 mW a macro
     - Medium
     - Each SRAM totals 2.5 mW; ``macro_mw`` adds only what the instance
       power shows missing
     - Sign-off power and ``ir_drop_pct`` from one run
   * - 12
     - A context used two bins apart would read a stale state if the cache
       write were registered
     - Medium
     - The cache is written at the end of the bin's own cycle; a compare
       forwards the state to the next bin
     - ``ctx_repeat``
   * - 13
     - Port registers must sit within 30 ps of the mean clock arrival,
       tighter than the 60 ps skew
     - Medium
     - The tree brings boundary registers to the mean
     - Sign-off clocks check and the own clock script
   * - 14
     - The activity map estimate could not hold its own registers (4,256
       flops against 2,500 instances)
     - Medium
     - Per-bank address and enable registers, write data registered once
       per set of eight banks, read data registered after the bank select;
       shared logic re-estimated at 17,500
     - Per-unit counts of the first synthesis
   * - 15
     - One ready serves every band, so a long run of one band stalls the
       others; interleaving by whole rows gives about 1.1 Gbin/s
     - Medium
     - The interface bounds a band's run at 8 words
     - ``workload`` (sent under the bound) and ``interleave``
   * - 16
     - Frame ``f + 2`` could overwrite frame ``f``'s unread activity during a
       long output stall
     - Medium
     - ``pa_ready`` is held low while the target set is occupied (see case
       23)
     - ``quantizer`` (two frames) and a long ``bs_ready`` stall in
       ``reset_traffic``
   * - 17
     - The quantizer path stages summed to exactly 10 cycles
     - Low
     - Read data returns in the SRAM's own cycle: 7 of 10
     - ``quantizer`` prints ``FIGURE qp_latency_cycles``
   * - 18
     - Bin buffer even and odd macros still collide when write and read hit
       the same one
     - Low
     - The coder's read wins; the binarizer waits a cycle
     - ``stalls``
   * - 19
     - West and east pins low on the edge would sit beside the south macros
       in the short revision
     - Low
     - They stay within the upper 64 um of the logic band
     - Pin compare and the floorplan check
   * - 20
     - The plan's utilization leaves the macros out while the sign-off
       figure counts them
     - Low
     - Our floorplan check measures the plan's figure; documents name which
       one they quote
     - Floorplan check in CI
   * - 21
     - The reserve covered only macroblocks already answered. With 1,000
       macroblocks left, 100,000 bits free and noise in the last rows, QP 51
       still gives about 300 bits each, and the frame overruns; no reserve
       size alone gives a bound
     - High
     - ``qp_data`` carries ``no_residual``, which the encoder obeys; every
       macroblock not yet answered is reserved at its no-residual worst case,
       and a macroblock gets residual only while its worst case fits. The
       plan proves the bound
     - ``frame_cap``; ``quantizer`` checks when ``no_residual`` turns on
   * - 22
     - The last band waits for every band before padding. If the encoder
       sends a word of the next frame for the band that ended early, that
       engine's buffer fills, ``se_ready`` falls for all bands and the frame
       never ends
     - High
     - The interface forbids any word of frame ``f + 1`` before every band's
       ``SLICE_END`` of frame ``f``; ``se_demux`` flags a breach
     - ``interleave``; bands of unequal length in ``workload``
   * - 23
     - With the encoder late, frame 2 was let into the set of frame 0 while
       frame 0 waited to be coded, so frame 0 was coded with frame 2's
       classes
     - Medium
     - Each set has an occupied flag from its first record until its frame
       has been coded; ``pa_ready`` stays low meanwhile
     - ``quantizer`` with pre-analysis two frames ahead
   * - 24
     - The ring has no ready. A response and a forwarded packet can need
       ``ring_out`` in the same cycle, and a response longer than a request
       would overflow any buffer
     - Medium
     - Requests and responses are two words each; a one-packet buffer in the
       forwarding path; responses go out where no packet starts; refusals
       replace the request in place
     - ``ring`` with a saturated ring
   * - 25
     - Four mutants over all modules and five in control logic survived,
       because the interface left open when ``pa_ready`` rises after a
       frame's last record and when ``STATUS`` busy and ``SE_RUN`` show; a
       block that met the bench could still be late by a cycle there
     - Medium
     - The interface settles ``pa_ready`` at a frame change and the
       ``STATUS`` timing, the model predicts ``SE_RUN``, and the bench
       checks both and the completed-row quantizer
     - Run 013: 29 of 30 and 16 of 20 caught; survivors 24 and 101 proved
       equivalent on their module, 103 and 107 equivalent on legal traffic
       by argument, 93 moves only the timing of bin-buffer beats
   * - 26
     - Reads past the end of the three-entry band arrays gave x in
       simulation and any value in the netlist, and forced the equivalence
       proof to let x take any value; two of them (an empty band's flag, the
       context state of a header entry) loaded that value into a register
     - Medium
     - Those two reads return 0 past the end (RTL change after the freeze);
       every other read has an index that cannot pass the end after reset
     - Run 012: a bench assertion on every such read (``tb/band_reads.sv``,
       ``make bench`` in CI), each seen to fire on a changed copy of the RTL
   * - 27
     - The short revision's skew at SS (58.6 ps against 60) and its latest
       port register (35.7 ps from the mean, plan 30 ps): the west tap's
       tree comes 38 ps after the other taps once routed
     - Low
     - The short revision levels the west tap 20 ps ahead, and places the
       delay cells of gated branches at the gate's driver
     - Run 014 (own clock report) and the release run
   * - 28
     - Chains stitched by position alone cross clock branches (taps and
       gate copies, fixed only at the tree) in 61% of hops. Between
       branches a hop's clocks differ by up to 23 ps at FF, so 3,785 tall
       hops miss hold with no delay cell, and with the flow's hold margins
       release 1.0 spent 36,352 hold buffers (2,962 um2) on scan inputs
     - Medium
     - The plan's scan section: each flop's branch is fixed in the netlist
       before stitching, and chains run branch by branch (422 changes of
       branch in 28,566 hops)
     - Own ``hold-buffers`` check in every revision's own checks (at most
       7,300 tall and 4,600 short buffers that feed only scan inputs);
       ``make hold-hops``; run 016
   * - 29
     - A ``STATUS`` read samples the busy bits in one cycle between request
       and response. A ``SLICE_START`` sent in the next cycle starts an
       initialisation, which reads the context table a word a cycle while
       the ring writes go on. No definition of the busy bits prevents it
     - High
     - Release 1.2: ``CONTROL.SE_HOLD`` holds ``se_ready`` low; the table is
       loaded in four steps with the hold set, after a read sent once the
       hold took effect shows every busy bit 0 (interface, *Input hold*)
     - ``+test=hold_load`` (inside ``+test=ring``) on the patched copy;
       fails on the released RTL; run 019
   * - 30
     - After a core reset alone the table is kept but not trusted,
       ``se_ready`` rises within 8 cycles and the ring node still refuses
       requests, so an engine can start a slice before any table write can
       be served
     - High
     - ``SE_HOLD`` resets to 1 with the core, so no word is taken until the
       firmware has loaded the table and cleared it (integration notes,
       *Start-up and the context table*)
     - ``+test=hold_reset`` (inside ``+test=reset_traffic``); the four-state
       reset check finds ``se_ready`` known and low; run 019
   * - 31
     - The documents said that a word of a band's next slice waits in the
       shared input register until the frame ends, uncounted as busy. In
       the RTL it moves on into its engine's input buffer, whose head counts
       as busy; it waits in the input stage only behind a full buffer
     - Medium
     - Interface (*STATUS timing*) corrected from the busy trace; the load
       order is safe whichever busy bit shows the word
     - ``make busy-trace`` and ``make busy-trace-test`` on the released RTL;
       ``+test=hold_next`` (inside ``+test=ring``), a table load while a
       next-slice word waits
   * - 32
     - An ECO configuration that includes the common sign-off file would
       prove and test the released RTL, because ``design`` was set there and
       an included file cannot be overridden
     - Medium
     - Each configuration names its own design JSON; the ECO's
       (``design_eco1.json``) names the patched copy and testbench
     - Sign-off ``design``, ``rtl`` and ``equiv`` of the ECO configuration
       (run 019)
   * - 33
     - A word for a band at or past ``band_count`` but below
       ``NUM_ENGINES`` reaches that engine, whose done report is summed into
       the frame's total, so padding and frame size can be wrong unflagged
     - Medium
     - Release 1.2 drops a stray word and sets ``STATUS.SE_BAND`` (write 1
       to clear), judged against the count of the frame being coded
     - ``+test=se_band`` (inside ``+test=interleave``): ``band_count`` 2 with
       band 2 words and bands 3 to 7; fails on the released RTL
   * - 34
     - The interface would stop describing release 1.1, whose revisions stay
       delivered
     - Low
     - Both behaviours are stated, marked by release, and the integration
       notes say which one the top gets
     - Reading of :doc:`interface` and :doc:`integration`
   * - 35
     - With the period only in the sign-off configuration, synthesis, layout
       and the hand-off SDC of the grade run at 909 ps: the top gets 1.1 GHz
       constraints for the 1.2 GHz part, and the crossing bounds keep a
       literal 909 ps
     - High
     - One function period per revision in the make files
       (``FUNC_PERIOD_PS``), which synthesis, layout, the views and the
       hand-off SDC take and each sign-off mode sets; the constraints stop
       where it is unset; every bound of one period takes it
     - ``make sdc-period-test`` (the constraints stop with the period unset
       and with a non-number, and take the revision's); the hand-off SDC
       read-back compares the ``func`` period with the limits file and
       ``views-sdc-test`` rejects a copy at 1,000 ps; sign-off slack of the
       grade at 0.833 ns (run 021)
   * - 36
     - A ``+period_ns`` plusarg beside a JSON clock of 0.909 ns breaks the
       bench's rule that some run applies each clock's period
     - Medium
     - The grade has its own design JSON with ``core_clk`` at 0.833 ns,
       which sign-off passes to every bench run
     - Sign-off bench and coverage on the grade's configuration:
       ``bench_gbin_per_s`` 2.223 at 0.833 ns (2.037 at 0.909 ns), run 021
   * - 37
     - A released sign-off kept on layout digests alone misses the changed
       SDC and configurations
     - High
     - Digests of every sign-off input (layouts, SDC, configuration and its
       includes, design JSON, bench) are compared in the release clone, and
       each released revision is signed off once with the release commit's
       SDC and configurations
     - Run 022
   * - 38
     - The byte-identity proof has no full baseline and leaves out the ECO
       layout
     - Medium
     - ``runs/release-1.2.sha256`` from a clean-clone rebuild of ``62e504c``
       taken before any flow change, and ``released-digests`` covers the
       tall, short and ECO revisions
     - Run 020 (11 of 11 equal after the router commands moved into
       ``tools/``), and the same compare after the function period moved
       into the make files (run 022)
   * - 39
     - A clock-pin slew bar of 60 ps at every corner would fail at SS on the
       inherited floorplan (about 71 to 73 ps from the project's SS/TT
       ratios)
     - Medium
     - The sign-off bar stays at TT; the own clock report gives SS and FF
       beside it, and the grade's tree aims below the short revision's
       55.9 ps at TT
     - Own clock report of the grade: 35.5 ps at TT, 52.4 ps at SS, 27.0 ps
       at FF (run 021)
   * - 40
     - The locked bench assumes a third engine: at two engines the
       ``interleave`` run's busy sweep sends a stray word on band 2 and waits
       for engine 2's busy bit, and ECO 1's ``check_control`` streams words to
       band 2, so ``bench`` fails
     - High
     - The derivative's bench is the locked bench with ``eco/tb.patch`` and
       ``derivative/tb.patch``, which changes only these places: the case
       folder (``tests/cases/engines2`` when ``ENGINES`` is not 3), the
       frame of ``small_budget_frames`` (one row an engine), the bands of
       ``check_control`` (``i % ENGINES``), the frame height of
       ``count_retires_oldest`` (``ENGINES``), and the height, band and busy
       bit of the ``interleave`` run's busy sweep (``ENGINES - 1``); two
       comments name the bands anew. No locked case runs at two engines,
       since every case script reads ``ENGINES`` and expects 3; each has a
       two-engine case of the same name and purpose
     - ``make d4k-bench3`` (at three engines on the ECO sources: the same 12
       runs, verdicts and ``FIGURE`` lines as ``make eco-bench``);
       ``make REVISION=4k60 d4k-bench`` (12 of 12, 1.371 Gbin/s); the locked
       ``padding`` and ``se_band`` cases fail at two engines on the
       ``ENGINES`` read (run 023)
   * - 41
     - The grade's sign-off cannot stand on input digests without a list of
       its inputs, and an SDC or configuration edit for the engine count
       would change every released revision's inputs
     - Medium
     - ``runs/signoff-inputs-g1200.sha256`` from a ``--release`` run of the
       grade whose inputs equal ``2be57d9``'s, in ``make released-inputs``;
       the engine count lives in the make files and the derivative's source
       copy, never in the SDC
     - Run 024: the list, from the grade's ``--release`` run at ``ca55ce9``,
       and the release clone of ``38bc359`` (four lists unchanged)
   * - 42
     - An outline for 60% utilization is about 303 x 189 um of core while the
       main block's bands need about 310 x 198 um, so goals committed before
       a floorplan would fail or push the outline to about 48%
     - Medium
     - A band plan designed for the outline (:doc:`plan`, two-engine
       derivative): 14 banks in the north row, the last bank pair and the
       row memories in the south band, the pin span reaching down beside the
       south band; a placed trial before the goals
     - Run 023: the placed trial at 60.0% starting utilization reached setup
       +68.9 ps at SS and routed with no overflow; the goals (304.992 x
       191.430 um die) went in after it
   * - 43
     - A fifth flow with no time plan, and new sources without mutants and
       coverage in CI, break the requirements' CI rules
     - Medium
     - CI runs the derivative's lock, design, bench, coverage and mutants and
       its flow through detailed routing with its checks; the ECO revision's
       mutant draw moves to ``make signoff``
     - The CI dry run of the submitted commit (README)
   * - 44
     - A spare flop with its clock tied is an unclocked register that
       ``constrained`` rejects, and an extra register meets ``equiv``; a
       trial that leaves those checks out would pass a mix that sign-off
       fails
     - Medium
     - Spare flops only on a tree leaf and where every check accepts them;
       the trial runs structure, equiv, rtl, constrained, clocks and
       ``--early``
     - Run 023: with a flop on a leaf in each cluster, structure, equiv and
       rtl passed but our scan check rejected 39 unscanned flops, so the mix
       holds gates alone; with gates alone the trial passed structure,
       equiv, rtl, constrained, clocks, LVS and ``--early``

Runs on the tall layout
-----------------------

The findings that the routed tall layout can show, with what its runs gave
(run 005 unless named; records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 66

   * - #
     - Finding
     - Result
   * - 1
     - Channel fit
     - Global route on M2 to M7 with no overflow and no gcell edge short of
       tracks; detailed routing with 0 router markers. The floorplan check
       passes on the placed layout (north pin channels 7.6 um, south 5.6 to
       9.9 um, clock channel 6.0 um). Run 003, with more hold buffers, had
       a warning that 6% of the die asked for more than detailed routing can
       fill, up to 135% in the ring channel; it still routed clean.
   * - 2
     - Clock gating granularity
     - 165 coarse gates, listed with their taps in
       ``reports/clock_taps.txt``. The 145 gates over 64 registers are
       copied by place (255 copies, 420 gate cells in all) so that no gated
       tree is deeper than two levels. The
       own clock script, every flop and SRAM pin: insertion 330.9 / 262.7 /
       228.0 ps and skew 53.0 / 46.7 / 46.2 ps at SS / TT / FF. Before the
       copies (run 003) the deepest gated tree set the insertion at 420 ps.
   * - 4
     - Reset behind closed gates
     - The sign-off gate simulation runs the bench on the final netlist from
       three random starts and from all ones; the four-state reset check
       on ``6_final.v`` finds every control output known after reset.
   * - 11
     - SRAM power for IR
     - Each SRAM reads 3.09 mW on the workload from its Liberty clock-pin
       energy alone, above the 2.5 mW to count, so ``macro_mw`` adds
       nothing; static drop 1.07% per rail at 125.0 mW, with feed points
       where the top's M8 straps cross ours (sign-off ``power`` and ``ir``)
   * - 13
     - Port registers at the mean arrival
     - Sign-off ``clocks`` passes at every corner and mode: port registers
       within 21.5 ps of the mean arrival (the command's bound is 45.5 ps,
       5% of the period; the review's 30 ps is met too); the skew over all
       registers is 46.0 ps in the sign-off figure, 53.0 ps at SS over
       registers and SRAM pins in the own clock report

On the tall layout of release 1.0 (run 015, after the array fixes and with
the routed hold repair at 20 ps): insertion 333.7 / 266.3 / 232.5 ps and
skew 53.6 / 49.2 / 50.2 ps at SS / TT / FF in the own clock report, port
registers within 27.7 ps of the mean arrival (sign-off ``clocks``),
static drop 0.99% on VDD and 0.89% on VSS at 125.4 mW, hold at FF +2.1 ps.

Runs on the short layout
------------------------

The findings that the short layout can show (runs 009 and 010; the release
layout of run 015 where named).

.. list-table::
   :header-rows: 1
   :widths: 4 30 66

   * - #
     - Finding
     - Result
   * - 1
     - Channel fit
     - Global route with no overflow left after the router's rerouting; it
       warned that 8% of the die asks for more than detailed routing can
       fill (up to 141%, west end of the logic band), and detailed routing
       left 0 router markers. The floorplan check passes with the same
       channel widths as the tall layout.
   * - 2
     - Clock gating granularity
     - The same coarse gates and copies. Own clock script: insertion
       344.2 / 271.4 / 231.7 ps and skew 58.6 / 49.4 / 45.3 ps at SS / TT /
       FF, within the targets, but with 1.4 ps of skew margin at SS. With the
       west tap levelled 20 ps ahead and the gates' delay cells at their
       drivers (case 27), run 015: insertion 324.9 / 253.9 / 221.5 ps and
       skew 54.6 / 39.0 / 39.6 ps; the clock-pin slew at TT is now 54.0 ps
       (limit 60).
   * - 4
     - Reset behind closed gates
     - Sign-off gate simulation 24 of 24 on the short netlist; the
       four-state reset check on its ``6_final.v`` finds every control
       output known after reset.
   * - 10
     - Re-stitched scan in the short revision
     - The short flow reads the tall stitched netlist and runs no scan
       stage. Sign-off ``frozen`` (ports and logic against that netlist): 0
       changes, after the first layout had failed it with 18,979 rebuilt
       register cones (run 009); the scan check shifts all 16 chains in the
       tall chain order.
   * - 11
     - SRAM power for IR
     - 125.2 mW on the workload at TT; static drop 1.02% on VDD and 1.14%
       on VSS with the feed points of the top's straps seen from the raised
       south edge (estimates, typical SRAM views).
   * - 13
     - Port registers at the mean arrival
     - Sign-off ``clocks`` passes in every mode and corner, but the latest
       port register (``u_cplx_pass.head_data[16]``) sits 35.7 ps after the
       mean at SS (28.4 TT, 23.3 FF): inside the command's 45.5 ps, above
       the 30 ps that the plan aims for. With the west tap levelled ahead
       (case 27), run 015: 23.6 ps, inside the plan's 30 ps.
   * - 19
     - West and east pins beside the south macros
     - Pin compare: 503 west, north and east pins unchanged from the
       north-west corner. West and east pins lie 54.5 to 118.5 um above the
       short die's south edge, inside the upper 64 um of its logic band and
       above the south macros (47.9 um).

Not changed
-----------

The locked cell limit of 160,000 is twice the planned 80,000. It stays: it is
a ceiling, because synthesis settings alone move the count by half, and the
engine-count rule holds the design to the size that the sign-off tools fit on
one machine.
