r42: B0 and B1 on release 1.2's A0
==================================

Run r42 makes B0 and then B1 on a copy of run r38's A0 (``base_eco``,
``6_final.odb`` md5 0e114db0...), the A0 that the flow of release 1.2
gives, with the scripts of runs r39 and r40 (commit 2cdbda6), at B0's four
route threads: ``make A0_VARIANT=base_eco b0-eco``, then ``make
A0_VARIANT=base_eco B0_VARIANT=base_eco_b0 b1-eco``, from 05:44 UTC on 29
December, beside sign-off runs. Its aim was to see what the new layout asks
of B0's and B1's scripts and configurations before a release runs on it.

B0
--

Change 1 took ``spare_44_nor2x1_0`` and change 2 island ``spare_18``
(161.8 um to its six sources, 136.3 um on 1.1's A0), 7 spare cells as in
release 1.1. The rounds ended in two route sessions and one check after the
splice, where r38's B0 with r31's scripts found 8 new markers after round 2:

.. code-block:: text

   [INFO FLW-1022] 19 nets routed in 449 s on M2 to M7, 0 routing violations left
   [INFO FLW-1031] 7 M1 wire boxes came or went, 0 of them outside the cells' M1
   [INFO FLW-1056] no marker that A0 does not have

``make b0-eco`` took 38 min 40 s, and ``6_final.odb`` has md5 fb934c65....
The ECO's own timing of the changed paths leaves at least +59.7 ps of setup
at SS and +23.7 ps of hold at FF. ``make b0-count`` gives 7 spare cells, and
``make xor`` finds no base layer that differs, with M2 121, V1 7, V2 245,
M3 220, V3 209, M4 127, V4 54, M5 37, V5 18 and M6 9 shapes against A0.

Sign-off's ``frozen`` check (``--only frozen``) failed with B0's exceptions
of release 1.1:

.. code-block:: text

   fail layer/M1: 1 changes: net10675 (VIA12 new at 68.697 94.077)
   fail listed: 1 frozen.except names that match no change: spare_18_tie_lo

``net10675`` is one of the two held nets in the way of the changed nets
that the ECO routes again (FLW-1038), and the router gave it a new VIA12
inside a pin's own M1. ``spare_18_tie_lo`` keeps its VIA12s on this layout.
With the list of commit 75340ea the check passes, 8 of 8. The rest of B0's
sign-off was not run on this database.

B1
--

The first attempt stopped in the change script's queries after 1 min 39 s:

.. code-block:: text

   [INFO FLW-1114] Hold enable _054910_ from the load muxes of 5 byte-2 registers
   [ERROR FLW-1004] Net _001026_ drives 0 inverters, where exactly one was expected

On this layout the flow's repair put a buffer (``place9673``) between the
QN of ``u_ring_node.reg_command_write`` and the inverter that gives the true
command. The script now looks for the inverter behind buffers too
(FLW-1123, commit 75340ea), and the second attempt went on into its rounds.

.. list-table::
   :header-rows: 1

   * - round
     - route of the changed nets
   * - 1
     - 15 violations left, 11 of them against held obstructions, which name
       their nets; ``_000290_`` in the way
   * - 2
     - 4 violations left, 3 of them between routed nets, kept clear in the
       next round; 4 held nets in the way, ``spare_16_tie_lo`` among them
   * - 3
     - 21 violations left; 2 held nets in the way
   * - 4
     - 4 violations left; ``net9323`` in the way
   * - 5
     - 2 violations left, both end-of-line keep-outs of ``_000290_``
       against the kept-clear boxes of round 2, no held net named; the
       rounds ended and the finish step stopped with FLW-1030, while the
       check after the splice found no marker that B0 does not have

So on this layout B1 did not end clean, where on 1.1's B0 (run r40) every
route from round 2 on was clean. The rounds took 69 min (06:33 to 07:43
UTC). Run r43 finds the cause of round 5's two markers and takes B1 on from
there.
