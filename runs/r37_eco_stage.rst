r37: the ECO stage with slew repair and the route of changed nets
=================================================================

Run r37 is the whole ECO stage of commit 0c4267a (slew repair at SS and FF,
``ECO_HOLD_ROUTE=changed``) on a copy of release 1.1's flow database (run
r31, variant ``r31`` to ``r31_eco``), at 4 threads, from 21:52 to 22:44 UTC
on 28 December. It is the first run of that stage to the end, and it was
judged afterwards by the clock rule spacing check of commit 92fd661 and by
sign-off's electrical check. Trial b then routed the same hold step again
with the clock rule kept on M3 to M7.

Slew
----

The extraction listed 12 nets within 25% of their limit at FF, and the setup
step 23 at SS. ``repair_design`` changed 52 nets and the split took 6 more:

.. code-block:: text

   [INFO FLW-1062] 23 nets within 25% of their slew limit at SS, 12 at FF
   [INFO FLW-1108] net9399: _102711_/A1 at 527.97 ps against 320.00
   [INFO FLW-1106] net9026: 54 of 108 loads behind BUFx12f_ASAP7_75t_L eco_slew_4
   [INFO FLW-1109] Slew repair: 52 nets changed by repair_design, 6 nets split
   [INFO FLW-1063] Slew repair: 62 nets to route, 0 routed nets left within 25% at SS

``signoff run signoff/awka_dtf.toml --only electrical -D variant=r31_eco``
on the stage's final database:

.. list-table::
   :header-rows: 1

   * - worst slew (limit 320 ps)
     - release 1.1 (r31)
     - r37
   * - SS
     - 280.0 ps
     - 239.3 ps (``_100277_/A2``)
   * - TT
     -
     - 230.6 ps (``_107196_/B``)
   * - FF
     - 305.4 ps (``_107987_/B``)
     - 239.4 ps (``_107196_/B``)

Both corners keep 25% in hand, against the 10% asked for. The worst
capacitance is 14.38 fF against 23.04 at SS.

Hold step
---------

The hold step inserted 25 buffers and routed 146 nets again, among them the
98 whose wires end on a pin at a routing cell line, with the clock rule off
the 348 nets of the trunk. The route converged in one attempt (1268, 101, 39,
0 violations) in 18 min 57 s, peak 16.2 GB, and the stage took 52 minutes in
all against 77 for release 1.1's stage (run r29's ``make eco``):

.. code-block:: text

   ECO start, slow: setup -7.64 ps, TNS -18.86 ps, hold 13.55 ps
   ECO after hold buffers, extracted, fast: setup 259.59 ps, TNS 0.00 ps, hold 4.27 ps
   ECO after Vt swaps, slow: setup 21.57 ps, TNS 0.00 ps, hold 15.24 ps

``make clock-rule-spacing`` on M3 to M7, against the setup step's database,
fails on this route with 83 new places, every one at the kit's minimum
spacing and every one on a net that the step routed (40 nets, among them 3
of the slew repair):

.. code-block:: text

   83 new places from 317 markers (M3 16, M4 60, M5 7), 73 net pairs, 40 nets, 40 of them routed again
   clock_rule_spacing: FAIL 83 places closer to the nets of the clock spacing rule than the rule allows

At 0c4267a the stage would then route the whole block again, so the route
of the changed nets would save nothing on this database.

Trial b: the rule at M2's minimum
---------------------------------

The route of changed nets took the rule off the trunk because the router
read the trunk's reloaded M2 access vias against the rule's 36 nm spacing to
the supply rails (run r33). Trial b keeps the rule on the trunk and sets only
its M2 spacing to the minimum (18 nm) for the route, then puts it back
(``eco_hold.tcl``, FLW-1094).

It ran on a copy of r37's setup-step database at 4 threads, from 02:13 to
02:57 UTC on 29 December, beside a flow run at 8 threads and two ECO runs at
4. The route converged in six iterations in 33 min 41 s, peak 16.1 GB, and
left no new place under the rule's spacing on M3 to M7:

.. code-block:: text

   [INFO FLW-1094] Rule clock_double_spacing at M2's minimum spacing for the route
   [INFO DRT-0199]   Number of violations = 1269.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after hold buffers, extracted, fast: setup 260.14 ps, TNS 0.00 ps, hold 4.66 ps
   0 new places from 0 markers (none), 0 net pairs, 0 nets, 0 of them routed again
   clock_rule_spacing: PASS

.. list-table::
   :header-rows: 1

   * - hold step's route
     - rule off the trunk (r37)
     - rule on M3 to M7 (trial b)
   * - nets routed
     - 146, and 208 without wires
     - the same
   * - violations by iteration
     - 1268, 101, 39, 0
     - 1269, 108, 50, 4, 4, 0
   * - detailed route
     - 18 min 57 s
     - 33 min 41 s
   * - new places under the rule's spacing, M3 to M7
     - 83
     - 0
   * - hold at FF after the step (stage's extraction)
     - +4.27 ps
     - +4.66 ps

Trial b's route is slower, but it keeps the rule and so never falls back on
the whole block's route (about 60 minutes at 8 threads). Its rule is now the
default of ``ECO_HOLD_ROUTE=changed``, and the spacing check after it stays
in the stage. The stage's steps after the hold step, sign-off's electrical
check and the GDS of trial b were not run, since its route is the only part
that differs from r37.
