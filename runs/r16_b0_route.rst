r16: B0's route without violations on r13's database
=====================================================

Run r16 is ``make b0-eco A0_VARIANT=a2_eco B0_VARIANT=a2_eco_b0dev`` (4
threads) on variant ``a2_eco``, the database that passed sign-off in r13,
followed by the finish pass alone on a copy of its route (variant
``a2_eco_b0dev2``) once the finish pass had learnt to take out the router's
redundant VIA12s. It takes up the causes that r15 left open. The spare cells
and the two changes are those of r15.

Causes in r15
-------------

r15 routed every changed net from the vias on its pins. Three of those nets
only lose pins: the tie nets of ``spare_18`` (49 pins, 13 of them leave) and
``spare_44`` (60 pins, 2 leave) and ``u_txn_ctrl.begin_accepted_q``, whose
two capture-entry loads move to the new select. Rerouting the two tie nets
across their islands, with every other net held, is where 13 of the 17
violations lay (the two V2 cut shorts and the 11 rechecks on
``spare_44_tie_lo``). The other violations sat at pins that the router could
not leave: the VIA12 that the script placed on ``spare_18_nand2x1_0/Y`` lay
one M2 pitch from the via of ``net10347`` on the same track, so the router
shorted the two on M2.

Changes (``flow/scripts/b0_eco.tcl``, ``flow/scripts/b0_route.tcl``, ``mk/b0.mk``)
--------------------------------------------------------------------------------

- A net that only loses pins keeps its A0 wire less every shape that touches
  a pin that left (or that pin's vias), and less every shape that is then no
  longer needed to join the pins that stay (``prune_wire``). A shape that
  touches a pin that left must go even where the wire passes on to other
  pins: the first trial of the rule kept such a pass-through on
  ``spare_18_oai21x1_0`` and the script stopped on it. Where what is left
  still joins every pin, the net is not routed at all.
- A VIA12 that the script places for a pin without one comes first where two
  M2 pitches along its track are free of other nets.
- Where the route leaves violations against held nets, ``b0_route.tcl``
  writes those nets to ``7_b0_rip_next.txt``, and make runs both passes again
  with them routed from the vias on their pins (at most three rounds).
- A pin that stays on its net under a kept shape, as a pin with M2 of its own
  does, is already joined, but the router reaches it again. The finish pass
  takes out such router VIA12s, with the router's wire that only led to them,
  wherever the net stays joined without them.
- B0 runs at a fixed 4 threads, whatever ``THREADS`` is.

Results
-------

::

  [INFO FLW-1036] spare_18_tie_lo loses 13 pins and gains none: 168 of 223 wire shapes kept, routed from what is kept
  [INFO FLW-1036] spare_44_tie_lo loses 2 pins and gains none: 211 of 219 wire shapes kept, not routed
  [INFO FLW-1036] net17 loses 1 pins and gains none: 2 of 5 wire shapes kept, not routed
  [INFO FLW-1036] u_txn_ctrl.begin_accepted_q loses 2 pins and gains none: 33 of 96 wire shapes kept, not routed

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - terminals over pins
     - violations by iteration
     - route time
   * - 1
     - 17
     - 39 over 175
     - 66, 24, 22, 22, 12, 12, 3, 2, 2, 2, 2, 2, 2
     - 345 s
   * - 2 (``_032144_`` and ``net11396`` added)
     - 19
     - 57 over 183
     - 94, 39, 31, 24, 17, 5, 1, 0
     - 284 s

Round 1 ended with two shorts against held nets: ``_001078_`` (the begin
flop's QN, which gains the NOR2's A input) against ``_032144_`` on M3 beside
``spare_44_nor2x1_0``, and ``b0_flag_next`` against ``net11396`` on M2 at
``spare_18``. With those two nets routed again in round 2 the route ended
clean. The whole ``make b0-eco`` took 31 min 48 s.

The finish pass of ``a2_eco_b0dev`` left 8 new M1 boxes, all inside the
cells' M1: the 6 VIA12s that the script places on spare outputs and 2 that
the router laid on pins of ``net11396`` and ``spare_18_tie_lo`` that their
kept vias already joined. Sign-off's frozen check named those 2 and found
no change on ``spare_44_tie_lo``, which the except list still named. With
the finish pass taking out redundant router VIA12s (``a2_eco_b0dev2``)::

  [INFO FLW-1041] 2 VIA12s of the router on pins that kept shapes already join taken out
  [INFO FLW-1022] 19 nets routed in 284 s on M2 to M7, 0 routing violations left
  [INFO FLW-1031] 6 M1 wire boxes came or went, 0 of them outside the cells' M1

and the except list of ``[frozen]`` names the 6 nets of those VIA12s. The
GDS XOR of ``a2_eco`` against ``a2_eco_b0dev2`` is clean through M1 (``XOR
PASS: 0 base layers differ, 159 s``), and ``make b0-count`` passes with the
7 spare cells of r15.

Timing of the changed paths (ps, mode ``func``, the script's extraction of
``a2_eco_b0dev2``, within 0.1 ps of that of ``a2_eco_b0dev``):

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - hold FF
   * - begin flop to capture drive D
     - 473.2
     - 214.1
     - 103.6
   * - abort flop to capture drive D
     - 492.3
     - 200.7
     - 101.9
   * - other loads of the begin QN
     - 140.9
     - 90.6
     - 44.7
   * - ``keep`` flops to the flag flop (worst of the four lanes in each column)
     - 533.5
     - 145.6
     - 67.7
   * - core reset to the flag flop
     - 274.8
     - 393.4
     - 240.6
   * - flag flop to the holding flop
     - 681.4
     - 95.6
     - 45.1
   * - other loads of ``admit_ok``, the worst of the six tapped nets
     - 45.7
     - 41.7
     - 19.1

Sign-off
--------

The whole sign-off run on ``a2_eco_b0dev2`` (``signoff run
signoff/awka_dtf_b0.toml -j 4 -D variant=a2_eco_b0dev2``, 49 minutes) ended
``SIGNOFF FAIL``. frozen, equiv, rtl, slack (setup +15.2 ps at SS, hold +3.3
ps at FF), bench, gatesim, mutants, power, ir and the other timing checks
pass, and lvs finds no short or open, so its pending row was removed (the
run still failed lvs on that row). Still failing::

  routing  12 markers: 8 minimum-area on M3 and M2 (7 on net11396, 1 each on b0_flag_next and net9181),
           3 corner-spacing (_011964_ to spare_18_tie_lo, f_ctx[33] to net10347, _030356_ to
           u_txn_ctrl.abort_accepted_q)
  drc      M2.S.6 corner-to-corner spacing at (74.44, 101.19), the last of the three
  record   runs/signoff.csv has no row for awka_dtf_b0

The route session could not see these. Its kept shapes are terminals, whose
minimum area it does not check, and the corners arise where its wires join
them or where pruning took a shape away. The minimum-area markers sit on
kept VIA23s whose upper metal the route left alone, and on the VIA12 that
net9181 took over between two other nets' vias on one M2 track. The next
changes (run r18) take out such kept vias, move a taken-over VIA12 that is
boxed in on its track, and check the routing rules of the whole database
around every shape that came or went, against A0's markers in the same
windows, routing the nets that new markers name again in another round.
