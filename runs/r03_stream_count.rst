r03: stream count trial at 16 and 12 streams
=============================================

Run r03 placed the design at 16 streams and r05 at 12, with the same packer
and flow, to set ``N_STREAMS`` on placed counts (design review DR-12).

.. list-table::
   :header-rows: 1

   * - figure
     - 16 streams (r03)
     - 12 streams (r05)
   * - synthesised cells, with SRAMs
     - 78,000
     - 75,092
   * - synthesised area (um2)
     - 16,125.3
     - 15,669.0
   * - scan flops
     - 14,368
     - 13,460
   * - placed standard cells
     - 77,825
     - 75,196
   * - spare cells
     - 1,530
     - 1,470
   * - SLVT share of standard cells
     - 10.2%
     - 10.3%
   * - WNS at placement (ps)
     - +7.4
     - +8.8

Four streams cost about 2,600 placed cells, so the stream count cannot bring
the block near the estimate of 50,000 instances, and 12 is the setting nearest
it. The count sits mostly in the packer's byte buffer and bundle logic, the 64
range comparators and the stream array. Placement adds little to the
synthesised count here, because hold repair has not run yet. Hold buffers for
the SRAM inputs and the clock tree will add to it, as the design review
expects.

What is not settled: the size is about 50% over the requirements' estimate,
which the top level should know. No cell was added to reach a size, and no
function was cut to save one.
