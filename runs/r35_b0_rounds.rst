r35: why B0's route needs five rounds, and a route that sees held wiring
=========================================================================

Release 1.1 made B0 in five route rounds, about 76 minutes at 4 threads
(run r31), because the check after each splice found Corner Spacing markers
that the route session had not reported (4, 2, 1, 0). Run r35 finds the
cause and tries one fix on copies of r31's A0 (``6_final.odb`` md5
25ffabfd) at B0's 4 threads.

Cause
-----

Neither the detailed router nor ``drt::check_drc`` checks corner spacing
when one of the two nets is special wiring. In the route session every held
net is special wiring, so the gaps between the router's min-area patches or
line ends and a held line end on the next track, 2 to 3 nm short of the
20 nm rule, are invisible there and appear only after the splice. On r31's
B0 database an A0 marker shows it:

.. code-block:: text

   Corner Spacing, nets _000376_ and _064232_, M3, 61.830-61.848 x 72.461-72.463 um

``check_drc`` reports it with both nets regular, and with either or both
wired FIXED, and not when either net is special.

Trials
------

.. list-table::
   :header-rows: 1

   * - held nets in the route session
     - result
   * - all 82,900 as regular nets with FIXED wiring, pins connected
     - the router stopped in its first iteration with DRT-1231 on 116 pins, at 11 GB
   * - the 17,475 near the routed nets' guides as regular FIXED nets without pins, from the DEF
     - no held wire moved, and the only markers that named a routed net were the two that the script already handles; route 1,143 s
   * - near nets rebuilt in memory with their boxes as patches
     - ignored by the router: a new VIA23 landed on another net's VIA23 with no violation reported
   * - near nets rebuilt as path segments
     - respected by the router

A version of ``b0_route.tcl`` that makes the held nets near the guides
(1 um bins, guides grown by 0.5 um) regular FIXED nets for the session, and
checks its own route on a copy with the held wiring put back, then made B0
in two rounds instead of five:

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r35
   * - prepare and route rounds
     - 5
     - 2
   * - finish pass and check after the splice
     - 4 times
     - once
   * - markers that A0 lacks after the splice
     - 4, 2, 1, 0
     - 0 (115 markers in the windows, as in A0)
   * - detailed route per session
     - about 3.4 min
     - 27 min (4,818 and 5,355 near nets)
   * - wall time of the rounds
     - 76 min
     - about 76 min, and 10 min of finish and check

Timing on the changed paths equals r30's (setup +22.1 ps at SS, hold +17.6
ps at FF), 8 M1 boxes came or went, all inside the cells' own M1, and
``signoff run --only frozen,lvs,routing,drc,antenna`` on the result passed
frozen, lvs, routing and drc (antenna has no rules in the kit).

Outcome
-------

The fix is not in the flow. It saves rounds but no time, since the router
is slow with thousands of FIXED nets, and the run did not end by itself: its
round 2 check counted a net's own kept cut as a Cut Short and started a
third round, which was stopped, and the finish pass and checks were run by
hand; the filter for that case was written after the run. Its route check
has no fault case yet. A smaller set of near nets (M2 to M4 wiring within
about 0.1 um of the guides) is the next step. B0 keeps release 1.1's five
rounds.
