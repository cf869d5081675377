Anglesite-CABAC interface
=========================

This document gives everything that can be seen at the ports of
``anglesite_cabac`` and in its registers: the signals, the word formats, the
register map, the reset behaviour and, wherever two requests can meet on one
address or resource, the outcome. The testbench is written from it and from
:doc:`plan`.

Two releases are delivered. Release 1.1 is the tall revision and the first
short revision. Release 1.2 is the short revision with a functional ECO that
adds the input hold (``CONTROL.SE_HOLD``) and the stray band flag
(``STATUS.SE_BAND``). Where the two differ, both behaviours are given, marked
by release. Everything else holds for both. Release 1.3 is release 1.2 at
1.2 GHz with the same interface. Release 1.4 adds ``anglesite_cabac_4k60``, a
two-engine part with release 1.2's ports, registers and behaviour; what its
engine count changes is given in `Two-engine part (release 1.4)`_.

All multi-bit fields are unsigned unless marked signed (two's complement).
Bit ranges are inclusive, ``[msb:lsb]``. Reserved fields are sent as zero and
read as zero.

Ports
-----

Every interface is registered at the boundary. Inputs land in a register near
the pin and outputs leave from one, so no path runs from an input port to an
output port. Every valid/ready link follows the usual rule: a transfer takes
place on a rising clock edge at which both valid and ready are high, and once
valid is high the sender holds valid and the data stable until the transfer.
Ready may rise and fall at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz in function mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``pa_valid``, ``pa_data``
     - in
     - 1, 64
     - core
     - Pre-analysis records, one per macroblock
   * - ``pa_ready``
     - out
     - 1
     - core
     - Record accepted
   * - ``qreq_valid``, ``qreq_data``
     - in
     - 1, 16
     - core
     - Quantizer request for one macroblock
   * - ``qreq_ready``
     - out
     - 1
     - core
     - Request accepted
   * - ``qp_valid``, ``qp_data``
     - out
     - 1, 16
     - core
     - Quantizer answer, in request order
   * - ``qp_ready``
     - in
     - 1
     - core
     - Answer taken
   * - ``se_valid``, ``se_band``, ``se_data``
     - in
     - 1, 3, 256
     - core
     - Syntax element words, interleaved by slice band
   * - ``se_ready``
     - out
     - 1
     - core
     - Word accepted (one ready for every band)
   * - ``bs_valid``, ``bs_band``, ``bs_data``, ``bs_last``, ``bs_bytes``
     - out
     - 1, 3, 128, 1, 4
     - core
     - Bitstream beats, tagged by band
   * - ``bs_ready``
     - in
     - 1
     - core
     - Beat taken
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring
     - Register ring words arriving
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring
     - Register ring words leaving
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function mode, 1 in scan capture and shift
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in function mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - Scan chains 0 to 14 on ``core_clk``, chain 15 on ``ring_clk``

``scan_out`` is tied low in the RTL and driven by the chains once they are
stitched. The top has two parameters. ``NUM_ENGINES`` is the number of
engines and slice bands, 3 in this design (2 to 5 are legal). ``NODE_ID`` is
the ring node number, 3 in this design.

Pre-analysis records
--------------------

One 64-bit record per macroblock, in raster order, a frame ahead of coding.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - ``activity``
     - Activity measure of the macroblock from pre-analysis
   * - ``[31:16]``
     - ``est_bits``
     - Estimated coded bits of the macroblock at quantizer ``QP_REF``
   * - ``[39:32]``
     - ``mb_x``
     - Macroblock column, 0 to ``FRAME_WIDTH`` - 1
   * - ``[47:40]``
     - ``mb_y``
     - Macroblock row, 0 to ``FRAME_HEIGHT`` - 1
   * - ``[63:48]``
     - reserved
     - Zero

The complexity pass turns each record into an activity class and adds its
estimate to its row's estimate:

* ``class = min(255, activity >> ACT_SHIFT)``
* ``E[row] = sum of est_bits over the row`` (32 bits, no overflow at 240
  columns)

Records must arrive in raster order. ``mb_x`` and ``mb_y`` are checked
against the expected position; a record out of order sets ``STATUS.PA_ORDER``
and is stored at the expected position all the same. The frame's
``FRAME_WIDTH x FRAME_HEIGHT``-th record completes its activity map, whatever
its coordinates.

The map has two frame sets (banks 0 to 7 and 8 to 15). Frame number ``f``
(counted from reset, starting at 0) is written into set ``f mod 2``. Each set
has an occupied flag, set by the first record of a frame and cleared when the
last band of that frame has finished coding it (see `Frame end`_).
``pa_ready`` is low while the set that the next record would write is
occupied by an earlier frame, whether that frame is being coded or still
waiting to be coded. So pre-analysis can run at most one frame ahead of the
frame being coded.

Frame change. When the last record of a frame is taken and the set that the
next frame will write is free, ``pa_ready`` is high in the next cycle, so the
next frame's first record can be taken at the next rising edge. That record
waits while the frame before is closed, so ``pa_ready`` then falls for 2 to
``NUM_ENGINES + 2`` cycles if more records follow at once (see `Requests that
meet`_). This holds for every frame at least two macroblocks wide and of at
least three macroblocks. In a narrower or smaller frame the record before the
last may itself still wait for its row's estimate write, and ``pa_ready`` may
fall for that too. When the next frame's set is occupied, ``pa_ready`` falls
in the cycle after the last record and stays low until that set is free.

Quantizer requests and answers
------------------------------

The encoder asks for the quantizer of each macroblock before it codes it.
Requests of one band come in raster order within the band. Requests of
different bands may interleave in any way.

``qreq_data``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``mb_x``
     - Macroblock column
   * - ``[15:8]``
     - ``mb_y``
     - Macroblock row; its band is ``mb_y / BAND_ROWS``

``qp_data``, one answer per request and in request order:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[5:0]``
     - ``qp``
     - QPY of the macroblock, ``QP_MIN`` to ``QP_MAX``
   * - ``[6]``
     - ``no_residual``
     - 1: the encoder must code this macroblock as ``I_16x16`` with
       ``coded_block_pattern`` 0, no luma DC coefficient,
       ``intra_chroma_pred_mode`` 0 and ``mb_qp_delta`` 0
   * - ``[7]``
     - reserved
     - Zero
   * - ``[15:8]``
     - ``mb_x``
     - Column of the request, echoed

The rate controller answers requests for frame ``f`` from activity set
``f mod 2`` once the complexity pass has completed frame ``f``; requests
before that wait (``qreq_ready`` stays high while the request pipeline has
room, and the answer is late). A frame's requests end after
``FRAME_WIDTH x FRAME_HEIGHT`` answers; the next request belongs to frame
``f + 1``.

Latency. When frame ``f``'s map is complete and ``qp_ready`` is high, an
answer leaves on ``qp_valid`` at most 10 ``core_clk`` cycles after the
rising edge at which its request was taken (7 in this design), and the rate
controller takes one request per cycle. The exception is a request that
meets its band's limit of 255 macroblocks (`Interleave rule on se_`_, rule
1): the rate controller takes it and one more request, of any band, before
``qreq_ready`` falls, and neither answer keeps the bound of 10 cycles, since
the first leaves only once a count of that band has made room and the second
waits behind it.

