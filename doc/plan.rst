Anglesite-CABAC specification
=============================

Anglesite-CABAC is the entropy coder and rate controller of a broadcast
camera encoder for AVC-Intra and XAVC Intra. Pre-analysis sends one record per
macroblock a frame ahead of coding, from which we derive an activity class per
macroblock and an estimated bit count per macroblock row. While that frame is
coded, the rate controller hands out a quantizer for each macroblock, and
``NUM_ENGINES`` engines turn the encoder's syntax elements into CABAC slices,
one slice band each, which leave on one 128-bit link. The block is one flat
level in ASAP7 at 1.1 GHz. The ports, word formats and registers are in
:doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - Module
     - Clock
     - Function
     - Instances (estimate)
   * - ``se_demux``
     - core
     - Input skid buffer for ``se_``, steers each word to its band's engine,
       checks the interleave rules
     - 1,000
   * - ``cplx_pass``
     - core
     - Activity classes and row estimates from ``pa_`` records; frame set
       bookkeeping
     - 3,000
   * - ``act_map``
     - core
     - 16 banks of activity classes, a write port for the complexity pass and
       a read port for the rate controller
     - 4,000
   * - ``rate_ctrl``
     - core
     - Row and macroblock quantizers, frame size cap, row counts
     - 5,000
   * - ``cabac_engine``
     - core
     - Binarizer, bin buffer, arithmetic coder and bit packer of one band
     - 16,000 each
   * - ``bs_arbiter``
     - core
     - Drains the engines' staging buffers onto ``bs_``
     - 1,500
   * - ``ring_node``
     - ring
     - Ring packets for this node, forwarding, responses
     - 1,000
   * - ``reg_file``
     - core
     - Registers, reached from the ring node over a four-phase handshake
     - 2,000

The number of engines is chosen after the first synthesis: the value from 3
to 5 whose synthesized count is nearest 80,000 while the level stays under
about 110,000 cells, the size that the sign-off tools fit on one machine.
With one band carrying 1.6 times its share, N engines sustain 1.1 x N / 1.6
Gbin/s, so two engines (1.375) cannot hold 4K 120p at Class 480 (1.6 Gbin/s)
and are used only if three do not fit.

That rate holds within a frame. The frame's last band pads only after every
band has finished, and the next frame starts once the padding has been
staged (:doc:`interface`, section *Frame end*), so over a run of frames the
rate is lower, the more so the shorter the frame. The testbench's workload
figure is taken over a run of frames: the run's bins over the cycles from the
edge that takes its first word on ``se_`` to the last beat of its heaviest
band (the band with the most bytes), padding included when that band is the
frame's last.

The estimates above proved low. An ASAP7 scan flop has only an inverted
output, so with register polarity kept every flop brings an inverter, and
every register with an enable or a reset brings a select as well; a register
costs about three cells. The first synthesis gave about 29,300 cells an
engine, of which the 411-context cache is about 10,000, and 16,400 for the
shared logic. The counts were 104,372 cells at three engines, 133,033 at four
and 164,396 at five, so the design has three engines (``NUM_ENGINES`` 3) and
33 SRAMs. Three engines sustain 2.06 Gbin/s with one band at 1.6 times its
share, above the 1.6 Gbin/s that 4K 120p at Class 480 needs.

Engine
------

The binarizer reads the band's syntax element words and the row-above
neighbour data and writes one bin per cycle, with its context index, into the
bin buffer. The bin buffer is two ``fakeram_256x64`` macros holding even and
odd words of four 16-bit bin entries, so the binarizer writes one while the
coder reads the other. The arithmetic coder codes one bin per cycle from its
context cache and hands renormalization bits to the bit packer, which resolves
outstanding bits and carries, packs bytes, inserts emulation prevention bytes
and stages 256-bit words in a ``fakeram7_64x256`` for the arbiter.

The context cache is flip-flops: the 7-bit state (6-bit pStateIdx and valMPS)
of every context that an I slice can use, ctxIdx 0 to 10 and 60 to 459 (411
contexts, field contexts included). At ``SLICE_START`` the coder reads the
context table (``fakeram7_128x64``, four contexts a word) and computes the
initial states for the slice quantizer, four contexts a cycle (ITU-T H.264,
clause 9.3.1.1), about 115 cycles.

Bin loop. The loop registers are the range (9 bits) and the state and MPS of
the bin in flight. The next bin's context is read from the cache a cycle
ahead. A bin's new state is written into the cache at the end of its own
cycle, so a bin two or more places later reads it from the cache; when two
bins in a row share a context, a compare of their indices selects the state
just computed instead of the cache read. The LPS range is looked up for all
four range quadrants in parallel, so the loop holds a 4:1 select, a 9-bit
subtract, the MPS or LPS choice, the renormalization shift and the state
transition. The low register follows one stage behind, because the range
never depends on low. Carries and outstanding bits are resolved in the
packer.

Rate control
------------

Rows and bands. Band ``b`` holds rows ``b x BAND_ROWS`` up to
``min((b + 1) x BAND_ROWS, FRAME_HEIGHT) - 1``. A 4K frame of 135 rows over
three bands of 45 rows gives 45 rows each; over four bands of 34 rows it
would give 34, 34, 34 and 33.

Log domain. The controller works on base-2 logarithms in eighths, so it needs
no divider. For ``x >= 1`` with its leading one at bit ``k``,
``L(x) = 8k + f``, where ``f`` is the three bits below the leading one, with
zeros filled in below the last bit where ``k < 3``. For example ``L(1) = 0``,
``L(3) = 8 x 1 + 4 = 12`` and ``L(12) = 8 x 3 + 4 = 28``. We define
``L(0) = 0``, which the band boost needs when a band's estimates are all 0.

