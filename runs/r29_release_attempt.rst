r29: third release run of release 1.1
======================================

Run r29 is a fresh clone in a folder of its own, with ``build/`` linked to an
empty cache folder and an empty HOME, built in steps at the same flow and
ECO scripts:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time (UTC)
     - result
   * - ``make finish THREADS=8``
     - 6b9a0e0
     - 01:46 to 03:27 (1 h 41 min)
     - ``6_final.odb`` equal by md5 to r22's and r26's (c9ecfe16...)
   * - ``make eco THREADS=8``
     - 6b9a0e0 (the checkout moved to 15e3ce6 during the hold step; no ECO stage script changed)
     - 03:27 to 04:44 (1 h 17 min)
     - ``6_final.odb`` of ``base_eco`` equal by md5 to r27's A0 (25ffabfd...)
   * - ``make signoff -o eco THREADS=8 SIGNOFF_ARGS=--record``
     - 15e3ce6
     - 04:44 on
     - A0 below; B0's branch stopped by hand at 05:43 in its fourth round
   * - ``make release-b0 THREADS=8 SIGNOFF_ARGS=--record``
     - eb0107f
     - 05:43 on
     - B0 below

The commits between 6b9a0e0 and eb0107f change only B0's scripts
(``flow/scripts/b0_*.tcl``, ``mk/b0.mk``), documents and records, so the
flow and ECO databases are those that ``make signoff`` at eb0107f would
build; ``-o eco`` keeps make from running the ECO stage a second time. It
is not one ``make signoff`` from a clean checkout, which the release asks
for.

A0
--

``signoff run signoff/awka_dtf.toml -j 6 -D variant=base_eco --record``:
SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna, rebuilt,
levels, faults, and record (``--record`` writes the figures rather than
comparing them). The figures equal r27's, the same database: power 83.31 mW
(SRAMs 49.57, clock network 9.55, sequential 11.74, combinational 12.45,
leakage 1.32; standard cells 33.74 mW, 24% under release 1.0's 44.37), setup
+14.9 ps at SS, hold +4.5 ps at FF, IR drop 1.65%, 83,149 placed cells, cell
area 12,354 um2, port skew 15.0 ps. A0's own checks all passed: CLOCK TREE
PASS (241.8 ps and 45.6 ps at SS, 166.4 ps and 35.9 ps at FF), the floorplan
and placement checks, SCAN SHIFT PASS (17 chains), RESET X PASS, VIEWS PASS.

The release bars, ``signoff run signoff/awka_dtf.toml -j 6 -D
variant=base_eco --release``, then gave SIGNOFF PASS with 29 checks passed
(not applicable: frozen, antenna, rebuilt, levels, faults), so A0 of release
1.1 is signed off. ``runs/signoff.csv`` takes A0's figures from this run
(power_mw 83.3102, cell_area_um2 12354.3, setup_slack_ns 0.014902,
hold_slack_ns 0.004524, wire_length_um 624988); B0's rows stay release
1.0's, since B0 of 1.1 has not reached sign-off.

B0 at 15e3ce6
-------------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - route
     - check after the splice
   * - 1
     - 18
     - 1 violation between ``net9181`` and ``b0_loss_or_flag`` (M2), kept clear; held ``_011953_`` within 0.1 um routed in round 2
     - not run (the round went on from the route)
   * - 2
     - 19
     - clean
     - 5 markers: 4 corner gaps kept clear, Min Area on ``net9181``'s pad; 5 nets routed again
   * - 3
     - 23
     - clean
     - 10 markers, all new: the 5 of round 2 were gone, the new ones lay on the new wires of the nets routed again; 8 more held nets named
   * - 4
     - 31
     - stopped at 05:43
     -

The rounds grew because a corner marker's held nets were routed again at
its first sight, while keeping the gap clear had been enough for every one
of round 2's markers. Commit eb0107f routes them only where a marker stays
in a gap that an earlier round kept clear, and ``make release-b0`` ran
again from the first round.

B0 at eb0107f
-------------

``make release-b0 THREADS=8 SIGNOFF_ARGS=--record`` from 05:43, B0's ECO
from its first round:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - route
     - check after the splice
   * - 1
     - 18
     - as at 15e3ce6: 1 violation kept clear, ``_011953_`` routed in round 2
     - not run
   * - 2
     - 19
     - clean
     - 5 markers, as at 15e3ce6: 4 corner gaps kept clear, ``net9181`` routed again for its Min Area marker
   * - 3
     - 19
     - clean
     - 7 markers: 3 of round 2's 4 gaps gone; the gap between ``u_txn_ctrl.abort_accepted_q`` and held ``net8300`` stayed, so ``net8300`` is routed in round 4; 5 new gaps on the new wires (one beside a clock leaf net on M4) and Min Area on ``net9181``'s pad again, whose M3 is kept clear in round 4
   * - 4
     - 20
     - 1 violation: a short on M2 between ``net9181`` and the VIA12 pad of ``spare_18_tie_lo``, 44 nm to the east on the same track
     - 2 markers: that short, and one new corner gap (``_001846_`` and ``b0_capture_select`` on M3); every other gap of rounds 2 and 3 gone

In round 4 ``net9181``'s VIA12 pad had no way out: west of it the gap kept
clear since round 1, above it the M3 kept clear for its Min Area marker,
and east of it another routed net's kept pad. Keeping the layer above a
short pad clear is therefore the wrong cure for its Min Area marker: the
pad needs 666 nm2 of M2 (the kit's AREA 0.000666) and has 504 (28 nm by
18 nm), so a patch of 9 nm along its track, put on by the finish pass,
would meet the rule without a route. That was not written.

The fifth round routed ``spare_18_tie_lo`` again with the short's box kept
clear; its route (07:02 to 07:10 UTC) left ``net9181`` shorted on M2 to the
VIA12 pad of ``b0_loss_or_flag`` 62 nm to the west, through the box kept
clear there since round 1, so the pad was still boxed in. The rounds after
it were running when this record was written, and the session's end stops
them. B0 of release 1.1 is not built, and its sign-off,
own checks and release bars did not run in r29.
