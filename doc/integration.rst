Awka-DTF integration notes
==========================

Awka-DTF goes into the debug partition as one hard macro of 208.818 x
162.000 um (33,828.5 um2) on ASAP7, with its core inset by 2.16 um on every
side. Records from the load-store unit enter on the west edge, trace rows
leave for the fabric on the east edge, and the register ring passes along the
north edge. Clocks, resets and scan come in from the south. The eight SRAMs
stand in two rows at the east end, flush with the north and south edges.

This page is what the top level needs to place and time the block. The ports
and registers themselves are specified in the Awka-DTF interface. Revisions A0
and B0 of release 1.1 are signed off by run r31, one ``make signoff`` from a
clean checkout, which built and signed off flow variant ``base_eco`` (A0, the
ECO stage on the run's own routed database, variant ``base``) and flow variant
``base_eco_b0`` (B0). Sign-off passes 28 checks on ``base_eco`` and 29 with
the release bars. A0's final database is equal by md5 to those of runs r27 and
r29, so the figures first read on those runs hold for release 1.1. Every
measured figure on this page is A0's in r31, unless it is marked as release
1.0's. B0 is a metal-only change with the same ports, pins, clocks and timing
budgets (see Revisions A0, B0 and B1).

Release 1.0 was run r19 at commit f75d18b, one ``make release`` from a clean
checkout, whose A0 database is equal by md5 to that of run r17. The page keeps
release 1.0's clock figures, read on r17, only where it compares the two
releases (see Clocks). The top level takes release 1.1's.

Pins
----

The block has 854 signal pins, all on the die edge. West and east pins are
0.084 x 0.024 um on M4, north and south pins 0.024 x 0.084 um on M5, and
the centres of neighbouring pins are at least 0.096 um apart. The pin table
``awka_dtf_pins.csv`` (see Hand-off views) gives every pin with its edge, its
order along the edge and the centre of its shape. Order runs south to north
on the west and east edges and west to east on the north and south edges.

.. list-table:: Pins by edge (r31)
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span of pin centres (um from the die origin)
     - port groups in pin order
   * - west
     - 539 in
     - M4
     - y 27.756 to 156.684
     - ``lane0_*`` (134), ``lane1_*`` (134), ``txn_abort``, ``txn_begin``,
       ``txn_commit``, ``lane2_*`` (134), ``lane3_*`` (134)
   * - east
     - 257 out, 1 in
     - M4
     - y 46.188 to 115.788
     - ``trace_data`` (y 46.188 to 70.668), ``trace_valid`` (108.396),
       ``credit_return`` (115.788)
   * - north
     - 9 in, 9 out
     - M5
     - x 2.604 to 6.732
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid`` and
       ``ring_out_data``, interleaved
   * - south
     - 22 in, 17 out
     - M5
     - x 2.220 to 92.556
     - ``scan_in``, ``clk_ring`` and ``scan_en`` (x 2.220 to 3.948),
       ``rst_ring_n`` (6.348), ``scan_out`` (7.788 to 21.996),
       ``rst_core_n`` (91.692), ``clk_core`` (92.556)

Each lane holds one unbroken stretch of the west edge, in lane order from
south to north, and the three transaction events sit between lanes 1 and 2.
The bits of a bus are not in bit order along an edge, so the neighbours take
every position from the pin table. ``clk_core`` enters at x 92.556 um, just
west of the SRAM rows, with ``rst_core_n`` beside it.

The LEF abstract obstructs M1 to M9 over the whole outline. The top level
therefore routes no signal across the block, and its supply straps over the
block must lie on the block's own supply pins (see Supplies, power and IR
drop).

Clocks
------

``clk_core`` and ``clk_ring`` are asynchronous to each other. The table gives
the mean clock arrival at the block's registers as sign-off measures it. Each
register's arrival is taken from the clock pin, midway between its early and
late arrival, with the constraints' BUFx4_ASAP7_75t_L driving the pin.