Row quantizer. The row estimates ``E[r]`` are the bits that the rows would
take at ``QP_REF``, and bits halve for every 6 steps of quantizer. When the
first request of row ``r`` (``mb_x`` 0) is taken,

* ``E_left = max(1, E_total - E_done)``, where ``E_total`` is the sum of the
  frame's row estimates and ``E_done`` that of the rows already completed,
* ``B_left = max(1, B_cap - bits_done)``, where ``B_cap = 8 x FRAME_BYTES -
  RC_OVERHEAD`` and ``bits_done`` is the actual bits of the completed rows,
* ``qp_row[r] = QP_REF + floor((6 x (L(E_left) - L(B_left)) + 4) / 8)``.

A row is completed when its band's packer reports its last macroblock. A
completion that arrives in the 8 cycles before the request may be left out,
so rows that start together may see different completions; with no completed
row, every row of the frame gets the same ``qp_row``. The actual bits of a
completed row are stored in the row count memory (``ROW_BITS``).

Band boost. Each band's estimate ``E_band[b]`` is the sum of its rows'
estimates. A band is over its share once
``L(counted[b]) + L(E_total) > L(B_cap) + L(E_band[b])`` with
``counted[b] > 0``, and its macroblocks then get ``boost[b] = BOOST``, else 0.

Macroblock quantizer. ``qp = clip(QP_MIN, QP_MAX, qp_row + boost[b] +
OFFSET[class >> 4])``.

Counts. Each packer reports its band's count after every 16th macroblock of
the slice and after the last macroblock of each row: the number of macroblocks
coded so far in the slice and ``counted[b]``, the bits of the band's NAL units
of the frame so far after emulation prevention, plus the bits still held in
the coder and packer, plus 16. The held bits are the byte held back for a
carry (8 bits), each 0xFF byte of the run behind it (the outstanding bits) at
12 bits, the partial byte and the 10 bits of the low register. A later carry
turns the run into zero bytes, which take an emulation prevention byte for
every two, hence the 12 bits; the held byte itself never becomes zero. The
count is thus an upper bound on the final size, after emulation prevention, of
everything that the band has coded.

Frame size cap. The encoder keeps every macroblock under 3,200 bits
(``128 + RawMbBits`` for 8-bit 4:2:0, ITU-T H.264, clause 7.4.5), and
emulation prevention adds at most one byte for every two, so a macroblock
takes at most ``WORST_MB = 4816`` bits in the stream. A macroblock without
residual is coded as ``I_16x16`` with pattern 0, no luma DC coefficient,
``intra_chroma_pred_mode`` 0 and ``mb_qp_delta`` 0. It has 10 bins:
``mb_type`` 6 (one of them terminating), ``intra_chroma_pred_mode`` 1,
``mb_qp_delta`` 1, ``coded_block_flag`` 1 and ``end_of_slice_flag`` 1
(terminating). A context-coded bin costs at most 6 bits (the smallest LPS
range, 6, at a range of 256, shifts six times) and a terminating bin with
value 0 at most 1, so such a macroblock takes at most 50 bits, 75 with
emulation prevention; ``WORST_NORES = 80``.

When a request of band ``b`` is answered, let ``counted = sum of counted[b]``,
``P_n`` and ``P_0`` be the answered macroblocks not yet covered by a count
with and without residual, and ``U`` the frame's macroblocks not yet answered,
this one included. The reserve is
``R = WORST_MB x P_n + WORST_NORES x (P_0 + U - 1)``. The macroblock may have
residual if ``counted + R + WORST_MB <= B_cap``; otherwise ``no_residual`` is
set.

Why the frame cannot overrun. Let ``I = counted + WORST_MB x P_n +
WORST_NORES x (P_0 + U)``. At the frame's first answer ``I = WORST_NORES x
W x H``, and the registers must give ``B_cap >= WORST_NORES x W x H``. A 4K
frame has 32,400 macroblocks, so that is 2,592,000 bits, against 3,991,808 for
the 500,000-byte frame of 4K 120p at Class 480. An answer with
residual is given only when it keeps ``I <= B_cap``, and one without residual
moves one macroblock from ``U`` to ``P_0`` and leaves ``I`` unchanged. A count
replaces the reserves of the macroblocks that it covers by the growth of the
band's count. Between two counts that growth is at most 3/2 of the bits coded
for those macroblocks, and over all of a band's counts of a frame at most 12
bits more, since the partial byte and the zero run of emulation prevention
move between counts but do not add up. A reserve holds 3/2 of its
macroblock's bits plus 16 (``WORST_MB``) or plus 5 (``WORST_NORES``), so
within a slice ``I`` grows by at most those 12 bits a band, and only where
counts cover macroblocks without residual alone. ``I`` does grow at a band's
first count, which also holds the band's start codes, headers, alignment and
the count's margin of 26 bits (the low register's 10 and 16), and no reserve
covers those. ``RC_OVERHEAD`` must cover both, that is
``(4 x u + H + 2) x 12 + 8`` bits for each band with ``u`` NAL units and
``H`` header bytes in all. An answer keeps ``I <= B_cap``, so when the frame
ends, ``I``, which is then the final count of every band and bounds the
frame's bytes, stays within ``B_cap + RC_OVERHEAD = 8 x FRAME_BYTES``. With
five slices of one NAL unit and up to 150 header bytes each that is
``5 x ((4 + 150 + 2) x 12 + 8) = 9,400`` bits; the reset value 8,192 covers
headers up to 128 bytes.

