r15: revision B0 on A0's final database
=======================================

Run r15 is ``make b0-eco A0_VARIANT=a2_eco B0_VARIANT=a2_eco_b0 THREADS=4``
on variant ``a2_eco``, which is r12's routed layout with the hold buffers and
threshold swaps of its ECO stage. The script rewires seven spare cells
(``flow/scripts/b0_eco.tcl``) and routes the 19 changed nets in a session of
their own from a DEF in which every other net is special wiring
(``flow/scripts/b0_route.tcl``). Two runs on ``a2``, r12's flow database
without the ECO stage, came before it and are in the table below. Every run
used 4 threads.

Spare cells
-----------

The queries found the same objects on ``a2`` and ``a2_eco``, and
``make b0-count`` reads them back from the r15 database:

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - island
   * - 1, capture select
     - ``spare_44_nor2x1_0`` (NOR2x1), limit 30
     - ``spare_44``, 0.8 um from the capture root
   * - 2, transaction-loss flag
     - two NAND2x1, two OAI21x1, ``spare_18_ao22x1_0`` (AO22x1),
       ``spare_18_sdfhx1_0`` (SDFHx1)
     - ``spare_18``, 136.0 um to the six sources and the holding flop

::

  change 1: 1 spare cells (NOR2x1 1), limit 30
  change 2: 6 spare cells (AO22x1 1, NAND2x1 2, OAI21x1 2, SDFHx1 1)
  database: 7 spare cells in use

``make b0-count-fault`` failed on all three bad inputs, as it must (31 gates
in change 1, a cell outside the islands, and B0's list held against A0's
database).

Database written after extraction
---------------------------------

The first run on ``a2`` wrote the B0 database after ``extract_parasitics``.
The extraction drops every wire patch and writes each wire back in its own
order, so sign-off saw the whole die change::

  rule/V1.M2.EN.2 fail 22060 of 'enclosure of V1 by M2 on one side : 5nm'
  gds/wires fail 13 wires, vias or pins of the database are missing from the GDS

and the GDS XOR found 78,039 M2 and 18,160 M3 slivers of 9 x 18 nm at line
ends. The finish pass now writes the database before the extraction. The
second run on ``a2`` had the same route and no marker away from the B0 nets.
Its XOR differed on M2 in 389 shapes, all of them B0's own wires.

Kept vias as terminals
----------------------

On ``a2`` the script kept the VIA12 on each pin of a changed net, but the
detailed router takes up every wire of a net that it routes, kept vias
included, and reaches each pin again through its own access point. The
script put the 152 dropped shapes back afterwards, on top of what the router
had laid for the other changed nets in the meantime::

  lvs shorts fail 4 shorts: b0_capture_select to spare_44_tie_lo to u_txn_ctrl.abort_accepted_q,
    _001081_ to b0_kept_refused_n, net10172 to net9181, _012389_ to _012431_ to b0_kept_lanes_2_3

The router's own access also left 9 new VIA12s on short horizontal pin stubs
(``place9730/A`` among them), with their M1 enclosure outside the pin, and the
XOR failed on M1 with exactly those 9 shapes (0.0018 um2).

For r15 the route DEF carries no kept wire. Each group of touching kept
shapes becomes a terminal of its net with its boxes from M2 up, its cuts and
M1 become blockages, and every pin under it that has only M1 is taken off the
net for the route. The router therefore joins terminals on M2 and above and
lays no VIA12 on those pins, and the kept shapes go back under wires that
were drawn around them. A pin with M2 of its own (the D pins of the flops,
the XOR2 inputs) stays on the net, because its M2 is an obstacle under the
terminal once the pin is off the net. A trial route on ``a2`` that took those
pins off too ended with 15 violations, 13 of them M2 shorts, mostly against
such pins. A net that only gains
pins, such as the tapped ``net10172``, now keeps its whole A0 wire, so the
router no longer reaches ``_111465_/C`` again. That pin had held the first
runs at 6 violations, because its new access point sat 8 nm from a held M2
patch of ``_052949_``.

::

  [INFO FLW-1034] 19 nets to route with 148 terminals of kept shapes over 234 pins
  [INFO FLW-1020] 1019 kept shapes joined to the new wires
  [INFO FLW-1022] 19 nets routed in 739 s on M2 to M7, 17 routing violations left
  [INFO FLW-1031] 7 M1 wire boxes came or went, 0 of them outside the cells' M1
  [ERROR FLW-1030] B0 failed its checks: 17 routing violations, listed in 7_b0_eco_drc.rpt

The 7 new VIA12s are the ones that the script places, on six spare outputs
and on one pin of ``spare_44_tie_lo``, each with its enclosure inside the
pin's M1. The GDS XOR of ``a2_eco``
against ``a2_eco_b0`` is clean on every layer through M1::

  XOR PASS: 0 base layers differ, 94 s

Violations left
---------------

