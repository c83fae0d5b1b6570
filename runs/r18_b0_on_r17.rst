r18: B0 on the database of r17
==============================

Run r18 is ``make b0-eco A0_VARIANT=base_eco B0_VARIANT=base_eco_b0`` at
commit 23ad3c5, started at 01:10:37 UTC, on ``base_eco``, the A0 database
that r17 built and signed off from a clean checkout. B0 runs at 4 threads.
The changes since r16 are in the finish pass and a new check,
``flow/scripts/b0_drc.tcl``:

- a kept via whose upper metal the route left touching nothing is taken out
  where the net stays joined (r16's minimum-area markers on kept VIA23s);
- a VIA12 that a pin takes over from its old net, with its M1 inside the
  pin's, is placed again where other nets stand within two M2 pitches on both
  sides of it along its track, or within a pitch and a spacing on one side
  (r16's minimum-area marker on ``net9181``, and the end-of-line violations
  of the first trial on ``base_eco``, where the AO22x1's A1, A2 and B1 vias
  of the tie net stand 54 to 108 nm apart on one track);
- after the finish pass, the router's DRC engine checks the whole database
  around every shape that came or went, and does the same on A0's database
  in the same windows. A marker that A0 does not have fails the step, and
  the nets that it names are routed in another round: held nets, and
  changed nets that kept more of their A0 wire than the vias on their pins.

ECO
---

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - terminals over pins
     - router violations by iteration
     - markers that A0 lacks
     - nets routed again next
   * - 1
     - 18
     - 39 over 227
     - 45, 13, 0
     - 5: a corner against ``_030516_`` on M3 at ``b0_flag_next``, and 4
       end-of-line markers where the new branch of
       ``u_txn_ctrl.abort_accepted_q`` joins its kept M4
     - ``_030516_``, ``u_txn_ctrl.abort_accepted_q``
   * - 2
     - 19
     - 46 over 231
     - 53, 13, 0
     - 1: a corner between ``_030277_`` and ``_030516_`` on M3
     - ``_030277_``
   * - 3
     - 20
     - 49 over 234
     - 55, 13, 0
     - none
     -

Every round placed the same VIA12s. The finish pass took out 4 router VIA12s
on pins that kept shapes already joined and 1 kept via with its upper metal
alone, and left 12 M1 boxes that came or went, all inside the cells' M1::

  [INFO FLW-1042] net9181: 1 VIA12s that it takes over are boxed in on their M2 track and are placed again
  [INFO FLW-1022] 20 nets routed in 95 s on M2 to M7, 0 routing violations left
  [INFO FLW-1031] 12 M1 wire boxes came or went, 0 of them outside the cells' M1
  [INFO FLW-1056] no marker that A0 does not have

The 9 new boxes are the VIA12s on the six spare outputs and the moved vias
of ``net10172``, ``net9181`` and ``b0_kept_refused_n``, and the 3 that went
are the old vias of those pins on ``spare_18_tie_lo``. The ``[frozen]``
except list of the B0 configuration names these 9 nets. The spare cells are
those of r15 and r16.

Timing of the changed paths (ps, mode ``func``, the script's extraction):

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - hold FF
   * - begin flop to capture drive D
     - 484.2
     - 208.5
     - 98.7
   * - abort flop to capture drive D
     - 501.6
     - 195.7
     - 97.9
   * - other loads of the begin QN
     - 155.4
     - 91.2
     - 45.2
   * - ``keep`` flops to the flag flop (worst of the four lanes in each column)
     - 527.3
     - 151.7
     - 72.0
   * - core reset to the flag flop
     - 280.5
     - 391.4
     - 236.4
   * - flag flop to the holding flop
     - 683.8
     - 94.7
     - 44.0
   * - other loads of ``admit_ok``, the worst of the six tapped nets
     - 53.6
     - 41.0
     - 18.8

Sign-off and own checks
-----------------------

``signoff run signoff/awka_dtf_b0.toml -j 8 -D variant=base_eco_b0 --record``
(commit 1d05340, whose B0 scripts equal 23ad3c5's; 29 minutes)::

  SIGNOFF PASS awka_dtf_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

frozen, lvs, routing and drc pass, equiv and rtl prove B0's netlist against
the patched RTL, bench passes its 16 items (12 runs), and setup (+16.5 ps at SS) and hold
(+1.2 ps at FF, on the SRAM address pin of A0) equal A0's. The run wrote the
18 B0 rows of ``runs/signoff.csv``. The DRC deck ran on 72 of 357 windows,
with 43,395 markers in 17 stock rules not judged.

Own checks on ``base_eco_b0``, all passing: ``make b0-count`` (7 spare
cells) and ``make b0-count-fault`` (all three bad inputs fail), ``make xor``
(``XOR PASS: 0 base layers differ``; above M1 it lists 121 M2, 180 M3 and 86
M4 shapes), the clock report (332.2 and 78.0 ps at SS, 231.3 and 55.5 ps at
FF), the floorplan check, the placement and supply check, the scan shift
simulation of ``6_final.v`` through all 17 chains, and ``make views
views-check`` (VIEWS PASS).

What was not done
-----------------

B0 was built by ``make b0-eco`` and checked by the sign-off command and the
own targets one at a time, not by ``make signoff-b0`` or ``make release``,
and not in the same run as A0. The first B0 attempt on ``base_eco`` (the
trial with the rip rule for held nets only, variant ``base_eco_b0dev5``)
reached no new marker in its third round, and its results were lost when a
``git pull`` made ``make b0-count`` start the ECO again, which empties the
B0 results. B0 now enters make through checksum stamps of its scripts.
``b0_drc.tcl`` failed as it must on the real markers of rounds 1 and 2, but
has no fault case of its own under ``tests/cases``.