The quantizer of a macroblock is

``qp = clip(QP_MIN, QP_MAX, qp_row[mb_y] + boost[band] + OFFSET[class >> 4])``

where ``qp_row``, ``boost`` and ``no_residual`` follow the rules in
:doc:`plan`, section *Rate control*. When no row of the frame has been
completed by the packers, ``qp_row`` is the same for every row of the frame
and ``boost`` is 0, which the testbench uses to check exact values. It also
checks ``qp_row`` after completed rows with ``BOOST`` 0: a row whose first
request comes long after the completions (more than the 8 cycles of
:doc:`plan`) takes ``E_done`` from the completed rows' estimates and
``bits_done`` as the sum of their ``ROW_BITS``.

Syntax element words
--------------------

Each word on ``se_`` belongs to the band named by ``se_band`` and goes to
that band's engine. The words of one band form its slice, in bitstream order.
The kind of a word is ``se_data[255:252]``.

The bands of a frame are 0 to ``band_count - 1``, where ``band_count`` is the
number of bands that ``FRAME_SIZE`` gives, at most ``NUM_ENGINES`` (3). A word
for any other band is a stray word, an error of the encoder. The two releases
treat it differently:

* Release 1.2 takes a stray word, drops it and sets ``STATUS.SE_BAND``. No
  engine sees it, and the other bands' streams and the frame's size are
  unchanged.
* Release 1.1 takes a word for band ``NUM_ENGINES`` or more and drops it
  without a flag. A word for a band from ``band_count`` to
  ``NUM_ENGINES - 1`` reaches that band's engine, which codes it and reports
  its bytes into the frame's total, so the padding and ``LAST_FRAME_BYTES``
  can be wrong.

In the interleave rule below a stray word counts as a word of a band of its
own, in both releases.

Release 1.2 judges a word in the cycle after it enters the output register of
the input stage. It enters at the edge that takes it, or at a later edge while
the word ahead of it still waits for an input buffer. A stray word leaves the
register at the next edge, as a word for a band past the last engine does.
The count that applies is that of the frame being coded in that cycle, so a word of frame ``f + 1`` taken
before frame ``f`` has ended is judged by frame ``f``'s count. When two frames
in a row have different band counts, the encoder must hold back the words of
frame ``f + 1`` for bands at or past the smaller count until frame ``f`` has
ended (``FRAMES`` counts it). Otherwise such a word is either dropped as
stray although frame ``f + 1`` has that band, or, if frame ``f + 1`` lacks
the band, it reaches the engine unflagged as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Kind
     - Name
     - Use
   * - 1
     - ``HEADER``
     - Raw bits of the NAL unit header and slice header
   * - 2
     - ``SLICE_START``
     - Starts slice data: context initialisation and alignment
   * - 3
     - ``MB``
     - Macroblock-level syntax elements
   * - 4
     - ``RESIDUAL``
     - One residual block: coded_block_flag, significance map and the first
       levels
   * - 5
     - ``LEVELS``
     - Further levels of the block before
   * - 6
     - ``SLICE_END``
     - Ends the slice
   * - other
     - reserved
     - Ignored; sets ``STATUS.SE_KIND``