A band may hold at most 255 answered macroblocks whose reserves no count has
released yet. A request of a band at that limit waits, and with it every
later request, until a count of that band arrives and the controller has
retired the macroblocks that it covers, one a cycle. Besides the macroblocks
that the encoder has requested ahead of the words it sent, the limit holds
macroblocks whose words were sent but that no count covers yet: words in the
engine's input and bin buffers, up to 15 coded macroblocks of the band's
current group of 16, the last macroblock of the group, whose
``end_of_slice_flag`` is coded only when the next macroblock's first word or
``SLICE_END`` arrives, and the macroblocks of a count whose retire walk has
not ended. A request can therefore wait at the limit while the engine still
holds words. When the words up to macroblock ``s`` have been sent, the
engine has coded them and the output has taken their beats, the counts cover
``16 x floor(s / 16) >= s - 15`` of the ``s + 1`` macroblocks, so at most 16
sent macroblocks stay held. An encoder that asks for macroblock ``n`` only once it has sent
the words up to macroblock ``n - 239`` has 238 requested macroblocks without
their words, and the limit then holds at most 254: the request is answered
without more words. At ``n - 240`` the band can stay at 255 until the
encoder sends more. A frame's macroblocks stay held until its counts or its
end release them while the next frame is answered, so the count of
macroblocks runs on across the band's slices (:doc:`interface`, section
*Interleave rule on se\_*).

Padding. The frame's last band pads the frame to exactly ``FRAME_BYTES``
(:doc:`interface`, section *Frame end*). A ``cabac_zero_word`` takes three
bytes, ``00 00 03``, so it alone cannot reach every size: a pad of ``P``
bytes is ``P div 3`` words and ``P mod 3`` ``trailing_zero_8bits`` after the
NAL unit (ITU-T H.264, clause 7.3.2.10 and Annex B). For a class size
``S`` and a frame coded to ``S - 4`` bytes, that is one word and one zero
byte. The slice's last byte before the padding is never zero, since it holds
the stop bit, so the first ``00 00`` pair always gets its ``03``.

Interleave on se\_
------------------

An engine buffers 8 input words. Two rules on the encoder keep the shared
``se_ready`` from stopping the block (:doc:`interface`, section *Interleave
rule on se\_*): a band's run of words is at most 8 while another band has words
to send, and no word of frame ``f + 1`` goes before every band's ``SLICE_END``
of frame ``f``. A run of 8 words is absorbed by the band's buffer while the
others drain at one word every few cycles; a frame-order breach would hang the
block, because the last band's padding waits for every band to end the frame.

Resets
------

Each reset pin passes a two-stage ``reset_sync`` in its own domain and then
acts as a synchronous reset; ASAP7 has no scan flop with an asynchronous
reset. The synchronized core reset is pipelined in two more stages to the
regions of the die. Clock gates OR the local reset into their enable, so every
register sees its reset even when its group is idle. In test mode the
synchronizers are bypassed. The ring reset pin then drives the ring node's
reset directly. The core reset pin drives the reset distribution register,
and each unit takes its reset from a register of its own behind it. Both are
scan flops, so in capture a unit's reset is the value shifted into its
register, and a change of the pin puts the logic in or out of reset from the
third ``core_clk`` edge after it.

The only crossing between the domains is the register access between
``ring_node`` and ``reg_file``: a four-phase request and acknowledge through
``sync_2ff`` wrappers, with address and data held stable while the request is
high. The core's reset state also crosses to the ring side through a
synchronizer, so that the node refuses requests while the core is in reset.
Nothing crosses the other way: a ring reset needs no action in the core.

Minimum length. The core logic is in reset from the fifth core edge after the
pin falls (two synchronizer and two distribution stages) and must stay there
long enough for the ring side to see it: the ring side samples the core reset
state through two ``ring_clk`` stages, and a pulse is caught for certain only
if it spans three ring edges, so the core must be held for at least 3 ring
cycles (30 ns) plus the 5 core cycles of its own synchronizer and
distribution, 34.5 ns. The ring reset must clear the ring node: 2 ring cycles
of synchronizer and 1 of action, 30 ns. Both minimums are set to 40 ns, 4 ring
cycles and 44 core cycles, which leaves a ring cycle of margin.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 14 14

   * - Clock
     - Port edge
     - Source
     - ``func``
     - ``capture``
     - ``shift``
   * - ``core_clk``
     - north
     - pin
     - 0.909 ns (0.833 ns in the 1,200 MHz grade)
     - 10 ns
     - 10 ns
   * - ``ring_clk``
     - south
     - pin
     - 10 ns
     - 10 ns
     - 10 ns

The clocks are asynchronous. Setup uncertainty is 27 ps and hold 8 ps on both
in every mode. ``func`` has ``test_mode`` 0 and ``scan_en`` 0, ``capture`` 1
and 0 (stuck-at capture at the shift rate) and ``shift`` 1 and 1. Each
crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one
function period of ``core_clk`` with ``set_false_path -hold``, in every mode;
the reset pins into ``reset_sync`` get the same bound.

Clock gating uses ``ICGx*_ASAP7_75t_*`` cells behind the ``clock_gate``
wrapper, with ``scan_en`` on the test enable. Gating is coarse: one gate for
each register group of a unit stage (tens per engine), so that each gate sits
at the level of a tree tap and can be balanced. Finer enables stay as data
enables.

Scan has 16 chains of ``SDFH*`` flops. Chains 0 to 14 hold the ``core_clk``
flops, balanced in length, and chain 15 the ``ring_clk`` flops, so no chain
crosses a clock. Flops are swapped after the floorplan and stitched after
the first global placement, once each flop's clock branch (its tap, or its
clock gate copy) is fixed in the netlist: a chain runs through one branch
after another and by location within each, so that a hop between two flops
meets hold at the fast corner without delay cells wherever both share a
branch. No chain ends on a synchronizer's first stage.

