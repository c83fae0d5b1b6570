r34: slew at FF above slew at SS on release 1.1
================================================

Release 1.1 (run r31) signed off with a worst slew of 280.0 ps at SS and
305.4 ps at FF against 320 ps, which leaves 4.6% in hand at the fast corner.
Run r34 names the pin and the cause in sessions of one corner each on r31's
final A0 database and extraction, and tries the ECO stage's new slew repair
on copies of r31's flow database at 4 threads.

Pin and cause
-------------

The worst pin is the same at both corners, ``_107987_/B`` (NAND2x1), on
``net9026``: 108 loads (NAND2x1 B and OA21x2 A2 pairs of lane slice 2's
address registers) behind ``place9027``, a BUFx24. All 16 pins over 288 ps at
FF are on this net, and none at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - slew at ``_107987_/B``
     - 280.0 ps
     - 305.4 ps
   * - driver's output slew
     - 70.6 ps
     - 21.5 ps
   * - pin load of the net
     - 82.0 fF
     - 97.6 fF
   * - limit (``max_transition`` of every standard-cell input)
     - 320 ps
     - 320 ps

The router laid the net as a chain through its loads, 3.07 kOhm over 92
segments and 22.9 fF of wire to the far pin, so its slew is mostly the
wire's. The FF Liberty gives the loads about 18% more input capacitance
(NAND2x1 pin B 1.130 against 0.955 fF), and the wire's share grows by more
than the faster driver saves. The SDC sets no max transition, and the SRAM
inputs (227 ps limit) reach 107.2 ps at SS and 71.3 ps at FF.

The ECO stage made it worse. On the flow's own route the net read 260.0 ps
at FF and 242.5 ps at SS (2.75 kOhm); the hold step's route of the whole
block changed the worst slew of the 31 nets over 200 ps at FF by -21% to
+23%. The setup session repaired slew only where a pin was over 320 ps at SS,
and ``repair_design`` cannot see this net: its own estimate reads 107.5 ps at
FF against 260.0 ps extracted, and with a 10% or 20% margin at FF it reports
the net repaired and inserts nothing.

Fix
---

* ``eco_extract.tcl`` is a fast-corner session. It extracts as before (the
  SPEF equals r31's but for its date) and lists the nets within the margin at
  FF in ``7_0_slew_fast_nets.txt``.
* ``eco_setup.tcl`` (SS) runs ``repair_design`` with the margin, reads SS
  again, and splits every net still within it at SS and every FF-listed net
  that ``repair_design`` left alone (``split_loads`` in ``eco_load.tcl``: the
  loads are split along the longer side of their box, and the far half gets a
  BUFx12f, or a BUFx4f for 16 loads or fewer). FLW-1064 fails where a net that
  keeps its wires is still within the margin.
* ``ECO_SLEW_MARGIN`` is 25% (was 10%), to cover a second route of the net.
  That is no proof of 10% after the route: a net just under 240 ps that rises
  23% would end near 295 ps.
* ``eco_close.tcl`` reports slew at SS after the route and warns (FLW-1110)
  for any net within 10% of its limit. On r31's final database it names
  ``net9026`` at FF and nothing at SS.

Trial
-----

``make eco -o finish FLOW_VARIANT=rel11 THREADS=4`` on a copy of r31's flow
database (``6_final.odb`` md5 c9ecfe16): the extraction listed 12 nets within
25% at FF and the setup session 23 at SS. ``repair_design`` inserted 27
buffers in 22 nets and resized one cell, and 6 nets were split (``net9026``,
54 of its 108 loads behind ``eco_slew_4``, and ``_004261_``, ``_022426_``,
``net17679``, ``net8818``, ``net9940``), 62 nets to route and none left
within the margin. Setup at SS read +21.90 ps before the route (r31: -7.64 ps
at this point), which is optimistic, since the 62 nets have no wires yet.

What did not run
----------------

The hold step's route of the whole block was stopped by the kernel's
out-of-memory killer in its second iteration, with other routes sharing the
machine, and the route of the changed nets alone, tried before the fix of
run r33 was in, lost pin access as in runs r22 to r25. So there is no routed
database with the new repair, and the slew after it at SS and FF, setup at SS
and hold at FF are not measured. There is no FF session after the route in
the stage, and FLW-1064 and FLW-1110 have no fault case.
