007 Recorded sign-off and the mutant survivors
==============================================

``signoff run signoff/anglesite_cabac.toml -j 5 --record`` on the run-005
layout (commit ``008d9f9``, 83 minutes), to write ``runs/signoff.csv``,
which the ``record`` check of every later run compares with.

::

    PASS  27 checks, as in run 005
    OPEN  mutants      24 of 30 caught (at least 26), 15 of 20 in control logic
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN anglesite_cabac (not signed off): 27 passed; open: mutants

Its figures equal run 005's: setup +31.95 ps, hold +2.16 ps, 124.96 mW,
1.125 m of wire. The layout was not rebuilt between the two runs.

Mutants
-------

While this run went on, the bench gained checks for the survivors
(commit ``ec8b365``), and the mutant check alone on the new bench
(``--only mutants``, 923 s) caught 26 of 30 over all modules (86.7%, at least
85%) and 15 of 20 in control logic (75%, at least 70%). This run's own mutant
check had built its bench from an earlier state of the file, and so still
reported 24 of 30.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
     - Why, where it survives
   * - 8: ``L(x)`` fraction below a leading one at bit 5
     - caught
     - quantizer run: two 4x3 frames with a 62-bit budget, every answer
       checked against the rules
   * - 17: band 0 flag at depth 44
     - caught
     - frame_cap run: a count retires the oldest answers, 15 of 20 later
       answers may have residual
   * - 2: reset value of ``accept_set``
     - survives
     - On the mutated netlist ``pa_ready`` falls for one cycle after frame
       0's last record and then recovers; the interface does not promise
       ``pa_ready`` high in that cycle.
   * - 18: engine 2 busy without its binarizer
     - survives
     - In a legal slice the staging buffer holds the header's start code
       from the first word to the last beat, so the packer's busy covers the
       binarizer's cycles but for a cycle or two, and the interface gives no
       sampling time for STATUS.
   * - 20: run-breach compare stuck at 1
     - survives
     - The breach is flagged one word earlier; both flag the same breaches
       and the sticky bit ends the same. The interface gives no time by
       which ``SE_RUN`` must rise.
   * - 24: staging write enable stuck at 1
     - survives, equivalent at the ports
     - A read also writes the word being assembled into the slot it reads,
       and the slot is always written again before it is read.

The control-logic survivors (bin buffer partial load, decision switch,
partial carry, estimate enable, residual context) were not worked on; the
control draw passes.

With the new bench and no open item, run 008 is the whole sign-off again.