Timing plan
-----------

The period is 909 ps at SS, 0.63 V, 100 C, with 27 ps of uncertainty and 5%
OCV on cells and nets (10% on the SRAMs, which have typical timing only). The
SRAMs give 218 ps from clock to output (240 ps with the derate) and need 50 ps
of setup and hold, so each macro input comes from a register at the logic
band's edge by its channel, and each read lands in a register before any logic
but a bank select.

Quantizer path. The row quantizer is computed before the row-start request.
A request then takes 7 cycles of the 10 allowed: request register, two stages
out to the bank, the SRAM read with its data landing in a register by the rate
controller (218 ps plus about 300 um of buffered wire), offset lookup and add,
clip, and the output register. Every bank gets the same number of stages,
whatever its distance.

Port budgets count from the mean clock arrival at our registers, because the
top balances our insertion delay against its neighbours. The external share is
50% on ``pa_``, 40% on ``se_``, ``qreq_`` and ``qp_``, 45% on ``bs_`` and
4 ns on the ring. Inputs land in a register near the pin and outputs leave
from one, which leaves 50% to 60% of the period for the wire.

Clock tree. The target is 300 ps of insertion at the slow corner, under the
380 ps cap, and 60 ps of skew across every flop and SRAM clock pin at every
corner. Registers on port paths should sit within 30 ps of the mean arrival.
The sign-off command's bound on them is 5% of the period (45.5 ps).

Floorplan
---------

The macros take about two thirds of the core, so their packing sets the die.

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 18 28

   * - Role
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Activity map
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - 22,471
   * - Row estimates and counts, bin buffers
     - ``fakeram_256x64``
     - 2 + 2N
     - 16.72 x 42.0
     - 5,618
   * - Context tables
     - ``fakeram7_128x64``
     - N
     - 16.72 x 21.6
     - 1,083
   * - Row-above data
     - ``fakeram7_256x32``
     - N
     - 8.36 x 42.0
     - 1,053
   * - Output staging
     - ``fakeram7_64x256``
     - N
     - 33.25 x 46.8
     - 4,668
   * - Total
     -
     - 33
     -
     - 34,894

Utilization here is standard-cell area (taps and buffers in, fill and decap
out) over the core less the SRAM footprints and their halos; the sign-off
figure counts the macros too and reads higher. The outline is a 1.6:1
rectangle with the long edges north and south, sized from the synthesized
area for 60% utilization; the first estimate is about 330 x 206 um.

The die is three bands that follow the data flow.

* North band, about 86 um: the 16 activity banks in mirrored pairs across the
  whole width, flipped vertically so that their pins are at the bottom, next
  to the logic. ``core_clk`` enters at the north edge through the centre
  channel.
* Logic band, about 70 um: ``se_demux``, ``cplx_pass``, ``rate_ctrl``,
  ``reg_file`` and the two row memories at the west end by the west pins,
  then the engines from west to east (binarizer, coder, packer), each with its
  row-above memory by the binarizer and its context table by the coder, and
  ``bs_arbiter`` at the east end by the east pins.
* South band, about 48 um: each engine's staging buffer and two bin buffers
  under its own logic, mirrored in pairs, about 67 um of macro width an
  engine. ``ring_node`` and the ring and test pins sit in a channel at the
  south centre.

Every fakeram signal pin is on the macro's left edge on M4, so macros go in
mirrored pairs whose pin edges face a shared channel. A channel holds the pin
escape and the hold buffers that the SRAM inputs need (about five an input at
the fast corner); the registers that drive and receive a macro sit at the
logic band's edge next to its channel. West and east pins stay within the
upper 64 um of the logic band. Signals route on M2 to M7, over the macros on
M5 to M7. The power grid is M1 and M2 rails, M5 and M6 straps, and M7 straps
that are the block's supply pins for the top's M8; M8 and M9 are not used.
Static drop is at most 3% per rail.

Short revision
--------------

The proxy encoder takes the south 3% of our height across the full width
after the first hand-off. The short revision starts from the tall revision's
netlist after scan swap and stitching, with its chain order, and redoes
floorplan, placement, tree, routing and repair; only physical repair changes
that netlist. West, north and east pins keep their coordinates from the
north-west corner, and ring and test pins move up with the south edge. Every
target holds there, the insertion cap included.

The strip is 3% of 211.140 um, or 6.33 um, which we round up to 24 rows
(6.48 um); an even count keeps the rails in the same order. The short die is
therefore 336.312 x 204.660 um. The north band keeps its place under the north
edge and the south band its place on the south edge, so the logic band loses
the 6.48 um, and utilization starts near 65% (the free area falls from about
29,600 to 27,500 um2).

ECO 1 (release 1.2)
-------------------

Release 1.2 is the short revision with one functional ECO, which adds the
input hold and the stray band flag of :doc:`interface` (``CONTROL.SE_HOLD``,
``STATUS.SE_BAND``). The tall revision keeps release 1.1's function.

The hold closes two gaps around the context table. Without it, a
``SLICE_START`` sent in the cycle after a ``STATUS`` read has sampled the
busy bits starts an initialisation that reads the table while the ring still
writes it, and after a core reset alone ``se_ready`` rises while the ring
node still refuses every access, so a slice can start on a table that is not
trusted. With the hold reset to 1 and cleared by software after the table
load, no word reaches an engine until the table is whole. The flag closes
the other gap: a word for a band at or past the frame's band count reached
that band's engine, whose bytes were then counted into the frame's total.
Such a word is now dropped and flagged.

