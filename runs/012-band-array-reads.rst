012 Reads past the end of the band arrays
=========================================

The design has three engines, so the per-band arrays have three entries while
a band index is two bits wide. When synthesis writes the reference for the
equivalence checker, it lists 21 reads on 18 source lines whose index can
pass the end of its array, and it marks the context cache output
(``read_state``) of every engine as a source of x. Such a read gives x in
simulation and any value in the netlist. Because of these reads, the first
equivalence proof lets an x of the reference take any value (Tools, section
*Equivalence*), which weakens that proof.

We traced each read to its index and to every consumer of the value. Line
numbers are those of commit ``93ff003``, before the two fixes below.

The reads
---------

In the table, N is ``NUM_ENGINES`` (3). A pointer "wraps at N - 1" when its
reset value is 0 and it goes from N - 1 back to 0, so it only ever holds 0,
1 or 2. Every check is in ``tb/band_reads.sv``.

.. list-table::
   :header-rows: 1
   :widths: 13 14 12 25 25 11

   * - Signal
     - Where
     - Index
     - Why it can pass the end
     - Why the value is never used
     - Check
   * - ``e_band``
     - ``cplx_pass.sv:418``
     - ``sum_band``
     - Only as the code 3 of a 2-bit field. ``band`` is reset to 0, restarts
       at 0 with every frame and stops at N - 1, and ``sum_band`` copies it
       at each row end.
     - The sum is written into ``e_band[b]`` only where ``sum_band == b``,
       on the clock that ``sum_valid`` opens.
     - ``a_e_band``
   * - ``flags``
     - ``band_flags.sv:36``
     - ``head_index`` (8 bits, 255 flags)
     - ``head_index`` is ``filled - 1``, so a band with no open answer points
       at entry 255. This happens in normal operation, every cycle in which
       a band is empty.
     - ``retire_flag`` takes the value on every clock, but the credit uses it
       only with ``retire_valid``, and ``retire`` needs ``filled`` to be
       non-zero.
     - ``a_flags`` (one per band)
   * - ``band_row_qp``
     - ``rate_ctrl.sv:560``
     - ``stage_band[3]``
     - Never. ``request_band`` ORs the codes of a one-hot band vector, and
       ``in_band[1]`` excludes ``in_band[2]`` by construction, so 3 cannot
       be formed for any row or boundary.
     - Selected only for a request that does not start a row, and the sum
       leaves only with ``stage_valid``.
     - ``a_band_row_qp``
   * - ``boost_flag``
     - ``rate_ctrl.sv:570``
     - ``stage_band[3]``
     - Never, as above.
     - Masked by ``stage_first[3]``, and carried with ``stage_valid``.
     - ``a_boost_flag``
   * - ``covered``, ``retired``, ``filled``
     - ``rate_ctrl.sv:732``
     - ``retire_band``
     - Never. The pointer wraps at N - 1.
     - ``retire_pending`` drives ``retire`` and the pointer's own step on
       every clock, so the check is that the pointer stays in range.
     - ``a_retire_pending``
   * - ``head_flag``
     - ``rate_ctrl.sv:762``
     - ``retire_band``
     - Never, as above.
     - ``retire_flag`` counts only with ``retire_valid``, ``retire_credit``
       and a matching set.
     - ``a_head_flag``
   * - ``old_flags``
     - ``rate_ctrl.sv:763``
     - ``retire_band``
     - Never, as above.
     - ``retire_credit`` counts only with ``retire_valid``.
     - ``a_old_flags``
   * - ``counted``
     - ``rate_ctrl.sv:906``
     - ``boost_band``
     - Never. The pointer wraps at N - 1.
     - The log and non-zero bits reach ``boost_flag`` one cycle later, only
       through ``boost_over``.
     - ``a_counted``
   * - ``set_band_log``
     - ``rate_ctrl.sv:914``
     - ``boost_check_band``
     - Never. It is a copy of ``boost_band``.
     - Used only in ``boost_over``.
     - ``a_set_band_log``
   * - ``row_queue_valid``
     - ``rate_ctrl.sv:959``
     - ``row_band``
     - Never. The pointer wraps at N - 1.
     - The value read is ``row_take`` itself, so the check is that the
       pointer stays in range.
     - ``a_row_queue_valid``
   * - ``row_queue_row``
     - ``rate_ctrl.sv:1034``
     - ``row_band``
     - Never, as above.
     - ``complete_row`` loads only under ``row_take``.
     - ``a_row_queue_row``
   * - ``row_queue_bits``, ``row_base``
     - ``rate_ctrl.sv:1035``
     - ``row_band``
     - Never, as above.
     - ``complete_bits`` loads under ``row_take`` and goes on only with
       ``complete_valid``.
     - ``a_row_queue_bits``
   * - ``done_seen``, ``done_added``
     - ``rate_ctrl.sv:1345``
     - ``done_band``
     - Never. The pointer wraps at N - 1.
     - ``done_add`` steers ``frame_total``, ``done_added`` and the start of
       padding on every clock, so the check is that the pointer stays in
       range.
     - ``a_done_seen``
   * - ``done_value``
     - ``rate_ctrl.sv:1382``
     - ``done_band``
     - Never, as above.
     - Added only with ``done_add``.
     - ``a_done_value``
   * - ``pad_done``
     - ``rate_ctrl.sv:1403``
     - ``count_last``
     - Never. It is the band count less one. The live count is 1 to N, and
       the frame's copy is read only once the first answer has written it
       (set active or done).
     - Read only while ``padding``.
     - ``a_pad_done``
   * - ``slot``
     - ``engine_input_fifo.sv:119``
     - ``read_index`` (3 bits, 7 slots)
     - Never. The pointer wraps at 6.
     - The head loads from a slot only with ``head_enable`` and
       ``from_slot``.
     - ``a_slot``
   * - ``word_rem_mode``
     - ``binarizer.sv:592``
     - ``step[1:0] - 1``
     - Never. Index 3 needs step 4 in ``ST_PRED_MODE``. The state is
       entered with step 0 and left at step 3.
     - The bin is written only when ``emitting`` in ``ST_PRED_MODE`` with a
       non-zero step.
     - ``a_word_rem_mode``
   * - ``states`` (``read_state``)
     - ``context_cache.sv:28``
     - ``head_context``, bits ``[12:4]`` of the coder's queue head
     - In normal operation. A control entry carries its operation and
       payload in these bits. A ``HEADER`` entry with ``nal_start`` reads
       above 459, and the IDR NAL header byte ``0x65`` reads entry 502.
       Context bins stay at 459 or below.
     - ``bin_stage_state`` and ``bin_stage_lps`` load the value with every
       entry, but the range, the cache write and the forwarding use them only
       for context bins.
     - ``a_states``

