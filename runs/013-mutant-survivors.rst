013 Mutant survivors
====================

The mutant check of the sign-off command, run alone on the bench of commit
``93ff003``::

    signoff run signoff/anglesite_cabac.toml --only mutants -j 4 --out build/mutants_bench/base

caught 26 of 30 mutants over all modules and 15 of 20 in control logic
(885 s), the draw of runs 007 and 008. The survivors were 2, 18, 20 and 24
over all modules and 93, 101, 103, 105 and 107 in control logic. The RTL was
not touched. The bench gained four checks, each named after the rule of
``doc/interface.rst`` or ``doc/plan.rst`` that it holds the block to; the
interface now settles the cycles that it had left open; the reference model
predicts ``STATUS.SE_RUN`` and writes a new case, ``se_run``, from it.

* ``pa_ready_frame_change`` (quantizer run and every run with records): when
  a frame's last record is taken and the next frame's set is free,
  ``pa_ready`` is high in the next cycle (interface, *Frame change*, for
  frames at least two macroblocks wide and of three macroblocks). A monitor
  judges the first frame after every core reset; a 2x2 frame is sent twice
  after a reset, its last record taken an even and an odd number of cycles
  after the pin rose.
* ``se_run_at_run_end`` (interleave run): ``SE_RUN`` is set by the word of
  another band that ends a run of more than 8 counted words, not by the run;
  a run of ten reads 0 until that word. The ``se_run`` case does the same
  with the model's ``STATUS`` reads and checks its bytes.
* ``busy_from_first_word`` (interleave run): one ``STATUS`` read gives the
  flags and busy bits of one cycle; ``SE_RUN`` shows from the third edge
  after the word that ends the run, an engine's busy bit from the second
  edge after its slice's first word and then without a gap. A word of
  band 2 that ends a run of nine words of band 0 is both, so no read may show
  ``SE_RUN`` without engine 2 busy. The word follows the read's request by 34
  to 54 core cycles, one reset each, so that some reads sample the first
  cycles after it whatever the ring's latency.
* Completed rows (frame_cap run): band 1 of a 4x4 frame is answered and coded
  first; band 0's answers must then carry ``qp_row`` from ``E_done`` and
  ``bits_done = ROW_BITS[2] + ROW_BITS[3]`` (plan, *Rate control*): 30,
  where no completed row would give 39.

Then, with the new bench::

    signoff run signoff/anglesite_cabac.toml --only mutants -j 4 --out build/mutants_bench/final

caught 29 of 30 over all modules (96.7%, at least 85%; 1 more proved
equivalent by the check itself) and 16 of 20 in control logic (80%, at least
70%), in 849 s. The function checks passed on the same bench::

    signoff run signoff/anglesite_cabac.toml --only lock,design,bench,coverage -j 4 --out build/mutants_bench/function

    PASS  lock, design (14 of 14), bench (16 of 16), coverage: 99.811 % of
          lines, 98.392 % of branches

