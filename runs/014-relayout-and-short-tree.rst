014 Both revisions laid out again, and the short revision's tree
================================================================

Two changes reached the layouts. The RTL change of run 012, which closes the
two reads past an array's end that reached a register, changed the
synthesized netlist, so both revisions were laid out again from it. The
short revision's clock tree got two settings of its own for the margins that
run 010 had left thin. The tall revision's flow settings did not change.

Short tree: cause
-----------------

On the short layout of run 010, the latest register at SS was
``u_rate_ctrl.set_band_log[9]`` at 344.2 ps, and the latest port registers
were the west input registers of ``u_cplx_pass`` at 36 ps after the mean.
Both sat on the west tap's register tree. Reading the arrivals of each tap's
registers on the extracted layout, the west tap's came at 336.9 ps against
294.7 to 303.5 ps for the other four taps:

.. list-table::
   :header-rows: 1

   * - West tap registers, SS
     - Levelled (placement)
     - After hold repair
     - Routed
   * - West tap
     - 292.2 ps
     - 298.9 ps
     - 336.9 ps
   * - Other taps (range)
     - 278.2 to 285.1 ps
     - 278.2 to 285.0 ps
     - 294.7 to 303.5 ps

The levelling had left the west 4 ps over its target, hold repair added
7 ps there, and routing added 38 ps in the west corner against 13 to 21 ps
under the engines. The west corner is the most crowded part of the short
layout, with the west pin band, the input skid registers and their hold
buffers. The tall layout shows the same pattern, smaller (west tap 319.9 ps
against 294.7 to 301.1 ps).

Short tree: fix
---------------

``short_clock_tap_leads {west 20}`` levels every branch of the west tap (its
register tree, its clock gates and its SRAM branches) one levelling step,
20 ps, ahead of the target. With the same netlist as run 010, this gave an
SS skew of 45.7 ps, an insertion of 317.4 ps and port registers within
18 ps in a trial.

The RTL change of run 012 then moved placement, and the same setting on the
new netlist gave an SS skew of 78.0 ps. The latest register was behind the
output clock gate of engine 0's staging buffer, in the south edge row beside
the staging SRAMs. The two delay cells that levelled that gate had been
legalized 22 um from it, which added 47 ps of wire and a 66 ps edge at the
gate. ``short_clock_gate_delays_at_driver 1`` now places the delay cells
of a gated branch at the driver of the gate's clock net, inside the logic,
and the wire from there to the gate is the one that the leaf buffer drove
before. A placement halfway between the two was tried as well; its delay
cells landed on a path that then missed setup by 191 ps at the final stage.

Tall hold at the fast corner
----------------------------

The first sign-off timing of the new tall layout (``--only`` slack and the
recorded figures) failed hold at FF in all three modes: -7.2 ps from
``se_data[23]`` into ``u_se_demux.skid_data[23]``, 47 endpoints, where the
flow's own final timing read +5.8 ps. Input ports count from the register
nearest the mean clock arrival; the flow picks it with both corners loaded
and sign-off at each corner alone, and here the two differed by 13 ps at FF.
The short revision had shown the same on its first layout (run 009, 5.7 ps),
and its routed hold repair already aims at 12 ps. The tall revision's now
aims at 20 ps (``routed_hold_margin``), which added about 12,800 hold buffers
on the routed layout and raised its utilization from 72.9% to 76.0%.

Results
-------

Own clock report (every register and SRAM clock pin, extracted final
layout) and the flow's final timing, before and after. The short figures
before are run 010's (layout of ``e880194``), the tall ones run 005's
(layout of ``2cc2ad2``); after is the layout of release 1.0 (run 015, commit
``df1a4a5``, with the tall hold margin of ``80761d9``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tall before
     - Tall after
     - Short before
     - Short after
   * - Insertion SS / TT / FF (ps)
     - 330.9 / 262.7 / 228.0
     - 333.7 / 266.3 / 232.5
     - 344.2 / 271.4 / 231.7
     - 324.9 / 253.9 / 221.5
   * - Skew SS / TT / FF (ps, at most 60)
     - 53.0 / 46.7 / 46.2
     - 53.6 / 49.2 / 50.2
     - 58.6 / 49.4 / 45.3
     - 54.6 / 39.0 / 39.6
   * - Clock-pin slew at TT (ps, at most 60)
     - 27.7
     - 27.3
     - 30.3
     - 54.0
   * - Latest port register from the mean, SS (ps, plan: 30)
     - 21.5
     - 27.7
     - 35.7
     - 23.6
   * - Setup / hold, flow's final timing (ps)
     - +27.9 / +5.7
     - +22.6 / +19.7
     - +2.2 / +12.0
     - +16.7 / +12.1
   * - Cells in the final layout
     - 158,430
     - 174,206
     - 160,420
     - 160,255
   * - Utilization
     - 72.1%
     - 76.0%
     - 77.7%
     - 77.5%

The port register figures are the sign-off command's (``clocks``), from
run 015 (release 1.0). Both short figures that run 010 left thin are better:
skew at SS by 4.0 ps and the latest port register by 12.1 ps,
inside the plan's 30 ps.

The new thin margin is the clock-pin slew of the short revision at TT,
54.0 ps against 60, at the clock pin of engine 1's staging output gate,
whose delay cells now drive the wire to the gate. The tall revision's
skews at TT and FF rose by 2.5 and 4.0 ps with the new placement, and its
latest port register moved from 21.5 to 27.7 ps from the mean, still inside
30 ps; its tree settings did not change.

The own checks passed on both layouts: clock report at three corners,
utilization, SLVT share (2.2% tall, 2.7% short), scan shift of all 16
chains (28,636 flops, lengths 241 to 1,893), the four-state reset on RTL
and netlist, and the pin compare (503 pins unchanged).
