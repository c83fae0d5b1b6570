r20: clock tree trials for power, at the tree stage
===================================================

Run r20 is a set of trials of the clock tree stage alone, each
``make flow-do-cts`` at 4 threads on run r19's placed database (r19 is
release 1.0, commit f75d18b; the flow up to placement has not changed since),
with ``CTS_ARGS`` given on make's command line. Each trial was judged by the
clock report (``make clock-report CLOCK_STAGE=4_cts``, placement parasitics,
clock wires on M5), the tree's cells by level and purpose
(``make clock-levels``) and the power split of its database at TT in mode
``func`` (``make power-split``) with the workload activity of r19's sign-off
run. The trial that became the flow's tree (c2) is the flow of commit
03d21ca.

Where the power went in release 1.0
-----------------------------------

Sign-off's report of r19 gave 93.94 mW, 49.57 mW of it in the SRAMs (their
typical view plus the 3 mW a macro that the specification assumes), so the
standard cells drew 44.37 mW, and the clock network 20.02 mW of that.
``scripts/clock_tree_levels.tcl`` on r19's final database with sign-off's TT
parasitics, with each cell's power from sign-off's per-instance report:

.. list-table::
   :header-rows: 1

   * - purpose
     - cells
     - masters
     - wire (fF)
     - pins (fF)
     - power (mW)
   * - trunk
     - 374
     - 90 BUFx24, 284 inverters with no load
     - 826.7
     - 1,732.5
     - 3.45
   * - gate drivers
     - 188
     - BUFx24
     - 375.6
     - 1,734.4
     - 5.07
   * - leaves
     - 305
     - 297 BUFx24 SLVT, 8 BUFx24 LVT
     - 1,058.3
     - 3,521.1
     - 8.54
   * - clock gates
     - 730
     - ICGx3
     - 203.7
     - 1,856.6
     - 0.64
   * - behind the gates
     - 2,320
     - 2,190 BUFx24, 130 inverters
     - 2,914.2
     - 7,529.2
     - 2.18

The tree stage's log of r19 says why:

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_SL.
   [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_SL.
   [INFO CTS-0049] Characterization buffer is BUFx24_ASAP7_75t_SL.
   ...
   [INFO CTS-0027] Generating H-Tree topology for net u_stream_array.lane_slice\[3\].stream\[2\].part\[6\].state_clk.
   [INFO CTS-0028]  Total number of sinks: 16.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0018]     Created 3 clock buffers.

Given BUFx12, BUFx16f and BUFx24, the builder took the largest everywhere,
and behind each gate of 16 registers it built a root buffer and two leaves of
eight, since it splits a net above 15 sinks. The 284 inverters with no load
are its dummy loads, which balance delays by adding capacitance on nets that
toggle at the full rate.

The estimate against sign-off
-----------------------------

``scripts/power_split.tcl`` on r19's final database, with sign-off's TT
parasitics and the same activity file, against sign-off's report of r19:

.. list-table::
   :header-rows: 1

   * - part
     - sign-off (mW)
     - estimate (mW)
   * - SRAMs
     - 49.57
     - 49.37
   * - clock network
     - 20.02
     - 20.01
   * - sequential
     - 11.72
     - 11.71
   * - combinational
     - 12.63
     - 12.63
   * - leakage, of all
     - 1.59
     - 1.59
   * - standard cells
     - 44.37
     - 44.35

The estimate gives the tree's cells the activity of the clock gate or port
above them, since their names change from run to run; on r19 that changed
the clock network by 0.02 mW. The SRAMs read 0.2 mW less because sign-off
reads a copy of their view. On r19's tree-stage database, with placement
parasitics, the estimate reads 44.03 mW for the standard cells, 0.34 mW
under the final figure, so a trial at the tree stage is compared with r19 at
the same stage (first row below).

Trials
------

The buffers are SLVT. ``-sink_clustering_enable -repair_clock_nets -apply_ndr
none`` stay in every trial. Figures are at the tree stage after timing repair,
on placement parasitics; power is the estimate at TT on the workload.

.. list-table::
   :header-rows: 1

   * - trial
     - buffers given
     - tree cells
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
     - mean at SS (ps)
     - clock (mW)
     - standard cells (mW)
     - hold buffers
   * - r19
     - BUFx12, BUFx16f, BUFx24; all became BUFx24
     - 3,917
     - 345.0 / 77.1
     - 237.4 / 53.9
     - 300.8
     - 20.12
     - 44.03
     - 5,490
   * - p1
     - BUFx4f to BUFx16f, root BUFx16f; all became BUFx16f
     - 3,912
     - 295.2 / 57.3
     - 205.4 / 45.0
     - 271.2
     - 15.23
     - 39.08
     - 4,772
   * - p2
     - BUFx12f root and levels, BUFx6f leaves
     - 4,321
     - 284.8 / 49.4
     - 184.7 / 29.9
     - 259.6
     - 11.25
     - 35.10
     - 4,709
   * - p3
     - BUFx12f root, BUFx8 levels, BUFx4f leaves
     - 4,445
     - 316.7 / 51.0
     - 201.6 / 32.1
     - 293.1
     - 10.97
     - 34.83
     - 4,745
   * - q1
     - as p2, no dummy loads
     - 3,760
     - 280.1 / 47.7
     - 183.6 / 30.6
     - 257.1
     - 10.44
     - 34.33
     - 4,758
   * - c2
     - as q1, one buffer behind each gate, SRAM leaves BUFx12f, clk_ring in LVT
     - 2,300
     - 270.1 / 51.7
     - 182.9 / 39.8
     - 248.7
     - 9.79
     - 33.81
     - 5,546

p2 went on through global routing (``make flow-do-grt``): no overflow (M2
43.3%, M3 40.6%), 782,396 um of wire against r19's 792,563, setup repaired
to +30.1 ps as in r19, and 264 hold buffers at global route against r19's
396. p3's smaller leaves saved 0.3 mW more than p2 for 32 ps more insertion,
so the leaves stay BUFx6f.

One buffer behind each gate
---------------------------

On q1's database, a script took out every buffer behind the gates, so that
each gate drives its 16 registers: skew rose to 69.7 ps at SS (the gated
registers became the earliest sinks, at 205.9 ps, against 275.6 ps for the
latest SRAM). Keeping the root buffer and taking out only the two leaves
gave 57.2 ps at SS and 39.4 ps at FF, 1,460 cells fewer and 0.7 mW less.
``post_cts.tcl`` now does the latter before timing repair (c2). Hold repair
then inserted 788 more buffers than q1's, since the gated registers arrive
about 20 ps earlier; with them the standard cells still draw 0.5 mW less
than q1's.

What it decided
---------------

Commit 03d21ca makes c2 the flow's tree: BUFx12f at the root and on the
levels, BUFx6f for the leaves and gate drivers, no dummy loads, one buffer
behind each gate, BUFx12f for the SRAM leaves, clk_ring in LVT, and the
spacing rule on the trunk and gate drivers of clk_core
(``CLOCK_SPACING_RULE = 2``). At the tree stage it gives 75 ps of margin to
the insertion cap and 28 ps to the skew limit at SS (167 and 40 ps at FF),
and an estimated 33.8 mW for the standard cells, 24% under r19 at the same
stage. The routed, extracted figures come from the full runs (r21, r22).