``HEADER``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[251]``
     - ``nal_start``
     - 1: the packer first emits the start code ``00 00 00 01``
   * - ``[247:240]``
     - ``nbits``
     - Number of header bits in this word, 1 to 232
   * - ``[231:0]``
     - ``bits``
     - Header bits, first bit in ``[231]``

The bits (NAL unit header byte, slice header) are passed to the packer as
written. Emulation prevention applies to every byte of the NAL unit after the
start code. A band may send several NAL units for a frame (an access unit
delimiter before its slice, for example), each opened by a ``HEADER`` word
with ``nal_start`` 1. Each must end on a byte boundary, with its own trailing
bits, before the next one opens; the output is not defined otherwise.

``SLICE_START``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[5:0]``
     - ``slice_qp``
     - SliceQPY, 0 to 51, used for context initialisation
   * - ``[6]``
     - ``field``
     - 1: field picture; significance and last contexts use the field
       ctxIdx ranges
   * - ``[7]``
     - ``transform_8x8_mode``
     - ``transform_8x8_mode_flag`` of the picture parameter set

At ``SLICE_START`` the coder initialises every context from the context
table (ITU-T H.264, clause 9.3.1.1) and the packer appends
``cabac_alignment_one_bit`` (1) bits up to the next byte boundary. The slice
begins at the band's first row, column 0.

``MB``:

.. list-table::
   :header-rows: 1
   :widths: 15 22 63

   * - Bits
     - Field
     - Meaning
   * - ``[250]``
     - ``transform_size_8x8_flag``
     - Coded for ``I_NxN`` when ``transform_8x8_mode`` is 1
   * - ``[249:245]``
     - ``mb_type``
     - 0 (``I_NxN``) to 24 (``I_16x16`` types); 25 (``I_PCM``) is not
       supported and sets ``STATUS.SE_KIND``
   * - ``[244:243]``
     - ``intra_chroma_pred_mode``
     - 0 to 3
   * - ``[242:237]``
     - ``coded_block_pattern``
     - ``[3:0]`` luma, ``[5:4]`` chroma; coded for ``I_NxN`` only
   * - ``[236:230]``
     - ``mb_qp_delta``
     - Signed, -26 to 25; coded when the macroblock is ``I_16x16`` or its
       pattern is not zero
   * - ``[63:0]``
     - intra modes
     - For ``I_NxN``, block ``k`` (0 to 15 for 4x4, 0 to 3 for 8x8) in
       ``[4k+3:4k]``: ``[4k+3]`` ``prev_intra_pred_mode_flag``,
       ``[4k+2:4k]`` ``rem_intra_pred_mode`` (coded when the flag is 0)

The macroblock's residual blocks follow as ``RESIDUAL`` words in the order of
ITU-T H.264, clause 7.3.5.3, one word for each block whose
``coded_block_flag`` is coded or inferred. A block that the pattern leaves out
has no word. The macroblock ends at the next ``MB`` or ``SLICE_END`` word,
which codes ``end_of_slice_flag`` for it (0 before an ``MB``, 1 before
``SLICE_END``).

``RESIDUAL``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[251:249]``
     - ``cat``
     - ctxBlockCat: 0 luma DC (16x16), 1 luma AC (16x16), 2 luma 4x4,
       3 chroma DC, 4 chroma AC, 5 luma 8x8
   * - ``[248:244]``
     - ``block``
     - cat 0: 0; cat 1 and 2: luma4x4BlkIdx; cat 3: iCbCr; cat 4:
       4 x iCbCr + chroma4x4BlkIdx; cat 5: luma8x8BlkIdx
   * - ``[243]``
     - ``coded_block_flag``
     - The flag (not coded for cat 5, where it is 1)
   * - ``[239:176]``
     - ``sig``
     - Bit ``i`` set: the coefficient at scan position ``i`` is not zero
       (positions from 0 to maxNumCoeff - 1; cat 1 and 4 use 0 to 14 for
       coefficients 1 to 15)
   * - ``[175:172]``
     - ``count``
     - Levels in this word, ``min(10, popcount(sig))``
   * - ``[159:0]``
     - levels
     - Level ``k`` (signed 16 bits) in ``[16k+15:16k]``, in reverse scan
       order: the last non-zero coefficient first

A block with ``coded_block_flag`` 0 has ``sig`` 0. ``LEVELS`` words follow
until all ``popcount(sig)`` levels have been given:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[251:248]``
     - ``count``
     - Levels in this word, 1 to 15
   * - ``[239:0]``
     - levels
     - Level ``k`` in ``[16k+15:16k]``, continuing in reverse scan order

