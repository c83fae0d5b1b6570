r30: B0's ECO on release 1.1's A0 with the M2 patch on short kept pads
======================================================================

Run r30 is B0's metal-only ECO alone, ``make A0_VARIANT=r27_eco
B0_VARIANT=r30_b0 b0-eco``, on r27's A0 database (``6_final.odb`` md5
25ffabfd..., the same as r29's A0), in a worktree of its own with B0's four
route threads, from 08:06 to 09:28 UTC. Its B0 scripts are those of commit
1f0c4cc; rounds 1 and 2 ran the patch step written inline, and rounds 3 to 5
the same lines wrapped as the procedure ``patch_small_pads`` of that commit.

Cause and fix
-------------

In r29 the kept VIA12 pad of ``net9181`` ended boxed in (run record r29):
the route session holds kept shapes as terminals, does not check their
area, and joined the pad by vias straight up, which left the via's own M2,
28 nm by 18 nm, 504 nm2 against the kit's AREA of 0.000666 um2 (MINSIZE
0.037 by 0.018). The Min Area marker then kept M3 above the pad clear, and
with the gap kept clear to its west and another routed net's pad to its
east the router had no way left.

Commit 1f0c4cc puts the cure on the pad itself: the finish pass of
``flow/scripts/b0_eco.tcl`` finds each kept VIA12 whose connected M2 is
under the minimum area and extends it along its track to 37 nm, half on
each side, else to the east, else to the west, the first that keeps 31 nm
end to end along the track, 20 nm between convex corners and 31 nm to a
facing line end on a track beside it, to every other net's M2 and to the
supply wiring (FLW-1072; FLW-1074 where no side serves). check_drc cannot
choose the side in the same session, since it keeps the design that it read
at its first call: in a trial on A0 a patched pad still showed its old
marker in the same session and none in a fresh one.

``make b0-patch-probe`` (``tests/cases/b0_patch_probe.tcl``) tries the rule
on A0's database: 60 signal nets of a fixed draw get a wire of their first
VIA12 with a VIA23 and 300 nm of M3 on it, the patch step runs, and
check_drc checks 0.15 um around each pad. On r27's A0 (10 min for both
cases):

.. list-table::
   :header-rows: 1

   * - case
     - pads patched
     - result
   * - the rule as written
     - 51 of 60 (all half on each side); 9 left with their Min Area marker
     - passes: no M2 marker of a patched net
   * - every side taken as clear (``PROBE_FAULT=1``)
     - 60 of 60
     - fails, as it must: 2 Corner Spacing markers (``_042549_``, ``_046495_``)

So 2 of the 9 pads that the rule leaves alone would break the corner rule if
patched, and 7 are left by the rule's margin, which is wider than the
kit's rules need.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - route
     - patch
     - check after the splice
   * - 1
     - 18
     - 1 violation between ``net9181`` and ``b0_loss_or_flag`` (M2), kept clear; held ``_011953_`` routed from round 2
     - not run
     - not run
   * - 2
     - 19
     - clean (a Cut Short of ``spare_44_tie_lo`` on its own kept cut counted out, FLW-1057)
     - ``net9181``'s pad, 504 nm2, to 37 nm half on each side
     - 4 markers, the 4 corner gaps of r29's round 2, kept clear; no Min Area marker
   * - 3
     - 19
     - clean
     - the same pad
     - 2 markers: the gap of ``u_txn_ctrl.abort_accepted_q`` and held ``net8300`` stayed, so ``net8300`` is routed from round 4; one new corner gap (``_001846_`` and ``b0_capture_select``, M3)
   * - 4
     - 20
     - clean
     - the same pad
     - 1 marker: a new corner gap (``_014456_`` and ``b0_capture_select``, M3)
   * - 5
     - 20
     - clean
     - the same pad
     - none: FLW-1056, no marker that A0 does not have (115 markers in the window, as in A0)

Seven boxes were kept clear in round 5 (2 on M2, 5 on M3), and
``_011953_`` and ``net8300`` were routed again. The finish pass of round 5
reported 8 M1 boxes that came or went, none outside the cells' M1, one
taken-over VIA12 placed again (``b0_kept_refused_n``), 0 router
violations, and the changed paths' slack by corner (worst setup at SS
+22.1 ps on the other loads of ``u_packer.admit_ok``, worst hold +17.6 ps at
FF on the same path).

Sign-off of r30's B0 (preview)
------------------------------

``signoff run signoff/awka_dtf_b0.toml -j 4 -D variant=r30_b0`` (09:34 to
10:10 UTC, after ``make b0-src b0-synth``): 28 checks passed, two failed.
``frozen`` named ``net10172`` and ``net9181`` as exceptions that match no
change: on 1.1's A0 both keep the VIA12s that they take over, so their M1 is
A0's. Commit 9be8283 takes them off ``frozen.except``, and ``--only frozen``
then passed (8 of 8 items). ``record`` failed on power and cell area, whose
recorded figures are still release 1.0's B0 (93.941 mW, 13,330 um2): B0 of
1.1 reads power 83.311 mW and cell area 12,354 um2, setup +14.8 ps at SS,
hold +4.5 ps at FF. ``make b0-count b0-count-fault b0-drc-fault xor`` on
r30's B0: 7 spare cells (1 and 6 per change), each fault case failing as it
must, the routing check passing on B0's database, XOR PASS with no base
layer differing. This is a preview on a database that the release run
rebuilds; the release run's verdicts are in its own record.