We make the change as an ECO on the short revision's final layout, not as a
new netlist. The top has integrated release 1.1 already, and a new synthesis
would rename every gate and bring a new layout, new timing views and new
test patterns for every chain. The logic is 45 gates and 4 flops beside the
register file and the input stage, and no port path changes, so every start
cell, the clock tree, the pins and the outline can stay. The RTL, testbench
and flow scripts of release 1.1 stay unchanged, so that ``make`` rebuilds
release 1.1 to the byte. The new function is a patch
(``eco/rtl.patch``, ``eco/tb.patch``) that ``make eco-sources`` applies to
a copy in the build folder, and the ECO stage (``eco/eco1.tcl``) edits the
short revision's final database by query on its register names. Runs 018
(the plan) and 019 (the release run) give the details.

1,200 MHz grade (release 1.3)
-----------------------------

The grade is release 1.2 at 1.2 GHz, for a faster part that takes the block
in the short revision's slot. Function, ports, registers and pin order are
release 1.2's, and no RTL change is planned. Unlike ECO 1 it is a new
implementation: the patched copy (``rtl/`` with ``eco/rtl.patch``) is
synthesized anew at 833 ps and placed, clocked and routed from scratch, while
the tall, short and ECO layouts are still rebuilt to the byte.

Outline and pins. The outline is the short revision's, 336.312 x 204.660 um,
and each of the 605 pins keeps that revision's coordinates and layer. The
floorplan takes the short revision's macro places: the bands and channels
come out of the same rules in the same core, and the logic band's macros,
whose places the rules spread by register count, are set where the short
revision has them, since ECO 1's four flops would move them by up to 0.27 um.
The macro stage stops if any macro differs from the short revision's pin
stage. Any later move needs a reason from a path or congestion report, given
in the run record.

Clocks and modes. ``core_clk`` runs at 1.2 GHz in ``func`` and at 100 MHz in
``capture`` and ``shift``; ``ring_clk`` runs at 100 MHz in every mode. The
function period is set once for each revision, as ``FUNC_PERIOD_PS`` in the
make files: 909 ps for the tall, short and ECO revisions and 833 ps for the
grade. Synthesis, every layout stage, the views and the hand-off SDC read it
from there, and each sign-off configuration sets it in its modes. The
constraints stop with an error where it is unset. The crossing bounds, the
reset-pin bound and the layout's bound on the test controls are one function
period in every mode, so the grade's are 833 ps. The capture and shift clocks
stay at 10 ns. The read-back of the hand-off views checks that the ``func``
SDC's period equals the limits file's ``period_ns``.

Clock targets. Insertion is at most 380 ps to every flop and SRAM and skew at
most 60 ps, at every corner. Clock-pin slew has the sign-off bar of 60 ps at
TT; our clock report gives SS and FF beside it. At SS it would read about 71
to 73 ps on the inherited floorplan (the project's SS/TT ratios), so the bar
stays at TT, and the tree aims below the short revision's 55.9 ps there. The
port registers must lie within 5% of the period (41.7 ps) of the mean
arrival, and we aim for 30 ps. The hold margins are release 1.1's (8 ps at the
tree and after routing, from the spread between the flow's and sign-off's
hold at the ports and scan inputs, run 016).

Closure budget. The short revision reached about 868 ps of the 909 (setup
+40.5 ps at SS), so the grade needs some 36 ps more and a margin.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Lever
     - Budget
     - Reason
   * - Synthesis
     - 833 ps at SS, medium effort, SLVT views of the logic and buffer cells
       beside the LVT ones; flops stay LVT
     - A trial synthesis estimated 833 ps missed by 3 ps with LVT alone and
       met by 1 ps with SLVT allowed, at 4% SLVT cells and 1% fewer cells.
       High effort kept the medium build (0.5% worse by its own estimate).
   * - SLVT cells
     - At most 15% of cells (limit 35%): synthesis about 4%, repair and the
       clock tree's SLVT buffers and gates the rest
     - An SLVT cell leaks about ten times its LVT twin at TT, so each
       percent of the cells in SLVT adds about 15 uW of leakage at TT
       (about 0.1 mW at SS, where leakage is seven times higher); the SRAMs'
       4.3 mW dominate either way. Speed still goes only to the paths that
       need it.
   * - Sizing and buffering
     - The flow's repair at placement, after the tree and after routing, as
       in release 1.1; utilization at most 80% by our definition, and at
       most 160,000 placed cells
     - The short revision reached 69.7% and 134,472 cells (122,354 placed
       by the sign-off count) at 909 ps.
   * - Useful skew
     - None
     - The insertion cap and the 41.7 ps window for the port registers leave
       no room to skew the tree.

Power and IR. Release 1.2 draws 124.85 mW at TT on the workload, of which
the SRAMs take about 102 mW, the clock tree about 11 and leakage 4.6. Dynamic
power scales with the clock, so the grade should draw about
(124.85 - 4.6) x 1200 / 1100 = 131.2 mW dynamic. The TT Liberty gives an SLVT
cell about ten times its LVT twin's leakage (BUFx2: 6,808 against 671 pW),
so an SLVT share of up to 10% adds about 0.14 mW, and leakage stays near
4.8 mW: some 136 mW in all. Static IR drop scales with the current, from
1.45% to about 1.6% on VDD if the layout kept release 1.1's cause, under the
3% limit per rail.