``SLICE_END``: no fields. It codes ``end_of_slice_flag`` 1 for the last
macroblock, flushes the coder (clause 9.3.4.5), appends
``rbsp_alignment_zero_bit`` bits, and for the frame's last band the padding of
`Frame end`_.

Binarization and context selection are those of ITU-T H.264, clauses 9.3.2
and 9.3.3.1, for I slices with ChromaArrayType 1 and 8-bit samples, frame or
field pictures without MBAFF. The neighbour rules of clause 9.3.3.1.1 use the
macroblock to the left in the same slice and the macroblock above in the same
slice; a neighbour in another slice or outside the picture is not available.
The engine keeps the left neighbour in registers and the row above in its
row-above memory, 32 bits per column.

Interleave rule on ``se_``
~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``se_ready`` serves every band. An engine buffers 8 input words. The
encoder must follow two rules, and the block flags a breach of either in
``STATUS``:

1. Run length. At most 8 words of one band are sent in a row while another
   band has words to send. A longer run can fill that band's buffer, and
   ``se_ready`` then stops every band (head-of-line blocking). For the same
   reason the encoder must not request a band's quantizers too far ahead of
   the words it has sent for that band. A request of a band with 255
   answered macroblocks whose reserves no count has released yet is taken,
   but its answer waits until a count of that band has made room. One more
   request, of any band, is taken and waits behind it, and ``qreq_ready``
   then holds back every later request (:doc:`plan`, section *Rate
   control*). The encoder requests the band's macroblock ``n`` only once it
   has sent every word of the band's macroblock ``n - 239``, counting the
   band's macroblocks in slice order and on from one frame's slice into the
   next. A request may still wait at the limit while the
   band's engine holds words that it has not coded, but the wait then ends
   without more words from the encoder, once the engine has coded them and
   ``bs_ready`` has taken their beats. With a longer lead the wait can last
   until the encoder sends more words of the band. A lead of a few tens of
   macroblocks keeps well clear of the limit.
2. Frame order. No word of a band's next slice (frame ``f + 1``) is sent
   before the ``SLICE_END`` word of every band of frame ``f`` has been sent.
   The frame's last band waits for every other band before it pads, so a word
   of the next frame sitting at the head of the input would block the words
   that end the frame, and the block would stop (breach: ``STATUS.SE_ORDER``).

How a run is counted. The bands of a frame are those that ``FRAME_SIZE``
gives, at most ``NUM_ENGINES``; a band has words to send until its
``SLICE_END`` has been taken. A word counts towards its band's run when some
other band of the frame has not yet sent its ``SLICE_END``. ``STATUS.SE_RUN``
is set by the word that ends a run of more than 8 counted words: the first
word of another band that follows it. The run itself sets nothing, however
long it grows, until a word of another band comes. A breach thus shows in
``STATUS`` from the third ``core_clk`` edge after the edge that takes the word
that ends the run (see `STATUS timing`_). Once every band has ended the
frame, the count starts over for the next frame; a word taken at the edge
right after the edge that takes the frame's last ``SLICE_END`` does not count
towards a run.

``STATUS.SE_ORDER`` is set by a word of a band that has sent its
``SLICE_END`` while another band of the frame has not, and shows from the
third ``core_clk`` edge after the edge that takes that word. A stray word of
kind ``SLICE_END`` ends its own band for this rule, so a later stray word of
that band sets ``STATUS.SE_ORDER`` until every band of the frame has ended.

Input hold (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL.SE_HOLD`` stops the block taking words. While it is 1,
``se_ready`` is low and no word is taken. The engines go on with the words
they already hold. A core reset sets the bit to 1, so after every core reset
the engines take no word until software clears it. Release 1.1 has no hold:
``se_ready`` rises within 8 cycles of the core reset's release (see
`Resets`_).

A write to ``CONTROL`` takes effect at the ``core_clk`` edge that executes
it, before its response leaves the core. After a write of 1, ``se_ready`` is
low from the next edge, and a word taken at that next edge is the last one.
After a write of 0, ``se_ready`` may rise at the next edge.

Software loads or changes ``CTX_TABLE`` in four steps:

1. Write ``SE_HOLD`` = 1 at a frame boundary, once the encoder has sent the
   ``SLICE_END`` of every band of the frame and before it sends a word of the
   next frame, or with the encoder stopped. After a core reset the bit is 1
   already.
2. Read ``STATUS`` until the busy bits ``[20:16]`` are all 0. Each of these
   reads is sent after the response to the write of step 1 has come back.
3. Write the table.
4. Write ``SE_HOLD`` = 0.

The order is safe for these reasons:

* The last word is taken at most one edge after the hold takes effect. From
  the second edge after a word is taken until it has been coded, some busy
  bit in ``STATUS`` is 1 (`STATUS timing`_). Once the word is in its input
  buffer, its own engine's bit is 1, also for a word of a band's next slice,
  which waits at the head of the buffer until its frame may start. Before
  that, the word waits in the input stage only behind a full input buffer,
  whose engine is busy.
