r27: the ECO stage with slew repair, A0's sign-off, and B0's rounds
===================================================================

Run r27 is ``make eco -o finish FLOW_VARIANT=r27 THREADS=8`` at commit
a5f5f6a on copies of run r26's flow databases (the flow of f9735b9, equal to
r22's), then ``signoff run`` on A0 (``r27_eco``) and ``make b0-eco`` on it
with up to eight rounds. Beside it, ``make b0-eco`` with up to eight rounds
ran on r26's own A0 database in r26's checkout.

ECO stage
---------

The setup step found 94 pins over their slew limit at SS on the extracted
flow route and ran ``repair_design`` with 10% in hand: it split 2 nets, and
no pin was over on the new nets' estimates (FLW-1062, FLW-1063). The rest
went as in r26: 28 swaps to +15.00 ps of setup at SS, 25 hold buffers at FF,
the block routed again along its guides (0 violations), hold +4.52 ps at FF
after the route.

After the route the slow corner read +13.88 ps of setup (r26: +0.34 ps; the
two new nets changed the route), skew 45.6 ps at SS with no leaf swap, no
hold swap was needed, and the last setup step swapped 3 cells to SLVT and
ended at +14.90 ps at SS, hold +4.52 ps at FF, on the stage's extraction.
The stage ran from 22:58 to 00:08 UTC beside other runs.

A0 sign-off
-----------

``signoff run signoff/awka_dtf.toml -j 6 -D variant=r27_eco`` (00:09 to
00:33 UTC): 28 checks passed, among them electrical (worst slew 280.0 ps at
SS, 305.4 ps at FF, against 320), slack, clocks, power, ir, drc, lvs, equiv,
bench, gatesim and mutants, and one failed: ``record``, which compares the
figures with ``runs/signoff.csv``, release 1.0's:

.. code-block:: text

   cell_area_um2  12354, recorded as 13330 (within 267)
   power_mw       83.31, recorded as 93.941 (within 1.88)

These are the two figures that release 1.1 sets out to change. The run had
no ``--record``, so the recorded figures stay release 1.0's, and the verdict
is SIGNOFF FAIL. A0's own checks then all passed on r27_eco (``make
clock-report``, ``signoff-floorplan``, ``signoff-placed``, ``scan-sim``,
``reset-check``, ``views``, ``views-check``): the clock report 241.8 ps and
45.6 ps at SS, 166.4 ps and 35.9 ps at FF (CLOCK TREE PASS), the floorplan
check all targets met (SLVT 12.7% of 83,098 cells, spares 1.81%, farthest
cell 18.3 um), placement legal with supplies connected, SCAN SHIFT PASS,
RESET X PASS and VIEWS PASS.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r27 (A0)
     - r26 (A0)
     - release 1.0 (r19)
   * - ``power_mw``
     - 83.31
     - 83.31
     - 93.94
   * - standard cells
     - 33.74
     - 33.74
     - 44.37
   * - ``clock_power_mw``
     - 9.55
     - 9.56
     - 20.02
   * - setup at SS, TT, FF (ps)
     - +14.9, +210.6, +257.6
     - +15.2, +217.6, +258.0
     - +16.5, +214.6, +252.7
   * - hold at FF, SS, TT (ps)
     - +4.5, +12.1, +8.6
     - +3.5, +11.1, +9.2
     - +1.2, +16.4, +9.1
   * - mean arrival of ``clk_core`` at SS, TT, FF (ps)
     - 207.4, 162.4, 139.3
     - 207.6, 162.6, 139.6
     - 263.3, 211.4, 185.5 (r17)
   * - port skew at SS (ps)
     - 15.0
     - 16.0
     - 25.0
   * - worst slew at SS (ps)
     - 280.0
     - 398.1 (fail)
     - 281.6
   * - static IR drop
     - 1.65% (11.5 mV)
     - 1.65% (11.5 mV)
     - 1.97% (13.8 mV)
   * - placed standard cells
     - 83,149
     - 83,148
     - 85,062

The integration notes' figures of release 1.1 come from this run.

B0
--

On r26's A0 (in r26's checkout at 46c230a, ``B0_ROUNDS`` of eight rounds,
23:32 to 00:36 UTC) the rounds went as in r26 up to the fourth; the fifth
routed 31 nets with no violation left, and the rule check after the splice
found one marker that A0 does not have, Corner Spacing on M2 between
``spare_44_tie_lo`` and ``b0_capture_select``, both of them routed nets, so
no held net was left to add and the ECO failed after five rounds. Markers
against A0 by round: 7, 6, 1. More rounds do not help there: the router
reported the two routed nets clean, and the marker appears only on the
spliced database.

On r27's A0 (00:10 UTC on) the first round's route left 4 violations
between two changed nets (``net9181`` and ``b0_loss_or_flag``, end-of-line
spacing on M2), the rule check found 9 corner-spacing markers that A0 does
not have, the second round (23 nets) left 1 violation and 10 new markers,
and the third round (31 nets) left 7 route violations; its rule check was
still running when this record was written (01:06 UTC) and is not recorded.

B0 of release 1.1 is therefore not built. Its route needs a change that
makes the route session see what the check after the splice sees; none was
tried.