Reads that pass the end in normal operation
-------------------------------------------

Every index in the table is either a pointer that is reset to 0 and wraps at
the last entry, or a one-hot code that cannot form 3, with two exceptions.
These two pass the end in normal operation, and their x is taken into a data
register:

* An empty band's ``head_flag`` is read at entry 255 and taken into
  ``retire_flag`` on every clock.
* The context state of a ``HEADER`` entry is read past context 459 and taken
  into ``bin_stage_state`` and ``bin_stage_lps``. This happens at the first
  header word of every slice.

In both cases the register's qualifier is low while it holds the value
(``retire_valid``, or a bin kind other than context), so no state that is
read and no output takes it. The next load overwrites it. In four-state
simulation of the workload run, ``retire_flag`` held x for about 88,000
cycles and each engine's bin stage took x some 115 times, never for a context
bin and never with ``retire_valid`` high, and no x reached ``qp_data`` or the
coder's output. The rule for this design is that a value read past the end
reaches no register, so both are design faults, and both reads are now closed
at their source, an RTL change after the freeze made for this reason alone:

.. code-block:: systemverilog

   // band_flags
   assign head_flag = (head_index < DEPTH) ? flags[head_index] ^ head_index[0] : 1'b0;

   // context_cache
   assign read_state = (read_index < 9'(CONTEXTS)) ? states[read_index] : 7'd0;

No output changes, since the registers that took the x were never qualified
while they held it. Synthesis no longer lists these two reads, nor the x of
``read_state``. Both revisions were laid out again from the new netlist
(run 014). The reads of the other 16 rows cannot pass the end after reset.
Their warnings would go if each three-entry array had a fourth entry, or if
each index were clamped in the same way; neither was done, because no value
from them reaches a register.

Illegal inputs
--------------

None of the inputs that the interface flags or refuses reaches these
indexes:

* A word for band 3 to 7 on ``se_band`` is dropped in ``se_demux``
  (``main_known`` is low), which has no three-entry array. The interface
  document does not say what happens to such a word.
* A quantizer request for a row past the frame falls into the last band,
  because the band is taken from row boundaries.
* A ``FRAME_SIZE`` that gives more bands than engines puts every further
  row into band N - 1. The complexity pass stops its band counter there,
  and the live band count is capped at N.
* Reserved kinds, ``mb_type`` 25 and ``cat`` above 5 send the binarizer to
  idle, so they form no context bin.

Bench checks
------------

``tb/band_reads.sv`` binds one assertion for each line of the table into
``cplx_pass``, ``rate_ctrl``, ``engine_input_fifo``, ``binarizer`` and
``arith_coder`` (20 instances, because ``a_flags`` is built for every band).
Each assertion reports the read by name. Both simulators ran the bench as
committed in ``7ae710c``.

.. list-table::
   :header-rows: 1

   * - Simulator
     - Runs
     - Result
   * - Verilator, built as the bench target builds it
     - every run of the design file (12)
     - 12 passed
   * - Four-state simulator
     - every run of the design file (12)
     - 12 passed

To check that each assertion can fail, we made a copy of the RTL with one
change per define, each of which forces an index past the end or lets a
consumer take the value. The table gives what fired. In four-state
simulation the x of the read alone trips the consumer's qualifier. In
Verilator, where such a read gives no x, the ``*_USE`` changes open the
qualifier as well.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - What it does
     - Fired
   * - ``MUTATE_SUM_BAND``
     - ``sum_band`` is 3 for row 1
     - ``a_e_band``
   * - ``MUTATE_STAGE_BAND``
     - band 3 for requests of column 5
     - ``a_band_row_qp``, ``a_boost_flag``
   * - ``MUTATE_HEAD_INDEX``
     - ``head_index`` held at 255
     - ``a_flags`` for bands 0, 1 and 2
   * - ``MUTATE_RETIRE_BAND`` (and ``_USE``)
     - ``retire_band`` wraps at 3
     - ``a_retire_pending``, ``a_head_flag``, ``a_old_flags``
   * - ``MUTATE_BOOST_BAND`` (and ``_USE``)
     - ``boost_band`` wraps at 3
     - ``a_counted``, ``a_set_band_log``
   * - ``MUTATE_ROW_BAND`` (and ``_USE``)
     - ``row_band`` wraps at 3
     - ``a_row_queue_valid``, ``a_row_queue_row``, ``a_row_queue_bits``
   * - ``MUTATE_DONE_BAND`` (and ``_USE``)
     - ``done_band`` wraps at 3
     - ``a_done_seen``, ``a_done_value``
   * - ``MUTATE_COUNT_LAST``
     - ``count_last`` is the band count
     - ``a_pad_done``
   * - ``MUTATE_READ_INDEX``
     - ``read_index`` wraps at 7
     - ``a_slot``
   * - ``MUTATE_REM_STEP``
     - ``ST_PRED_MODE`` leaves at step 4
     - ``a_word_rem_mode``
   * - ``MUTATE_CACHE_INDEX``
     - context 68 is read as 480
     - ``a_states``

Every change fired its checks in both simulators. The runs were ``workload``,
``quantizer`` and ``frame_cap``, since the workload case sends no quantizer
requests. Under ``MUTATE_SUM_BAND`` and ``MUTATE_STAGE_BAND`` the bench itself
still passed, and only these checks failed.

Strict equivalence
------------------

We ran the first equivalence step on the tall revision's synthesized netlist
as ``make equiv`` runs it (the same netlist, file list, stage hints and
libraries, 4 threads) with one change: an x of the reference is read
strictly instead of taking any value. It gave no answer (exit 2) after
2,499 s of its 3,600 s budget. The search for a relation between the
registers used up its share, with 119,476 compare points still open and 228
registers of the reference without a partner, and the checker named the x
of the reference as a possible cause.

The same step as it stands, run the same way beside it, passed:

.. list-table::
   :header-rows: 1

   * - x of the reference
     - Exit
     - Time
     - Result
   * - any value (as in the flow)
     - 0
     - 31 s
     - equivalent
   * - read strictly
     - 2
     - 2,499 s
     - no answer, 119,476 points open

So a strict proof is out of reach while the reference holds x. The run gives
no evidence either way about the netlist.

After the two reads were closed, the same strict step ran again on the new
synthesized netlist (commit ``e0d027f``, 4 threads). It again gave no answer
(exit 2) after 2,484 s: the search found no relation between the registers
within its share of the budget, and this time the checker no longer named
the x of the reference as a cause. The flow keeps the weaker setting, and
the README lists it among the open points.

Not done
--------

* The sign-off command's bench may not bind into the design, so its bench
  and mutant runs do not carry these checks. ``make bench`` (in CI) and
  ``make bench-four-state`` run the testbench with ``tb/band_reads.sv``.
* The assertions are checked in simulation only. No formal proof shows that
  the pointers stay in range.
* The reference also holds 91 x constants, most of them the default input of
  priority selects (for example the class word slots of the complexity pass
  and the ring node). We did not trace those, and they may keep a strict
  proof from closing.