* A read of step 2 samples ``STATUS`` long after the hold took effect. The
  write's acknowledge must cross to ``ring_clk``, rise and fall again in the
  four-phase handshake before the node starts the next access, and each
  crossing takes at least one ``ring_clk`` period. So at least 20 ns (22
  ``core_clk`` cycles) lie between the two, against the 3 edges above.
* With the hold set and every busy bit 0, no engine holds a word, none is
  initialising, and none can start before step 4. Each table write of step 3
  responds only once every engine has stored the word, and the ring has one
  access in flight at a time, so the whole table is written before the write
  of step 4 is executed. Every initialisation after step 4 reads the new
  table.

If the hold is set in the middle of a slice, the busy bits of the engines
with an open slice stay 1, since those slices cannot end without more words.
Software then clears the hold and sets it again at the next frame boundary.

Bitstream output
----------------

Each band's output for a frame is one or more NAL units in byte-stream
format, each opened by a ``HEADER`` word with ``nal_start`` 1: start code and
the bytes of its ``HEADER`` words (for the slice, NAL unit header and slice
header), then for the last one the slice data, and for the frame's last band
the padding. Emulation prevention bytes (``0x03``) are inserted as in ITU-T
H.264, clause 7.4.1, over all bytes after each start code.

A beat carries 16 bytes, the first byte of the stream in
``bs_data[127:120]``. ``bs_band`` names the band. Every beat but a band's
last of the frame carries 16 bytes and has ``bs_bytes`` 0. The last beat has
``bs_last`` 1 and ``bs_bytes`` equal to the number of valid bytes (1 to 15, or
0 for 16), left-aligned; the unused bytes are zero.

Within a band the beats leave in stream order. The order between bands is
free, and beats of different bands interleave.

Frame end
---------

The frame's last band is the band that holds row ``FRAME_HEIGHT - 1``. After
its ``SLICE_END`` it waits until every other band of the frame has finished
its slice, then pads the frame to exactly ``FRAME_BYTES`` bytes. Let ``T`` be
the number of bytes of all bands' NAL units of the frame so far, start codes
and emulation prevention bytes included, and ``P = FRAME_BYTES - T``:

* ``P div 3`` ``cabac_zero_word`` (``0x0000``) are appended to the last
  slice's NAL unit; each takes 3 bytes in the stream, ``00 00 03``.
* ``P mod 3`` ``trailing_zero_8bits`` (``0x00``) follow the NAL unit.

If ``P`` is negative nothing is appended and ``STATUS.OVERRUN`` is set. The
frame ends when the padding has been staged. Its activity set is then free,
and the band engines may start frame ``f + 1``.

Register ring
-------------

The ring carries packets of exactly two words in consecutive ``ring_clk``
cycles: a header and a data word. Requests and responses have the same
length.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - ``[31:28]``
     - ``node``
     - Target node of a request; answering node of a response
   * - ``[27]``
     - ``response``
     - 0 request, 1 response
   * - ``[26]``
     - ``write``
     - 1 write, 0 read
   * - ``[25:24]``
     - ``status``
     - In a response: 0 done, 1 refused (core in reset or an access in
       flight), 2 no such register. Zero in a request
   * - ``[23:16]``
     - ``tag``
     - Copied from the request into its response
   * - ``[15:0]``
     - ``address``
     - Register address

The data word holds the write data of a write request and the read data of a
read response; it is zero otherwise.

The node takes requests whose ``node`` is ``NODE_ID`` and forwards every
other packet, responses included, two cycles later. Every request for this
node gets exactly one response, in one of two ways:

* Refused at once. A request that arrives while the core is in reset (as seen
  through the reset synchronizer) or while an earlier access is in flight is
  replaced in place by its response, status 1, so the ring's slots are
  unchanged. An access is in flight until its response's data word has left
  the node and the four-phase handshake is idle again. With ``core_clk`` at
  400 MHz or more that is over one ``ring_clk`` cycle after the data word
  leaves: a request whose header arrives at the second edge after that or
  later is served.
* Served. Otherwise the request leaves the ring (two empty slots go on) and
  crosses to the core. The response leaves at the next packet boundary. A
  packet arriving then waits in the one-packet buffer and leaves two cycles
  late, and the buffer drains into the next empty slots. Status is 0, or 2 for an address that is not in the map (reads of
  such an address return 0; writes are dropped), or 1 if a core reset voided
  the access.

At most one access is in flight, so the one-packet buffer never overflows:
the next served request leaves two empty slots, in which the buffer drains.

Ring words are taken from the fourth ``ring_clk`` edge after ``ring_rst_n``
rises, the first edge after the rise being the first; a packet whose header
comes before that edge is dropped whole. Words before that edge get no
response.

