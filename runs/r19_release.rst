r19: release 1.0, one make release from a clean checkout
=========================================================

Run r19 is ``make release THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit f75d18b with an empty ``build/``, started at 03:22:10 UTC and ended
at 08:15:57 UTC with exit status 0: 4 h 53 min 47 s. Nothing was edited, pulled or
checked out in that clone during the run; the only other command run in it
was ``make final-image FLOW_VARIANT=base_eco_b0`` at 07:09, which reads B0's
database and writes a picture. The run's peak memory was not measured. A CI run of ``.ci/run`` (niced)
shared the machine during synthesis and placement.

The run did, in this order: the flow to GDS (variant ``base``), the ECO stage
(variant ``base_eco``), and then two branches side by side (``make -j2``),
each at 6 sign-off jobs:

- A0: ``signoff run signoff/awka_dtf.toml -D variant=base_eco --record``, the
  clock report, the floorplan check, the placement and supply check, the scan
  shift simulation of ``6_final.v``, the four-state reset check, ``make views
  views-check``, and then ``signoff run --release`` on the same database;
- B0: the patched sources and their synthesis, the metal-only ECO on
  ``base_eco`` (variant ``base_eco_b0``, 4 threads), the spare count, the
  XOR against A0, ``signoff run signoff/awka_dtf_b0.toml -D
  variant=base_eco_b0 --record``, the clock report, the floorplan check, the
  placement and supply check, the scan shift simulation, ``make views
  views-check``, and then ``signoff run --release`` on B0's database.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - ended (UTC)
   * - A0 sign-off (``--record``)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
     - 06:21:37
   * - A0 own checks
     - CLOCK TREE PASS at slow, fast; ``check_floorplan: all targets met``;
       placement and supplies pass; SCAN SHIFT PASS (17 chains); RESET X
       PASS; VIEWS PASS
     - 06:37
   * - A0 release bars (``--release``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 07:10:50
   * - B0 ECO
     - three rounds, no routing marker that A0 does not have, 12 M1 boxes
       that came or went, all inside the cells' M1
     - 06:48
   * - B0 spare count
     - change 1: 1 spare cell (limit 30); change 2: 6
     - 06:49
   * - XOR of A0 and B0
     - XOR PASS: 0 base layers differ
     - 06:50
   * - B0 sign-off (``--record``)
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - 07:23:54
   * - B0 own checks
     - CLOCK TREE PASS at slow, fast; ``check_floorplan: all targets met``;
       placement and supplies pass; SCAN SHIFT PASS (17 chains); VIEWS PASS
     - 07:40:14
   * - B0 release bars (``--release``)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 08:15:39

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 4 min 50 s
   * - floorplan, macros, taps, grid
     - 1 min 20 s
   * - placement (global placement 20 min 9 s)
     - 25 min 31 s
   * - clock tree and its repair
     - 7 min 20 s
   * - global route and repair
     - 14 min 30 s
   * - detailed route (the router 41 min 26 s; iterations 35,713, 6,147,
       5,082, 160, 5, 0)
     - 48 min 56 s
   * - fill, final report, GDS
     - 7 min 9 s
   * - ECO stage, with its final report and GDS (05:12 to 05:48)
     - 35 min 27 s
   * - A0 sign-off, beside B0
     - 33 min 46 s
   * - A0 own checks and views
     - 16 min 10 s
   * - A0 release bars, beside B0
     - 32 min 58 s
   * - B0 synthesis and ECO, beside A0 (05:48 to 06:48)
     - 60 min
   * - B0 spare count and XOR
     - 2 min 40 s
   * - B0 sign-off, beside A0's own checks and release bars
     - 33 min 6 s
   * - B0 own checks and views
     - 16 min 20 s
   * - B0 release bars
     - 35 min 20 s

Placement and global placement ran slower than in r17 (21 min 34 s), since
the CI run shared the machine then.

Same databases as r17 and r18
-----------------------------

The flow, the ECO stage and the B0 ECO repeat exactly at fixed thread
counts. The final databases and netlists of this run have the same MD5
checksums as those of r17 (``base/6_final.odb``, ``base_eco/6_final.odb``
and their ``6_final.v``) and of r18 (``base_eco_b0/6_final.odb`` and
``6_final.v``); the detailed router's iteration counts, the ECO stage's
steps (setup +4.30 to +16.54 ps at SS, hold -6.71 to +1.23 ps at FF with 6
swaps, 163 BUFx2 and 8 clock leaf buffers to LVT) and the B0 rounds (18, 19
and 20 nets routed, 5, 1 and 0 new markers) are r17's and r18's. The GDS
files differ in their bytes; their layers were not compared here beyond
``make xor`` between A0 and B0. ``runs/signoff.csv``, which both sign-off
runs rewrote, came out unchanged.

A0 sign-off figures
-------------------

From ``build/signoff/base_eco/report.json``::

  setup/func/SS  +16.5 ps, g_lane[2].u_coder.pkt_len[3]$_DFF_P_/QN to u_packer.bundle_q[305]$_DFF_P_/D
  setup/func     +214.6 ps at TT, +252.7 ps at FF
  setup/shift    +374.6 ps at SS
  hold/func/FF   +1.2 ps (an SRAM address pin); +16.4 ps at SS, +9.1 ps at TT
  output setup   +151.7 ps at SS, spare_47_sdfhx1_2/QN to scan_out[15]
  port skew      25.0 ps at SS; clock skew 72.6 ps (sign-off's measure)
  power          93.94 mW at TT on the workload, 49.57 mW of it in the SRAMs
  IR drop        1.97% on VDD (13.8 mV), 1.48% on VSS
  placed cells   85,062; synthesised 75,686; wire 634,448 um

Own clock report: ``clk_core`` insertion 332.2 ps and skew 78.0 ps at SS,
231.3 and 55.5 ps at FF. Floorplan check: core 204.50 x 157.68 um, aspect
1.297, 52.7%; pins 258 east, 18 north, 39 south, 539 west; 17 chains (800 to
801 on ``clk_core``, 854 on ``clk_ring``); spares 1.76% of 85,011, farthest
cell 18.3 um; SLVT 14.3%.

B0 sign-off figures
-------------------

From ``build/signoff/base_eco_b0/report.json``: frozen passes with 0 changes
to ports, pins, pin order, outline, placement, the base layers and M1 beyond
its except list; lvs, routing and drc pass (72 of 357 windows, 43,395
markers in 17 stock rules not judged); equiv proves 13,566 registers and 266
outputs against the synthesised netlist and rtl 13,671 registers against the
patched RTL; bench passes all 16 items, its 12 runs among them. Setup +16.5 ps at SS, +214.6 at TT,
+252.7 at FF; hold +1.2 ps at FF, +16.4 at SS, +8.8 at TT; port skew 25.0
ps; power 93.94 mW; IR drop 1.97% on VDD. The B0 ECO script's summary line,
with both corners loaded in one session, reads hold -5.7 ps, as in r18;
sign-off, one corner at a time, reads the +1.2 ps above. Change 1 uses one
spare NOR2x1 and change 2 six spare cells (AO22x1, two NAND2x1, two
OAI21x1, SDFHx1).

Fault cases run on this run's B0 database
-----------------------------------------

``make b0-count-fault b0-drc-fault`` is not part of ``make release``. It was
run afterwards from commit a45fd90 on this run's ``base_eco_b0`` (the GDS
held as made, ``-o``): the spare count failed on all three bad inputs, and
the routing-rule check of the ECO passed on B0's own database, failed on one
added M3 wire of a new net (20 markers that A0 does not have, the new net
named for another round) and failed on an empty window list, as each must.

Layout
------

``r19_release_b0.png`` is B0's routed database of this run, supply nets
hidden.
