r32: global placement with the scan enable off its pins
========================================================

CI ran 22 min 44 s and 24 min 45 s on release 1.1's commits, about 15 to 18
minutes of it in placement. Run r32 looks for where global placement spends
its time, takes the scan enable out of it, and compares the placement before
and after.

Global placement did not grow
-----------------------------

Global placement has done the same work since before release 1.0. Every
full flow whose log was kept, from r17 through release 1.0's r19 to release
1.1's r31, and both CI runs of release 1.1 wrote the same ``3_3_place_gp.odb`` (sha1
02826a45...), each with 1,596 Nesterov iterations, 14 routability passes
and two timing-driven passes. The placement settings are unchanged since the
flow was first written. Only the machine's load moved the time:

.. list-table::
   :header-rows: 1

   * - run
     - global placement stage
     - ``global_placement`` alone
   * - r17
     - 17 min 45 s
     - 1,030 s
   * - r19 (release 1.0, beside a CI run)
     - 20 min 9 s
     - 1,171 s
   * - r22
     - 17 min 48 s
     - 1,036 s
   * - r31 (release 1.1)
     - 16 min 21 s
     - 952 s
   * - CI on d8c0adf
     - 12 min 20 s
     - 716 s
   * - CI on d30776c
     - 14 min 46 s
     - 860 s

The 18 min 8 s named for the second CI run is its whole ``place`` part:
the global placement stage with the placement without pins, pin placement,
resizing and detailed placement.

Where the time goes
-------------------

We ran the stage again on a copy of r31's pin-placed database, at 4 threads,
with the log lines time-stamped. It wrote r31's database to the bit and took
15 min 23 s (load 8 to 10 on 15 cores):

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - loading, buffer removal and port buffers, Nesterov to iteration 253
     - about 1 min
   * - first timing-driven pass: ``repair_design``, 2,423 buffers in 533 nets
     - about 10 min
   * - first timing-driven pass: rebuffering and net weights
     - 46 s
   * - 14 routability passes, 1,238 iterations
     - 2 min 11 s
   * - second timing-driven pass
     - 1 min 27 s
   * - spares, scan stitch, database
     - 20 s

A stack sample of the running stage was in ``repair_design``, building a
Steiner tree, and so were 13 samples of the same repair run alone, building
Steiner trees and updating delays. The stage starts by removing the 7,096
buffers of synthesis, so the first pass buffers the whole block again. One
net stands out in that netlist. The scan flop swap puts the SE pin of each
of the 13,460 scan flops on ``scan_en``, beside the test enables of the 730
clock gates, so after the port buffer one net drives 14,190 SE pins, against
5,759 pins on ``clk_core``, 854 on ``clk_ring`` and at most 769 on any other
net. The repair builds a tree on it. The scan stitch after global placement
then connects the SE pins of all 13,660 chained flops, spares included, to
the port's net, so that the resize step builds a second tree. What is left
of the first one still feeds the clock gates, and 99 of its buffers drive
nothing. In r31's placed database these are ``place10495``, ``place10497``
and so on, and they are still in its final database.

Marking the net ``dont_touch`` with its pins on it does not help. The same
``repair_design`` on the pin-placed database with the net held took 730 s.
What costs the time is the pins on the net.

Fix
---

``flow/scripts/pre_global_place.tcl`` takes the SE pins off ``scan_en``
before global placement and marks the empty net ``dont_touch``, so that the
port buffering passes it by. ``flow/scripts/post_global_place.tcl`` joins
every SE pin without a net to ``scan_en`` again ahead of the spare islands
and the stitch. The log shows both counts::

  [INFO FLW-0955] Scan enable: 14190 SE pins held off scan_en through global placement
  [INFO FLW-0956] Scan enable: 14190 SE pins joined to scan_en

The resize step then buffers the enable from the port, clock gates
included. It inserts 1,307 buffers in 11 nets (r31: 1,278), and the enable
has no port buffer in front of its tree. In r31 the port buffer
``input567`` drove the remains of the first tree.

Before and after
----------------

Both are the stage at 4 threads on the same copy of r31's pin-placed
database, followed by ``make flow-do-3_4_place_resized
flow-do-3_5_place_dp`` and a probe of the placed database: timing at SS with
placement parasitics and ideal clocks, and a global route (30 congestion
iterations) with its parasitics. The run without the change gave r31's
resized and placed databases to the bit. The run with it shared the machine
at a load of 15 to 24, against 8 to 10 before.

.. list-table::
   :header-rows: 1

   * - figure
     - r31's flow
     - with the scan enable off
   * - global placement stage
     - 15 min 23 s, 1,278 s CPU
     - 8 min 56 s, 750 s CPU
   * - ``global_placement`` alone
     - 892 s
     - 498 s
   * - first ``repair_design``
     - about 10 min, 2,423 buffers
     - 3 min 36 s, 2,183 buffers
   * - Nesterov iterations, routability passes
     - 1,596, 14
     - 754, 4
   * - placer's routing congestion at the end (GPL-1005)
     - 1.0756
     - 1.1792
   * - setup after detailed placement, WNS and TNS (ps)
     - -13.8, -96.3
     - +32.1, 0
   * - HPWL after detailed placement (um)
     - 496,266
     - 488,096
   * - global route: overflow, usage, wire
     - 0, 23.41%, 734,590 um
     - 0, 23.03%, 724,469 um
   * - setup on global-route parasitics, WNS and TNS (ps)
     - -33.0, -257.0
     - +1.3, 0
   * - placed standard cells, of them driving nothing
     - 75,615, 99
     - 75,688, 0

