r26: the second release attempt of 1.1
======================================

Run r26 is release 1.1 attempted again from a fresh clone of main at eight
threads. ``make finish THREADS=8`` ran at commit f9735b9 (19:31 to 21:20
UTC, 1 h 49 min), and its flow database has the checksum of run r22's
(``6_final.odb`` md5 c9ecfe16...). The clone was then brought to commit
0a8e0d4, which changes only the ECO stage's hold step and the Makefile's
``eco`` recipe, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran
from 21:26 to 23:14 UTC, going on from the flow database.

ECO stage
---------

The same as trial c of run r25, figure for figure: setup at SS -7.64 ps to
+15.00 ps after 28 swaps, hold at FF -0.04 ps, 25 hold buffers, the block
routed again along its guides (0 violations, no lost pin), then +0.34 ps of
setup, which 11 more swaps took to +15.17 ps, and +4.65 ps of hold at FF.

A0 sign-off
-----------

``signoff run`` on ``base_eco``: SIGNOFF FAIL, 27 checks passed, one
failed: electrical.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 393 s
         fail slew/func/SS: 74 pins over; worst _098529_/A1 0.3981 ns (at most 0.32), ...
         fail slew/func/FF: 75 pins over; worst _098529_/A1 0.416 ns (at most 0.32), ...

The pins are loads of one net, ``net9399``: 142 loads behind a BUFx10
(``place9400``), 98.5 fF, most of its delay in wire resistance. On the ECO
stage's extraction of the flow's own route it read 496 ps at SS, so the miss
was in r22's flow database already (the flow repairs slew on global-route
estimates), and routing the block again took it down to 398 ps but not under
320. The ECO stage did not look at slew. Run r27 adds that.

The routed layout of A0 is ``r26_final.png``. Everything else passed, with these figures (sign-off, TT on the workload
for power):

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (A0, not signed off)
     - release 1.0 (r19)
   * - ``power_mw``
     - 83.31
     - 93.94
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 33.74
     - 44.37
   * - ``clock_power_mw``
     - 9.56
     - 20.02
   * - ``sequential_power_mw``
     - 11.74
     - 11.72
   * - ``combinational_power_mw``
     - 12.44
     - 12.63
   * - ``leakage_power_mw``
     - 1.32
     - 1.59
   * - setup at SS, TT, FF (ps)
     - +15.2, +217.6, +258.0
     - +16.5, +214.6, +252.7
   * - hold at FF, SS, TT (ps)
     - +3.5, +11.1, +9.2
     - +1.2, +16.4, +9.1
   * - mean clock arrival of ``clk_core``, SS (ps)
     - 207.6
     - 263.3 (r17)
   * - port skew (ps)
     - 16.0
     - 25.0
   * - static IR drop
     - 1.65% (11.5 mV)
     - 1.97% (13.8 mV)
   * - placed standard cells
     - 83,148
     - 85,062

The standard cells draw 24% less than release 1.0's, against the aim of at
least 10%, and ``power_mw`` is under the 89.5 mW of the release's bar.
``make power-split`` on r22's flow database had estimated 33.94 mW.

A0's own checks all passed: the clock report (SS insertion 243.1 ps, skew
46.5 ps; FF 166.3 ps and 35.5 ps), the floorplan check (SLVT 12.7% of
83,097 cells, spares 1.81%, farthest cell 18.3 um), the placement and supply
check, the scan shift simulation (17 chains, 800 to 854 flops), the
four-state reset check, and the views with their check (VIEWS PASS). The
release bars were not run, since sign-off failed.

``make clock-levels`` on A0's final database: 2,300 tree cells of
``clk_core`` (152 trunk, 195 gate drivers, 493 leaves, 730 gates, 730
buffers after the gates), 4,784 fF of wire and 11,369 fF of pins. The flow's
hold buffers by class (``scripts/hold_buffers.tcl``): scan hops 525, shadow
29, SRAM inputs 1,873, ports 1,769, other 1,540, 5,736 in all (r19: 5,886).

``runs/signoff.csv`` is not renewed from this run, since A0 failed.

B0
--

The B0 branch ran the metal-only ECO in four rounds, each of whose routes
ended with one violation: a new VIA23 of ``spare_18_tie_lo`` exactly on its
own kept VIA23, which the route session sees as a blockage (run r25's trial
on the same database gave the same). The branch was stopped by hand in its
first round once that was known, and commit 46c230a counts such a cut out
(FLW-1057) and names it. ``make release-b0 THREADS=8 SIGNOFF_ARGS=--record``
at that commit then ran the branch again from 22:43 UTC.

With the fix every round's route was counted clean after FLW-1057, but the
ECO's own rule check against A0 (``b0_drc.tcl``) then found markers in the
changed windows that A0 does not have, all Corner Spacing on M2 and M3
between a routed net and a held one, so their nets joined the next round:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - route
     - new markers against A0
   * - 1
     - 18
     - a held net in the way, so no splice
     - not checked
   * - 2
     - 19
     - 2 held nets in the way, so no splice
     - not checked
   * - 3
     - 21
     - 0
     - 7 (8 nets)
   * - 4
     - 26
     - 0
     - 6 (5 nets)

After four rounds, the Makefile's limit, B0's ECO failed (23:27:48 UTC), so
B0 was neither signed off nor checked further. The route session keeps held
nets as special wiring; its router reported no violation in rounds 3 and 4,
and the markers appeared only in the check after the splice. ``make b0-eco``
with ``B0_ROUNDS`` of eight rounds on the same A0 database is in run r27.