The node tells a header from a data word by counting the words since the
last idle cycle on ``ring_in``. No reset clears that count, so it is unknown
after power-up. ``ring_in_valid`` must therefore be low at one ``ring_clk``
edge or more after power-up, before the header of the first packet that the
node is to take or forward. That edge may come before, during or after
either reset. Every packet whose header comes later is framed, while a ring
that has carried packets back to back since power-up may be read one word
off.

Registers
---------

Registers are 32 bits wide, on the core side, reached through the ring. A
write takes effect once, on the core clock, after the crossing. A write to a
read-only register is dropped and answered with status 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``BLOCK_ID``
     - RO
     - ``0x43414243``
     -
   * - ``0x0001``
     - ``ENGINES``
     - RO
     - ``NUM_ENGINES``
     - ``[3:0]`` engines, ``[7:4]`` ``NODE_ID``
   * - ``0x0004``
     - ``FRAME_SIZE``
     - RW
     - ``0x002D_87F0``
     - ``[7:0]`` ``FRAME_WIDTH`` (240), ``[15:8]`` ``FRAME_HEIGHT`` (135),
       ``[23:16]`` ``BAND_ROWS`` (45). ``FRAME_WIDTH`` 1 to 240,
       ``FRAME_HEIGHT`` 1 to 135 (a 3840 x 2160 frame)
   * - ``0x0005``
     - ``FRAME_BYTES``
     - RW
     - 500000
     - Class size in bytes
   * - ``0x0006``
     - ``RC_QP``
     - RW
     - ``0x0233_0A1A``
     - ``[5:0]`` ``QP_REF`` (26), ``[13:8]`` ``QP_MIN`` (10),
       ``[21:16]`` ``QP_MAX`` (51), ``[27:24]`` ``BOOST`` (2)
   * - ``0x0007``
     - ``RC_OVERHEAD``
     - RW
     - 8192
     - Bits held back from the budget for headers, start codes and flushes
   * - ``0x0008``
     - ``RC_WORST``
     - RW
     - ``0x0050_12D0``
     - ``[15:0]`` ``WORST_MB`` (4816), ``[31:16]`` ``WORST_NORES`` (80):
       worst-case stream bits of a macroblock after emulation prevention,
       normal and without residual
   * - ``0x0009``
     - ``ACT_SHIFT``
     - RW
     - 4
     - ``[3:0]`` shift from activity to class
   * - ``0x000A``
     - ``OFFSET_LO``
     - RW
     - 0
     - ``OFFSET[k]`` for k = 0 to 7 in ``[4k+3:4k]``, signed
   * - ``0x000B``
     - ``OFFSET_HI``
     - RW
     - 0
     - ``OFFSET[k]`` for k = 8 to 15 in ``[4(k-8)+3:4(k-8)]``, signed
   * - ``0x000C``
     - ``CONTROL``
     - RW
     - 1
     - ``[0]`` ``SE_HOLD``: 1 holds ``se_ready`` low (`Input hold
       (release 1.2)`_). Release 1.2 only; in release 1.1 the address is not
       in the map (status 2)
   * - ``0x0010``
     - ``STATUS``
     - RO/W1C
     - 0
     - ``[0]`` ``OVERRUN``, ``[1]`` ``SE_ORDER``, ``[2]`` ``SE_RUN``,
       ``[3]`` ``SE_KIND``, ``[4]`` ``PA_ORDER``, ``[5]`` ``SE_BAND``
       (release 1.2; 0 in release 1.1); sticky, a 1 written clears
       the bit. ``[20:16]`` engine busy, one bit per engine (RO). When the
       bits show: `STATUS timing`_
   * - ``0x0011``
     - ``FRAMES``
     - RO
     - 0
     - ``[15:0]`` frames coded, ``[31:16]`` frames analysed
   * - ``0x0012``
     - ``LAST_FRAME_BYTES``
     - RO
     - 0
     - Bytes ``T`` of the last finished frame before padding
   * - ``0x1000`` + i
     - ``CTX_TABLE``
     - RW
     - none
     - i = 0 to 229: contexts 2i and 2i + 1, ``[7:0]`` m and ``[15:8]`` n of
       context 2i, ``[23:16]`` m and ``[31:24]`` n of context 2i + 1 (signed)
   * - ``0x2000`` + r
     - ``ROW_BITS``
     - RO
     - none
     - r = 0 to 134: for row r of the frame being coded, once the row is
       complete, its band's count at the row's end less the count at the
       end of the band's row before. A band's first row thus also holds
       the band's start code, headers, alignment and the count's margin
       (:doc:`plan`, section *Rate control*)

STATUS timing
~~~~~~~~~~~~~

