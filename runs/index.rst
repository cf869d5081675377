Runs
====

One row for each run that decided something. WNS, TNS and hold are in ps,
from the flow's own timing in mode ``func``: at the slow corner with ideal
clocks before the tree, and over the slow and fast corners together, with
propagated clocks, from the tree on. Die area is the outline's. Cell area is
the standard-cell area of the run's last layout (placed or final), and
utilization is that area over the core less the SRAM footprints and halos
(30,661 um2 in the tall outline, 28,496 um2 in the short one, 22,417 um2 in the
derivative's). Records of the
runs are the ``.rst`` files beside this one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Die area (um2)
     - Cell area (um2)
     - Utilization
   * - 001 trial synthesis, 3 to 5 engines
     - ``6c5158f``
     - synthesis
     - 104,372 / 133,033 / 164,396
     - +13 / +7 / +16 (estimate)
     -
     -
     -
     -
     - not laid out
     - 49,801 / 57,744 / 65,868 with the SRAMs (synthesis)
     -
   * - 002 placement, 3 engines
     - ``77ed408``
     - detailed placement, scan stitched
     - 121,846
     - +41.1
     - 0
     - -6.0
     - not routed
     - not routed
     - 71,009
     - 18,581
     - 60.6%
   * - 003 first routed layout
     - ``9ecddb3``
     - GDS; sign-off stopped after 70 minutes
     - 173,478
     - +1.2
     - 0
     - +5.6
     - 0
     - 0 router markers
     - 71,009
     - 23,333
     - 76.1%
   * - 004 clock tree rebuilt (LVT tree)
     - ``2bb537c``
     - GDS
     - 164,731
     - +26.8
     - 0
     - +0.7
     - 0
     - 0 router markers
     - 71,009
     - 22,720
     - 74.1%
   * - 005 port buffers kept, SLVT tree; full sign-off
     - ``2cc2ad2``
     - GDS, ``signoff run`` in full
     - 158,430
     - +27.9
     - 0
     - +5.7
     - 0
     - 0 router markers
     - 71,009
     - 22,110
     - 72.1%
   * - 007 recorded sign-off (run-005 layout)
     - ``008d9f9``
     - ``signoff run --record``: OPEN (mutants, bench of an earlier state)
     - 158,430
     - +27.9
     - 0
     - +5.7
     - 0
     - 0 router markers; sign-off DRC clean on the 150 of 748 windows it drew
     - 71,009
     - 22,110
     - 72.1%
   * - 008 whole sign-off, new bench (run-005 layout)
     - ``3b97ac4``
     - SIGNOFF PASS
     - 158,430
     - +27.9
     - 0
     - +5.7
     - 0
     - 0 router markers; sign-off DRC clean on the 150 of 748 windows it drew
     - 71,009
     - 22,110
     - 72.1%
   * - 009 short revision, first layout (logic rebuilt)
     - ``7d0e3bb``
     - GDS; sign-off ``frozen`` failed (18,979 changes)
     - 159,186
     - +13.3
     - 0
     - +5.0
     - 0
     - 0 router markers
     - 68,830
     - 22,141
     - 77.7%
   * - 009 short revision, second layout (logic kept)
     - ``2b7b344``
     - GDS; sign-off hold -0.5 ps at FF (8 endpoints)
     - 159,836
     - +1.7
     - 0
     - +5.2
     - 0
     - 0 router markers
     - 68,830
     - 22,084
     - 77.5%
   * - 009 short revision, third layout (hold margin 12 ps)
     - ``e880194``
     - GDS; sign-off ``slack`` 54 of 54
     - 160,420
     - +2.2
     - 0
     - +12.0
     - 0
     - 0 router markers
     - 68,830
     - 22,134
     - 77.7%
   * - 010 whole sign-off of the short revision (run-009 layout)
     - ``284743d``
     - SIGNOFF PASS
     - 160,420
     - +2.2
     - 0
     - +12.0
     - 0
     - 0 router markers; sign-off DRC clean on the 143 of 714 windows it drew
     - 68,830
     - 22,134
     - 77.7%
   * - 011 whole sign-off of the tall revision, shared configuration
     - ``284743d``
     - SIGNOFF PASS
     - 158,430
     - +27.9
     - 0
     - +5.7
     - 0
     - 0 router markers; sign-off DRC clean on the 150 of 748 windows it drew
     - 71,009
     - 22,110
     - 72.1%
   * - 012 reads past the end of the band arrays
     - ``e0d027f``
     - RTL fix and bench checks; strict equivalence gave no answer
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - 013 mutant survivors
     - ``de1e939``
     - ``--only mutants``: 29 of 30, 16 of 20
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - 014 tall revision laid out again (array fixes, hold margin 20 ps)
     - ``80761d9``
     - GDS; sign-off hold -7.2 ps at FF before the margin
     - 174,206
     - +22.6
     - 0
     - +19.7
     - 0
     - 0 router markers
     - 71,009
     - 23,309
     - 76.0%
   * - 014 short revision laid out again (array fixes, west lead, gate delays at the driver)
     - ``7dce6ec``
     - GDS; ``--only`` slack 54 of 54, ``frozen`` passed
     - 160,255
     - +16.7
     - 0
     - +12.1
     - 0
     - 0 router markers
     - 68,830
     - 22,094
     - 77.5%
   * - 015 release 1.0, tall revision
     - ``df1a4a5``
     - ``signoff run --release``: SIGNOFF PASS
     - 174,206
     - +27.0 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - sign-off DRC clean on the 150 of 748 windows it drew
     - 71,009
     - 23,309
     - 76.0%
   * - 015 release 1.0, short revision
     - ``df1a4a5``
     - ``signoff run --release``: SIGNOFF PASS
     - 160,255
     - +15.3 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - sign-off DRC clean on the 143 of 714 windows it drew
     - 68,830
     - 22,094
     - 77.5%
   * - 016 tall revision: port references, 8 ps hold margins, chains by clock branch
     - ``11742ec``
     - GDS; ``--only`` slack 54 of 54 (setup +43.9, hold +5.2 sign-off)
     - 132,349
     - +39.9
     - 0
     - +7.8
     - 0
     - 0 router markers
     - 71,009
     - 19,828
     - 64.7%
   * - 016 short revision, the same flow
     - ``11742ec``
     - GDS; whole sign-off with ``--record``: SIGNOFF PASS (setup +40.5, hold +5.2)
     - 134,472
     - +37.0
     - 0
     - +8.1
     - 0
     - 0 router markers
     - 68,830
     - 19,870
     - 69.7%
   * - 017 release 1.1, tall revision
     - ``e2bfc65``
     - ``signoff run --release``: SIGNOFF PASS
     - 132,349
     - +43.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - sign-off DRC clean on the 150 of 748 windows it drew
     - 71,009
     - 19,828
     - 64.7%
   * - 017 release 1.1, short revision
     - ``e2bfc65``
     - ``signoff run --release``: SIGNOFF PASS
     - 134,472
     - +40.5 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - sign-off DRC clean on the 143 of 714 windows it drew
     - 68,830
     - 19,870
     - 69.7%
   * - 018 ECO 1 plan, trial of the ECO stage on the short revision
     - ``5c0f45c``
     - ECO stage (final layout)
     - 134,521
     - +37.0 (flow)
     - 0
     - +8.6 (flow)
     - 0
     - 0 router markers
     - 68,830
     - 19,875
     - 69.7%
   * - 019 release 1.2, short revision with ECO 1
     - ``62e504c``
     - ``signoff run --release``: SIGNOFF PASS (30 passed, lock and frozen
       included)
     - 134,521
     - +40.5 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - no marker beyond a stock block's rules (143 of 714 windows)
     - 68,830
     - 19,875
     - 69.7%
   * - 019 release 1.2, released revisions again
     - ``a9805f1``
     - ``signoff run --release``: SIGNOFF PASS (tall, short)
     - 132,349 / 134,472
     - +43.9 / +40.5 (sign-off)
     - 0
     - +5.2 / +5.2 (sign-off)
     - 0
     - the same layouts as run 017, to the byte
     - 71,009 / 68,830
     - 19,828 / 19,870
     - 64.7% / 69.7%
   * - 020 router commands moved into tools/, released layouts rebuilt
     - ``4667de6``
     - ``make released-digests`` in a clean clone: 11 of 11 files equal
       release 1.2's
     - 132,349 / 134,472 / 134,521
     - the same layouts
     -
     -
     -
     - the same layouts, to the byte
     - 71,009 / 68,830 / 68,830
     - 19,828 / 19,870 / 19,875
     - 64.7% / 69.7% / 69.7%
   * - 021 1,200 MHz grade, first route
     - ``bd4c0ea``
     - GDS; ``--only slack,electrical,corners`` passed (setup +15.4, hold
       +9.5 sign-off)
     - 129,673
     - +10.8
     - 0
     - +9.0
     - 0
     - 0 router markers
     - 68,830
     - 19,622
     - 68.9%
   * - 021 1,200 MHz grade, taps clear of the macro halos
     - ``1506b95``
     - GDS; ``--record`` on 14 checks at ``f5f5ddb`` (setup +18.8, hold +5.9
       sign-off)
     - 129,440
     - +18.3
     - 0
     - +9.1
     - 0
     - 0 router markers
     - 68,830
     - 19,611
     - 68.8%
   * - 022 release 1.3, released revisions again
     - ``bd4c0ea``
     - ``signoff run --release``: SIGNOFF PASS (tall, short, ECO)
     - 132,349 / 134,472 / 134,521
     - +43.9 / +40.5 / +40.5 (sign-off)
     - 0
     - +5.2 / +5.2 / +4.6 (sign-off)
     - 0
     - the same layouts as run 019, to the byte
     - 71,009 / 68,830 / 68,830
     - 19,828 / 19,870 / 19,875
     - 64.7% / 69.7% / 69.7%
   * - 022 release 1.3, 1,200 MHz grade
     - ``2be57d9``
     - ``signoff run --release``: SIGNOFF PASS (29 passed, lock included)
     - 129,440
     - +18.8 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - no marker beyond a stock block's rules (143 of 714 windows)
     - 68,830
     - 19,611
     - 68.8%
   * - 023 two-engine derivative, first layouts
     - ``d8899f6``
     - GDS; ``signoff run --record``: SIGNOFF PASS (28 passed)
     - 99,839 (88,120 placed by the sign-off count)
     - +90.8 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0 router markers; sign-off DRC passed
     - 58,385
     - 14,524
     - 64.8%
   * - 024 release 1.4, two-engine derivative
     - ``38bc359``
     - ``signoff run --release``: SIGNOFF PASS (29 passed, lock included)
     - 99,839
     - +90.8 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - the same layout as run 023, to the byte
     - 58,385
     - 14,524
     - 64.8%

   * - 025 ECO 2 in three revisions (eco2, grade, two-engine part)
     - ``da48a5e``
     - GDS of all three; eco2 ``signoff run --record``: SIGNOFF PASS (28
       passed); the others' record runs not finished
     - 105,606 / 104,718 / 76,342 (synthesis)
     - +33.9 / +20.0 / +88.4
     - 0
     - +8.1 / +8.3 / +8.9
     - 0
     - eco2: sign-off DRC passed; the others not judged
     - 68,830 / 68,830 / 58,385
     - 19,821 / 19,867 / 14,592
     - 69.6% / 69.7% / 65.1%
   * - 026 release 1.5: rebuild, grade and two-engine record sign-offs
     - ``0412a93``
     - clean-clone rebuild of all five layouts to the byte; grade and
       two-engine ``signoff run --record``: SIGNOFF PASS (28 passed each);
       ``--release`` runs stopped unfinished
     - 104,685 / 76,314 (sign-off count)
     - +26.3 / +92.1 (sign-off)
     - 0
     - +5.9 / +5.8 (sign-off)
     - 0
     - sign-off DRC passed on both
     - 68,830 / 58,385
     - 19,512 / 14,250 (sign-off)
     - 69.7% / 65.1%
   * - 027 release 1.5 under the release bars, and tall and short again
     - ``8b44303``
     - ``signoff run --release`` in a clean clone: SIGNOFF PASS for eco2,
       grade and two-engine part (29 passed each), short (30) and tall (29);
       own checks passed; input lists of all five
     - 105,573 / 104,685 / 76,314 / 104,176 / 104,176 (sign-off count)
     - +46.3 / +26.3 / +92.1 / +40.5 / +43.9 (sign-off)
     - 0
     - +4.5 / +5.9 / +5.8 / +5.2 / +5.2 (sign-off)
     - 0
     - sign-off DRC passed on all five
     - 68,830 / 68,830 / 58,385 / 68,830 / 71,009
     - 19,466 / 19,512 / 14,250 / 19,515 / 19,467 (sign-off)
     - 69.6% / 69.7% / 65.1% / 69.7% / 64.7%
   * - 028 answer latency at the band limit
     - ``817bae1``
     - RTL trial of the rate controller (320 runs), documents only
     -
     -
     -
     -
     -
     -
     -
     -
     -