.. list-table:: Clocks of release 1.1 (r31, sign-off)
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - port registers
     - mean arrival at SS, TT, FF (ps)
     - farthest port register from the mean, SS, TT, FF (ps)
   * - ``clk_core``
     - 888.888 ps
     - 10 ns
     - 826
     - 207.4, 162.4, 139.3
     - 15.0, 10.2, 11.1
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - 20
     - 155.6, 117.2, 96.0
     - 6.6, 5.3, 4.9

The port budgets count from this mean arrival. A neighbour whose port
registers are clocked at the same time, measured from the same source, sees
exactly the budgets below. The block's target keeps every port register
within 30 ps of the mean, and sign-off allows 44.4 ps (5% of the period).

The top level balances its load-store unit and trace fabric against the port
registers themselves. The next table gives the clock's arrival over the port
registers alone: their count, their mean arrival, the earliest and the latest
arrival among them (the latest is the insertion delay among them) and their
spread, latest minus earliest.

.. list-table:: Port registers of release 1.1 (r31)
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - mean arrival (ps)
     - earliest (ps)
     - latest, the insertion among them (ps)
     - spread (ps)
   * - ``clk_core``
     - SS
     - 826
     - 206.4
     - 195.4
     - 222.4
     - 27.0
   * - ``clk_core``
     - TT
     - 826
     - 162.2
     - 152.8
     - 172.6
     - 19.8
   * - ``clk_core``
     - FF
     - 826
     - 139.6
     - 130.8
     - 150.4
     - 19.6
   * - ``clk_ring``
     - SS
     - 20
     - 161.1
     - 156.3
     - 162.1
     - 5.8
   * - ``clk_ring``
     - TT
     - 20
     - 121.6
     - 117.9
     - 122.4
     - 4.5
   * - ``clk_ring``
     - FF
     - 20
     - 100.2
     - 96.8
     - 100.9
     - 4.1

A port register is a register whose data input (D or SI) is reached from an
input port, or whose output reaches an output port, with only buffers and
inverters between. The reset inputs are asynchronous and make none: the first
stage of the ring's reset synchroniser, which only ``rst_ring_n`` reaches, is
not a port register, while that of the core's is one through ``scan_in[9]``
on its scan input. The set holds the 826 and 20 registers that sign-off
counts, and it is the same at every corner. The figures were read by
``make port-arrival`` (``scripts/port_register_arrival.tcl``; its fault case
``make port-arrival-fault`` must fail on a clock that the constraints do not
have) on A0's final database of r31 with its
extracted parasitics and the functional constraints, in one OpenROAD session
for each corner that reads only that corner's Liberty views. Each arrival is
taken as sign-off takes it, and the same sessions give sign-off's mean
arrivals and farthest port registers of the first table at every corner.

The mean over the port registers of ``clk_core`` lies within 1.0 ps of the
mean over all its registers at every corner (206.4 and 207.4 ps at SS). That
of ``clk_ring`` lies 4.2 to 5.5 ps later than the mean over all its
registers.

The core tree is held to the specification's 350 ps insertion delay and 80 ps
skew at the slow corner, and the load-store unit and the trace fabric balance
their port registers against that. The clock report of r31 takes the late
arrival of the rising edge at all 12,814 register and SRAM clock pins of
``clk_core``:

.. list-table:: ``clk_core`` tree of release 1.1 (r31, ``make signoff-clock FLOW_VARIANT=base_eco``)
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest, the insertion delay (ps)
     - skew (ps)
     - mean of late arrivals (ps)
   * - SS
     - 196.2
     - 241.8
     - 45.6
     - 223.7
   * - FF
     - 130.5
     - 166.4
     - 35.9
     - 149.7

Because the report averages late arrivals and sign-off the midpoint of early
and late, the two means differ (223.7 and 207.4 ps at SS). The budgets use
sign-off's. The ring tree has no insertion limit and was not reported.