A read of ``STATUS`` returns the sticky bits and the busy bits as they stood
in one and the same ``core_clk`` cycle. That cycle lies between the request's
arrival at the node and its response; the ring gives no finer sampling time,
so software reads a bit's state some time after the event that sets it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Bit
     - Set or raised by
     - In ``STATUS``
   * - ``SE_RUN``
     - The word of another band that ends a run of more than 8 counted
       words (section *Interleave rule on se\_*)
     - From the third ``core_clk`` edge after the edge that takes that word
   * - ``SE_ORDER``
     - A word of a band that has already sent its ``SLICE_END`` while
       another band of the frame has not
     - From the third ``core_clk`` edge after the edge that takes that word
   * - ``SE_BAND`` (release 1.2)
     - A stray word: one for a band at or past the frame's ``band_count``
       (section *Syntax element words*)
     - From the third ``core_clk`` edge after the edge at which the word
       enters the input stage's output register. That is the edge that takes
       it, unless the word ahead of it still waits for an input buffer
   * - Busy bit ``16 + b``
     - The first word of a slice of band ``b`` taken while engine ``b`` is
       idle (busy bit 0) and has no frame to wait for: after a reset, or once
       the frame of its last slice has ended (``FRAMES`` counts it)
     - From the second ``core_clk`` edge after the edge that takes that
       word, if ``se_ready`` is still high in the cycle after that edge; the
       bit then stays 1 without a gap until the slice's last beat has been
       taken on ``bs_`` (for the frame's last band, the last beat of the
       padding), and falls after that

A word of a band's next slice taken before the frame of its previous slice
has ended moves on into that engine's input buffer like any other word, and
waits at the buffer's head until the frame ends. The head counts as busy: the
engine's busy bit is 1 from the first edge after the word enters its buffer,
and in ``STATUS`` from the second. While a word is still in the input stage
(the shared input register or the skid register behind it), it counts in no
busy bit. It stays there longer than one cycle only behind a full input
buffer, either its own or that of the word ahead of it, and that buffer's
engine is busy. So some busy bit is 1 in ``STATUS`` from the second edge after
the edge that takes the word, but the word's own engine may show 0 for a
while: its busy bit can fall after the previous slice's last beat and rise
again later, even for a word taken before that beat. The busy trace of the
released RTL (:doc:`checks`, section *Busy trace*) shows waits in the input
stage of up to 89 cycles in the testbench's runs, each behind a full buffer.

With an idle engine that has no frame to wait for, a word that ends a run and
is also the first word of that engine's slice therefore never shows
``SE_RUN`` without the engine's busy bit in one read.

``CTX_TABLE`` holds the m and n values of ITU-T H.264, Tables 9-12 to 9-33,
for I slices (the column for I and SI slices), contexts 0 to 459. A write goes
to every engine's table. A table word is the pair of an even address and the
odd address after it, four contexts. A write to an even address is held, and
a later even write replaces the held half. A write to an odd address stores
the whole word if the held half is of the same word; otherwise it stores its
own half beside the stored even half and drops the held one. A read returns
engine 0's table; a read of an even address after an unpaired write returns
the stored word, not the held half. Unused contexts (11 to 59) may hold any
value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write to ``STATUS`` in the cycle in which the hardware sets the
       same bit
     - The bit is set: the event wins over the clear
   * - Ring write to a configuration register while a frame is being coded
     - Takes effect at once for ``OFFSET``, ``RC_QP`` and ``ACT_SHIFT``
       (later answers and records use it). ``RC_OVERHEAD`` and
       ``RC_WORST`` are taken at each frame's first answer. ``FRAME_SIZE``
       and ``FRAME_BYTES`` must keep a frame's values from its first record
       until ``FRAMES`` counts it, because the engines and the padding read
       them while they code and pad the frame. Software therefore changes
       them after ``FRAMES`` has counted the last frame whose records were
       sent, and before the next frame's first record
   * - Complexity-pass write and rate-controller read at a frame change
     - They never meet on one bank: frame ``f + 1`` is written into the
       other set, and ``pa_ready`` keeps frame ``f + 2`` out of set
       ``f mod 2`` until frame ``f`` has ended
   * - Complexity-pass write and rate-controller read of the row estimate
       memory in one cycle
     - The read goes first; the write waits one cycle. While the set that
       the next record writes is free, ``pa_ready`` is low only while a
       row's last record waits for this memory, which row completions and
       the write of a lone even row also take. At a row end that is at most
       ``NUM_ENGINES + 2 - FRAME_WIDTH`` cycles in a frame two or more
       macroblocks wide (3 at two, none from 5 on) and at most
       ``NUM_ENGINES + 2`` cycles (5) in a frame one macroblock wide. From
       the second record of a frame, while the frame before it is closed,
       it is at most ``NUM_ENGINES + 2`` cycles (5). The bound holds while
       one band's row ends reach the rate controller at least
       ``2 x NUM_ENGINES`` cycles apart, as they do while ``bs_ready`` is
       high
   * - Bin buffer: binarizer write and coder read of the same macro in one
       cycle
     - The coder's read goes first; the binarizer waits one cycle
   * - Staging buffer: packer write and arbiter read in one cycle
     - The arbiter's read goes first; the packer waits one cycle
   * - Row count update and ring read of ``ROW_BITS`` in one cycle
     - The update goes first; the read waits one cycle and returns the new
       value
   * - Context table: ring write or read and an engine's slice-start read
     - The engine's read goes first; the ring access waits until the
       initialisation has read the table
   * - ``CTX_TABLE`` write while an engine is initialising
     - The engine may read either the old or the new word. Release 1.2:
       software loads the table in the four steps of `Input hold
       (release 1.2)`_, which keep every write away from an initialisation.
       Release 1.1: software writes the table only while every engine is
       idle (``STATUS`` busy bits 0), but a ``SLICE_START`` sent in the cycle
       after a read's sample cycle still starts an initialisation during the
       writes, and nothing in release 1.1 prevents it
   * - ``CONTROL`` write of ``SE_HOLD`` = 1 while the encoder offers a word
       (release 1.2)
     - ``se_ready`` falls at the edge after the write takes effect; a word
       taken at that edge is the last

