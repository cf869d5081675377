Run 001: trial synthesis and the engine count
=============================================

The whole RTL was synthesized at the slow corner for ``NUM_ENGINES`` 3, 4
and 5 (``make synth FLOW_BUILD=build/trial_nN NUM_ENGINES=N``), with register
polarity and every register kept, the settings that the sign-off checks need.

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells
     - Registers
     - Area (um2)
     - Slack by the synthesis estimate (ps)
   * - 3
     - 104,372
     - 28,636
     - 49,801
     - +13
   * - 4
     - 133,033
     - 36,629
     - 57,744
     - +7
   * - 5
     - 164,396
     - 44,634
     - 65,868
     - +16

Registers by unit at three engines: engines 22,262 (7,420 each: context
cache and coder 3,244, input buffer 2,059, packer 1,082, binarizer 557, bin
buffer 375), rate controller 3,582, reg_file 516, complexity pass 556,
se_demux 543, activity map 503, bs_arbiter 420, ring node 239.

Each engine costs about 29,300 cells against the estimate of 16,000, and the
shared logic about 16,400 against 17,500. The cause is the register count:
an ASAP7 flop has only an inverted output, so each of the 28,636 registers
brings an inverter, and those with an enable or reset a select as well. The
context cache alone (411 contexts of 7 bits, its 460-way read select and
per-context update selects) is about 10,000 cells an engine.

Decision. By the plan's rule the engine count is the value from 3 to 5
nearest 80,000 cells under about 110,000, so ``NUM_ENGINES`` is 3: 104,372
cells and 33 SRAMs. Three engines sustain 1.1 x 3 / 1.6 = 2.06 Gbin/s with
one band at 1.6 times its share, above the 1.6 Gbin/s limit. Four engines
would be 21% over the machine's fit.