Release 1.1 builds the tree for power and so moves the mean arrival, which
the port budgets count from. A top that balances its load-store unit and
trace fabric to the block must take release 1.1's figures above. Release
1.0's figures below, read on r17, are kept only to show the change; a top
that was balanced to them must be balanced again.

.. list-table:: Change of the mean arrival from release 1.0 (r17) to release 1.1 (r31), sign-off
   :header-rows: 1

   * - clock
     - release 1.0: mean arrival at SS, TT, FF (ps)
     - change to release 1.1 at SS, TT, FF (ps)
     - release 1.0: farthest port register from the mean, SS (ps)
   * - ``clk_core``
     - 263.3, 211.4, 185.5
     - -55.9, -49.0, -46.2
     - 24.9
   * - ``clk_ring``
     - 146.6, 117.7, 103.5
     - +9.0, -0.5, -7.5
     - 8.4

.. list-table:: ``clk_core`` tree of release 1.0, for comparison only (r17, ``make signoff-clock FLOW_VARIANT=base_eco``)
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest, the insertion delay (ps)
     - skew (ps)
     - mean of late arrivals (ps)
   * - SS
     - 254.2
     - 332.2
     - 78.0
     - 283.1
   * - FF
     - 175.9
     - 231.3
     - 55.5
     - 199.2

Both modes use 27 ps of setup and 8 ps of hold uncertainty and derate cells
and wires by 5% early and late. The ``clk_core`` pin presents 13.6 fF in the
SS timing model of r31.

Port budgets
------------

Every input goes to a register and every output comes from one, with no
logic between the port and the register, only the port buffer and the hold
and repair buffers of the flow. The budgets are the same in both modes.