The 17 router violations lie at the two islands: 2 shorts
(``_001078_`` against ``_033478_`` on M3, ``net10347`` against
``b0_kept_lanes_0_1`` on M2), 2 V2 cut shorts of ``spare_44_tie_lo`` against
the blockage of a kept VIA23 on an M2 pin that stayed on the net, 2 M2
end-of-line keep-outs of ``b0_kept_lanes_0_1`` at ``u_stream_array.s_ctx[35]``,
and 11 rechecks on ``spare_44_tie_lo``. The count fell to 9 at the 14th
iteration and rose to 17 in the 16th and last. The cut shorts have a plain
cause: a kept VIA23 on a pin that stays on the net must be part of the
terminal, not a blockage. That fix, and more iterations, have not been run.
The finish pass stops on the violations after it has written the database,
so ``do-6_report do-gds`` was run by hand for the XOR and sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``a2``, first run
     - ``a2``, write order fixed
     - r15, ``a2_eco``
   * - nets routed, route time
     - 19, 389 s
     - 19, 392 s
     - 19, 739 s
   * - router violations
     - 6
     - 6
     - 17
   * - kept shapes put back after the route
     - 152
     - 152
     - 1019, all as terminals
   * - M1 boxes that came or went, outside the cells' M1
     - 107, 9
     - 107, 9
     - 7, 0
   * - GDS XOR through M1
     - M1, 9 shapes
     - M1, 9 shapes
     - clean
   * - GDS XOR, M2 shapes
     - 78,039 slivers and B0's wires
     - 389
     - 146
   * - LVS shorts
     - 4
     - 4
     - 2
   * - DRC markers
     - 22,060 V1.M2.EN.2 and more
     - 23
     - not finished
   * - design setup, hold (script's extraction)
     - -15.2 ps, -12.8 ps
     - -15.2 ps, -12.8 ps
     - +15.2 ps, -6.8 ps

The first two columns time A0's own misses on ``a2`` (setup on the packer
paths, hold on SRAM address pins), which the ECO stage of ``a2_eco`` removed.
On r15, sign-off's slack check, on its own extraction, passes in every mode
and corner. The script's hold figure of -6.8 ps comes from its single RC
model and was not traced further.

Timing of the changed paths
---------------------------

Slack in ps in mode ``func``, on the script's extraction of the r15 layout:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - hold FF
   * - begin flop to capture drive D
     - 475.1
     - 212.9
     - 102.0
   * - abort flop to capture drive D
     - 490.6
     - 202.4
     - 102.8
   * - other loads of the begin QN
     - 140.8
     - 89.9
     - 43.9
   * - ``keep`` flops to the flag flop (worst lane)
     - 540.9
     - 142.5
     - 65.9
   * - ``admit_ok`` to the flag flop
     - 572.0
     - 135.8
     - 68.3
   * - ``records_in_txn_q`` to the flag flop
     - 652.1
     - 119.8
     - 55.6
   * - core reset to the flag flop
     - 281.0
     - 390.0
     - 238.6
   * - core reset to the holding flop
     - 277.6
     - 393.5
     - 242.1
   * - flag flop to itself
     - 699.8
     - 94.4
     - 43.7
   * - flag flop to the holding flop
     - 689.2
     - 90.8
     - 41.8
   * - other loads of the ``keep`` flops (worst)
     - 46.7
     - 59.6
     - 25.4
   * - other loads of ``admit_ok``
     - 45.7
     - 41.6
     - 19.1
   * - other loads of ``records_in_txn_q``
     - 107.9
     - 74.1
     - 33.9

The capture root keeps 475 ps of setup slack, close to the plan's estimate of
485 ps. The tapped ``keep`` and ``admit_ok`` nets kept their A0 wire, and
their other loads stay above 45 ps.

Sign-off
--------

The whole sign-off run on r15 (``signoff run signoff/awka_dtf_b0.toml -j 4
-D variant=a2_eco_b0``) gave these verdicts:

.. list-table::
   :header-rows: 1

   * - verdict
     - checks
   * - pass
     - lock, design, bench, coverage, equiv, rtl, crossings, size, structure,
       placement, macros, grid, power, ir, parasitics, corners, slack,
       electrical, clocks, sdc, constrained, exceptions
   * - N/A
     - rebuilt (no view listed), antenna (the kit has no antenna rules)
   * - fail
     - frozen (7 new VIA12s on M1), lvs (2 shorts: ``b0_kept_lanes_0_1`` to
       ``net10347``, ``_001078_`` to ``_033478_``), routing (those 2 shorts
       and 17 spacing, end-of-line and minimum-area markers, all at
       ``spare_18`` and ``spare_44``)
   * - not finished
     - mutants, gatesim, drc, levels, goals, faults, record: the run was
       stopped after routing, at 2,122 s, and these have not been run on
       B0

The frozen check flagged exactly the 7 placed VIA12s::

  layer/M1: 7 changes: b0_capture_select (VIA12 new at 74.493 101.061), b0_flag_next (VIA12 new at 69.039 94.383),
    b0_kept_lanes_0_1 (VIA12 new at 66.015 93.267), b0_kept_lanes_2_3 (VIA12 new at 67.689 93.267),
    b0_kept_refused_n (VIA12 new at 67.905 94.887) and 2 more

The other two are ``b0_loss_or_flag`` and ``spare_44_tie_lo``, read from
sign-off's DEF. Since the XOR is clean through M1, the B0 configuration now
lists these 7 nets under ``except`` in ``[frozen]``, with that reason. The
frozen check has not been run again with the list.

The second run on ``a2`` went through frozen, equiv, rtl, lvs, drc and
routing only. equiv and rtl passed, and the rest failed at the B0 nets alone
(4 shorts, 23 DRC markers, the 19 nets with router VIA12s in frozen).

What failed or was not run
--------------------------

- The route of r15 leaves 17 violations at the two islands, and the finish
  pass stops on them (FLW-1030). The cut shorts need the kept VIA23 of a pin
  that stays on its net to go into the terminal. Neither that nor a longer
  route has been run.
- LVS finds the 2 router shorts, and routing and DRC fail at the same spots.
- The trial on ``a2`` that took M2 pins off their nets was stopped after its
  route, so its finish pass did not run.
- ``make b0-eco`` does not reach ``do-6_report do-gds`` while the script's
  checks fail. Both were run by hand on each B0 database.
- The frozen check with the new ``except`` list has not been run.
