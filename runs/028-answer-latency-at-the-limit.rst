028: answer latency at the band limit
=====================================

The Latency paragraph of the interface specification bounded every answer
at 10 cycles and left out only the time a request waits at its band's limit
of 255 macroblocks. The rate controller's request input is a head register
and a skid register. It takes a request into the head whenever
``qreq_ready`` is high, and issues it only when the band is below the limit
(``band_full`` low). A request that meets the limit is therefore taken and
waits in the head, the next request goes into the skid register, and only
then does ``qreq_ready`` fall. Both answers leave late.

The wait would be no shorter with the request left untaken, because the
encoder waits on ``qp_valid`` either way, and no answer is lost or
reordered. We kept the design and changed the documents. The interface
specification's Latency paragraph and rule 1 of *Interleave rule on se_*
now say that the request at the limit is taken and answered once a count of
its band has made room, and that one more request, of any band, is taken and
waits behind it before ``qreq_ready`` falls. In the plan's section *Rate
control*, the request under the lead of 239 is now "answered", not "taken",
without more words.

Trial
-----

A scratch testbench, kept outside the repository and not committed, drove
the rate controller of the eco2 copy (ECO 2's RTL at ``817bae1``) and the
complexity pass, with ``qp_ready`` high and the map complete before the
first request. The frame had one band of 5 rows, 17, 239 or 240 macroblocks
wide. The encoder asked for macroblock ``n`` only once it had sent the words
of macroblock ``n - L``, for leads ``L`` of 200, 236, 239, 240 and 241. It
either sent each macroblock's words as soon as its answer left or sent only
what the lead demanded, with random pauses. An engine model coded one
macroblock every 1, 3, 5 or 12 cycles and sent a count every 16 macroblocks
and at each row end. There were four seeds of each, 320 runs in all.
Latency is counted from the edge that takes a request to the edge after
which its answer is on ``qp_valid``, as in the Latency paragraph.

.. list-table::
   :header-rows: 1

   * - Request
     - Answers
     - Longest latency (cycles)
   * - Taken while its band was at the limit
     - 5,915
     - 425
   * - Taken behind such a request
     - 5,781
     - 414
   * - Every other request taken after the map was complete
     - 282,064
     - 7

At most two requests were taken and not yet issued while the band was at
the limit, and ``qreq_ready`` was never high while the skid register held a
request that could not move on. Of the 5,915 waits, 134 had no second
request, because the encoder had none that its lead allowed, and
``qreq_ready`` stayed high through them. With leads of 239 or less the
longest latency was 199 cycles, with the slowest engine model (12 cycles a
macroblock). The latencies of up to 425 cycles, at leads of 240 and 241,
span the encoder's pauses of 400 cycles.

Not run
-------

The trial had one band, so it did not show a request of another band
waiting behind one at the limit. That case rests on the RTL, in which the
head and skid registers keep the request order whatever the band. The whole
block was not simulated for this record, and no committed test checks the
latency of these two requests.