.. list-table:: Port budgets (constraints, from the specification's targets)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``lane*``, ``txn_*``
     - ``clk_core``
     - 355, 0
     -
   * - ``credit_return``
     - ``clk_core``
     - 400, 0
     -
   * - ``trace_valid``, ``trace_data``
     - ``clk_core``
     -
     - 445, 0
   * - ``ring_in_*``
     - ``clk_ring``
     - 5,000, 0
     -
   * - ``ring_out_*``
     - ``clk_ring``
     -
     - 5,000, 0
   * - ``scan_en``, ``scan_in[15:0]``
     - ``clk_core``
     - 355, 0
     -
   * - ``scan_out[15:0]``
     - ``clk_core``
     -
     - 445, 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_ring``
     - 5,000, 0
     - 5,000, 0
   * - ``rst_core_n``, ``rst_ring_n``
     - own domain
     - at most 800 ps to the synchroniser, no hold check
     -

For example, a lane bit launched by a load-store unit register clocked at the
mean arrival must reach the pin within 355 ps. The block then has
888.9 - 355 - 27 = 506.9 ps from the pin to its capture flop. In the other
direction the block must drive ``trace_data`` within 888.9 - 445 - 27 =
416.9 ps of the mean arrival, and the fabric has the remaining 445 ps. The
minimum delays of 0 mean that hold is checked as if the neighbour's data
changed exactly at the mean arrival, so the neighbour's own clock-to-output
and wire are its hold margin. Data inputs are driven by a BUFx2_ASAP7_75t_L
and outputs carry 5 fF in the constraints.

In r31 every budget is met at SS, TT and FF in both modes. The output with
the least setup slack is ``scan_out[13]``, which leaves the flop that ends
chain 13 (``u_packer.g_row[6].g_byte[14].byte_q[0]``) and has 148.6 ps to
spare at SS in mode ``func``. The least hold slack at an input is 4.8 ps, at
``scan_in[8]`` at FF in both modes, and the least at a lane input is 6.5 ps,
at ``lane0_addr[11]`` at FF. Inside the block the least hold slack is 4.5 ps
at FF, from ``u_packer.g_row[4].g_byte[38].byte_q[1]`` to a write data pin of
SRAM 4; the timing models hold only port arcs and do not show it.
Flat timing at the top, with the top's own parasitics and clock around the
block, can read a few ps less hold inside the block than the block's own
sign-off, so a top that times the block flat should check these paths. The
SS timing model of r31 gives 297.1 to 424.2 ps from ``clk_core`` to
``trace_*`` at the smallest load (1.44 fF), tree included.

Resets
------

Both resets are active low and asserted asynchronously. Each goes through a
two-flop synchroniser in its own domain, so it acts on the registers of its
domain from the third clock edge after assertion up to the second edge after
release.

.. list-table:: Resets (Awka-DTF interface, Resets)
   :header-rows: 1

   * - reset
     - minimum low time
     - after release
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (3.56 ns)
     - lanes and events sampled at the first 36 rising edges with the reset
       high are ignored, and the first one that counts is sampled at edge 37
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - ring bytes at edges 1 to 3 are ignored, and ``ring_out_valid`` stays
       low during the reset and those three cycles

A reset of one domain leaves the other running. During a core reset and its
36 quiet cycles the ring node still answers, and reads of core status return
"core unavailable". During a ring reset the core keeps tracing with its
active configuration.

The trace link restarts with the core. The fabric must be reset with
``rst_core_n``, because the block's credit count restarts at zero and its next
beat is the first beat of a row. The fabric may return credits from edge 37.

Trace link
----------

A row leaves as two beats on consecutive cycles, and the block starts a row
only with two credits in hand. To keep a beat on ``trace_data`` in every cycle
the fabric must grant at least 5 + F credits, where F is the number of cycles
from a beat to the cycle in which its credit returns, and it must never have
more than 127 granted and unused (Awka-DTF interface, Trace link). A record
outside a transaction that completes a row is on ``trace_data`` by C12,
counting its lane cycle as C0, only when two credits are in hand and no
committed row is queued ahead of it (Awka-DTF interface, Latency).

Each ring node passes a byte from ``ring_in`` to ``ring_out`` two
``clk_ring`` cycles later.

Scan
----

Sixteen chains shift on ``clk_core`` and one on ``clk_ring``. During scan
shift (mode ``shift``), ``scan_en`` is high, both clocks run at 100 MHz
(10 ns) and both resets are held inactive. Each chain ends on its flop nearest its
``scan_out`` pin. The chains hold 13,660 flops, of which 200 are spare flops.
The SRAMs are on no chain, and their chip and write enables are held low
while ``scan_en`` is high, so shifting leaves their contents alone.

=====  ==========  ================  =================  ======
chain  domain      input             output             length
=====  ==========  ================  =================  ======
0      clk_core    ``scan_in[0]``    ``scan_out[0]``    800
1      clk_core    ``scan_in[1]``    ``scan_out[1]``    800
2      clk_core    ``scan_in[2]``    ``scan_out[2]``    801
3      clk_core    ``scan_in[3]``    ``scan_out[3]``    800
4      clk_core    ``scan_in[4]``    ``scan_out[4]``    800
5      clk_core    ``scan_in[5]``    ``scan_out[5]``    801
6      clk_core    ``scan_in[6]``    ``scan_out[6]``    800
7      clk_core    ``scan_in[7]``    ``scan_out[7]``    801
8      clk_core    ``scan_in[8]``    ``scan_out[8]``    800
9      clk_core    ``scan_in[9]``    ``scan_out[9]``    800
10     clk_core    ``scan_in[10]``   ``scan_out[10]``   801
11     clk_core    ``scan_in[11]``   ``scan_out[11]``   800
12     clk_core    ``scan_in[12]``   ``scan_out[12]``   800
13     clk_core    ``scan_in[13]``   ``scan_out[13]``   801
14     clk_core    ``scan_in[14]``   ``scan_out[14]``   800
15     clk_core    ``scan_in[15]``   ``scan_out[15]``   801
16     clk_ring    ``scan_in[16]``   ``scan_out[16]``   854
=====  ==========  ================  =================  ======

The lengths are those of r31 (``scan_chains.txt`` in the flow's results of the
variant), which has the chains of variant ``base``. The longest chain takes 854
shift cycles, 8.54 us at 100 MHz, to load. In r31 shift mode meets setup with
at least 381.5 ps at SS and meets hold, and the scan shift simulation passes
through all 17 chains of the final netlist.

Sign-off holds ``scan_en`` constant in each mode, so its own transitions are
not timed there. The flow's constraints bound its paths to the scan enable
pins at 5 ns, half a shift period, and the top level should leave at least
that long between a change of ``scan_en`` and the next edge of either clock.
The block's equivalence was proved with ``scan_en`` at 0.

Supplies, power and IR drop
---------------------------

The supply pins are VDD and VSS on M9 and M8, at 0.70 V nominal (0.63 V at
SS and 0.77 V at FF). On M9 each net has ten vertical straps, 1.6 um wide, at
a pitch of 21.6 um, running from y 2.151 to 159.849 um, with each VDD strap
3.2 um east of a VSS strap (the first VSS strap is at x 5.36 um). On M8, VDD
has seven and VSS eight horizontal straps of the same width across the core.

.. list-table:: Power and static IR drop (r31, sign-off, estimates)
   :header-rows: 1

   * - figure
     - value
   * - total power, TT, mode ``func``, on the testbench workload
     - 83.3 mW (about 119 mA at 0.70 V)
   * - of it in the eight SRAMs
     - 49.6 mW
   * - of it in the clock network
     - 9.6 mW
   * - leakage
     - 1.3 mW
   * - static IR drop, VDD
     - 1.65% (11.5 mV), at the leaf buffer of SRAM 6
   * - static IR drop, VSS
     - 0.99% (6.9 mV)

The specification allows 3% of each rail. The drop was computed at the power
above with ideal supplies on the ten M9 straps of each net. Drops of the
levels add, so the top level's grid drop to these straps comes on top. If the
top holds the whole path to 3%, its share at this power is 1.35% (9.5 mV) on
VDD and 2.01% (14.1 mV) on VSS. The workload's activity comes from a
simulation without cell delays, so glitch power is not counted.

Estimates on the SRAM's typical view
------------------------------------

The fakeram_256x64 macro has only a typical Liberty view (TT, 0.7 V, 25 C),
which serves every corner. The SRAMs' power is that view's figure plus the
3 mW a macro that the specification assumes, so the power and IR drop figures
above are estimates. The same holds for the timing of every path into and out
of the SRAMs at SS and FF, which sign-off takes with a 10% derate on the macro
in place of corner views. The port arcs of the timing models do not pass
through an SRAM, because every port lands on or leaves a flop.

Revisions A0, B0 and B1
-----------------------

B0 is the metal-only revision. It is built from the routed A0 database with
new wires on M2 to M7 and spare cells, and placement, filler cells and
everything through M1 stay as in A0 (Awka-DTF plan, Revision B0). The
outline, the pins and the supply pins are therefore A0's. ``make xor``
compares the two GDS files through M1, and in r31 no base layer differs. B0
is held to the same targets and is signed off by r31 (flow variant
``base_eco_b0``), with the same ports, pins, clocks and timing budgets as A0:
its pin table and LEF abstract equal A0's, its clock report gives A0's
insertion delay and skew, and sign-off reads the same mean arrival of
``clk_core`` (207.4 ps at SS). Sign-off's figures of B0 are setup +14.8 ps at
SS, hold +4.5 ps at FF and 83.31 mW. The other figures on this page are
A0's.

.. list-table:: What the top level sees of each revision (Awka-DTF interface)
   :header-rows: 1

   * - case
     - A0
     - B0
     - B1
   * - ``txn_abort`` and ``txn_begin`` in one cycle
     - not allowed, because the new checkpoint still holds the aborted
       records
     - allowed, and the new checkpoint equals the restored state
     - allowed, as in B0
   * - ``STATE`` bit 2 (register 0x9E)
     - reads 0
     - transaction-loss flag, set when a record is refused inside a
       transaction and cleared only by a core reset
     - as in B0
   * - read of ring address 0x03
     - error bit, data 0
     - error bit, data 0, as A0
     - ``REVISION``, reads 0xB1 without the error bit
   * - write of ring address 0x03
     - error bit, data 0
     - error bit, data 0
     - error bit, data 0, as a write to ``ID``

The load-store unit must therefore never send abort and begin together to an
A0 block. A0 and B0 answer at 0x03 alike, so firmware that needs abort and
begin together can tell the revisions apart only from B1 on: a read of
``REVISION`` that returns the error bit means the block must be treated as
A0. The rest of the ring answers in B1 exactly as in B0.

B1 is the second metal-only revision. It is built from B0's routed database
in the same way, with spare cells and M2 to M7 only, so its outline, pins,
supply pins, clocks and timing budgets are A0's. Its flow variant is
``base_eco_b0_b1``, and its GDS is compared with A0's through M1 and with
B0's on every layer (``make b1-xor``). B1 is not signed off yet: no release
has built it.

Hand-off views
--------------

``make views FLOW_VARIANT=<variant>`` writes the views of a routed variant
into ``build/views/<variant>/``, from the variant's final flow results. For
r31 the variants are ``base_eco`` (A0) and ``base_eco_b0`` (B0), and B1's
variant is ``base_eco_b0_b1``, with the same set of files. A README in
the same folder lists the files with their sizes.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - content
   * - ``awka_dtf.gds``
     - the flow's final GDS
   * - ``awka_dtf.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``
   * - ``awka_dtf_pins.csv``
     - signal pins with direction, edge, order, layer, centre and size in um
   * - ``awka_dtf.v``
     - the final netlist without physical-only cells
   * - ``awka_dtf.spef``
     - the final extracted parasitics, for SS, TT and FF alike
   * - ``awka_dtf_ss.lib``, ``awka_dtf_tt.lib``, ``awka_dtf_ff.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``awka_dtf_func.sdc``, ``awka_dtf_shift.sdc``
     - mode constraints written by ``write_sdc`` at SS
   * - ``README``
     - the list of views

One SPEF serves every corner because the platform's extraction rules hold a
single RC model. ``make views`` stops if the rules ever hold more than one,
since each corner would then need its own extraction.

Each Liberty model is written in a session of its own, from the functional
constraints with propagated clocks and the SPEF. The driving cell on the clock
ports is left out of that copy of the constraints, because
``write_timing_model`` would add its delay to every arc. The clock tree paths
of r31's models (157.0 to 210.4 ps on the rising edge at SS) carry neither
that driving cell nor the 5% derate. Timed on r31's database with both, the
same earliest and latest pins read 196.2 and 241.8 ps, which are the clock
report's figures, so the top level should add its own driver and derate when
it balances on the models. The models time mode ``func`` only, in which
``scan_en`` has no arcs. Their area attribute is the summed cell area,
not the outline, and VDD and VSS appear as plain input pins.

The written SDC files are self-contained. For each clock they name the
register nearest the mean arrival at SS as the reference pin of the port
budgets, in place of the procedure that the source constraints call. In r31
that is ``u_regs.g_range[0].low_q[47]`` for ``clk_ring`` in both files, and
for ``clk_core`` ``u_packer.g_row[2].g_byte[58].byte_q[1]`` in ``func`` and
``u_trace_out.trace_data[201]`` in ``shift``.

``make views-check FLOW_VARIANT=<variant>`` compares the LEF, the netlist,
the three models, the pin table and the database: port names, directions,
bus ranges and pin positions. ``make views-check-fault`` runs it on a copy
with a renamed port, a flipped direction, a widened bus and a moved pin,
which it must reject. On r31's views of A0 and of B0 the check passes (854
signal pins, 25 buses and 1,421 arcs in each model), and on a copy of r31's
views of A0 the fault case catches all five faults.