``make bench`` passes its twelve runs in 12 s (14 s before), ``make
bench-four-state`` passes them in the four-state simulator, and ``make model-test`` (24 tests) and
``make model-check`` (28 streams) pass. After these runs the bench changed in
its failure messages only, which now name the interface section of each
rule; ``make bench`` and ``make bench-four-state`` passed again on the final file.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Survivor
     - Now
     - Why
   * - 2: reset value of ``accept_set`` (``cplx_pass``); the mutant inverts
       the register's next value, so it toggles every cycle
     - caught
     - ``pa_ready_frame_change``: ``pa_ready`` falls after the last record
       of the first frame when the toggled set points at the occupied one
       (quantizer run, 16x9, 4x3 and 2x2 frames)
   * - 18: engine 2 busy without its binarizer
     - caught
     - ``busy_from_first_word``: the busy bit drops for two cycles right
       after the binarizer takes the slice's first word (the FIFO is empty
       and nothing has reached the packer yet); the two reads of the sweep
       that sample those cycles show ``SE_RUN`` and not engine 2 busy
   * - 20: run-breach compare stuck at 1 (``se_demux``)
     - caught
     - ``se_run_at_run_end``: the tenth word of the run sets ``SE_RUN``
       before any word of another band
   * - 24: staging write enable stuck at 1 at the SRAM pin
     - survives, proved equivalent
     - see below
   * - 93: bin buffer partial load with a push
     - survives
     - A partial word is written in the cycle in which the binarizer pushes
       too, and written again when full: more writes, the same bins in the
       same order. It can move only the cycles of engine 1's beats, and with
       them how beats of the bands interleave on ``bs_``, which no rule of the
       interface fixes; engine 1 is not the heaviest band of the workload,
       whose cycle count stays 41053.
   * - 101: ``decision_switch`` without ``stage_valid[5]`` (``rate_ctrl``)
     - survives, proved equivalent
     - ``stage_first[i]`` implies ``stage_valid[i]`` for every stage once the
       reset has acted: the pipeline clock runs whenever a stage is valid
       (and in reset), ``stage_first[1]`` takes ``issue && frame_first``
       when ``stage_valid[1]`` takes ``issue``, and ``stage_first[i]`` takes
       ``stage_first[i-1] && stage_valid[i-1]``. So ``stage_first[5]`` alone
       equals the whole condition. Proved by k-induction on ``rate_ctrl``
       alone with its SRAM outputs free, the kit's clock gate cell and three
       reset edges (``build/mutants_bench/proof101/``, 4 s); the check's own
       proof on the whole design ran out of time.
   * - 103: partial carry at ``SLICE_START`` (``bit_packer``)
     - survives, equivalent on legal traffic
     - The mutant keeps ``partial_carry`` where a ``SLICE_START`` message
       clears it. A slice's last message holds the stop bit, so the packer
       ends every slice with the carry clear, and header bits carry none:
       the carry is 0 at every ``SLICE_START`` of a legal stream. It differs
       only for a ``SLICE_START`` amid a slice's coded data, which the
       interface does not define.
   * - 105: ``estimate_ce`` without completion reads (``rate_ctrl``)
     - caught
     - Completed rows: the estimate read of a completed row does not
       happen, ``E_done`` is garbage and band 0's answers are 0 instead of 30
   * - 107: ``cbf_context`` loaded on every sequencer edge (``binarizer``,
       engine 2)
     - survives, equivalent on legal traffic
     - The sequencer clock ticks only when a word is taken, a bin leaves or
       the frame ends. The coded_block_flag bin leaves at the first tick
       after ``take_residual`` and uses the value loaded by it; no word is
       taken before, and the frame end cannot come while engine 2 codes
       (every engine waits for it after ``SLICE_END``).

Survivor 24 is equivalent at the ports. It is proved with SymbiYosys on
``staging_buffer`` alone (``build/mutants_bench/proof24/``, not committed):
a miter of two copies of the module, each with the SRAM model of
``tb/macros/fakeram7_64x256.sv`` inline, one with the macro's ``we_in`` tied
to 1, both started in reset from the same arbitrary state. Every output is
asserted equal in every cycle, with the strengthening invariants: every
register but the array equal, the SRAM output equal when the unit takes it,
every slot between the read and write counts equal unless its write is on
the pins, a slot being read on the pins equal, and the counts' own
bookkeeping (at most 64 words held, the pins' address one behind the count
that issued it). k-induction passes at depth 4 (``smtbmc yices``, 324 s).
With ``we_in`` tied to 0 instead the same proof fails, so it is not vacuous.

The argument behind it covers every order. Reads and writes never issue in
the same cycle (``write_issue`` requires ``!read_issue``); the SRAM returns
the old word in a write cycle, so a read is unchanged by the extra write; the
extra write goes to the slot just read, which ``read_count`` has passed and
which holds no unread word. That slot is read again only after the count of
writes has come round to it: with the buffer full (64 words, read slot equal
to the next write slot) ``space`` is 0 until the read issues, and the write
into that slot issues at the earliest in the cycle after the read, so it
reaches the SRAM one edge after the spurious write and overwrites it. A
write before a read of another slot, a read before a write, an empty buffer
(no read issues) and a full one (no write issues) leave no other case.

Found on the way, in the design as it stands and now in the interface: a
word of a band's next slice taken before the frame of its previous slice has
ended waits in the shared input register, where it counts as busy for no
engine, so all busy bits can read 0 while such a word is pending (the
interface's rule for ``CTX_TABLE`` writes relies on those bits); and a word
taken at the edge right after the frame's last ``SLICE_END`` is left out of
the run count, so a run of nine that starts there is not flagged.

Not done: 93, 101, 103 and 107 stay in the control draw. 101 and 24 are
proved equivalent outside the repository, 103 and 107 only argued for legal
traffic, and 93 could be caught only by a cycle count of engine 1, which the
interface does not give. Neither proof script is committed. (Both proofs
became project files in run 016, ``make mutant-proofs``, where they were run
again on z3.)
The bench runs stay at twelve, the most the sign-off command allows, and
``design.json`` is unchanged: the new checks live in the quantizer,
frame_cap and interleave runs, which grow by about 0.6 s together. The
gate-level simulations were not run.

On the RTL with the array fixes of run 012, the function checks of ``make
ci`` (clean-clone dry run at commit ``7dce6ec``) gave the same: bench 16 of
16, coverage 99.811% of lines and 98.397% of branches, and 29 of 30 and 16
of 20 mutants caught, with the same survivors.