Release 1.1 raised the static drop by about 40% (short revision: 1.00% and
1.02% to 1.45% and 1.33% on VDD and VSS), with its worst points at clock delay
cells on the trunk row by the clock taps. Total current did not change (178.8
and 178.3 mA a rail) and the grid is the same; the cause is where the west
tap stands. Release 1.1 puts each tap at the mean x of its own registers,
which for the west tap is x 38.9 um, inside the halo of the row-estimate
SRAM (x 23.4 to 40.2 um). Legalization moved the tap and its gate driver to
x 41.3 um, the first site east of the halo, and the levelling delay cells
(60) and the SRAM clock buffers (9), which the tree builds at the tap,
followed it. Rows that start at a halo reach their first strap connection
3.4 to 3.6 um in, and the M5 straps over the SRAM connect to no rail, so the
cluster's 392 uA on VDD entered its rails from one end only. That stub alone
added about 5.5 mV (0.8%) at its west end. Release 1.0's west tap stood at
x 50.5 um, between two connections. Without the stub the worst points of
release 1.1 read 6.71 mV and 6.75 mV (0.96%).

The grade keeps the short revision's grid and moves the cause instead: each
tap stands at least one strap pitch (5.4 um) clear of the halo of any macro
in its rows, so that the west tap's cluster lies between two strap
connections. With the stub gone the worst drop is estimated at about 1.05%
on each rail at 1.2 GHz (6.7 mV x 1.09).

Order of work. Synthesis, placement, then the first placed timing at SS with
scan, clock gates, OCV and uncertainty in. Each class of failing paths is
read and its cause fixed before the tree. Detailed routing starts only with
no overflow and setup nearly met. Each run that decides something gets a
record in ``runs/``. If 833 ps is missed after three well-founded attempts,
the grade is listed with the best period it reached and the class of path
that limits it.

Two-engine derivative (release 1.4)
-----------------------------------

``anglesite_cabac_4k60`` is release 1.2 at two engines, for a 4K 60p part.
With one band carrying 1.6 times its share, two engines sustain
1.1 x 2 / 1.6 = 1.375 Gbin/s against the 0.8 Gbin/s that 4K 60p at Class 480
needs. Function, ports and register map are release 1.2's, clocks and modes
are the main block's at 1.1 GHz, and every limit but the cell count and the
throughput is the main block's. It is a new implementation with its own
synthesis, outline, floorplan, pins, tree, grid and routing, and it carries
spare cells for metal-only changes. The tall, short, ECO and grade layouts
are still rebuilt to the byte, and none of their sign-off inputs changes.

Function. The derivative's source copy is the patched copy (``rtl/`` with
``eco/rtl.patch``, and ``tb/`` with ``eco/tb.patch``) with the engine count
set to 2 as the default of the top's ``NUM_ENGINES`` and of the bench's
``ENGINES``. The engine count is set once per revision in the make files
(``ENGINE_COUNT``: 3 for the released revisions, 2 for ``4k60``), as the
function period is, and the copy rule stops unless each default is set
exactly once. Synthesis, the bench, gate simulation and sign-off read the
copy with its defaults; the case generator takes the count from the make
files, and the design JSON names the copy. No function changes.

What a two-engine part changes for firmware and the top is given in
:doc:`interface` and :doc:`integration`: the band count is at most 2,
``ENGINES`` reads 2 in its engine field, words for bands 2 to 7 are stray
words, and ``bs_band`` carries 0 or 1 on every beat. The pins stay, so the
interface is release 1.2's. ``bs_band[1]`` and ``bs_band[2]`` come from the
output register, whose two high bits are never loaded with a 1 (before the
first beat they keep their power-up value), so sign-off's
structure check does not see them as constant outputs: a trial that listed
them failed on names that match no finding (run 023). They are therefore not
listed, and :doc:`interface` gives their reason.

Model, cases and bench. The model takes the engine count as an argument, and
the committed generator writes the derivative's cases at two engines into
``tests/cases/engines2/``. At three engines it gives the locked cases back to
the byte, which ``make cases-check`` compares, and the compare rejects a copy
with one case changed. The derivative's bench is the locked bench with
``eco/tb.patch`` and ``derivative/tb.patch``, which changes only the places
that assume three bands or engine 2 (:doc:`design_review` lists them). At
three engines the patched bench passes on the ECO revision's sources with the
same runs and ``FIGURE`` lines as the locked one. Each locked case runs on
the derivative where its band count allows, and a two-engine case takes the
purpose of each one that cannot.

Constraints. The same SDC serves every revision, and no line of it depends
on the engine count. The released revisions' SDC and configurations are
unchanged. Every exception must still match real paths at two engines, which
sign-off's timing check reports.

Size and memories. The first synthesis at two engines, at 909 ps with LVT
cells and medium effort as the released revisions, gave 75,386 cells
(20,635 registers) against the estimate of about 75,000 (16,400 shared and
29,300 an engine). The ECO revision's synthesis of the same copy at three
engines gives 104,144, so an engine costs 28,758 cells and the shared logic
17,870. Synthesis estimated 909 ps met with 8 ps to spare. The 28 SRAMs are
those of the floorplan table at N = 2: 16 activity banks, the 2 row memories,
and for each engine two bin buffers, a staging buffer, a row-above memory and
a context table.

Outline. The outline comes from this synthesis as the main block's did:
cells 12,819 um2 (with 1,504 um2 for the scan flops that replace the plain
ones), macros with halos 35,936 um2, so 60% utilization gives a core of
12,819 / 0.6 + 35,936 = 57,301 um2. At 1.6:1 that is 302.8 x 189.2 um,
rounded up to 5,608 sites and 701 rows: a core of 302.832 x 189.270 um and a
die of 304.992 x 191.430 um (58,384 um2, 15.2% less than release 1.2's
68,830 um2).

