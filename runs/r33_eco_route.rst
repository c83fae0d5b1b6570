r33: the ECO stage's route of its changed nets on release 1.1's database
========================================================================

Run r33 is a set of trials of the ECO stage's hold step (``7_2_hold``) on
copies of release 1.1's databases (run r31, ``base_eco/7_1_setup.odb`` and
``7_0_extracted.spef``), at 4 threads on a machine shared with other routing
sessions. It looks for the cause of the lost pin access that made the stage
route the whole block again (runs r22 to r25) and tries the route of the
changed nets (``ECO_HOLD_ROUTE=changed``) with the fix.

Cause
-----

Trial a is the hold step's route with no hold buffer at all: the setup
step's database as it is (only its two slew-repair nets have no wires),
incremental global routing with no change, then detailed routing. It lost
the same pin as r22 to r25, at the same point of the first iteration:

.. code-block:: text

       Completing 30% with 259 violations.
       Completing 40% with 259 violations.
   [ERROR DRT-1231] Pin u_packer.g_row\[4\].g_byte\[37\].byte_q\[6\]$_DFF_P_/SE does not have access point

So the loss does not come from the ECO's changes. The SE pin of that
SDFHx1 has an M2 shape of its own, from x = 126.679 to 127.697 um. The
flow's route reaches it on M2 from the right with two segments, 128.349 to
127.680 and 127.680 to 127.665 um, and the end at 127.680 um lies on the pin
and exactly on a routing-cell line (224 cells of 0.57 um). The pin's
preferred access point is on its left M1 leg, at 126.693 um. The router
splits a wire where two of its workers meet, and its first iteration puts a
worker edge on every seventh line, so line 224 is one. The other four pins
lost in r22 to r25 look the same:

.. list-table::
   :header-rows: 1

   * - pin
     - wire end on the pin (x, um)
     - cell line, and its remainder by 7
     - preferred access point (x, um)
     - lost in
   * - ``u_packer.g_row[4].g_byte[37].byte_q[6]`` SE
     - 127.680
     - 224, 0
     - 126.693
     - the first iteration (r22 to r25, trial a)
   * - ``u_packer.bundle_q[54]`` D
     - 96.900
     - 170, 2
     - 96.921
     - the third iteration (r25 trial t)
   * - ``u_packer.g_row[7].g_byte[11].byte_q[1]`` D
     - 136.800
     - 240, 2
     - 136.917
     - a later attempt (r22, r23)
   * - ``u_stream_array.lane_slice[2].stream[1].shadow_q[42]`` SI
     - 49.020
     - 86, 2
     - 48.933
     - a later attempt (r23)
   * - ``u_stream_array.s_data[135]`` SI
     - 9.120
     - 16, 2
     - 9.045
     - a later attempt (r23)

The first iteration of a route has its worker edges on the lines whose
remainder is 0, and the third (offset -5) on those whose remainder is 2,
which is where each pin was lost. Our reading: when a worker of the
incremental route has its edge on such a line, it takes the wire end for
the pin's connection, looks for the pin's access points inside its box, and
finds none. In the whole-block route there is no such end, since every wire
is laid again from an access point.

The hold step now looks for every pin of a routed net that a wire end
touches on a routing-cell line, in another cell than the pin's preferred
access point. On r31's database there are 98: 82 flop pins with M2 of their
own (SE, SI, D) and 16 SRAM pins on M4, on lines with remainders 0, 2 and 5,
the worker edges of the flow route's first three iterations. The list holds
all five pins above. Not every one of them would be lost
(``g_lane[0].u_filter.f_addr[25]`` SE lies on a line of the first iteration
and was never lost), so the list is on the safe side. With
``ECO_HOLD_ROUTE=changed`` the step takes up the wires of those nets and
routes them with the changed ones, and writes the pins to
``7_2_hold_boundary_pins.txt`` among the reports.

Clock spacing rule
------------------

Trial b routed the 25 hold buffers' 50 nets, the 96 other nets of the list
and the 2 slew-repair nets (148 in all) and passed all three iterations in
which r22 to r25 had lost pins, without a DRT-1231. It did not converge,
though: 992, 594, 555 violations after the first three iterations, 536 of
the last M2 spacing, the same count as r25's trial t (542, then 536). Trial
c, the same route with a report after each iteration, shows what they are:
537 of the 539 spacing markers of its second iteration touch a net of the
clock spacing rule, 416 of them against the M2 supply rails, for example

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_6_17__leaf_clk_core_regs net:VSS
           bbox = (9.7780, 113.3640) - (9.8150, 113.3910) on Layer M2

where the flow's route reaches a clock buffer's pin through a VIA12 and a
VIA23 at (9.801, 113.355) um, 27 nm from the rail against the rule's 36 nm.
The router's own check of the setup step's database in the same area reads
none of them, and the flow's route ended with none. So the router reads the
rule against the trunk's reloaded access vias, and cannot clear the markers
by laying the trunk again in the same way. The whole-block route lays those
vias again from their access points and ends clean. With
``ECO_HOLD_ROUTE=changed`` the step therefore takes the rule off the 348
nets of the rule for the route only and puts it back before the database is
written. The trunk keeps its wires, and new wires keep the minimum spacing
to it, which is not checked.

