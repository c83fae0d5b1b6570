r31: release 1.1, A0 and B0 by one make signoff
================================================

Run r31 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit c024d3c in a folder of its own, with ``build/`` linked to an empty
cache folder, an empty HOME and the locked limits beside the checkout. It
started at 08:04:18 UTC and ended at 13:41:21 UTC with exit status 0
(5 h 37 min 2 s wall clock, 17.2 GB peak resident memory of one process).

The checkout was moved forward twice while the run went on:

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - moved to
     - files that changed
     - first read by the run after the move
   * - 09:08, in the flow's detailed route
     - a20df63
     - ``flow/scripts/b0_eco.tcl`` (the M2 patch), ``flow/scripts/b0_drc.tcl`` (a comment), ``mk/b0.mk`` (the new target ``b0-patch-probe``), ``tests/cases/b0_patch_probe.tcl``, ``doc/plan.rst``
     - B0's scripts at 11:07 and later; ``mk/b0.mk`` by the sub-makes of A0 and B0 from 11:07. The top-level make had read ``mk/b0.mk`` of c024d3c at 08:04; the change adds a target that ``make signoff`` does not run
   * - 09:46, in the ECO stage
     - 9be8283
     - ``signoff/awka_dtf_b0.toml`` (two ``frozen.except`` entries removed)
     - B0's sign-off from 12:39

So every file that the run read equals commit 9be8283's, but for the top-level
make's copy of ``mk/b0.mk``, whose difference is the unused target. The
commits after 9be8283 add run records and documents only. The flow and ECO
databases equal earlier runs' by md5, and B0's equals r30's, which r30 built
from the same B0 scripts:

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - flow (``make finish``)
     - 08:04 to 09:48 (1 h 44 min; detailed route 58 min)
     - ``base/6_final.odb`` md5 c9ecfe16..., equal to r22's, r26's and r29's
   * - ECO stage (``base_eco``)
     - 09:48 to 11:07 (1 h 19 min)
     - setup -7.6 ps at SS on the flow's database to +15.0 ps with 28 cells to SLVT; slew repair for 94 pins over the limit at SS, 2 nets to route; hold +4.5 ps at FF with 25 hold buffers, the block routed again along its guides; ``6_final.odb`` md5 25ffabfd..., equal to r27's and r29's
   * - A0: ``signoff run --record``, own checks, views, ``signoff run --release``
     - 11:07 to 12:12
     - below
   * - B0: sources, synthesis, ECO in rounds, GDS
     - 11:07 to 12:35 (synthesis 11:07 to 11:13, rounds 11:13 to 12:29)
     - ``base_eco_b0/6_final.odb`` md5 2214e227..., equal to r30's
   * - B0: spare count, fault cases, XOR, ``signoff run --record``, own checks, views, ``signoff run --release``
     - 12:35 to 13:41
     - below

A0
--

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - ``signoff run signoff/awka_dtf.toml -j 6 -D variant=base_eco --record``
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (``--record`` writes the figures rather than comparing them)
   * - ``make signoff-clock`` (final database)
     - CLOCK TREE PASS: insertion 241.8 ps and skew 45.6 ps at SS, 166.4 ps and 35.9 ps at FF; no leaf swap
   * - floorplan and placement checks
     - all targets met (core 204.50 x 157.68 um, 52.7%; 1,500 spares, 1.81%, farthest 18.3 um; SLVT 12.7%); placement legal, 8 macros legal, supplies connected
   * - scan shift simulation, four-state reset check
     - SCAN SHIFT PASS (17 chains, 13,660 flops), RESET X PASS
   * - ``make views views-check``
     - VIEWS PASS
   * - ``signoff run signoff/awka_dtf.toml -j 6 -D variant=base_eco --release``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults

B0
--

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - ECO rounds (``make b0-eco``)
     - round 1: 18 nets routed, 1 violation between routed nets kept clear; rounds 2 to 5: markers that A0 does not have after the splice 4, 2, 1, 0 (FLW-1056 in round 5); ``net9181``'s kept VIA12 pad patched to 37 nm in each round from 2; sign-off counts 22 nets routed differently from A0
   * - ``make b0-count``
     - 7 spare cells: change 1 uses 1 (limit 30), change 2 uses 6
   * - ``make b0-count-fault``, ``b0-drc-fault``
     - each bad input failed as it must (31 spares over the limit, a cell that is no spare, A0's database; an added M3 wire with 25 new markers, an empty window list); the routing check passed on B0's own database
   * - ``make xor``
     - XOR PASS: 0 base layers differ
   * - ``signoff run signoff/awka_dtf_b0.toml -j 6 -D variant=base_eco_b0 --record``
     - SIGNOFF PASS, 29 checks passed; not applicable: antenna, rebuilt, levels, faults, record
   * - own checks
     - CLOCK TREE PASS (the same insertion and skew as A0), floorplan and placement checks met, SCAN SHIFT PASS, VIEWS PASS
   * - ``signoff run signoff/awka_dtf_b0.toml -j 6 -D variant=base_eco_b0 --release``
     - SIGNOFF PASS, 30 checks passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in all four sign-off runs (0 of 8 locked files changed, no
pending row). On a checkout without the lock beside it, ``lock`` is not
applicable and each count is one fewer.

Figures
-------

From sign-off's reports (power at TT on the locked workload in mode
``func``):

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (r31)
     - B0 (r31)
     - release 1.0 (r19), A0
   * - ``power_mw``
     - 83.310
     - 83.311
     - 93.94
   * - SRAMs (``macro_power_mw``)
     - 49.57
     - 49.57
     - 49.57
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 33.74 (24% under 1.0)
     - 33.74
     - 44.37
   * - clock network
     - 9.55
     - 9.55
     - 20.02
   * - sequential
     - 11.74
     - 11.74
     - 11.72
   * - combinational
     - 12.45
     - 12.45
     - 12.63
   * - leakage, of all the above
     - 1.32
     - 1.32
     - 1.59
   * - setup at SS, TT, FF (ps)
     - +14.9, +210.6, +257.6
     - +14.8, +210.6, +257.6
     - +16.5, +214.6, +252.7
   * - hold at SS, TT, FF (ps)
     - +12.1, +8.6, +4.5
     - +12.2, +9.7, +4.5
     - +16.4, +9.1, +1.2
   * - port skew at SS (ps), mean arrival of ``clk_core`` at SS (ps)
     - 15.0, 207.4
     - 15.0, 207.4
     - 25.0, 263.3
   * - static IR drop
     - 1.65%
     - 1.65%
     - 1.97%
   * - placed cells, cell area (um2)
     - 83,149, 12,354.3
     - 83,149, 12,354.3
     - 85,062, 13,329.9
   * - wire length (um)
     - 624,988
     - 625,203
     -
   * - DRC, router violations
     - 0, 0 (43,110 markers of rules that stock blocks break)
     - 0, 0 (43,117)
     - 0, 0

``runs/signoff.csv`` is this run's record: A0's rows equal r29's (the same
database), and B0's rows changed from release 1.0's in power, cell area,
setup, hold and wire length.

The ECO stage's hold buffers and the flow's by class on A0's final database
(``scripts/hold_buffers.tcl``): 525 on scan hops, 29 on shadow capture and
restore, 1,873 on SRAM inputs, 1,769 on port paths, 1,540 on other paths,
5,736 in all, and the ECO stage's 25 on top; ``make unit-size`` on the same
database gives 1,666 clock tree cells (349.6 um2), 5,761 hold buffers
(420.0 um2) and 4,818 repair buffers (587.6 um2). The layout pictures are
``r29_final.png`` (A0, the same database) and ``r31_b0_final.png`` (B0).
