r25: the ECO stage's hold route on release 1.1's database
========================================================

Run r25 is three trials of the ECO stage's hold step (``7_2_hold``) at
eight threads, each on a copy of run r22's flow databases after the setup
step (``7_1_setup.odb``, setup +15.00 ps at SS after 28 swaps), to find a
route of the hold buffers that does not stop with DRT-1231 (a pin without
an access point), as r22, r23 and r24 did.

Hold at FF before the step, on the stage's extraction of r22's routed
database: one endpoint under zero, ``u_ring_node.in_valid_q`` at -0.038 ps
(a ring input path), and 24 between +0.91 and +4.92 ps (SRAM inputs of
``u_spec_store``, ring register inputs, shadow and scan inputs). The step
buffers every endpoint under 5 ps: 25 BUFx2, 50 nets.

Trial t: one pin at a time, each attempt a new session
------------------------------------------------------

The step as it stood after r24, changed so that a failed attempt writes the
lost pin to a file and ends, and the next attempt, in a new session, takes
up that pin's net with the changed ones before global routing
(``ECO_HOLD_ROUTE=changed``, the loop in the Makefile's ``eco`` target).

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - first iteration
     - lost pin
   * - 1
     - 50
     - stopped at 40%
     - ``u_packer.g_row[4].g_byte[37].byte_q[6]`` SE, as r22
   * - 2
     - 51
     - 612 violations, then 541
     - ``u_packer.bundle_q[54]`` D, in the third iteration, as r22's second
   * - 3
     - 52
     - stopped by hand before its route
     -

A new session no longer begins with the markers of the failed attempt (r23
began its second attempt at 238 and ended its first iteration at 852), but
the attempts lose the pins of r22's and r23's list in the same order, one
per attempt of 10 to 25 minutes.

Trial b: two buffers only
-------------------------

``ECO_HOLD_MARGIN=1``: 2 endpoints under 1 ps, 2 buffers, 4 nets to route.
The route reported 219 violations at 30% of its first iteration and lost
the same pin (``byte_q[6]`` SE) at 40%. The lost pins do not come from the
hold buffers' nets: measured on the placed database of trial t, the five
pins that r22 to r25 lost lie 10.5 to 39 um from the nearest new buffer and
20 to 66 um from the nearest cell that the setup step swapped. Pin access
itself is whole in these sessions (``#stdCellPinNoAp = 0``, 388 unique
instances, against 0 and 387 in r22's own detailed route). The incremental
route rips up nets far from any change, and some of those pins then find no
access point. Stopped by hand in its second attempt.

Trial c: the whole block routed again along its guides
------------------------------------------------------

``ECO_HOLD_ROUTE=all``, now the default: after the 50 changed nets get their
guides, the wires of the other 82,782 signal and clock nets are taken up too,
and the router lays the block again along the guides of the flow's global
route, as the flow's own detailed route did (first iteration 37,711
violations, r22's flow 37,177).

The route converged without a lost pin: 37,711, 6,198, ..., 213, 9, 0
violations in 52 min 8 s of detailed routing, at the same time as another
eight-thread run. The stage's extraction then read, at FF, +4.65 ps of hold
(worst endpoint ``g_lane[3].u_capture.cap_data[57]`` SI) and, at SS,
+0.34 ps of setup: the new route cost the worst setup path 14.7 ps against
the flow's own route, twice the 7 ps that the setup margin assumes for it.
The rest of the stage ran on it as in the Makefile: no clock leaf swap
(skew 46.5 ps at SS), no hold swap, and 11 cells to SLVT for setup, which
ended at +15.17 ps at SS and +4.65 ps at FF.

The trial's hold step ended with a Tcl error on its last line after every
result was written, since the script was edited while it ran (OpenROAD reads
its script as it goes); the three steps after it were run by hand on its
database with the committed scripts.

Outcome
-------

``ECO_HOLD_ROUTE=all`` is the default of the hold step (commit 0a8e0d4), and
the release run of 1.1 (r26) uses it. Its detailed route takes about 52 minutes
where release 1.0's incremental route of 315 nets took 11 min 7 s (r19).
