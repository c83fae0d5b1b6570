r43: B1 on release 1.2's B0, round 5 again with markers at kept-clear boxes counted out
=======================================================================================

Run r43 takes up run r42's B1 (``base_eco_b0_b1`` on r42's B0, whose
``6_final.odb`` has md5 fb934c65...) where it stopped, in the same folder
and with the same inputs of round 5, at B0's four route threads, on 29
December from 08:05 UTC. Its aim was to show whether the cause found in
r42's last round is the only one left.

How r42's B1 ended
------------------

r42's B1 went on through round 5 after its record was written:

.. list-table::
   :header-rows: 1

   * - round
     - route of the changed nets
   * - 4
     - 4 violations left; ``net9323`` in the way
   * - 5
     - 2 violations left, no held net named and no new gap to keep clear,
       so the rounds ended; the finish step stopped with FLW-1030, while
       the check after the splice found no marker that B0 does not have

Both markers of round 5 were end-of-line keep-outs of ``_000290_`` on M2
at x = 15.755 um, each naming three obstructions:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_000290_ obstruction:  obstruction:  obstruction:
           bbox = (15.7550, 94.5360) - (15.7550, 94.5530) on Layer M2

The three obstructions are the three boxes of one gap that round 2 put in
the keep-clear list (FLW-1069: ``M2 15755 94536 15763 94554``, ``M2 15755
94535 15763 94537`` and ``M2 15755 94553 15763 94555``, from three markers
between two routed nets at one place). The route session names each box as
a source of its own. ``b0_route.tcl`` counted out a marker against a
kept-clear box only when the marker named exactly one obstruction, so these
two were counted as violations, although the boxes are no shapes of the
layout.

Change
------

``b0_route.tcl`` (commit e903281) now counts out a marker of one routed net
whose other sources are obstructions alone, as long as it names no more
obstructions than kept-clear boxes touch its box (FLW-1070). A marker that
touches a held net's obstruction still names that net (FLW-1098) and is
counted; the check after the splice (``b0_drc.tcl``) judges the wires next
to the kept-clear boxes. B0's rounds on r38's A0 (run r42) met only markers
with one obstruction, which are counted as before, so B0's result does not
change. The count-out has no fault case of its own.

Result
------

Round 5's route session again, then the finish step, the two checks after
the splice, ``do-6_report do-gds``, and the checks of B1's configuration
by hand (commands of ``mk/b1.mk``, since the script stamp would have made
``make`` build B1 again from round 1):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   [INFO FLW-1070] Lef58EolKeepOut of _000290_ against 3 kept-clear boxes at M2 15755 94536 15755 94553, not counted
   [INFO FLW-1070] Lef58EolKeepOut of _000290_ against 3 kept-clear boxes at M2 15755 94537 15755 94554, not counted
   [INFO FLW-1022] 39 nets routed in 315 s on M2 to M7, 0 routing violations left
   [INFO FLW-1031] 28 M1 wire boxes came or went, 0 of them outside the cells' M1
   [INFO FLW-1056] no marker that B0 does not have

The router's markers were the same as in r42's round 5 (the route repeats
at a fixed thread count). The run took about 20 min from round 5's route to
the GDS. ``6_final.odb`` has md5 6c3f6b57..., ``6_final.gds`` 8e12366d....

- Change 3: 15 spare cells (AO22x1 5, NAND2x1 5, NOR2x1 5) on islands
  ``spare_16``, ``spare_17``, ``spare_24``, ``spare_25``, ``spare_26`` for
  the decode and ``spare_06``, ``spare_08``, ``spare_09``, ``spare_19`` for
  the read data and error bit; 22 spare cells in use with B0's, limit 30 a
  change (``b0_spare_count.py``).
- Eight held nets in the way were routed again (FLW-1038): ``_000290_``,
  ``_000193_``, ``net8060``, ``net9650``, ``spare_16_tie_lo``,
  ``_000194_``, ``_064628_``, ``net9323``; 39 nets in all.
- Crossing paths from ``u_regs.snapshot_q*`` to ``read_value_q[7,5,4,0]``
  keep at least 264.4 ps of setup at SS (``read_value_q[7]``) against the
  800 ps bound, from the ECO's own timing of the changed paths. Hold of the
  changed paths is at least +26.9 ps at FF (other loads of address bit 6).
- Sign-off's ``frozen`` check (``--only frozen``) with B1's configuration
  of release 1.2: PASS, 8 of 8.
- GDS XOR against A0 (``scripts/gds_xor.py``): 0 base layers differ.
  Against B0 on every layer: M2 573, V1 21, V2 1099, M3 915, V3 761, M4 572,
  V4 403, M5 305, V5 208, M6 109, V6 14 and M7 7 shapes, 12 masks, none
  outside the ECO's layers. On release 1.1's B0 (run r40) the same 12 layers
  differed with fewer shapes (M2 258), since no held net was routed again
  there.

Not run on this database: the rest of B1's sign-off and its own checks.
Release 1.2's run builds B1 from its own B0 with the script of commit
e903281.
