r39: B0's route with held metal near the guides as obstructions
=================================================================

Release 1.1 made B0 in five route rounds, about 76 minutes at 4 threads
(run r31), because the router in the route session did not see the corner
spacing between its wires and held special wiring (run r35). Run r39 gives
the router that view without making held nets regular, and runs ``make
A0_VARIANT=base_eco b0-eco`` on a copy of r31's A0 (``6_final.odb`` md5
25ffabfd) at B0's 4 threads.

Cause
-----

Two checks with ``check_drc`` on r31's B0 database, around the A0 marker of
run r35 (nets ``_000376_`` and ``_064232_``, Corner Spacing on M3 at 61.83,
72.46 um), show what the router reads:

.. list-table::
   :header-rows: 1

   * - wiring of ``_064232_``
     - Corner Spacing marker
   * - regular wire (as in the database)
     - reported
   * - special wiring on a special net
     - not reported
   * - special wiring on a regular net
     - not reported, and a box added to it across ``_000376_`` gives no Short
       either, so that wiring is not read at all
   * - special wiring, with its shapes near the marker also as a FIXED
       regular wire on the same regular net
     - reported, with no other marker
   * - special wiring on a special net, with the same shapes as obstructions
     - reported (``obstruction: net:_000376_``), with no other marker

A special net's regular wire is not read either. A held net can therefore
be seen by the router's corner check only through regular wiring or
obstructions.

Regular wiring is what made r35's route slow. With only the held shapes
within 1 um of the guides copied into FIXED regular wires of nets of their
own (68,195 shapes of 4,784 nets), the route of round 1 took 9 min 2 s, 2
min 25 s and 2 min 20 s of it in iterations 0 and 1, and the router counted
29.8 mm of wire against 0.3 mm, since every worker takes those nets in as
nets of its own. A 30 s profile of the later iterations (``perf``) put 22%
of the time in the maze search (``FlexGridGraph::search`` and
``isExpandable``) and 12% in spacing costs (``frLayer::getMinSpacingValue``
and ``modMinSpacingCost*``). The same shapes as obstructions on M2 to M7
(92,164 boxes) took 3 min 7 s, with 23 s and 26 s in iterations 0 and 1.

Fix
---

``b0_route.tcl`` lays the M2 to M7 metal of every held shape within 1 um of
a routed net's guide as obstructions after global routing, and names in each
router marker against them the held nets whose boxes touch it, so that those
nets are routed again as before. The router's wires of r31's B0 came at most
0.62 um outside their guides (on ``net8300``), hence 1 um. The held nets stay
special wiring.

A kept shape and a held shape are both fixed in the route session, so their
corners are still not checked there. The first run (a) of the fix found one
such marker after the splice of round 2, at the VIA12 that
``u_txn_ctrl.abort_accepted_q`` takes over from ``spare_44_tie_lo``:

.. code-block:: text

   Corner Spacing, nets net8300 and u_txn_ctrl.abort_accepted_q, M2, 74.327-74.335 x 101.070-101.088 um

The check after the splice then kept the gap clear first and would route
``net8300`` again one round later, as in r31. ``b0_route.tcl`` now lists the
kept shapes' metal (``7_b0_kept_boxes.txt``), and ``b0_drc.tcl`` routes the
held net of a Corner Spacing marker that touches a kept shape of a routed net
again at once. A check of that rule on r31's B0 database with a made-up kept
box routed ``_064232_`` again when the box touched the marker and did not when
it lay about 0.3 um away. Run a was stopped in round 3, and run b is the one
recorded below.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r39
   * - route sessions
     - 5
     - 4
   * - finish pass and check after the splice
     - 4 times
     - twice (rounds 2 and 4)
   * - markers that A0 lacks after the splice
     - 4, 2, 1, 0 (rounds 2 to 5)
     - 1, 0 (rounds 2 and 4)
   * - held nets routed again
     - ``_011953_``, ``net8300``
     - ``_011953_`` (round 1), ``net8300`` (round 2), ``_032283_`` (round 3)
   * - obstructions of held metal
     -
     - 92,164 to 106,130 boxes of 4,784 to 5,308 held nets, 13 to 16 s
   * - detailed route per session
     - 2 min 35 s, 2 min 40 s, 2 min 30 s, 2 min 58 s, 2 min 31 s
     - 3 min 21 s, 1 min 48 s, 5 min 39 s, 3 min 29 s
   * - rounds, end of the first prepare to the end of the last check
     - 75.9 min (11:13 to 12:29)
     - 51.6 min (03:19:35 to 04:11:10)
   * - ``make b0-eco`` in all
     - 88 min with synthesis (11:07 to 12:35)
     - 60 min 29 s, without synthesis

Round 3 routed ``net8300`` from the vias on its pins, and its new M2 line
end met an obstruction of held ``_032283_`` (Lef58EolKeepOut on M2 at 69.161,
97.362 um), which round 4 routed again too. Round 4's route left only the two
markers that the script counts out (FLW-1070 beside the box kept clear at the
taken-over VIA12, FLW-1057 on the kept cut of ``spare_44_tie_lo``), and its
check after the splice found 115 markers in the window, as A0 has:

.. code-block:: text

   [INFO FLW-1022] 21 nets routed in 238 s on M2 to M7, 0 routing violations left
   [INFO FLW-1031] 8 M1 wire boxes came or went, 0 of them outside the cells' M1
   [INFO FLW-1056] no marker that A0 does not have

B0's database differs from r31's (md5 3e4c35d2 against 2214e227), since more
nets were routed. The changed paths keep r30's figures: setup +22.1 ps at SS
(other loads of ``u_packer.admit_ok``) and hold +17.6 ps at FF. ``make
A0_VARIANT=base_eco b0-count b0-drc-fault xor`` passed: 7 spare cells (1
and 6 by change), each fault case of the routing check failed as it must
and the check passed on B0's own database, and the XOR found 0 base layers
that differ.

The machine was shared during the run (load average about 17 on 15 cores
at its start), so the route times per session do not separate the cost of
the obstructions from the load. The count of route sessions and finish
passes does not depend on it.

Sign-off
--------

``signoff run signoff/awka_dtf_b0.toml -j 4 -D variant=base_eco_b0`` on the
result, with the netlist of the patched RTL copied from r31's
``base_eco_b0_synth`` (the RTL, the patches and the synthesis settings are
unchanged since r31), passed every check against release 1.1's recorded
figures:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS awka_dtf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +14.8 ps at SS and hold +4.5 ps at FF, as in r31, and power
83.311 mW. The own checks of B0's sign-off branch (clock report,
floorplan, placement, scan shift, views) were not run on this database.

Not checked
-----------

The kept-shape rule of the check after the splice has no fault case in
``make b0-drc-fault`` yet; it was tried by hand as above. B1's ECO, which
shares both scripts, was not run with the change.
