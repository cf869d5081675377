025: ECO 2, four mends laid out anew in three revisions
=======================================================

Four faults of release 1.2's RTL were reported from the ports: the ring
node's framing after a ring reset, a band's second NAL unit, the rate
controller's answers while a count's reserves are retired, and the count's
bound when held 0xFF bytes turn into zeros. This record covers the tests,
the mends (``eco2/``), the new layouts of the ``eco2`` revision, the
1,200 MHz grade and the two-engine part, and their record sign-offs.

Tests first
-----------

Each test was written from the interface specification and the plan and run
on release 1.2's RTL before any mend (commit ``345c924``, with the failing
runs in ``tb/pending``). The first failure of each:

.. code-block:: text

   BENCH FAIL reset_ring_frame: ring reset, another node's packet with its header at edge 3:
     4dfe3fc7 30000000 left on ring_out, made of the dropped packet d2ddc8cf 4dfe3fc7
   BENCH FAIL nal_units: nal_units frame 2, NAL unit 09 in one word, then slice NAL unit 0:
     byte 4 is 00, expected 09; bytes 00 00 00 01 00 00 00 01 09 65 88 84 ...
   BENCH FAIL count_window: rule count_with_reserves (plan, Rate control): frame 15,
     macroblock (8, 1), requested 166 cycles after the last word of row 0 and (0, 1),
     has no_residual 1, though it may have residual with row 0's count and without it
   BENCH FAIL count_bound: rule frame_bytes (plan, Rate control): frame 0 of count_bound
     (11 macroblocks, 0 answers without residual) is 268 bytes on bs_, over FRAME_BYTES 239

``count_window`` failed in 5 of its 60 frames, and ``count_bound`` in all
three (268, 256 and 498 bytes against 239, 243 and 479). The case of
``count_bound`` comes from ``model/gen_count_bound.py``, which searched the
model for tables and macroblocks that keep about 1,000 outstanding bits
pending at the last answer's count.

Sign-off allows twelve bench runs, and the design had twelve, so each test
ends the existing run of its subject (``reset_ring``, ``padding``,
``quantizer``, ``frame_cap``). The first build of the bench with the four
tests, each also dispatched as a run of its own, came to 37.4 MB of C++ for
the bench module against 7.8 MB before, and its compile took over 45
minutes: the simulator inlines every call site of a task, and
``nal_units`` called its frame task from seven places and a large
macroblock task from two. With the standalone runs dropped, one call site
each and light macroblocks in ``nal_units``, the module is 12.1 MB.

Mends
-----

The four mends are in ``eco2/rtl.patch`` on ECO 1's patched copy (commit
``d526e02``; the plan's section *ECO 2 (release 1.5)*). By synthesis at
909 ps they add 266 registers and 1,429 cells (105,606 against 104,177).

The count's mend changed what ``ROW_BITS`` can add up to: at a band's last
count a 0xFF byte of the held run counts 12 bits for 8 in the stream. The
two-engine bench hit the bench's old bound (``frame 7 band 0: ROW_BITS add
up to 206 bits, 22 bytes allow 179 to 202``), so the bound now allows 4 bits
for each byte of the run before a band's last byte.

With the mends, ``make eco2-bench`` passed all twelve runs, with the same
figures as release 1.2 (2.037 Gbin/s, peak 3.129, quantizer latency 7
cycles), and ``make eco2-bench-released`` failed each of the four runs on
release 1.2's RTL for its new test's reason.

Layouts
-------

Each revision was synthesized and laid out anew from the mended copy.

.. list-table:: Flow figures (the flow's own timing reports)
   :header-rows: 1

   * - Stage
     - eco2 (909 ps)
     - g1200 (833 ps)
     - 4k60 (909 ps)
   * - Synthesis
     - 105,606 cells
     - 104,718 cells
     - 76,342 cells
   * - Placement, setup / hold
     - +70.2 / +9.5 ps
     -
     -
   * - Tree
     - +12.7 / +8.0 ps
     - +13.4 / +8.1 ps
     - +43.5 / +8.0 ps
   * - Final
     - +33.9 / +8.1 ps
     - +20.0 / +8.3 ps
     - +88.4 / +8.9 ps

Three things needed a change of the flow:

* The tree stage stopped on the eco2 revision with ``no place for a tap near
  x 17.04 clear of the macros``: the tap search swung between two
  overlapping macro spans. It now merges them when the walk does not settle
  (``60eb7e2``); the tall and short layouts came out the same to the byte.
* The grade's first route had a 60.6 ps clock-pin slew at TT on a staging
  buffer's gate copy, 48.6 um from the BUFx2 that levels it at its driver's
  net. In the grade, such a delay cell more than 40 um from its gate is now
  a BUFx4 (``93d0411``; three cells): 31.9 ps at TT.
* The derivative's floorplan sized the outline from the new synthesis, which
  gave 305.532 x 191.970 um. It now keeps release 1.4's outline, 5,608 sites
  by 701 rows (``752929e``).

Own checks
----------

Every own check passed on the three final layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - eco2
     - g1200
     - 4k60
   * - Clock insertion SS / TT / FF
     - 317.4 / 253.5 / 221.0 ps
     - 315.3 / 252.2 / 220.1 ps
     - 301.9 / 239.6 / 207.7 ps
   * - Skew SS / TT / FF
     - 47.2 / 39.2 / 38.5 ps
     - 40.0 / 38.8 / 41.0 ps
     - 34.3 / 34.9 / 38.0 ps
   * - Clock-pin slew SS / TT / FF
     - 78.6 / 53.9 / 41.3 ps
     - 45.6 / 31.9 / 25.8 ps
     - 68.5 / 47.1 / 36.3 ps
   * - Utilization
     - 69.6%
     - 69.7%
     - 65.1%
   * - SLVT share
     - 2.9%
     - 4.5%
     - 3.9%
   * - Pins
     - 605 as the short revision's
     - 605 as the short revision's
     - (own pins)
   * - Scan shift
     - 16 chains, 28,906 flops, 243 to 1,911
     - 16 chains, 28,906 flops, 243 to 1,911
     - 16 chains, 20,845 flops, 243 to 1,374
   * - Four-state reset
     - RTL and netlist
     - RTL and netlist
     - RTL and netlist

The derivative's floorplan check (61.5% of the free core placed) and spare
check passed, and its spare list was written again.

Sign-off
--------

Record runs (``signoff run ... --record``) of the three layouts ran side by
side. The first two started at 00:53 and were stopped when the bench's ROW_BITS
bound changed; the two-engine part's was stopped twice for memory, the last
time to leave the machine to a CI dry run. At the end of the session:

* eco2: ``SIGNOFF PASS anglesite_cabac-eco2: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``. Setup +46.3 ps (SS),
  hold +4.5 ps (FF), 125.2 mW at TT, IR 0.98%, DRC 0, mutants 96.7%; its
  figures are recorded in ``runs/signoff.csv``.
* g1200: 25 checks passed, none failed (as above but for DRC); DRC, the
  mutant draw, goals and record had not finished.
* 4k60: lock, size, design, structure, placement and equiv passed before the
  run was stopped.

The grade and the two-engine part are not signed off. A CI dry run of ``da48a5e`` in a clean clone was started and
had not finished.
