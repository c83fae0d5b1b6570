r36: B1's ECO on release 1.1's B0
==================================

Run r36 is B1's metal-only ECO, ``make A0_VARIANT=base_eco
B0_VARIANT=base_eco_b0 b1-eco``, on copies of release 1.1's A0 and B0
databases (run r31, ``base_eco_b0/6_final.odb`` md5 2214e227...), at B0's
four route threads. The last attempt ran from 18:47 to 21:46 UTC and did not
end clean: after the eighth and last round the routing check still found 5
markers that B0 does not have. Its database (``6_1_fill.odb`` of round 8)
went through the flow's final report and GDS by hand, so that sign-off could
judge the rest.

Change
------

Change 3 takes 15 spare cells (5 NAND2x1, 5 NOR2x1, 5 AO22x1) on three
islands, at most two of a kind from one island: ``spare_25`` (the read
island, two NAND2x1, two NOR2x1 and the OR2 of ``read_value_q[0]`` and
``[4]``), ``spare_17`` (two NAND2x1, two NOR2x1 and the OR2 of bits 5 and
7) and ``spare_24`` (a NAND2x1, a NOR2x1 and the error bit's AO22x1).
The hold enable of the byte-2 registers is ``_054910_``, found at the load
muxes of 5 registers. ``make b1-count`` on the round-8 database:

.. code-block:: text

   change 1: 1 spare cells (NOR2x1 1), limit 30
   change 2: 6 spare cells (AO22x1 1, NAND2x1 2, OAI21x1 2, SDFHx1 1)
   change 3: 15 spare cells (AO22x1 5, NAND2x1 5, NOR2x1 5), limit 30
   database: 22 spare cells in use

The count fails, as it must, on 31 cells of change 3, on a placed cell in
B1's list and on B1's list against B0's database (15 cells not used).

Two earlier attempts stopped in the first round's wire surgery, where
``spare_25_nand2x1_0/Y`` found no place for its VIA12 (FLW-1028). The first
took all four NAND2x1 of ``spare_25``; the second showed that the corner
test, which goes box by box, refused the last two tracks of the pin beside
a held net's via pad whose wire ran on past it (8 nm by 18 nm from the pad's
box, with no convex corner in the union). The change script now takes at
most two cells of a kind from an island, and the ECO script judges the
places again against convex corners only where the box-by-box test leaves
none.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - route of the changed nets
     - check after the splice
   * - 1 to 3
     - a short with a held net each time (``_011067_``, ``net11222``, then
       ``_056269_``, then ``net8988``), routed again in the next round
     - not run
   * - 4
     - 38 nets, clean but for own-cut shorts
     - 15 new markers (10 corner gaps kept clear, ``spare_17_tie_lo`` to
       route again)
   * - 5
     - 38 nets; 3 Recheck markers on ``net11222`` failed the step
     - 9 (6 gaps, ``net10590``)
   * - 6
     - 39 nets, 530 s, clean
     - 6 (6 gaps)
   * - 7
     - 39 nets, 888 s, clean
     - 1 (a corner of ``b1_revision_read`` and a clock net on M3)
   * - 8
     - 39 nets, clean
     - 5, all on ``spare_17_tie_lo`` at 41.87, 95.21 um on M3 (end of
       line, keep-out and spacing)

A Recheck marker is a place that the router meant to check again when its
iterations ran out. From round 6 the route counts them out (FLW-1058), and
the check after the splice judges the layout there. Rounds 4 to 8 compare M1
with A0's: 32 M1 boxes came or went (B0's 8 and B1's), none outside the
cells' own M1.

The tie net of ``spare_17`` lost 16 pins, and its rest was routed again in
every round from round 5. Markers on it came back in rounds 4 and 8 at the
same place, so the next attempt should leave that island's tie net whole,
for example by taking change 3's cells from islands whose tie wiring does
not pass over the used pins, or from more islands with fewer cells each.

Timing
------

The ECO's own timing of the changed paths (``7_b0_eco_timing.rpt``, one
corner a session on its extraction), against B0's database timed the same
way before the edit (setup and hold at SS only, in one session):

.. list-table::
   :header-rows: 1

   * - path (ps)
     - B0, setup SS
     - B1, setup SS
     - B0, hold SS
     - B1, hold SS
     - B1, hold FF
   * - ``snapshot_q`` to ``read_value_q[0]`` D (800 ps bound)
     - 381.5
     - 330.6
     -
     -
     -
   * - ``snapshot_q`` to ``read_value_q[4]`` D
     - 469.9
     - 402.5
     -
     -
     -
   * - ``snapshot_q`` to ``read_value_q[5]`` D
     - 458.5
     - 368.2
     -
     -
     -
   * - ``snapshot_q`` to ``read_value_q[7]`` D
     - 444.9
     - 382.8
     -
     -
     -
   * - decode to ``read_value_q`` D, worst of four
     -
     - 9316.6
     -
     - 246.9
     - 123.4
   * - every path to ``read_value_q[0, 4, 5, 7]`` D, worst
     - 381.5
     - 330.6
     - 87.2
     - 146.2
     - 70.5
   * - every path to ``ring_out_data[0]`` D
     - 9058.3
     - 8988.0
     - 63.8
     - 113.7
     - 55.1

The OR at the D pin costs the crossing paths 51 to 90 ps and leaves at least
330 ps. B0's hold at FF on these pins was not measured before the edit.

Sign-off
--------

``signoff run signoff/awka_dtf_b1.toml -j 4 -D variant=base_eco_b0_b1``
on the round-8 database, with the ``frozen.except`` list before
``net11222`` was added:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - equiv, rtl
     - pass: B1's netlist against the synthesis of the B1 RTL, and against
       the RTL itself
   * - frozen
     - fail: one M1 change outside the list, ``net11222`` (a VIA12 that
       the router placed at 45.873, 93.069 um, inside the pin's own M1 by
       the ECO's M1 compare); the list now names it
   * - bench, gatesim, coverage, mutants
     - fail: the testbench has no B1 revision yet, takes ``rev=b1`` as A0,
       and fails the ring run on 0x03 and three runs on B0's
       transaction-loss flag, on the RTL and on both netlists
   * - record
     - fail: ``runs/signoff.csv`` has no row for ``awka_dtf_b1`` yet
   * - drc, lvs, routing, crossings, macros, electrical, slack, power, ir,
       exceptions, constrained, clocks, sdc, goals, placement, grid,
       structure
     - pass

The verdict was SIGNOFF FAIL, 24 checks passed (``build/signoff/b1``).
Sign-off's DRC passes on the database whose 5 markers on
``spare_17_tie_lo`` the ECO's own check holds against B0. The XORs, the
routing check's fault cases on B1 and the own checks of B0's list (clock
report, floorplan, placement, scan shift, views) were not run.

Setup at SS, TT and FF is +14.8, +210.6 and +257.6 ps and hold +13.3,
+9.6 and +4.5 ps (sign-off's reports in mode ``func``), against B0's
+14.8, +210.6, +257.6 and +12.2, +9.7, +4.5 ps (run r31).