The placer stops its routability passes after three without progress. With
the change the first pass had the least congestion, so it kept no inflation
and ended at a higher figure of its own. The global route of the placed
database has no overflow in either case and less wire with the change. The
worst path after detailed placement moves from the byte clock gates of row 2
(``u_packer.g_row[2].g_byte[37].byte_gate.icg/ENA``, -13.8 ps) to the bundle
register (``u_packer.bundle_q[101]``, +32.1 ps).

The placed database with the change passes the floorplan check (all targets
met, 17 chains of 800 to 801 and 854 flops, spares 1.98% with the farthest
cell 17.8 um, SLVT 11.7%) and the placement and supply check.

Same threads, same load
-----------------------

The two stages ran again at CI's 8 threads, one straight after the other on
the same copy, r31's flow from 19:44 to 20:01 UTC at a mean load of 11.4
and the change from 20:01 to 20:09 UTC at 13.4. Each wrote the same
database as at 4 threads.

.. list-table::
   :header-rows: 1

   * - 8 threads
     - r31's flow
     - with the scan enable off
   * - global placement stage
     - 17 min 1 s
     - 8 min 9 s
   * - ``global_placement`` alone
     - 990 s
     - 450 s
   * - CPU time
     - 1,961 s
     - 1,321 s

Clock tree and global route
---------------------------

The tree stage and then the global route with its repair ran on CI's placed
database (``make cts THREADS=4``, ``make flow-do-5_1_grt THREADS=4``), and
the clock report read the tree database of each. The tree and the scan
reorder come out alike, the tree needs 180 more hold buffers, and the
repairs after the tree and after the global route have less to do.

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - with the scan enable off
   * - setup before repair: WNS, endpoint TNS, endpoints
     - -79.0 ps, -6,786 ps, 1,314
     - -32.0 ps, -1,087 ps, 559
   * - setup after repair, cells changed
     - +32.1 ps, 120 resized and 1 buffer
     - +30.9 ps, 62 resized and 2 buffers
   * - hold buffers, least hold slack
     - 5,546, +4.91 ps
     - 5,726, +4.89 ps
   * - ``clk_core`` insertion and skew at SS
     - 270.1 and 51.7 ps
     - 274.1 and 54.7 ps
   * - same at FF
     - 182.9 and 39.8 ps
     - 186.8 and 42.7 ps
   * - scan hops across leaves, before and after the reorder
     - 9,192 and 1,905
     - 9,212 and 1,912
   * - global route: overflow, usage, wire
     - 0, 24.98%, 780,406 um
     - 0, 24.60%, 770,807 um
   * - global route, M2 and M3 usage
     - 43.36% and 40.97%
     - 42.40% and 40.04%
   * - setup before the repair at global route: WNS, endpoints
     - -45.6 ps, 525
     - -5.3 ps, 323
   * - setup after it
     - +30.4 ps
     - +30.1 ps
   * - hold buffers at global route
     - 190
     - 69

CI
--

``make ci THREADS=8`` on the clone with the change, from 19:19 to 19:43
UTC beside other flow and sign-off runs (load 12.8 at the start, up to
about 19, 13.1 at the end), ended with CI PASS in 23 min 59 s. Its flow
wrote the same global placement, resized and placed databases as the runs
above.

.. list-table::
   :header-rows: 1

   * - part
     - r32
     - d30776c (idle machine)
     - d8c0adf
   * - synthesis
     - 5:01
     - 3:27
     - 3:24
   * - floorplan
     - 1:30
     - 0:56
     - 0:49
   * - placement (global placement stage)
     - 14:32 (9:45)
     - 18:08 (14:46)
     - 15:40 (12:20)
   * - checks on the placed database, the longest
     - 2:56
     - 2:14
     - 2:51
   * - total
     - 23:59
     - 24:45
     - 22:44

The machine was busier than for d30776c's run, and every part but placement
ran longer: synthesis by 45%, the early sign-off run by 47% and the placement
without pins by 164% (1:43 against 0:39). The paired runs above saved 8 min
52 s, more than the 4 min 45 s by which d30776c's run missed the aim, but
CI on an idle machine was not measured with the change.

Not checked
-----------

A0's database changes with its placement. Detailed routing, the ECO stage
and sign-off were not run on it here, so release 1.1's routed and sign-off
figures stand for r31's placement only. The placer's timing-driven passes
report a worst slack of -5e-09 before and after the change (GPL-0106),
while the database at the end of global placement, timed with the SE pins
held off, reads +29.7 ps at SS. Where the placer's figure comes from was
not traced.
