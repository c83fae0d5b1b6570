r13: the ECO stage in one-corner sessions, on r12's database
=============================================================

Run r13 is the ECO stage of commit 4d6d20a on run r12's routed database
(variant ``a2``, commit 8ee14b2), in variant ``a2_eco`` at 8 threads. It
replaces the ECO of r10 to r12, which came out about 22 ps worse on hold than
it predicted and left routing violations, with a stage built from what the
earlier records showed.

Causes found
------------

Three things set the old stage apart from sign-off.

* It timed both corners in one session. On r12's database a fast-only session
  reads hold -8.19 ps, exactly sign-off's figure, while a session with both
  corners loaded reads -12.83 ps at the fast corner and -3.41 ps at the slow
  one, on scan and port paths that sign-off passes. Repair in such a session
  fixes paths that are not short and misjudges those that are.
* Its extraction left the vias without resistance. OpenRCX takes cut
  resistance from the database, where the tech LEF gives none. With the
  platform's values (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and
  V9 6.3) set before extraction, the stage's SPEF of r12 equals sign-off's
  byte for byte apart from its date.
* ``repair_timing`` takes up the wires of every net on a cell that it swaps,
  even between Vt flavours of one layout, and any swap through the resizer
  needs the global router set up. A first r13 trial that swapped 34 cells for
  setup this way left about 580 nets without wires; detailed routing then
  routed them again with the hold buffers (888 violations after its first
  iteration), one such net came back 4.7 ps faster and left an SRAM input
  1.6 ps short of hold, and 8 nets stayed open, which sign-off's lvs and
  parasitics checks found. That trial is not used.

The stage
---------

Each step is a session of its own (``flow/scripts/eco_*.tcl``):

.. list-table::
   :header-rows: 1

   * - step
     - corner
     - what it does
   * - ``7_0_extract``
     - none
     - extraction with via resistance
   * - ``7_1_setup``
     - slow
     - LVT to SLVT swaps on the worst path of each endpoint under 15 ps
   * - ``7_2_hold``
     - fast
     - a BUFx2 in front of each endpoint under 5 ps of hold, the new cells
       legalised alone, the changed nets routed, fill, extraction
   * - ``7_3_clock``
     - slow
     - the leaf buffer of the earliest sink from SLVT to LVT while skew is over
       78 ps
   * - ``7_4_hold_vt``
     - fast
     - SLVT to LVT swaps on the worst path of each endpoint still under 1 ps
   * - ``7_5_close``
     - slow
     - LVT to SLVT swaps for any endpoint under 15 ps of setup

Swaps go through ``replace_cell``, which keeps every wire. A net's wires are
taken up only when its pins, places or footprints change, and each step fails
if a net with a driver and a load has no wire. The database is written before
extraction, which reorders every wire in memory.

Results
-------

The stage's own figures, step by step (ps, worst endpoint of the corner that
the step times):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - changes
   * - start (r12's database)
     - -14.64
     - -8.19
     -
   * - ``7_1_setup``
     - +15.31
     - -8.19
     - 31 cells to SLVT, on 17 endpoints in one pass
   * - ``7_2_hold``
     - +15.30
     - +3.35
     - 159 endpoints in the first pass and 17 in the second, 176 BUFx2,
       336 nets routed again
   * - ``7_3_clock``
     - +15.30
     - +3.35
     - ``clkbuf_leaf_229`` and ``clkbuf_leaf_231`` to LVT, skew 80.1 to
       77.5 ps at SS
   * - ``7_4_hold_vt`` and ``7_5_close``
     - +15.30
     - +3.35
     - none needed

Detailed routing of the 336 nets ran four iterations (396, 11, 11 and 0
violations), most of the time in the first, which covers the whole die.

Sign-off on the result (``signoff run signoff/awka_dtf.toml -D
variant=a2_eco --record``, 4 jobs):

::

  PASS  lvs          7 of 7 items passed, 357 s
  PASS  parasitics   3 of 3 items passed, 716 s
  PASS  slack        36 of 36 items passed, 718 s
  PASS  drc          3 of 3 items passed, 2372 s
  SIGNOFF PASS awka_dtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (``a2``)
     - r13 (``a2_eco``)
   * - setup at SS, clk_core
     - -14.6 ps
     - +15.3 ps (``u_txn_ctrl.pipe_in_txn_q[2]`` to ``u_packer.bundle_q[304]``)
   * - setup at TT / FF
     - +208.3 / +254.4 ps
     - +216.9 / +255.2 ps
   * - hold at FF, both modes
     - -8.2 ps (30 endpoints)
     - +2.7 ps (``lane0_addr[1]`` to ``g_lane[0].u_capture.cap_addr[1]``)
   * - hold at SS / TT
     - +6.0 ps / not recorded
     - +22.0 / +11.1 ps
   * - clock skew at SS (sign-off's clocks check)
     - not recorded
     - 72.0 ps, port skew 27.2 ps
   * - power at TT on the workload
     - 94.1 mW
     - 94.1 mW (49.6 mW in the SRAMs, estimated)
   * - static IR drop
     - 1.97%
     - 1.98% on VDD (13.8 mV), 1.48% on VSS
   * - wire length
     - not recorded
     - 635,202 um

The figures of ``runs/signoff.csv`` come from this run.

Own checks on the same database: ``make signoff-clock`` (insertion 333.0 ps
and skew 77.5 ps at SS, 235.1 ps and 57.4 ps at FF: pass),
``signoff-floorplan`` (all targets met, SLVT 14.3% of 85,114 cells, spares
1.76% and farthest cell 18.3 um), ``signoff-placed`` (placement legal,
supplies connected), ``scan-sim`` (17 chains, pass), ``reset-check`` (pass),
``views views-check`` (pass).

The routed layout is ``r13_final.png``.

What the run leaves open: the database comes from r12's flow (commit
8ee14b2), whose tree stage assigned a clock rule that the tool had emptied;
the current flow assigns none by default (run r14), and a full rerun of the
current flow to this point has not been made. Hold at the fast corner rests
on the SRAM's typical-only timing view for its SRAM input paths.

