004 Clock tree rebuilt
======================

Commit ``2bb537c``; ``make final`` on 8 threads, then ``make clock-report``
on the extracted final layout. Figures in ps.

Starting point
--------------

The tree of run 003 missed its targets on the extracted layout: ``core_clk``
insertion 420.4 ps at SS (cap 380) and skew 76.2 ps (target 60). The latest
sink was the clock pin of activity bank 14, hung with a ``BUFx4`` on the net
above the nearest register leaf, 32 um away; it arrived 49 ps after the
registers' mean of 371.5 ps. The registers themselves were levelled to the
deepest gated tree: an input FIFO slot gate reaching 257 registers spread
over an engine's stretch (1,237 um of tree wire), four levels and 153 ps
under its gate.

Trials at the clock-tree stage
------------------------------

Each trial ran from placement through the clock-tree stage (about 2.5
minutes), then the clock report on placement estimates at SS and TT.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Level target
     - Insertion SS
     - Skew SS
     - Worst edge
     - Finding
   * - a
     - Gates over 64 registers copied; SRAM branch from the tap net with
       delay cells beside the SRAM
     - 320 to 628
     - 805
     - 209
     - 172
     - Levelling ran away: each round the target rose by about 100 ps. The
       SRAM branches' delay cells, legalized along the pin channels, took
       far more than their 20 ps each, so an SRAM overshot and every other
       branch chased it.
   * - b
     - Later rounds keep the first round's target; SRAM buffer at the tap
     - 320
     - 452
     - 139
     - 178
     - The SRAM pin (25 fF) at the end of a 100 um wire from a ``BUFx8``
       took a 177 ps edge and came 120 ps late.
   * - c
     - A ``BUFx12f`` beside each SRAM pin, fed by the buffer at the tap
     - 320
     - 473
     - 161
     - 177
     - The SRAM branch hung on the tap net, below the tap buffer's own
       delay cells, so the delay counted twice (the path showed ten delay
       cells ahead of the tap buffer and eight more in the SRAM branch).
       Gate-group buffers placed at the tap left 176 ps edges at gates
       100 um away.
   * - d
     - SRAM branches from the driver net; a gate driver per tap, gate
       groups of 8 at their centres
     - 384
     - 570
     - 190
     - 336
     - One gate driver with 24 group buffers spread over the engine: a
       323 ps edge at the far group buffers.
   * - e
     - The gate driver's net given to the tree builder with the gates as
       its sinks (no group buffers)
     - 366
     - 398
     - 35
     - 82
     - Skew met. The latest register had two delay cells too many (round
       rounded up), and the root at the foot of the centre channel left
       the port driver a long wire (37 ps).
   * - f
     - Root ``BUFx24`` beside the pin, ``BUFx24`` trunk drivers, a delay
       cell only once a branch is 70% of a step short, no ``BUFx4`` in the
       tree
     - 352
     - 390
     - 34
     - 93
     - Kept; routed below.

Result on the routed layout
---------------------------

Trial f through routing, fill and GDS (``make final``, 4 minutes from
synthesis), then ``make clock-report`` with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Mean
     - Skew
     - Clock-pin slew
     - Worst slew in the tree
   * - SS
     - 378.3
     - 350.4
     - 55.7
     - 34.9
     - 84.2 (trunk, ``clock_trunk_east/A``)
   * - TT
     - 292.0
     - 268.5
     - 46.6
     - 26.6
     - 84.2
   * - FF
     - 243.5
     - 222.2
     - 42.7
     - 23.0
     - 87.8

``ring_clk``: 125.8 ps at SS, skew 6.0 ps. Limits: insertion 380 ps and skew
60 ps at every corner, clock-pin slew 60 ps at TT; all met. Insertion at SS
is 1.7 ps under its cap, far from the plan's aim of 300 ps. The earliest sinks
are SRAM clock pins (322.5 ps at SS): on extracted wires the SRAM branches
come earlier than the placement estimate that levelled them.

The flow's own timing (slow and fast corners loaded together): setup
+26.8 ps, hold +0.7 ps, 164,731 cells, utilization 74.1% (run 003: 173,478
cells, 76.1%), 0 router markers, global-route overflow 0. Hold repair again
stopped at its buffer limit (RSZ-0508, 25,084 buffers), most of them on SRAM
inputs, which need about 50 ps of hold.

The slowest edge in the tree is the root's run down the centre channel
(124 um on M7 at twice the width), 84 ps at TT. The sign-off command's clock
slew is read at clock pins, where it is 26.6 ps. A repeater on the run would
add about 20 ps of insertion, which the SS figure has no room for.

The sign-off electrical check on run 003 had found ``qreq_valid`` meeting
logic without a buffer: setup repair had removed its port buffer. Port
buffers are now kept with ``set_dont_touch`` (run 005).