Trial d, with the rule off, ended its first iteration with 520 violations
(14 of them M2 spacing) in 9 min 56 s, against 992 in 15 min 28 s for trial
b. Trials b and d were killed by the kernel's out-of-memory killer (exit
status 137) in their fourth and second iterations, while other sessions'
routers ran on the machine beside them (the router takes 16 GB). Trial c was
stopped by hand after its second iteration.

Route of the changed nets
-------------------------

Trial e is the hold step as it now stands, with ``ECO_HOLD_ROUTE=changed``, started
at 20:40 UTC with 31 GB free, beside two other routers:

.. code-block:: text

   [INFO FLW-0992] 25 hold buffers inserted
   [INFO FLW-1092] 98 pins with a wire end on a routing cell line away from their access point
   [INFO FLW-0993] 146 nets to route again
   [INFO FLW-1093] 148 nets without wires before detailed routing
   [INFO FLW-1094] Clock spacing rule off on 348 nets for the route
   [INFO DRT-0199]   Number of violations = 520.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after hold buffers, extracted, fast: setup 260.16 ps, TNS 0.00 ps, hold 4.64 ps

No pin lost its access point, the DRC and antenna reports are empty, every
net has wires, and the 348 nets carry the clock rule again in
``7_2_hold.odb``. Against the setup step's database, 127 nets came out with
other wires besides the 25 new ones: the 25 nets that the buffers split, 87
of the 96 nets of the list (9 came back as they were), the 2 slew-repair
nets, and 13 more that the router took up while it cleared its markers, 11
signal nets and two clock nets behind clock gates. No net of the trunk
changed. The clock step then read the slow corner on the new extraction
(``eco_clock.tcl``):

.. code-block:: text

   ECO start, slow: setup 15.01 ps, TNS 0.00 ps, hold 15.39 ps
   [INFO FLW-0996] Clock skew 45.2 ps at the slow corner, earliest u_packer.g_row[0].g_byte[6].byte_q[2]$_DFF_P_/CLK

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r31 (``ECO_HOLD_ROUTE=all``, 8 threads)
     - r33 trial e (``ECO_HOLD_ROUTE=changed``, 4 threads)
   * - nets routed
     - 50 changed and 82,781 more taken up; 45,592 nets end with other wires
     - 148 (50 changed, 96 with a wire end on a cell line, 2 from the slew repair); 127 end with other wires
   * - detailed routing (pin access apart)
     - 1 h 0 min 3 s, CPU 7 h 28 min 53 s
     - 17 min 40 s, CPU 58 min 15 s
   * - violations by iteration
     - 37,341, 6,272, 4,910, 226, 4, 0
     - 520, 53, 17, 0
   * - whole hold step
     - 68 min
     - 31 min 28 s
   * - hold at FF after the step
     - +4.52 ps (an SRAM write-data pin)
     - +4.64 ps (``u_packer.g_row[3].g_byte[27].byte_q[3]`` SI)
   * - setup at SS after the step (+15.00 ps before)
     - +13.88 ps
     - +15.01 ps
   * - clock skew at SS
     - 45.6 ps
     - 45.2 ps

The figures are the ECO stage's own extraction. The rest of the stage
(Vt swaps for hold, the last setup session) and sign-off were not run on
trial e's database. The spacing of the new wires to the trunk, which the
route kept at the minimum only, was not checked.

Clock rule spacing after the route
----------------------------------

``make clock-rule-spacing`` (``scripts/clock_rule_spacing.py``) lists every
place where a wire of another net stands closer to a net of the clock rule
than the rule's spacing (36 nm on M2 and M3, 48 nm on M4 and M5, 64 nm on M6
and M7, against minima of 18, 24 and 32 nm), and keeps those that a base
database lacks. It passes on a database against itself and fails on a copy
with one M3 wire 18 nm from the longest trunk segment, on a copy without the
rule and on a missing file (``make clock-rule-spacing-fault``).

.. list-table::
   :header-rows: 1

   * - database, against its base
     - places in all
     - new places
     - new on M3 to M7
   * - trial e's ``7_2_hold.odb`` against ``7_1_setup.odb``
     - 537 (416 against the M2 rails)
     - 25, in 16 nets
     - 23 (M3 7, M4 15, M5 1)
   * - r31's A0 (whole block, rule on) against its flow database
     - 500 (403 against the M2 rails)
     - 164, all on M2
     - 0

Every new place of trial e is at the kit's minimum spacing, and every net
in them is one that the step routed (3 hold-buffer nets, 11 nets of the
boundary list, 2 of the slew repair); no trunk net changed. The longest are
M4 runs of about 2 to 4 um along trunk wires (``u_spec_store.g_macro[1].sram.read_data[20]``
beside ``clknet_leaf_144_clk_core``, 24 nm). Even with the rule on, the
router does not keep its spacing around the trunk's M2 pads, so the
whole-block route adds places on M2 too.

Outcome
-------

``ECO_HOLD_ROUTE=changed`` is the default of the ECO stage from release 1.2
on, and the stage falls back on the whole-block route where the attempts of
the changed route fail. Release 1.2 rebuilds A0 with it, and B0 and B1 are
made on that A0. The stage runs ``make clock-rule-spacing`` on M3 to M7
after a route of the changed nets, and routes the whole block again where it
finds a new place, as it would on trial e's database. No run has yet confirmed that the ``all`` mode still gives
release 1.1's database by md5 after the change of the script.