Floorplan. The main block's band plan does not fit this outline. The 16
activity banks in one north row need 16 x 16.72 um, eight pair channels of
at least 5.5 um (pin escape and the SRAM inputs' hold buffers) and the 6 um
clock entry, or 317.5 um. The north band (86 um),
the south band (48 um) and the 64 um pin span of the logic band need 198 um
of height. The derivative's plan therefore uses the south band's spare width
and lets the pin span reach down beside it.

* North band: 14 activity banks in 7 mirrored pairs (278.6 um with minimum
  channels), three pairs west of the clock entry and four east of it. The
  spare width widens each pair channel by 3 um (to 8.5 um), and the rest
  (3.2 um) opens at the west end. ``core_clk`` and ``core_rst_n`` enter
  through the clock entry, 19 um west of the centre.
* South band, west to east: engine 0's bin buffers, row-above memory and
  staging buffer, the two shared row memories, the last activity bank pair,
  the ring channel, and engine 1's memories in the same order. Every pair
  has its pin edges facing a shared channel (the row-above memory is
  mirrored against its staging buffer). The bank pair, 84 um tall, leaves a
  passage of 19.3 um under the north band. The band's spare width widens the
  pin channels by 3 um and leaves gaps of 4.3 um at the ends and between the
  groups.
* Logic band: each engine's context table stands a corridor of 8 um above
  its own memories, centred on them. The logic band is 58 um tall, its
  registers face the channels above and below, and the shared logic sits in
  the middle, between the two engines, beside the bank pair and the row
  memories.

Every activity bank keeps the same stages of the quantizer path (request
register, two stages out, the read, its register by the rate controller), so
the path's 7 of 10 cycles hold for the banks in the south band too; the
farthest bank is about 150 um from the centre, as in the main block. The
west pins (``pa_``, ``qreq_``, ``qp_``, ``se_``) and the east pins (``bs_``)
take the 64 um pin span below the north band, from 41.3 to 105.3 um, which is
above the south 5% of the edge (9.6 um). ``core_clk`` and ``core_rst_n`` are
north at the clock entry, and the ring, test and scan pins south at the ring
channel. Each clock tap stands a strap pitch (5.4 um) clear of every macro
halo in its rows, as the grade's do.

A placed trial in this outline (run 023) fitted the plan at 60.0% starting
utilization: placement reached setup +68.9 ps at SS with scan, clock gates,
OCV and uncertainty in, and global routing had no overflow. The outline's
width and height then went into the derivative's configuration as goals;
they change only with a written reason from a report.

Clock. The targets hold at every corner: insertion at most 380 ps to every
flop and SRAM, and skew at most 60 ps. Clock-pin slew keeps the sign-off bar
of 60 ps at TT, and our clock report gives SS and FF beside it. Port
registers must lie within 5% of the period (45.5 ps) of the mean arrival,
and we aim for 30 ps. The tree is the main block's: a trunk from the clock
entry along the mean register height, taps at the mean x of their registers,
levelled branches, and the SRAM clock pins on the register tree's leaves.

Closure budget.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Lever
     - Budget
     - Reason
   * - Synthesis
     - 909 ps at SS, medium effort, LVT cells, as for the released revisions
     - Synthesis estimated 909 ps met with 8 ps to spare; the released
       revisions closed with the same settings.
   * - SLVT cells
     - At most 10% of cells (limit 35%): the clock tree's buffers and gates
       and what repair picks
     - Release 1.2 reached 3.7%. Each percent adds about 10 uW of leakage at
       TT.
   * - Sizing and buffering
     - The flow's repair at placement, after the tree and after routing;
       utilization at most 80% by our definition
     - The placed trial reached 60.6% and setup +68.9 ps.
   * - Useful skew
     - None
     - The insertion cap and the 45.5 ps window for the port registers leave
       no room to skew the tree.
   * - Hold margins
     - 8 ps at the tree and after routing
     - Release 1.1's derivation (run 016): the spread between the flow's and
       sign-off's hold at the ports and scan inputs.

Power and IR. Release 1.2 draws 124.85 mW at TT on the workload: about 102
mW in the 33 SRAMs, 11 in the clock tree and 4.6 of leakage. The
derivative's workload codes two bands instead of three, its SRAMs fall to 28
(the 16 activity banks and the row memories stay), and its logic to 72% of
the cells. We estimate about 0.75 x 124.85, or 94 mW. Each SRAM counts 2.5
mW at full activity in sign-off's power, which the Liberty clock energy
already gives. Static IR drop scales with the current over the grid's area:
about 0.75 / 0.85 of release 1.2's drop without the tap stub of release
1.1, or about 0.9% on each rail, under the 3% limit.

Order of work. Synthesis, placement, then the first placed timing at SS with
scan, clock gates, OCV and uncertainty in. Each class of failing paths is
read and its cause fixed before the tree. Detailed routing starts only with
no overflow and setup nearly met. Each run that decides something gets a
record in ``runs/``. If a target is missed after three well-founded
attempts, it is listed with its best figure and the cause that limits it.

Spare cells. The derivative carries spare gates, so that a fix after its
base layers are made can be done in metal alone. A cluster holds 20 LVT
cells: 4 inverters (3 INVx1, 1 INVx2), 2 BUFx2, 3 NAND2x1, 3 NOR2x1, one
each of AOI21x1, OAI21x1, AOI22x1 and OAI22x1, 2 AO22x1 and 2 XOR2x1, with a
TIELOx1. The kit has no MUX2 cell, so an AO22 with a spare inverter on its
select stands in for one. Clusters stand on a 9 x 6 grid over the core (33.6
x 31.5 um), each moved out of any macro, halo or pin channel to the nearest
free place, and grid points that land within 5 um of another cluster join
it. A register that the grid still leaves more than 26 um away gets a
cluster of its own beside it, which may stand in a pin channel: this takes
the staging buffers' registers that placement puts deep in the south
channels. The aim leaves 4 um for legalization, so that every register and
clock gate lies within 30 um of a full cluster, in every engine, in the
shared logic, and by ``reg_file`` and ``se_demux``, where ECO 1 landed. That
gives about 800 spares, just over 1% of the 75,386 synthesized cells.

Every data input of a spare is tied to its cluster's tie cell, and every
output is left open. The spares go in after the chains are stitched, and
detailed placement legalizes them with the rest. Spares, tie cells and tie
nets are marked so that repair never removes, sizes or buffers them, and
the final layout writes ``derivative/spare_cells.csv`` (instance, cell,
place, and the tie net and cell of each input) for a later metal-only ECO.
Our spare check holds the final layout to the mix, the count, the reach and
the tie-off, and it is seen failing on a copy with one spare's input left
open, among other faults.

Their cost and treatment:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Spares
   * - Area and utilization
     - About 80 um2 of cells and 2 um2 of ties, 0.6% of the cell area, counted
       in the utilization like any cell
   * - Power
     - Leakage only, since their inputs are constant: about 800 small LVT
       cells, some microwatts at TT
   * - Scan
     - Gates only, so no chain changes
   * - Equivalence
     - No output reaches a register or a port, so the proofs see no new
       compare point; the final netlist is proved against the synthesized
       one as before
   * - Structure
     - Their open outputs and tied inputs are what sign-off's structure check
       sees; the trial shows what it reports
   * - Constraints
     - Constant inputs start no timed path, and the SDC is unchanged
   * - LVS and gate simulation
     - They are in the netlist and the layout alike; in simulation their
       outputs are constant

Spare flops. A trial put one DFFHQNx1 in each cluster, its D tied low and its
clock on the nearest tap, which the tree builder then hung on a leaf. Sign-off's
structure, equiv and rtl checks accepted it, but our scan check rejects any
sequential cell that no chain reaches (39 of them). A scan flop in a chain
would change the chains' lengths and order for a cell that holds nothing, so
the mix holds gates alone (run 023).

ECO 2 (release 1.5)
-------------------

ECO 2 mends four faults of release 1.2's RTL, in the units where they arise.

* Ring node. The node follows the header and data phase of ``ring_in``
  while its input is still closed after a ring reset, and drops a data word
  whose header came before the input opened, so a packet that straddles the
  opening is dropped whole. Two flops are added and the data-slot flag loses
  its reset; an idle input clears it within two edges.
* Packer. At a ``HEADER`` word with ``nal_start`` 1 the carry resolver first
  lets out the byte that it holds for a carry and the 0xFF run behind it, as
  it does before ``SLICE_END``, and only then starts the start code.
  Emulation prevention restarts its zero run at every start code but keeps
  the band's byte count over all of its NAL units of the frame, which ``T``,
  the padding, ``LAST_FRAME_BYTES`` and the counts read.
* Rate controller. A count enters the headroom only when the retire walk of
  the macroblocks that it covers ends, on the same edge as the reserves
  that the walk releases, which are summed during the walk. Answers in the
  walk see the band's previous count and the reserves not yet released, a
  valid bound.
* Count. The packer counts each 0xFF byte that it holds for a carry at 12
  bits (section *Rate control*).

Each mend is small, but together they add 266 registers (192 in the rate
controller, 24 in each engine's packer and 2 in the ring node) and 1,429
cells by synthesis (105,606 against 104,177 at 909 ps), spread over the ring
node, the three engines' packers and the rate controller. An ECO on the
routed databases would have to build that logic by hand in three layouts,
two of which (the grade and the derivative) carry it as well. We lay the
mended RTL out anew instead, as the grade was laid out: the ``eco2``
revision takes the short revision's outline, macro places and pins, so it
drops into release 1.2's slot, and stitches chains and builds a tree of its
own. The grade and the derivative are built again from the same RTL in
their own slots. The derivative keeps release 1.4's outline and pin places,
which its floorplan would otherwise derive anew from the larger synthesis
and the pin placer from the new netlist. ECO 1's stage on the short
revision's routed database is no longer built.

Verification
------------

The reference model (``model/``) implements this specification and ITU-T
H.264, clause 9.3, and writes the expected outputs of the cases in
``tests/cases/``. The self-checking top-level testbench runs in Verilator
under sign-off and in the simulator, with at most twelve runs of under 40
seconds together:

* ``workload``: a few rows per band of 4K 120p Class 480 content (about 1,600
  bins a macroblock), as fast as ``se_ready`` allows, one band carrying 1.6
  times its share. It prints ``FIGURE gbin_per_s``, the bins coded over the
  time until the heaviest band's last beat at the bench's period (bins from
  the case file; about 2.06 at three engines), and ``FIGURE peak_gbin_per_s``
  over a frame with balanced bands (about 3.3).
* Context repeats one and two bins apart, against the model.
* Each reset alone and both together at the minimum length, in every cycle of
  a ring read and a ring write, after odd and even access counts.
* Reset in mid-traffic with readies low and valids high, and an access in the
  first cycle after each reset.
* Stalls on every ready.
* Frame cap with last rows far busier than their estimates, and padding at
  coded sizes ``S`` to ``S - 4`` and a nearly empty frame.
* The 10-cycle quantizer latency, and ring access with a saturated ring.
