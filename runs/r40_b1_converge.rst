r40: B1's ECO rounds end clean
==============================

Run r40 is B1's metal-only ECO again, ``make A0_VARIANT=base_eco
B0_VARIANT=base_eco_b0 b1-eco``, on copies of release 1.1's A0 and B0
databases (run r31, ``base_eco/6_final.odb`` md5 25ffabfd...,
``base_eco_b0/6_final.odb`` md5 2214e227...), at B0's four route threads.
After the change script's choice of spare cells was changed, the fourth
round's check found no marker that B0 does not have. The rounds ran from
03:41 to 04:51 UTC, against eight rounds in three hours in run r36.

Cause
-----

In r36 change 3 took six cells of ``spare_17``, and the island's tie net
lost 16 pins. The wire surgery cuts every shape that touches a pin that
leaves a net or that pin's vias, because a VIA12 goes with its pin to the
new net. On an island the tie wire runs along the rows on M2 and passes
over most input pins on its way to the next cell, so the cut split
``spare_17_tie_lo`` and it was routed from what was kept. In round 4 the
check named it in a marker, so from round 5 on it was routed again from the
vias on its pins, some 50 pins on 8 by 2.4 um in the middle of change 3's
own wiring. Rounds 5 and 8 then found the same pattern on it at 41.87 um:
two VIA23 pads of the net on neighbouring M2 tracks, 8 nm apart on M3 and
joined by the router's M3 wire over both.

.. code-block:: text

   [INFO FLW-1036] spare_17_tie_lo loses 16 pins and gains none: 176 of 240 wire shapes kept, routed from what is kept
   [INFO FLW-1054] 1 nets in new markers to route again: spare_17_tie_lo
   violation type: Metal Spacing | srcs: net:spare_17_tie_lo | bbox = (41.8680, 95.2070) - (41.8860, 95.2150) on Layer M3

The router's check reports those five markers on r36's round-8 database in
a window of 60 by 50 um, which is what the ECO's check uses, and none in a
window of 2 by 1.5 um around them, so they depend on the check's window.
Sign-off's DRC passed on that database. We did not go further into the
check, since the cure is to leave the tie net alone. Only 3 of the 11 free
NAND2x1, NOR2x1 and AO22x1 of ``spare_17`` could leave its tie net with
the wire still joined.

Fix
---

The change script now takes a spare cell only where the island's tie net,
cut as the wire surgery cuts it, still joins its other pins by its own wire
and leaves no piece of metal under the minimum area. It also passes over a
cell whose pins go to different nets while their tie vias, with any patch
on them, stand closer than the kit's M2 rules allow (31 nm end to end, 18
nm side by side, 20 nm at corners). Both tests were found on the way:

* The first trial kept every tie wire over the pins that left and gave
  those pins new VIA12s. ``spare_17_ao22x1_1/A2`` had no place left, since
  the tie's M3 ran straight over that pin (FLW-1028). That version was not
  kept.
* With the joining test alone, ``spare_17_ao22x1_2/A2`` had no place for
  its VIA12. A router patch on the VIA12 of B2, 23 nm long, went with B2 to
  ``b1_revision_read`` and stood 17 nm by 18 nm off A2's VIA12, which the
  script then placed again, and no track of A2 was left.
* With both tests, round 2's check named ``spare_44_tie_lo`` in a Min Area
  marker on M2 (72.751, 101.664 um): a VIA12 pad of 504 nm2 whose M2 wire
  went with a taken pin. The surgery does not patch the wire of a net that
  it does not route, so the area test was added. That run was stopped
  before its third round.

``b0_eco.tcl`` now sources the change script after its wire procedures, so
that the change script can use them, and ``union_area`` moved up with them.
Only the order of the procedure definitions changed; B0's path runs the
same commands on the same data.

The spare cells of change 3 (``b1_changes.txt``):