Resets
------

The two resets are independent. Each is synchronized in its own domain and
then acts synchronously. The minimum length of either reset is 40 ns with
both clocks running: 4 ``ring_clk`` cycles and 44 ``core_clk`` cycles. The
derivation is in :doc:`plan`, section *Resets*.

Core reset (``core_rst_n`` low) alone:

* Every core register returns to its reset value, configuration registers
  included. The SRAM contents are kept but not trusted: activity sets are
  free, no frame is in progress, frame counts start at 0.
* The pin passes a two-stage synchronizer and two pipeline stages that carry
  the reset to the regions of the die, so the logic enters reset at the fifth
  ``core_clk`` edge after the pin falls and leaves it at the fifth edge after
  the pin rises. From then until the logic leaves reset, ``pa_ready``,
  ``qreq_ready``, ``se_ready``, ``qp_valid`` and ``bs_valid`` are low. A
  transfer in the four cycles before is taken and then lost in the reset. The
  readies rise again at most 8 cycles after the pin rises, except
  ``se_ready`` in release 1.2; the valids stay low until there is new data.
  A beat or an answer that was offered and not taken is lost.
* Release 1.2: ``CONTROL.SE_HOLD`` returns to 1, so ``se_ready`` stays low
  until software clears it, after loading the context table in the steps of
  `Input hold (release 1.2)`_. Release 1.1: ``se_ready`` rises within 8
  cycles while the ring node still refuses requests, so an engine can start a
  slice on a table that is not trusted before any table write can be served.
* The ring node refuses requests (status 1) while it sees the core in reset.
  An access that was in flight is voided: it gets status 1, and a write in it
  either took effect before the reset or not at all.

Ring reset (``ring_rst_n`` low) alone:

* The ring node keeps its packet framing and clears only its one-packet
  buffer and its access state. It drives ``ring_out_valid`` low, and
  packets on the ring are lost.
* An access in flight to the core is completed there unchanged (its write
  takes effect exactly once); its response is discarded.
* The core goes on coding.

Both together: both of the above. After either reset, the first access that
the port may take is taken: on ``pa_``, ``qreq_`` and ``se_`` in the first
cycle in which ready is high, on the ring at the fourth ``ring_clk`` edge
after ``ring_rst_n`` rises (the first edge after the rise being the first),
where a packet whose header came earlier is dropped whole.

Two-engine part (release 1.4)
-----------------------------

``anglesite_cabac_4k60`` is release 1.2 built with ``NUM_ENGINES`` 2. Its
ports, pin names, register map and behaviour are release 1.2's, and
everything in this document holds with the engine count 2 in place of 3.
Firmware and the top see these differences:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Two-engine part
   * - ``ENGINES``
     - Reads ``0x32``: ``[3:0]`` 2 engines, ``[7:4]`` ``NODE_ID`` 3
   * - Band count
     - ``band_count`` is at most 2. A frame whose ``FRAME_HEIGHT`` is more
       than twice ``BAND_ROWS`` still has two bands, and its rows from
       ``2 x BAND_ROWS`` on belong to band 2 or above, whose words are
       stray. Firmware must therefore set ``BAND_ROWS`` to at least half the
       frame height in macroblock rows: 68 for a 4K frame of 135 rows. The
       reset value of ``FRAME_SIZE`` (45 rows a band) describes three bands,
       so it must be rewritten before the first frame.
   * - Stray words
     - A word for band 2 to 7 is always stray: it is dropped and sets
       ``STATUS.SE_BAND``, as a word for a band at or past ``band_count``
       does in release 1.2.
   * - ``STATUS`` busy bits
     - ``[17:16]`` are the two engines' busy bits; ``[20:18]`` read 0.
   * - ``bs_band``
     - Carries 0 or 1 on every beat. Between reset and the first beat
       ``bs_band`` keeps its power-up value, as ``bs_data`` does. The pins
       stay, so the top's wiring is that of release 1.2.
   * - Throughput
     - With one band carrying 1.6 times its share, two engines sustain
       1.1 x 2 / 1.6 = 1.375 Gbin/s, above the 0.8 Gbin/s of 4K 60p at
       Class 480.

