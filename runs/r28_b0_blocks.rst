r28: B0's route on release 1.1's A0, markers that the route session cannot see
===============================================================================

Run r28 is five trials of ``make b0-eco A0_VARIANT=r27_eco
B0_VARIANT=r28_b0`` on run r27's A0 database (the ECO stage of a5f5f6a on
r26's flow database), at B0's fixed 4 threads, each stopped once its first
rounds showed the next cause. Their scripts led to commit 15e3ce6.

Cause
-----

On r27's A0 the rule check after the splice (``flow/scripts/b0_drc.tcl``)
found Corner Spacing markers that A0 does not have, in every round, while
the route session reported those places clean. ``drt::check_drc`` on the
route session's own database of r27's third round, over the same window,
found 3 violations, the 3 that the router had reported, and none of the
corner markers. One of them, read shape by shape:

.. code-block:: text

   net8358 (routed)   M3 patch   62.172-62.190 x 101.078-101.083 um (min-area patch below a VIA34)
   _001846_ (held)    VIA23 M3   62.136-62.154 x 100.885-101.075 um
   marker             Corner Spacing on M3, 62.154-62.172 x 101.075-101.078 um (18 nm by 3 nm, rule 20 nm)

In the route session ``_001846_`` is special wiring, and the router does
not check corner spacing against it; on the spliced database both are
plain wires and the check finds the marker. Routing the named nets again,
as the ECO did up to r27, only moved such markers elsewhere (9, 10 and 11
markers in r27's three rounds).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what the rounds showed
   * - 1
     - a new Corner Spacing marker's box is an obstruction in the next round's route session
     - round 1: the route left 4 violations between two routed nets, ``net9181`` and ``b0_loss_or_flag``, whose M2 stood 26 nm apart end to end on one track (rule 31 nm), at the VIA12 placed for ``b0_loss_or_flag``; the check found 9 markers, 5 of them corner gaps
   * - 2
     - a violation between two routed nets is kept clear in the next round too
     - round 2: ``net9181`` went the other way along its track and came 8 nm from a VIA12 of ``spare_18_tie_lo``: its own VIA12 stood under the M3 of held ``_011953_``, with other nets' VIA12s 62 nm and 44 nm away along its M2 track, so it had no way out
   * - 3
     - held signal nets within 0.1 um of such a violation are routed again; a violation against a kept-clear box alone is counted out (the box is no shape of the layout)
     - round 2 routed clean, the check found 5 markers; round 3 routed clean, and 3 of the 4 kept-clear corner gaps were gone, but the check found 7 markers: the gap between ``u_txn_ctrl.abort_accepted_q`` and held ``net8300`` again, a Min Area marker on ``net9181``'s VIA12 pad (joined by a via straight up) and 3 corner gaps on ``net9181``'s new route
   * - 4
     - a placed VIA12 keeps M2's end-to-end spacing along its track (31 nm) and its corner spacing (20 nm)
     - round 2 routed clean, the check found 6 markers, among them ``abort_accepted_q`` and ``net8300`` again
   * - 5
     - a VIA12 taken over from another net is placed again within its pin when another net stands within its corner spacing; the corner test of trial 4, a box grown by 20 nm, also caught parallel wires on the next track and is replaced by a test of the diagonal alone
     - round 2: 5 markers, ``abort_accepted_q`` and ``net8300`` still among them
   * - 15e3ce6
     - held nets that a corner marker names are routed again as well; a Min Area marker keeps the layer above the pad clear
     - not run in r28; run r29 runs it on its own A0 database

The ``abort_accepted_q`` marker lies between two shapes that the route
session does not move: the VIA12 that ``abort_accepted_q`` takes over from
``spare_44_tie_lo`` with the pin of ``spare_44_nor2x1_0`` (in A0 the tie
net's M2 ran on from it to 74.646 um, so the corner did not exist there),
and the VIA23 of held ``net8300``, 8 nm by 18 nm from it. Its VIA12's M1
reaches outside the pin's M1, so the rule of trial 5, which moves only a
VIA12 whose M1 lies inside its pin's, cannot move it; the held net has to
move instead.

What the trials did not show: that the rounds of 15e3ce6 end with no marker
that A0 does not have. The rounds that do so are run r29's.