.. list-table::
   :header-rows: 1

   * - function
     - r36
     - r40
   * - OR2 of bits 0, 4, 5, 7
     - ``spare_25_ao22x1_0``, ``_1``, ``spare_17_ao22x1_0``, ``_1``
     - ``spare_25_ao22x1_1``, ``spare_26_ao22x1_1``, ``spare_24_ao22x1_0``,
       ``spare_29_ao22x1_1``
   * - error bit
     - ``spare_24_ao22x1_0``
     - ``spare_28_ao22x1_1``
   * - decode
     - 5 NAND2x1 and 5 NOR2x1 on ``spare_25``, ``spare_17``, ``spare_24``
     - NAND2x1 on ``spare_25`` (2), ``spare_26`` (2), ``spare_24``; NOR2x1 on
       ``spare_25`` (2), ``spare_17`` (2), ``spare_24``
   * - tie nets routed
     - 3, from what was kept, ``spare_17_tie_lo`` from its pins from round 5
     - none: all six keep their wire less the branches to the taken pins

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - route of the changed nets
     - check after the splice
   * - 1
     - 31 nets, 4 min 48 s; one violation against held ``_011067_``, routed
       again from round 2
     - not run
   * - 2
     - 32 nets, 149 s, clean
     - 12 new Corner Spacing markers, kept clear in round 3
   * - 3
     - 32 nets, 189 s, clean
     - 1 Corner Spacing marker (``_024634_`` and ``b1_take_address_1`` on
       M3, 108 nm east of a gap kept clear)
   * - 4
     - 32 nets, 208 s, clean
     - no marker that B0 does not have (FLW-1056)

The rounds took 10, 18, 19 and 22 minutes, 69 minutes in all before the
flow's final report and GDS. The M1 compare against A0 found 25 M1
boxes that came or went, none outside the cells' own M1.

Timing
------

The ECO's own timing of the crossing paths from ``u_regs.snapshot_q*``
(``7_b0_eco_timing.rpt``, setup at SS, 800 ps bound). The B0 figures are
those of run r36 before its edit.

.. list-table::
   :header-rows: 1

   * - setup slack (ps)
     - B0
     - B1, r36
     - B1, r40
   * - to ``read_value_q[0]`` D
     - 381.5
     - 330.6
     - 320.9
   * - to ``read_value_q[4]`` D
     - 469.9
     - 402.5
     - 343.4
   * - to ``read_value_q[5]`` D
     - 458.5
     - 368.2
     - 346.8
   * - to ``read_value_q[7]`` D
     - 444.9
     - 382.8
     - 341.5

The ORs now sit on islands up to about 39 um from their flops, so each
crossing path costs 61 to 127 ps and keeps at least 320.9 ps. Hold on
every path into the four D pins is at least 167.0 ps at SS and 84.5 ps at
FF, and into ``ring_out_data[0]`` 161.7 and 84.2 ps.

Checks and sign-off
-------------------

On the round-4 database, at commit 2cdbda6 for sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make b1-count``
     - change 3: 15 spare cells (AO22x1 5, NAND2x1 5, NOR2x1 5), limit 30;
       22 spare cells in use with B0's
   * - ``make b1-count-fault``, ``b1-drc-fault``
     - each fault fails as it must
   * - ``make b1-xor-a0``
     - ``XOR PASS: 0 base layers differ``
   * - ``make b1-xor-b0``
     - ``XOR PASS: 0 layers differ that may not``
   * - ``make b1-xor-fault``
     - the added M8 box is listed and fails the XOR
   * - ``signoff run signoff/awka_dtf_b1.toml -j 4 -D variant=base_eco_b0_b1 --record``,
       with B1's sources and synthesis built
     - SIGNOFF PASS, 29 checks; not applicable: antenna, rebuilt, levels,
       faults, record

The masks of B1 against B0, from ``make b1-xor-b0``:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - V1
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
   * - shapes that differ
     - 258
     - 17
     - 471
     - 405
     - 349
     - 248
     - 148
     - 121
     - 94
     - 49
     - 4
     - 2

``signoff run ... --release`` then ran in the same clone against the
figures that ``--record`` had written into its ``runs/signoff.csv``, which
is not committed, since release 1.2 must record its own:

.. code-block:: text

   SIGNOFF PASS awka_dtf_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Twelve masks change. M6, V6 and M7 carry only 55 of the differing shapes,
and a route of the changed nets capped at M5 could spare three masks, which
was not tried. Sign-off's figures are setup +14.8 ps at SS, hold +4.0 ps at the worst corner
and 83.316 mW. The first sign-off, before B1's sources were built in that
build folder and with r36's frozen exceptions, failed the checks that read
those sources and named six exceptions that matched no change
(``_014324_``, ``_014329_``, ``_015277_``, ``spare_17_tie_lo``,
``spare_25_tie_lo``, ``net11222``). The configuration now lists B1's own
nets and names the tie nets by pattern. ``runs/r40_b1_changed.png`` shows
B1's layout with only the wires of the 38 nets that its ECO routed.

Not run
-------

The own checks of B1's sign-off branch (clock report, floorplan,
placement, scan shift, views) were not run on this database, and B0's ECO
was not run again with the new ``b0_eco.tcl`` on 1.1's A0.
