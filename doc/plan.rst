Awka-DTF plan
=============

Awka-DTF is the load/store data trace filter in the debug partition of every
core. It watches four record ports from the load-store unit, keeps the records
that fall in eight programmed address ranges, codes each kept record as a
variable-length delta against the last record of its stream, and packs the
packets into 512-bit rows in a 16 KB store built from eight fakeram_256x64
macros. Committed rows go to the trace fabric over a 256-bit credit link.
Records made inside a memory transaction stay speculative until it commits,
and are dropped if it aborts. The block is hardened once as a flat level on
ASAP7 at 1.125 GHz and then changed metal-only into revision B0.

What is seen at the ports and registers, with the packet formats, is in the
Awka-DTF interface. This page explains how the block does it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - registers
   * - ``clk_core``
     - 888.888 ps
     - 10 ns
     - everything but the ring node and the staged registers, the SRAMs,
       the spare flops
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - ring node, staged registers, the ring side of both handshakes

The two clocks are asynchronous. Every crossing goes through a ``dtf_sync``
two-flop synchroniser, or is data held stable by a handshake that went
through one.

Each reset is synchronised by a ``dtf_sync`` in its own domain and then used
as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The core domain then holds ``core_ready`` low for 34 more cycles, so lanes and
events sampled at the first 36 edges after ``rst_core_n`` rises are ignored
(two for the synchroniser, 34 counted). The quiet time is long enough that the
ring side always sees the core as unavailable, even for the shortest core
reset: ``core_ready`` is low for at least 38 core cycles (33.8 ns), from the
third edge after the assertion to edge 37 after the release. That spans three
ring cycles, so it always passes the two-flop synchroniser that gives the ring
its ``core_alive`` flag.

The minimum reset length is four cycles of its own clock. Two cycles carry the
reset through the synchroniser and the rest reset every register at once. No
handshake needs a longer reset, because each side drops its request or
acknowledge on the other side's reset, as described under Crossings.

Pipeline
--------

A record is on its lane port in cycle C0. Each stage below is one core cycle,
and its results are registered at the edge that ends it.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - C0
     - ``dtf_lane_capture``
     - record and events on the ports, registered at the west edge
   * - C1
     - ``dtf_range_filter``, ``dtf_txn_ctrl``
     - 16 compares a lane, keep decision, event acceptance, in-transaction bit
   * - C2
     - ``dtf_txn_ctrl``
     - stream index, admission, capture and restore select root
   * - C3
     - ``dtf_stream_array``
     - stream read, state update, checkpoint and restore
   * - C4
     - ``dtf_delta_coder``
     - address difference, data XOR, lengths, packet
   * - C5
     - ``dtf_packer``
     - packet offsets, bundle of up to four packets and a marker
   * - C6
     - ``dtf_packer``
     - bundle written into the row buffer, row complete
   * - C7
     - ``dtf_spec_store``
     - row written to the SRAMs in a write slot (C8 if C7 is a read slot)
   * - C8
     - ``dtf_spec_store``
     - row read in a read slot (C9 at worst)
   * - C9
     - ``dtf_trace_out``
     - beat 0 registered at the east edge (C10 at worst)
   * - C10
     - ``dtf_trace_out``
     - beat 1 registered (C11 at worst)

A record that completes a row is thus on ``trace_data`` in beat 1 during C11,
or C12 when the row misses its write slot. That meets the 12-cycle latency of
the requirements with no cycle to spare, so no stage may be added on this path
without a bypass. The testbench measures the worst slot alignment.

Write and read slots alternate on a free-running phase bit. Since one row is
64 bytes, the store takes 32 bytes a cycle and gives 32 bytes a cycle, which is
both the drain rate in the requirements and the largest sustained coded
intake. A workload of four records a cycle therefore fits only if its packets
average 8 bytes or less.

Range filter
------------

Each lane has its own ``dtf_range_filter`` with two 48-bit magnitude
comparators for each of the eight ranges. The in-transaction bit that the
``speculative`` flag looks at is the one before the events of the record's own
cycle, which ``dtf_txn_ctrl`` computes in C1 from its register. The active
ranges are loaded only by an apply, in one core cycle, through clock gates
that share one enable.

Transaction control
-------------------

``dtf_txn_ctrl`` accepts events in C1 by the table in the interface, using its
in-transaction register, and registers the accepted begin, commit and abort.
In C2 it forms the two selects that act on the stream array at the end of C3:

* ``restore`` is the accepted abort.
* ``capture`` is the accepted begin in A0. B0 changes the root gate to the
  accepted begin and not the accepted abort.

Both selects are computed by one gate at the root and registered in one drive
flop for each stream, kept from merging, so the fan-out of about 3,600 state
and shadow flops is split sixteen ways and the root gate keeps its slack. A
spare island is placed next to the root for the B0 change.

Admission is decided in C2 for all kept records of a cycle together, from
``admit_ok``, which ``dtf_packer`` registers. A refused record does not update
its stream. ``dtf_txn_ctrl`` also counts illegal events, commits and aborts,
and carries the accepted events down the pipeline beside the packets, so that
the packer sees them after the packets of their own cycle.

Stream array and delta coder
----------------------------

The stream array holds ``N_STREAMS`` streams of 112 bits (48 bits of address
and 64 of data) and a shadow bank of the same size. Each lane owns
``N_STREAMS / 4`` streams, so no two lanes ever update the same stream in one
cycle and the array needs no arbitration. At the end of C3, for every stream:

* the state takes the shadow when ``restore`` is set, else the record's
  address and data when an admitted record updates it, else keeps its value;
* the shadow takes the state's value after this cycle's update (ignoring the
  restore) when ``capture`` is set.

Each bank has its own clock gates, which share one enable. The state bank is
enabled by ``restore`` or its update, and the shadow bank by ``capture``. The
state before the update is registered with the record for ``dtf_delta_coder``,
which forms the address difference, the data XOR and their lengths in C4 and
lays out the packet.

A stream read in C3 sees every earlier update, because reads and updates
happen in the same stage. A record in the cycle after an abort is read from
the restored state.

Packer and row buffer
---------------------

``dtf_packer`` joins the packets of one cycle, and a marker when one is due,
into a bundle of up to 80 bytes in C5, and writes the bundle into its row
buffer in C6. The row buffer holds eight rows, kept as a circular byte buffer,
and serves as the row queue in front of the store. Packets may continue into
the next row. A row is closed when it is full, when a begin arrives and it
holds packets, or on idle outside a transaction. Closing a row early writes a
padding byte after its last packet.

Rows are numbered by a 9-bit sequence. The packer keeps three numbers:

* ``head_seq``, the open row;
* ``commit_seq``, the first row that is not committed;
* ``spec_seq``, the first row of the open transaction.

Outside a transaction ``commit_seq`` follows ``head_seq``. A begin sets
``spec_seq`` to ``head_seq`` after closing the open row. A commit sets
``commit_seq`` to ``head_seq``, and the open row continues as committed data.
An abort moves ``head_seq`` back to ``spec_seq``, drops the transaction's rows
that are still in the buffer, and tells the store to forget the ones it has
already written. A commit or abort never needs a row of its own, so a full
store cannot hold up a commit.

Admission keeps room for the worst case, but counts padding where it can
really fall. A row closed early ends on a 64-byte boundary, and the row buffer
(512 bytes) and the store (16,384 bytes from ``read_seq``) are both multiples
of 64, so a close only rounds the byte count up to the next boundary, and
padding after the last admitted bytes never needs room. ``admit_ok`` is
registered, so when it is computed, what the coming edge leaves is known
exactly, and so is the C5 bundle with its marker. The cycles then in C4, C3,
C2 and C1 can still bring up to 80 bytes each. We work the limit back from the
cycle being decided: it takes 80 bytes, and each earlier cycle takes 80 more,
after the limit is rounded down to a multiple of 64 where that cycle can close
a row. With one begin in C2 this leaves 512 - 80 = 432, rounded down to 384,
then 384 - 3 * 80 = 144. A begin in C3 or C4 leaves 160 or 176.

So ``admit_ok`` is set when ``fill + L5 + D <= room - 320`` holds for both the
buffer and the store. Here ``fill`` is what the buffer or store holds after
this edge, with a closed row counted in full, and ``L5`` is the C5 bundle with
its marker. ``D`` is 0, 48, 96 or 144 for 0 to 3 accepted begins in C2 to C4
(``begins_upstream`` from ``dtf_txn_ctrl``), or 0, 64, 128 or 192 when the C5
cycle itself closes a row (its own begin, or an idle close due at the next
edge). An idle close that writes a marker adds its 8 bytes, and a cycle
without packets and with no idle close due needs nothing. In steady state,
four 7-byte packets a cycle with no transactions need at most 483 bytes of
buffer, so admission stays open. A marker is written only when ``admit_ok`` is
high, and otherwise its counts stay pending.

Within one C6 edge the packer applies, in order: the store's take, the
bundle's bytes (closing rows that fill), the refusal counts, commit, abort,
begin and the idle close. An abort closes no row and restarts the idle
counter, and its rollback reaches the store in the very next cycle, before
any row or ``commit_seq`` move at or past ``rollback_seq`` is visible there.
Every comparison of sequence numbers is a distance from ``read_seq`` modulo
512, because ``written_seq`` can be one row past ``head_seq`` for the cycle
after an abort.

Speculative store
-----------------

``dtf_spec_store`` holds 256 rows of 64 bytes. Row ``s`` lives at address
``s mod 256`` of all eight ``dtf_sram`` macros, macro ``k`` holding row bytes
``8k`` to ``8k + 7``. In a write slot it writes the oldest closed row of the
packer's buffer and advances ``written_seq``. In a read slot it reads the row
at ``read_seq`` when that row is below both ``commit_seq`` and
``written_seq`` and two credits are in hand. An abort sets ``written_seq`` to
``spec_seq`` if it was past it.

The credit counter sits at the read issue and takes two credits at the read.
The SRAM's read data lasts one cycle, so ``dtf_trace_out`` registers beat 0
straight into the output flops and beat 1 into a row register, and sends beat 1
in the next cycle. While ``scan_en`` is high the SRAMs' chip and write enables
are held low.

Protocol models
---------------

The event and row protocol and the packer-to-output pipeline were
model-checked in Murphi before the packer and store RTL was written
(``make model``). The event model passes messages from transaction control to
the packer, the store and a decoder, with one record a cycle, a four-row store
and a three-row buffer, and checks that no speculative row is read, that every
refusal is reported exactly once, that rows arrive in order without loss or
repeats, and that a commit never waits for room. The pipeline model steps the
row buffer, store slots, pointers, rollback, credit counter and a fabric with
any return delay cycle by cycle, with a four-row buffer, a six-row store and
three units a row, so that the rounding of a closed row matters. It leaves out C3 and C4 (pure delays), sequence-number wrap
and exact marker counts, which the event model covers.

The models found four faults in the first version of these rules, each now
fixed above and replayed by the testbench: a rollback that arrived late moved
``written_seq`` back over a new row, a ``commit_seq`` that passed
``rollback_seq`` before the rollback let the store read a stale aborted row, an
idle marker row closed on the abort edge was written and then rolled back,
and idle markers with the store full made marker-only rows that overflowed
it.

Crossings
---------

Range, control and idle values are written a byte at a time into staged
registers in the ring domain. A write to ``APPLY`` raises ``apply_req``, which
reaches the core through a ``dtf_sync``. The core loads the whole staged set
in the cycle in which the synchronised request is first seen high, and
returns it as ``apply_ack`` through another ``dtf_sync``. The ring drops the
request when the acknowledge arrives, and the core drops the acknowledge when
the request has gone. The staged registers cannot change while the request is
high, because the ring node refuses writes to them then.

The snapshot works the same way in the other direction: the core copies its
status counters into snapshot registers on the request, and the ring reads
them once the acknowledge has arrived.

The resets are handled as follows:

* The core takes a request only while ``core_ready`` is high, so a request
  left high across a core reset is not taken in the quiet time. The ring sees
  ``core_alive`` fall, drops both requests and flags the apply as dropped,
  and the core's synchronisers and edge detectors restart from 0.
* A ring reset clears both requests at once. The staged registers have no
  reset, so the core, if it is loading at that moment, loads a stable and
  complete set. Otherwise the apply is dropped.

Scan and clock gates
--------------------

Every flop becomes a scan flop after synthesis. Sixteen chains run on
``clk_core`` and one on ``clk_ring``, stitched by location after global
placement, with no chain crossing a clock domain or ending on a synchroniser's
first stage. Each chain ends on its flop nearest the scan output. Once the tree
is built, each chain keeps its flops and is ordered again leaf by leaf, so
that a scan hop crosses between two leaves of the tree only where a chain
moves on to its next leaf, and the scan ports get their buffers. On r09's tree
this cut the hops across leaves from 9,123 to 2,386. ``dtf_clkgate`` wraps the ASAP7 ICGx3 SLVT cell with its test
enable tied to ``scan_en``.

The SE pins are off ``scan_en`` through global placement and join it again
at the stitch, and the resize step after it buffers the enable from its port
for slew. While the pins were on it, the enable was a net of
about 14,200 pins in the placer's first timing repair, which then took about
ten of the stage's fifteen minutes, and the tree that it built was bypassed
by the stitch (run r32).

A gate drives at most 16 registers, so that it can take the place of a leaf
buffer in the tree. The tree builder still puts a tree behind each gate;
since commit 03d21ca one buffer level follows each gate (see Clock tree).
Banks that are wider are gated in
parts of 16 with one enable: each stream's state and shadow bank has seven
gates, and the active range bounds have 48, plus one gate for the flags and
one for the enable and idle count. The packer has one gate for each byte. The
block has 730 gates in all.

Size
----

The requirements estimate the block at about 50,000 instances. The frozen RTL,
at the smallest stream count (``N_STREAMS`` = 12), synthesises to 75,686
standard cells and 10,262.2 um2. The final layout of run r10 held 90,021
standard cells and 13,746.7 um2, without taps and fill, and that of release
1.1 (A0 of run r31) holds 83,149 and 12,354.3 um2, since the flow now needs
about half the hold buffers and a smaller clock tree. The block is thus
about 76,000 cells after synthesis and 83,000 placed, 51% and 66% over the
estimate, with the eight SRAMs (5,617.9 um2) on top. The size is set
by the data path, not by the stream count. The trial placements at 16 and 12
streams (runs r03 and r05) gave 77,825 and 75,196 standard cells, so a step of
four streams moves the size by only about 2,600 cells.

The table below splits both counts by unit. The synthesised columns come from
the frozen netlist of run r09, which runs r26 and r31 synthesised again to
the same figures, the placed ones from A0's final database of run r31
(release 1.1),
and ``make unit-size`` prints both. Areas are the cells'
LEF sizes. Flops and the tie cell of the B0 loss flag carry their RTL
hierarchy in their instance names and are counted by it, and the clock gates
have a row of their own. The flat netlist gives the other cells no hierarchy,
so each of them is counted with the unit whose named signal it drives, or else
with the unit whose registers its output feeds. A cell that drives a wire
between two units is counted with the unit that feeds it.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, synthesised (r09)
     - area (um2), synthesised
     - cells, placed (r31)
     - area (um2), placed
   * - lane capture
     - 877
     - 171.2
     - 880
     - 210.6
   * - range filters
     - 10,218
     - 1,247.1
     - 8,988
     - 1,196.0
   * - transaction control
     - 630
     - 92.6
     - 584
     - 102.0
   * - stream array
     - 12,921
     - 2,025.8
     - 12,041
     - 2,271.0
   * - delta coders
     - 5,312
     - 681.9
     - 5,018
     - 703.4
   * - packer
     - 35,949
     - 4,577.4
     - 31,931
     - 4,664.3
   * - store
     - 517
     - 57.0
     - 466
     - 56.4
   * - trace output
     - 1,627
     - 234.8
     - 1,542
     - 266.1
   * - ring and registers
     - 6,887
     - 960.3
     - 6,322
     - 1,050.2
   * - clock gates
     - 730
     - 212.9
     - 730
     - 212.9
   * - scan
     - 18
     - 1.3
     - 0
     - 0
   * - clock tree
     -
     -
     - 1,666
     - 349.6
   * - hold buffers
     -
     -
     - 5,761
     - 420.0
   * - timing and slew repair buffers
     -
     -
     - 4,818
     - 587.6
   * - port buffers
     -
     -
     - 852
     - 62.2
   * - spares, with their 50 tie cells
     -
     -
     - 1,550
     - 202.0
   * - standard cells
     - 75,686
     - 10,262.2
     - 83,149
     - 12,354.3
   * - SRAMs
     - 8
     - 5,617.9
     - 8
     - 5,617.9

The packer is 45% of the synthesised cell area. Its eight-row byte buffer alone
is 4,096 flops behind 512 byte clock gates, and the bundle rotation and byte
enables in front of it make up most of the rest. The stream array holds 1,344
state and 1,344 shadow flops, and the 64 comparators of the range filters come
to about 2,550 cells a lane.

The last five rows exist only after placement. The flow removes the 7,049
buffers that synthesis puts between named nets, which is most of why the units
hold 7,184 fewer cells placed than synthesised, and adds 14,647 cells of its
own (r10: 21,519), most of them hold buffers and repair buffers. Placement
thus grows the count by 10% (r10: 19%). The hold buffers include the ECO
stage's 25, and the clock tree row counts the buffers of both clocks; the
clock gates have their own row. The units' rows hold the same cell counts
as r10's did, and the same areas but for 0.1 um2 in the packer. Scan
adds no cell of its own: every flop becomes a scan flop in its unit, which
adds 981.2 um2 to the units' area. The synthesised scan row is the tie cell
and the 17 buffers that hold the scan outputs low until the chains are
stitched.

Outline and floorplan
---------------------

The outline follows from the synthesised area at 53% utilization and 1.3:1.
For the frozen RTL the flow's outline step reads:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells as synthesised
     - 10,262.2
   * - growth of 13,460 flops to scan flops
     - 981.2
   * - taps, estimated
     - 186.7
   * - eight fakeram_256x64
     - 5,617.9
   * - total
     - 17,048.0

Dividing by 0.53 gives 32,166 um2. At 1.3:1 that is a core 157.3 um tall,
which is rounded up to 157.68 um, a multiple of 2.16 um (eight rows, and a
multiple of the M4 track pitch, so that macros flush with the north and south
edges keep their pins on track). The width is then 204.498 um (3,787 sites),
for a core of 32,245.2 um2 at 52.9% and 1.297:1. The die adds 2.16 um on each
side, so it is 208.818 x 162.000 um, or 33,828.5 um2.

RTL freeze
----------

The RTL is frozen as of the change that gates every bank in parts of at most
16 registers, which the clock tree trials asked for (runs r07 and r08). The
outline above is frozen with it: ``CORE_SIZE`` in the flow configuration holds
the core at 204.498 x 157.680 um, and the die is 208.818 x 162.000 um
(33,828.5 um2). Any later change to the RTL needs a reason from a report, a
review finding or a failing test, and is recorded with it in ``runs/``.

The block is one flat level, so sign-off's timing in each mode and corner is
the flat timing of the block. The timing views that ``make views`` writes are
for the top level only, and sign-off of the block does not read them.

Data flows from west to east. The lane pins and the transaction events sit on
the west edge in lane order from south to north, and the capture, filter and
stream logic spreads from there. The eight SRAMs form two rows of four at the
east end, one flush with the south edge and one with the north edge, each row
flush with the east edge. Within a row the macros stand in mirrored pairs
whose pin edges face each other across a 15 um channel, which holds the taps,
the hold buffers of the SRAM inputs and a spare island. A row is
4 x 16.72 + 2 x 15 = 96.88 um wide, so the east part starts at x = 107.0 um.
Between the rows lies a band 157.68 - 2 x 42 = 73.68 um tall, which takes the
packer, the store control and the output flops, and the trace and credit pins
sit on the east edge within it. Soft blockages keep the placer out of the
channel mouths. The ring pins are on the north edge west of the SRAM row, and
the clocks, resets and scan ports on the south edge with ``clk_core`` near the
centre of the standard-cell area.

Power grid
----------

M1 and M2 rails follow the cell rows. Straps run on M5 and M6 at a 5.4 um
pitch, on M7 at 10.8 um, and on M8 and M9 at 21.6 um, 1.6 um wide. The M8 and
M9 straps are the block's supply pins, because power comes from the top on
those layers. Each SRAM's supply pins are M4 bars across the macro, crossed by
M5 straps at a 2.7 um pitch in a macro grid. The via arrays between M6 and M7
and between M8 and M9 use cut pitches of 0.078 and 0.114 um, because the
default arrays break the deck's cut spacing there.

Clock tree
----------

The clock network drew 20.02 mW of the 44.37 mW that the standard cells drew
in sign-off's power report of release 1.0 (run r19, TT, mode ``func``, the
workload run), so the tree of release 1.1 is designed for power within the
insertion and skew targets (at most 350 ps and within 80 ps at SS and at FF).
It departs from the architecture's "clock buffers BUFx12 or larger" at the
leaves and gate drivers, which are BUFx6f, for the reasons below.

Structure
~~~~~~~~~

``clk_core`` enters at the south-centre port. It clocks 12,806 registers and
the eight SRAMs: 7,585 registers sit behind 730 SLVT ICGx3 clock gates of at
most 16 registers each (see Scan and clock gates), the other 5,221 are
ungated. The tree builder makes two trees from the port and balances them:

* the gate tree, whose sinks are the 730 gates, clustered four to a cluster
  within 92 um and joined by an H-tree; the buffers that drive the clusters
  are the gate drivers;
* the register tree, whose sinks are the ungated registers, clustered by the
  leaf buffer's load into about 490 leaves of up to 20 registers within
  50 um and joined by an H-tree;
* behind each gate, a tree of its own for its 16 registers. The builder
  splits a net above 15 sinks, so it puts a root buffer and two leaf buffers
  of eight behind each gate. ``post_cts.tcl`` takes the two leaf buffers out
  and hangs the 16 registers on the root buffer, so one buffer level follows
  each gate.

Everything ahead of the gates toggles at the full clock rate in the
workload; behind a gate, the tree toggles only while the gate is open. The
SRAM clock pins are taken off the clock net before the tree is built, and
each then gets a BUFx12f of its own on the parent of the nearest ungated leaf
buffer of ``clk_core``, 3 um outside the pin edge, so the SRAMs are clocked
with the registers rather than on a macro tree. A BUFx6f like the leaves
beside it would take about 13 ps longer on the SRAM's 25 fF pin at SS.

``clk_ring`` (854 registers, 10 ns) is built in the same step, and
``post_cts.tcl`` then moves its 96 tree cells to their LVT twins, since its
timing needs no SLVT.

Release 1.0's tree
~~~~~~~~~~~~~~~~~~

``scripts/clock_tree_levels.tcl`` (``make clock-levels``) walks the tree from
the port and counts every cell by level and purpose with the capacitance of
the nets that it drives. On r19's final database with sign-off's TT
parasitics, and with each cell's power from sign-off's report of r19:

.. list-table::
   :header-rows: 1

   * - purpose
     - cells
     - masters
     - wire (fF)
     - pins (fF)
     - power (mW)
   * - trunk (drives tree cells only)
     - 374
     - 90 BUFx24, 284 inverters with no load
     - 826.7
     - 1,732.5
     - 3.45
   * - gate drivers
     - 188
     - BUFx24
     - 375.6
     - 1,734.4
     - 5.07
   * - leaves (drive registers and SRAMs)
     - 305
     - BUFx24
     - 1,058.3
     - 3,521.1
     - 8.54
   * - clock gates
     - 730
     - ICGx3
     - 203.7
     - 1,856.6
     - 0.64
   * - behind the gates
     - 2,320
     - 2,190 BUFx24, 130 inverters
     - 2,914.2
     - 7,529.2
     - 2.18

The 583 BUFx24 ahead of the gates, which toggle at the full rate, drew
16.6 mW. Given BUFx12, BUFx16f and BUFx24, the tree builder chose BUFx24 for
every level, although a leaf drives about 15 fF (11.5 fF of clock pins and
3.5 fF of wire). The 284 inverters with no load are its dummy loads, which
balance delays by adding capacitance to nets that toggle at the full rate.

Buffers by level
~~~~~~~~~~~~~~~~

The Liberty views at SS (SLVT, 30 ps input slew, rising output) give:

.. list-table::
   :header-rows: 1

   * - buffer
     - input (fF)
     - delay at 20 fF (ps)
     - delay at 40 fF (ps)
     - internal energy at 20 fF (relative)
   * - BUFx24
     - 2.35
     - 29.7
     - 33.8
     - 8.4
   * - BUFx16f
     - 2.34
     - 25.9
     - 32.1
     - 4.8
   * - BUFx12f
     - 2.34
     - 24.7
     - 32.5
     - 3.3
   * - BUFx6f
     - 1.20
     - 31.5
     - 46.1
     - 1.6
   * - BUFx4f
     - 1.00
     - 39.1
     - 60.8
     - 1.2

Below 40 fF BUFx12f is as fast as BUFx24 for 40% of its internal energy, and
BUFx6f matches BUFx24 on a leaf's 15 fF for a fifth of it, with half its
input capacitance. The tree is therefore built with BUFx12f at the root and
on the H-tree levels (``-root_buf``, ``-tree_buf``) and BUFx6f for the
clusters, that is the leaves and the gate drivers
(``-sink_clustering_buffer``), all SLVT, and without dummy loads
(``-dont_use_dummy_load``). The clusters stay at the builder's choice, which
the smaller leaf buffer caps by its load. The trials of run r20 compared
this with BUFx16f everywhere and with BUFx8 levels and BUFx4f leaves (the
latter saved 0.3 mW more for 32 ps more insertion).

At the tree stage, with placement parasitics and the power estimated at TT
on the workload (``make power-split``, which read 44.35 mW for the standard
cells on r19's final database against sign-off's 44.37 mW):

.. list-table::
   :header-rows: 1

   * - tree (run r20)
     - tree cells
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
     - clock network (mW)
     - standard cells (mW)
   * - release 1.0 (r19)
     - 3,917
     - 345.0 / 77.1
     - 237.4 / 53.9
     - 20.12
     - 44.03
   * - release 1.1 (c2)
     - 2,300
     - 270.1 / 51.7
     - 182.9 / 39.8
     - 9.79
     - 33.81

Of release 1.1's 9.79 mW, about 4.8 mW is switching of the clock pins and
wires that toggle at the full rate, which buffer size cannot reduce. On the
extracted layout of run r26 (A0 after the ECO stage) sign-off read 9.56 mW
for the clock network and 33.74 mW for the standard cells (r19: 20.02 and
44.37), and the clock report 243.1 / 46.5 ps at SS and 166.3 / 35.5 ps at FF
with no leaf swap. r26 failed sign-off on slew at one data net, which is
not part of the tree; r27, with the ECO stage's slew repair, passes every
check but the comparison with release 1.0's recorded figures (run records
r26 and r27).

Clock routing rule
~~~~~~~~~~~~~~~~~~

Every routing layer allows only the minimum width or five times it
(LEF58_WIDTHTABLE), and the deck bars even multiples of the minimum on M4 to
M7, so clock nets keep the minimum width and may get double spacing
(``clock_double_spacing``), not the architecture's double width. A rule
given as "2*" was refused by the tool (ODB-1009), so release 1.0 and every
run before r14 routed the clock at minimum spacing. Run r14 put the rule on
every clock net, and detailed routing did not converge (66,078 violations
after its first iteration against r12's 36,580; stopped after 1 h 54 min).
The rule now goes only on the nets of ``clk_core`` that toggle at the full
rate and are not leaves: the trunk and the gate drivers, ahead of the gates,
whose loads are all buffers, inverters or gate clock pins
(``CLOCK_SPACING_RULE = 2``). It leaves out every net into registers or
SRAMs, every net behind a gate, and clk_ring (100 MHz). Sign-off does not
judge crosstalk, so the rule is kept for the coupling on the nets that
toggle at 1.125 GHz and span the floor.

Targets
~~~~~~~

The tree must meet insertion and skew at SS and FF on the extracted layout
without the ECO stage's leaf swaps, which r19 needed eight of to reach
78.0 ps of skew against 80 (the ECO stage keeps the swap as a guard above
78 ps). The port budgets of the constraints count from the mean arrival at
the registers, which only the built tree gives, so the constraints are read
again after the tree with ``clock_tree_built`` set, and timing is repaired
against them with a hold margin of 5 ps on top of the constraints' 8 ps of
uncertainty. The new tree moves that mean about 50 ps earlier at SS (300.8
to 248.7 ps at the tree stage), so the integration notes give the mean
arrival and the insertion among the port registers of each release, which
the top balances to. The builder puts a delay buffer on the port net in
front of the register tree, although the gated branches already arrive
earlier (run r08), so ``post_cts.tcl`` removes delay buffers on the port net
before it places the SRAM leaf buffers.

Timing closure
--------------

The flow repairs setup at two points, after the tree on placement
parasitics and after global routing on the global routes, and sign-off
judges the extracted layout. In run r09 the repair at global route ended at
+0.04 ps, and sign-off read -22.7 ps on the same database after detailed
routing, so global-route parasitics were 22.7 ps optimistic on the worst
path. We repair setup to a margin of 30 ps (``SETUP_SLACK_MARGIN``): the
measured gap plus about 7 ps for the hold buffers and detail that come later.
The same run ended with 51 pins over the slew limit and a fan-out of 140 at
364 ps, which the global routes had shown within the limit, so repair also
keeps 20% of slew and 10% of capacitance in hand.

The ECO stage then works on the extracted layout, one corner a session,
since a session with both corners loaded read hold at the fast corner up to
4.6 ps worse than sign-off on r12, while a fast-only session read sign-off's
figure exactly. It extracts with the platform's via resistances, which the
tech LEF leaves out of the database, and its parasitics then equal
sign-off's. Slew comes first. The flow repairs slew on global-route
estimates, and on release 1.1's routed database one net of 142 loads behind
a BUFx10 read 496 ps at SS against 320, which sign-off failed (run r26).
Release 1.1 then repaired pins over the limit at SS and signed off at
280.0 ps at SS but 305.4 ps at FF, both on ``_107987_/B`` of ``net9026``
(run r34). That net has 108 loads behind a BUFx24, routed as a chain of
3.07 kOhm to its far pin, so its slew is mostly the wire's, and the FF
Liberty gives the loads about 18% more input capacitance (NAND2x1 B 1.130
against 0.955 fF). The driver's faster edge at FF does not make up for it, so
such a net is worst at the fast corner, where the repair did not look, and
``repair_design`` does not see it at all, since its own estimate reads
107.5 ps at FF against 260.0 ps extracted. The extraction session therefore
lists every net within 25% of its limit at FF, and the setup session those
at SS. ``repair_design`` takes the nets that it can see, and every other one
is split in two, with a buffer at the middle of the far half of its loads
(``split_loads``). The new cells are legalised alone and their nets get
guides, which the hold step routes, and the close session names any net left
within 10% of its limit at SS. The 25% covers the change that a second route
of a net brings, -21% to +23% in run r31. Setup is repaired by
swapping cells on the worst paths from LVT to SLVT, which keeps every footprint, pin and wire, so nothing is routed
again for it. Hold gets one BUFx2 in front of each endpoint under 5 ps at the
fast corner. Up to release 1.0 only the nets that these cells split were
routed again, and the margin covers neighbouring nets that detailed routing
takes up while it clears the new cells' pins: in a first r13 trial one such
net came back 4.7 ps faster. On release 1.1's database that incremental
route ripped up nets tens of microns from any change and stopped on pins
without an access point (DRT-1231), one flop after another, even with two
buffers and four nets to route (runs r22 to r25). The stage therefore takes
up every signal and clock wire once the new nets have their guides, and
routes the block again along the guides of the flow's global route, as the
flow's own detailed route did (``ECO_HOLD_ROUTE=all``). In run r25 that route
converged in 52 minutes and cost the worst setup path 14.7 ps, which the
last setup session took back with 11 swaps. Release 1.1 was made so.

The lost pins have nothing to do with the new cells: the route stops on the
same flop with no hold buffer at all (run r33). Where two workers of the
flow's own route met, the router split a wire on the routing-cell line
between them, and on 98 pins of release 1.1 that end lies on the pin itself
(82 flop pins with M2 of their own, 16 SRAM pins on M4), in another cell
than the pin's preferred access point. A later route whose worker has an
edge on that line takes the end for the pin's connection and finds no
access point of the pin in its box. All five pins lost in runs r22 to r25
are among the 98, on the lines where the incremental route's first and
third iterations put worker edges, which is where they were lost. A second
obstacle is the clock spacing rule: reloaded from the database, the vias by
which the trunk reaches its buffers' pins sit at the minimum spacing from
the M2 rails, and the router reads about 540 of them as spacing markers that
it cannot clear. The hold step therefore
routes the nets with such an end together with the changed ones, and for
that route sets the rule's M2 spacing to the kit's minimum, so that the
trunk keeps its wires and the rule still holds on M3 to M7. The first form of
the step took the whole rule off for the route. On release 1.1 it routed 148
nets clean in 18 minutes at 4 threads, and left +4.64 ps of hold at FF and
+15.01 ps of setup at SS, against +4.52 and +13.88 ps after the whole-block
route (run r33), but new wires then ran at the minimum spacing along the
trunk on M3 to M5 (23 places in r33, 83 in r37 with the slew repair's
nets). With the rule kept on M3 to M7, r37's hold step routed its 146 nets
clean in 34 minutes with no such place and +4.66 ps of hold at FF. This is
the default from release 1.2 on (``ECO_HOLD_ROUTE=changed``). Where its
attempts fail, the stage routes the whole block again as before, and it does
the same where the route of the changed nets leaves another net closer to a
net of the clock rule than the rule's spacing on M3 to M7 (``make
clock-rule-spacing``). The whole-block route with the rule on left no such
place above M2 on release 1.1 (run r33).

What hold is
still short after routing is taken by SLVT to LVT
swaps on the data path, and a last slow-corner session swaps again for any
setup endpoint under 15 ps. The stage also moves the one or two leaves of
the clock tree that arrive earliest to LVT while the skew is over 78 ps; r19
needed eight such swaps, and the tree of release 1.1 is built to need none
(see Clock tree, Targets).

The earlier stage of r10 to r12 repaired both corners in one session
through ``repair_timing``, which takes up the wires of every net on a cell
that it swaps, so each round routed about two thousand nets again and came
out 22 ps worse on hold than it predicted. In run r13 the new stage took
r12's database from -14.64 ps of setup and -8.19 ps of hold to +15.3 ps and
+2.7 ps at sign-off, with 31 cells swapped for setup, 176 hold buffers,
336 nets routed again and the clock skew at the slow corner from 80.1 to
77.5 ps (run record r13).

The flow database of release 1.0 (run r17, built again to the same checksums
by r19) read +4.30 ps of setup at SS and -6.71 ps of hold at FF on the
stage's extraction. The stage took it to +16.54 ps and +1.23 ps with 6 cells
swapped for setup, 163 hold buffers, 315 nets routed again and 8 clock leaf
buffers moved to LVT, and sign-off read +16.5 ps and +1.2 ps (run records
r17 and r19).

Hold buffers follow the path classes. On run r10 there were 11,243 of them:
5,976 on scan hops in shift mode, 2,067 on port paths, 1,820 on SRAM inputs,
431 on shadow capture and restore, and 949 on other paths. Scan hops between
flops on one leaf of the tree needed none, and the 9,123 hops across leaves
took 5,885, so the chains are ordered again leaf by leaf after the tree (see
Scan and clock gates). In run r12 the flow's hold buffers fell from 9,711 to
5,975, those on scan hops from 4,756 to 1,305. ``scripts/hold_buffers.tcl``
counts the flow's hold buffers on a final database by class:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (r19)
     - release 1.1 (r31)
   * - scan hops
     - 1,273
     - 525
   * - shadow capture and restore
     - 374
     - 29
   * - SRAM inputs
     - 1,472
     - 1,873
   * - port paths
     - 1,743
     - 1,769
   * - other
     - 1,024
     - 1,540
   * - total
     - 5,886
     - 5,736

With the tree of release 1.1 (see Clock tree), scan hops and shadow paths
take 1,093 fewer buffers and SRAM inputs and other paths 917 more; the cause
in each class has not been traced. The ECO stage adds its own few on top
(25 in r26 and in r31).

B0 hooks
--------

* The capture root gate and its two inputs sit beside a spare island.
* The ``STATE`` register has a bit for B0's transaction-loss flag. In A0 its
  holding flop, snapshot path and read path exist and are kept, fed by a tie
  to 0. B0 rewires that flop to a spare that is set by ``refuse_in_txn``, the
  net that marks a refused record inside a transaction at admission, and
  cleared only by core reset.

Revision B0
-----------

B0 is made from the routed A0 database by a script that changes connections
only. It uses spare cells of the islands and new wires on M2 to M7, and no
cell is added, moved, resized or removed. Placement, filler cells and
everything through M1 stay as in A0. A tie cell that loses its load stays in
place with its output open. The A0 database will be rebuilt from the same RTL
and spare scheme, so the script finds every cell and net by query. The names
and figures below are what the queries return on run r10.

The RTL and testbench changes are patches in ``eco/`` (``b0_rtl.patch`` and
``b0_tb.patch``), which ``make b0-src`` applies to a copy of the sources under
``build/b0/src``. Sign-off's design and bench checks pass on that copy with
twelve runs, and the two runs that the testbench patch adds fail on the A0
RTL (Verification, Revision B0). This revision went through the same review
as the plan (Design review, Revision B0).

The first change is the capture select. A0 checkpoints on the accepted begin,
and B0 on the accepted begin and not the accepted abort, so that abort and
begin in one cycle keep the restored state as the new checkpoint (Awka-DTF
interface, Transactions). In the netlist the select is not a gate of its own.
The ASAP7 scan flop SDFHx1 has only a QN output, so ``begin_accepted_q`` and
``abort_accepted_q`` each drive an inverter that forms the true signal, and
the true begin net reaches the drive flops through repeaters that placement
added. One spare NOR2x1 makes the change. Its inputs are the begin flop's QN
and the true abort net, so its output is begin and not abort. It takes over
every pin of the true begin net whose fan-out, followed through buffers,
holds only capture drive D pins. The other loads of that net, in the packer
and transaction control, stay on it. There is one drive flop per stream, 12
in the built block, and on r10 two repeaters drive six each.

The second change is the sticky transaction-loss flag. It is set by a record
refused inside a transaction and cleared only by core reset (Awka-DTF
interface, Registers). A0 has no net for ``refuse_in_txn``, because nothing
in A0 reads it and synthesis removes it. B0 forms it again from the flops it
comes from, ``|keep & !admit_ok & records_in_txn_q``, with four spare gates
that work on their QN outputs. A spare SDFHx1 holds the flag in true
polarity, and its QN is the inverted flag that the hold term needs.
The flag is cleared by the synchronised core reset, used as a synchronous
reset like every other core register. The synchroniser's QN is the
active-high reset and its buffer tree carries active-low copies behind an
inverter, so an AO22x1 ANDs the set-or-hold term with the nearest active-low
copy (its B inputs stay on the island's tie net). The AO22x1 output also
drives the D pin of the holding flop ``u_regs.txn_loss_q`` in place of its
tie, so the holding flop loads the same value as the spare flop at the same
edge and ``STATE`` bit 2 changes in the cycle in which ``REFUSED_IN`` counts
the first refusal. Fed from the spare flop's output instead, the holding flop
would be a cycle late, and a snapshot in that cycle would read a refusal
count with bit 2 still clear. The RTL patch therefore sets ``txn_loss_q`` on
``refuse_in_txn`` and clears it on core reset, in place of the tie. The spare
flop has the same D as that register, so the equivalence proof takes it as a
cloned register. From the holding flop the flag reaches ``STATE`` bit 2
through the A0 snapshot path. The spare flop stays clocked by
``clk_core`` and stays on its scan chain, since SI and SE are untouched and
its QN still drives the next SI.

The script queries these objects:

.. list-table::
   :header-rows: 1

   * - object
     - query
     - on r10
   * - capture drive flops
     - instances ``u_txn_ctrl.stream_drive[*].capture_drive_q*``
     - 12
   * - begin and abort flops
     - ``u_txn_ctrl.begin_accepted_q*`` and ``u_txn_ctrl.abort_accepted_q*``,
       the true net being the output of the inverter on QN
     - begin QN ``_001078_``, true abort ``u_txn_ctrl.abort_accepted_q``
   * - capture entry pins
     - input pins of the true begin net whose buffered fan-out holds only
       capture drive D pins
     - ``place9731/A`` (BUFx5), ``place9730/A`` (BUFx2)
   * - root island
     - island nearest the midpoint of the begin and abort flops with a free
       NOR2x1
     - ``spare_44``, 0.7 um from the midpoint, its NOR2x1 20.9 um from the
       begin flop and 23.0 um from the abort inverter
   * - flag sources
     - ``g_lane[*].u_filter.keep$*``, ``u_packer.admit_ok*``,
       ``u_txn_ctrl.records_in_txn_q*``, each tapped at its QN net or a
       buffered copy of it, whichever has more setup slack
     - ``admit_ok`` QN has -6.6 ps, so its copy ``net10172`` is taken
   * - holding flop and its tie
     - the flop ``u_regs.txn_loss_q*`` and the TIELO cell on its D
     - tie ``u_regs.txn_loss_q$_DFF_P__18``, which the flow's tie repair
       put in place of ``u_txn_loss_tie``
   * - flag island
     - island with two free NAND2x1, two OAI21x1, an AO22x1 and an SDFHx1
       whose distances to the six source flops and the holding flop add up
       least
     - ``spare_18``, 140.3 um in all, 15.0 um from the holding flop
   * - core reset
     - active-low net in the buffer tree of the QN of
       ``u_core_reset_sync.q*`` with a pin nearest the flag island
     - ``net9181``, 2.5 um away
   * - free spare cells
     - a gate with every input on its island's tie net and its output open,
       a flop with D on the tie net, lowest index first
     -

Inputs of a spare gate are on its island's tie net in A0 and outputs are
open. The rewired pins on r10 are:

.. list-table::
   :header-rows: 1

   * - cell
     - inputs in B0
     - output in B0
   * - ``spare_44_nor2x1_0``
     - A ``_001078_`` (begin QN), B ``u_txn_ctrl.abort_accepted_q``
     - ``b0_capture_select``
   * - ``place9731``, ``place9730``
     - A ``b0_capture_select``, in place of ``u_txn_ctrl.begin_accepted_q``
     - unchanged (12 capture drive D pins)
   * - ``spare_18_nand2x1_0``
     - A ``_012389_`` (keep[0] QN), B ``net10347`` (keep[1] QN, buffered)
     - ``b0_kept_lanes_0_1``
   * - ``spare_18_nand2x1_1``
     - A ``net19781`` (keep[2] QN, buffered), B ``_012431_`` (keep[3] QN)
     - ``b0_kept_lanes_2_3``
   * - ``spare_18_oai21x1_0``
     - A1 ``b0_kept_lanes_0_1``, A2 ``b0_kept_lanes_2_3``, B ``net10172``
       (admit_ok QN, buffered)
     - ``b0_kept_refused_n``
   * - ``spare_18_oai21x1_1``
     - A1 ``b0_kept_refused_n``, A2 ``_001081_`` (records_in_txn_q QN),
       B ``spare_18_sdfhx1_0_scan_qn`` (flag inverted)
     - ``b0_loss_or_flag``
   * - ``spare_18_ao22x1_0``
     - A1 ``b0_loss_or_flag``, A2 ``net9181`` (core reset, active low),
       B1 and B2 on the tie
     - ``b0_flag_next``
   * - ``spare_18_sdfhx1_0``
     - D ``b0_flag_next``, CLK, SI and SE unchanged
     - QN unchanged
   * - ``u_regs.txn_loss_q$_DFF_P_``
     - D ``b0_flag_next``, in place of the tie's ``net17``
     - unchanged

Change 1 takes one NOR2x1, well inside its budget of 30 gates. Change 2 takes
two NAND2x1, two OAI21x1, an AO22x1 and one SDFHx1. The spare
gates and the islands' tie nets are dont_touch from the spare placement, so
the script lifts that on each cell and tie net that it rewires and sets it
again afterwards. No repair step runs after the edit, since a resize or a
new buffer would change the base layers.

Routing must leave M1 as it is too. Every VIA12 carries an M1 enclosure of
18 x 22 nm, and on r10 about a third of them reach outside the cell's own
M1. Among them are the vias on the tie of ``u_regs.txn_loss_q`` (198 nm2
outside, at 65.241, 108.585 um) and on ``spare_44_nor2x1_0/B``,
``place9731/A`` and ``spare_18_oai21x1_0/A2``. A router that takes up a
changed net moves such vias: the A0 ECO route from variant a1 to a1_eco moved
the VIA12 on 998 of the 3,443 pins that stayed on changed nets. The script
therefore keeps on every pin of a changed net the vias that A0 put there, and
a pin that changes nets takes its vias to the new net. A net that only gains
pins keeps its whole wire. A net that only loses pins keeps the part of its
wire that still joins the pins that stay, less every shape that touches a pin
that left, and is routed only where that leaves it open; the tie that loses
the holding flop keeps its VIA12 and M2 patch as a stub of its open net. The
changed nets are routed on M2 to M7 in a session of their own, from a DEF in
which every other net is special wiring and the kept shapes are terminals of
their nets. Where that route leaves violations against a held net, the held
net joins the route in another round, from the vias on its pins. A new VIA12
goes only where its M1 enclosure lies inside the pin's M1: the script places
one on each spare output that B0 uses, and takes out any VIA12 that the router
lays on a pin that kept shapes already join. The script compares every M1 box
with A0's before it writes the database, and the GDS XOR then checks the base
layers (run records r15 and r16). It also stops when any instance was added,
removed, moved or changed. After the finish pass the router's DRC engine
checks the routing rules of the whole database around every shape that came
or went, and of A0's database in the same windows. A marker that A0 does not
have fails the step (run record r18), and the nets that it names are routed
again in another round.

Neither the router nor its check looks at corner spacing where one of the
two shapes is special wiring, but both do against an obstruction (runs r35
and r39). Without help, the check after the splice found Corner Spacing
markers where the router's min-area patches stood 18 nm by 3 nm from a held
via, which check_drc on the route session's own database did not report
(run record r28). The route session therefore also lays the M2 to M7 metal
of every held shape within 1 um of a routed net's guide as obstructions, and
a marker against them names the held nets whose boxes touch it. The router's
wires of release 1.1's B0 came at most 0.62 um outside their guides. On
release 1.1's A0 this is 92,000 to 106,000 boxes of 4,800 to 5,300 held
nets, and each detailed route took 2 to 6 minutes on a busy machine (run
r39), against about 2.5 minutes without them in r31. Held wiring made regular FIXED wiring
would be seen too, but the router takes every such net into each worker that
its wire crosses, and a route then took 27 minutes (run r35).

A kept shape and a held shape are both fixed in the route session, so the
router does not check the corners between them. Each Corner Spacing marker
that the check after the splice finds has its box, the gap between the two
shapes, made an obstruction in the next round's route session, which keeps
its new wires clear of it. A held net that such a marker names is routed
again when the marker touches a kept shape of a routed net, or when it stays
where an earlier round kept the gap clear. The box of any marker that names
no net to route again is kept clear too.
The route session does not check the area of a terminal either, so a kept
VIA12 that it joins by vias straight up keeps only the via's own M2, 504
nm2 against the kit's 666 (run r29: net9181). The finish pass therefore
extends such an M2 along its track to 37 nm, half on each side or all to
one side, where it keeps end-to-end (31 nm), corner (20 nm) and facing
line-end spacing to every other net's M2; ``make b0-patch-probe`` tries this
on 60 pads of A0 cut down to a via stack and checks each with check_drc
(51 patched with no M2 marker of their net, run r30). A Min Area marker
that no patch mends keeps the layer above the pad clear, so that the router
joins the pad along its own layer; in run r29, before the patch, that boxed
one pad in between kept-clear boxes and another net's pad. A violation that the
route leaves between two routed nets is kept clear in the same way, and
held signal nets within 0.1 um of it are routed in the next round; one
against a kept-clear box alone is counted out, since the box is no shape of
the layout and the check after the splice judges what stands beside it. A
placed VIA12 keeps M2's end-to-end spacing (31 nm) along its track and its
corner spacing (20 nm), and a VIA12 taken over from another net is placed
again within its pin when it stands within the corner spacing of another
net, since alone it has corners that A0's longer wire did not have. The
rounds go on while a round adds nets or boxes, up to eight.

Timing is taken at SS in mode ``func`` with propagated clocks. The r10
figures use the extracted parasitics. For B0 the edits were tried in memory
and timed with placement parasitics before and after, and the difference is
added to the extracted figure. The new wires were not routed in that trial.

.. list-table::
   :header-rows: 1

   * - setup slack (ps)
     - r10
     - trial, A0
     - trial, B0
     - B0 estimate
   * - begin flop to capture drive D (the capture root)
     - 528.0
     - 521.0
     - 478.1
     - 485
   * - abort flop through the NOR2x1 to capture drive D
     -
     -
     - 491.6
     -
   * - ``keep[1]`` to the spare flop (refusal)
     -
     -
     - 492.5
     -
   * - core reset to the spare flop
     -
     -
     - 236.7
     -
   * - core reset to ``u_regs.txn_loss_q``
     -
     -
     - 236.0
     -
   * - worst path through ``keep[0]`` and ``keep[3]`` QN
     - 61.9, 63.6
     - 55.9, 57.8
     - 41.2, 41.0
     - 47, 47
   * - worst path through the begin flop's QN
     - 154.9
     - 159.0
     - 129.5
     - 125

The capture root keeps about 485 ps of setup slack in B0. The loss of 43 ps
also follows from the SS Liberty. The NOR2x1 adds about 4.5 fF to the begin
flop's QN (20.9 um of wire at 0.17 fF/um and a 0.97 fF pin), which raises
its clock-to-QN from 98.6 to 117.9 ps. The NOR2x1 then rises in about 90 ps
at a 120 to 130 ps input slew and 12 fF, where the INVx2 that it takes over
from needs 71 ps, and the 56 um to the far repeater adds about 5 ps of wire
delay, 44 ps in all. The reset path is the slowest into both flag flops,
because the reset tree is deep, and it still has 236 ps. Hold at SS in the
trial is 96.1 ps on the spare flop's own loop and 90.3 ps into the holding
flop. The same trial with the FF Liberty gives 45.2 and 41.3 ps there, and
89.3 ps (begin) and 97.2 ps (abort through the NOR2x1) of hold at the capture
drive flops. B0's own sign-off gives the final figures at every corner and
mode.

Run r18 applied the script to the A0 database of r17 (``make b0-eco
A0_VARIANT=base_eco B0_VARIANT=base_eco_b0`` at commit 23ad3c5, 60 minutes at
4 threads). It used 7 spare cells (one NOR2x1 for change 1, and two NAND2x1,
two OAI21x1, one AO22x1 and one SDFHx1 for change 2), routed 20 nets in three
rounds with no routing marker that A0 does not have, and left 12 M1 boxes
that came or went, all inside the cells' own M1. ``make b0-count`` and its
three fault cases pass, and ``make xor`` finds the GDS of both revisions
equal through M1. Sign-off on B0 passes with frozen, lvs, routing, drc,
equiv and rtl among its checks, and so does every own check. Release 1.0
(run r19) repeated the ECO on its own A0 database, came to the same B0
database, and passed B0's release bars (run records r18 and r19).

Revision B1
-----------

B1 lets firmware read which revision it runs on. It adds the read-only
register ``REVISION`` at ring address 0x03, which reads 0xB1 (Awka-DTF
interface, Registers). A0 and B0 answer a read at 0x03 with the error bit and
data 0, so only B1 and later revisions can be told apart, and abort and begin
together stay forbidden wherever the read gets the error. B1 is made on B0's
routed database in the same way as B0 on A0's: spare cells and new wires on
M2 to M7, no cell added, moved or resized, and everything through M1 as in
A0. B0's wiring stays, but on the nets that the change touches.

The RTL change is ``eco/b1_rtl.patch`` on top of B0's patches, and the
testbench change ``eco/b1_tb.patch`` on top of B0's. ``make b1-src`` applies
all four to a copy under ``build/b1/src``. The register is answered in the
ring node and not in the register map, because the node's port flops hold
the address of byte 2 and the read path ends in the node's flops, next to
which the spare gates can stand. In RTL terms:

.. code-block:: systemverilog

   assign revision_read = take & own_frame_q & (byte_count_q == 2'd2) & ~command_write_q
                        & (in_data_q == 8'h03);
   // byte 2: status bit 0 is reg_error & ~revision_read
   // byte 2: read_value_q <= (refused ? 8'h00 : reg_read_data) | (revision_read ? 8'hB1 : 8'h00)

Change 3
~~~~~~~~

The decode takes the address of byte 2 straight from ``in_data_q``, the port
flops. ``address_q`` must not be used, since at that edge it still holds the
previous frame's address, and ``reg_address`` is the mux of the two. Every
term is gated by the byte-2 take and the node's own frame, and the decode by a
read command, so a foreign frame with 0x03 in its address slot and a write to
0x03 leave every register as in B0. A write to 0x03 is refused by the
register map as before, because 0x03 is not writable there.

The edit has three parts:

* the decode ``revision_read`` from the eight address bits, the take of byte
  2 (the load enable of ``address_q`` and ``read_value_q``), ``own_frame_q``
  and ``command_write_q``, each tapped at the polarity that the netlist has;
* a data term on the D pins of ``read_value_q[7]``, ``[5]``, ``[4]`` and
  ``[0]``, which ORs ``revision_read`` in (0xB1 is 1011 0001). At 0x03 the
  register map reads 0 and refuses, so the old D is 0 in the cycle that
  matters;
* an error term on the D pin of ``ring_out_data[0]``, which ANDs the old D
  with the inverted decode. The status byte leaves through that flop at byte
  2, and it carries ``reg_error``, which is 1 at 0x03.

``refused_q`` is left alone. It is read only for writes, which are still
refused at 0x03. Because ``revision_read`` implies the load enable of the
target flops, the hold mux of each flop keeps its function, and the B1 RTL
states the same next state for every register, so the equivalence proof
matches registers by name as for B0.

The data terms end on the same D pins as the status crossing paths from
``u_regs.snapshot_q*``, which the crossing constraints of mode ``func``
bound at 800 ps. They cannot enter the read mux any earlier. Synthesis makes
``read_value_q`` a flop with load enable and synchronous clear, and the clear
on a refusal sits in the last gate before each D pin (an AO22x1 for bits 7, 5
and 4, an OA211x2 for bit 0), the same gate that the status word enters. A
read of 0x03 is refused by the register map, so a term ahead of that gate
would be masked and the read would return 0. Each term therefore goes on the
D net, and the crossing paths gain one gate. On release 1.1's B0 (run r31)
they have 381 to 470 ps of slack at SS and 579 to 626 ps at FF, and they are
timed again after the edit at both corners, one corner a session. A flop in
the read path would move the answer to byte 3 of the next frame, so none is
used.

The gates come from the island nearest the ring node's read path, and from
its neighbours when it runs short, at most 30 spare cells. About 20 are
expected: a NAND and NOR tree for the eleven decode inputs, an OR gate for
each data bit (an AO22x1 with both pairs tied together serves as one) and an
AND gate for the error bit. Spare cells that B0 took are not used again.

The ECO script of B1
~~~~~~~~~~~~~~~~~~~~

Both revisions share one ECO script, ``flow/scripts/b0_eco.tcl``: the wire
surgery, the route input, the splice of the new wires, the M2 patch, the M1
compare, the instance check and the timing of the changed paths. A change
script of each revision (``b0_change.tcl``, ``b1_change.tcl``) finds its
objects by query, rewires the spare cells and writes its spare cells by
change (``b0_changes.txt``, ``b1_changes.txt``). ``make b1-eco`` copies B0's
final results into the variant ``$(B0_VARIANT)_b1`` and runs B0's rounds
there. The routing-rule check compares with B0's database, kept beside as
``b0_final.odb``, while the M1 compare and sign-off's frozen check compare
with A0's, kept as ``a0_final.odb``, so what B0 left in M1 is judged again.

Synthesis names the port flops ``in_data_q`` ``reg_write_data`` and the command flop
``reg_command_write``, after the ring node's outputs that they drive. The
scan flops have only QN, so the address bits enter as their QN nets: bits 2
to 7 must be clear, so their QN nets go in pairs to NAND2x1, and bits 0 and
1 enter NOR2x1 on their QN, one with the own-frame QN and one with the hold
enable of the byte-2 registers, which is the complement of the byte-2 take.
The command's true net comes from the inverter on its QN, looked for
behind buffers as well. Ten gates make the
read, each literal on one input:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - function
   * - ``b1_address_3_2_n``, ``b1_address_5_4_n``, ``b1_address_7_6_n``
     - NAND2x1 of two address QN nets
     - not both bits clear
   * - ``b1_address_5_2_clear``
     - NOR2x1 of the first two
     - bits 2 to 5 clear
   * - ``b1_address_7_6_read``
     - NOR2x1 of ``b1_address_7_6_n`` and the true command
     - bits 6 and 7 clear, a read
   * - ``b1_own_address_0``
     - NOR2x1 of the own-frame QN and bit 0's QN
     - own frame, bit 0 set
   * - ``b1_take_address_1``
     - NOR2x1 of bit 1's QN and the hold enable
     - byte-2 take, bit 1 set
   * - ``b1_revision_upper_n``, ``b1_revision_lower_n``
     - NAND2x1 of the two pairs above
     - the inverted read, in two halves
   * - ``b1_revision_read``
     - NOR2x1 of the two halves
     - the read

An AO22x1 with A1 and A2 on one net and B1 and
B2 on another is the OR. The error bit's AO22x1 takes B0's D on A1 and B1
and the two halves of the inverted read on A2 and B2.

The script queries these objects:

.. list-table::
   :header-rows: 1

   * - object
     - query
     - on release 1.1's B0 (r31)
   * - port data flops
     - registers ``u_ring_node.in_data_q[0..7]`` or
       ``u_ring_node.reg_write_data[0..7]``, each tapped at its QN net
     - ``reg_write_data[0..7]``
   * - data flops
     - registers ``u_ring_node.read_value_q[b]`` for the bits set in 0xB1
     - bits 0, 4, 5 and 7
   * - error flop
     - register ``u_ring_node.ring_out_data[0]``
     -
   * - own frame and command
     - registers ``u_ring_node.own_frame_q*`` and
       ``u_ring_node.*command_write*``, the true command from the one
       inverter on its QN or behind buffers on it (r38's layout has a buffer
       there)
     - ``reg_command_write``
   * - hold enable
     - the input paired with the flop's own Q (an inverter on its QN) in an
       AO22 load mux at the D pin of a ``read_value_q`` or ``address_q``
       register, followed back through buffers; every register that shows
       such a mux must give the same net
     - ``_054910_`` (NAND2x1), from 5 registers
   * - read island
     - island nearest the four data flops with two free NAND2x1 and NOR2x1
     - ``spare_25``, 59.8 um from the four flops in all
   * - OR and AND cells
     - for each data flop and then the error flop, the free AO22x1 on the
       island nearest that flop
     - ``spare_25_ao22x1_1`` (bit 0), ``spare_26_ao22x1_1`` (bit 4),
       ``spare_24_ao22x1_0`` (bit 5), ``spare_29_ao22x1_1`` (bit 7),
       ``spare_28_ao22x1_1`` (error bit)
   * - decode cells
     - free NAND2x1 and NOR2x1 of the read island, then of the islands
       nearest the middle of the data flops, the own-frame and command flops
       and the hold enable's driver
     - ``spare_25``, ``spare_26``, ``spare_17``, ``spare_24``
   * - free spare cells
     - as for B0, at most two of a kind from one island, and only cells that
       the island's tie net can lose as described below
     -

At most two cells of a kind come from one island, because an island's cells
sit in a few rows and every pin that a change uses needs a VIA12 on the M2
tracks over them. A first trial that took all four NAND2x1 of ``spare_25``
crowded those tracks, and one output found no place for its VIA12.

A cell is taken only where the island's tie net, cut as the wire surgery
cuts a net that loses pins, still joins its other pins by its own wire and
keeps no piece of metal under the minimum area. The tie wire runs along the
rows on M2 and passes over most input pins on its way to the next cell, and
the surgery cuts every shape that touches a pin that leaves, or that pin's
vias. In run r36 this split ``spare_17_tie_lo``, which was then routed again
in every round and carried the last markers. Only 3 of the 11 free NAND2x1,
NOR2x1 and AO22x1 of ``spare_17`` pass this test on release 1.1's B0, so
change 3 now takes its cells from six islands, and every tie net keeps its
wire less the branches to the taken pins and is not routed. A cell is also
passed over where two of its pins go to different nets while their tie
vias, with any patch on them, stand closer than the kit's M2 rules allow,
since each via goes with its pin (run r40: a patch on the VIA12 of
``spare_17_ao22x1_2/B2`` left A2 no place for its own).

Run r36 applied the script to release 1.1's B0 database (``make
A0_VARIANT=base_eco B0_VARIANT=base_eco_b0 b1-eco``). Change 3 took 15 spare
cells (5 NAND2x1, 5 NOR2x1, 5 AO22x1) on ``spare_25``, ``spare_17`` and
``spare_24``, and the crossing paths into the four D pins kept at least
330 ps of setup slack at SS (381 ps before the edit). The rounds did not end
clean: after the eighth, the routing check still found 5 markers that B0
does not have, all on the rerouted tie net of ``spare_17`` (run record r36).
Run r40 took the cells by the test above. Change 3 took 15 spare cells on
``spare_25``, ``spare_26``, ``spare_17``, ``spare_24``, ``spare_29`` and
``spare_28``, no tie net was routed, and the fourth round's check found no
marker that B0 does not have. The ORs stand up to about 39 um from their
flops, and the crossing paths keep at least 320.9 ps of setup slack at SS
(run record r40).

Checks of B1
~~~~~~~~~~~~

Sign-off runs on ``signoff/awka_dtf_b1.toml``, which includes the locked
limits of B1 (the same as A0's and B0's), runs every check that B0's
configuration runs, and has a [frozen] table against A0 whose exceptions add
B1's new nets (all named ``b1_*``) to B0's. ``make signoff`` gives B1 a
branch of its own, which starts once B0's database exists and runs the same
own checks as B0's branch (clock report, floorplan, placement, scan shift and
the views) before B1's release bars. B1's own checks are the spare count of
change 3 against its budget of 30, the GDS XOR against A0 through M1, which
must find no difference, and the GDS XOR against B0, which lists the layers
and via layers that differ with their shape counts and fails on any
difference outside M2 to M7 and the via layers V1 to V6. Each check has a fault case that
must fail. The testbench patch runs B0's twelve runs with ``+rev=b1``, in
which B1 must behave as B0 everywhere but at 0x03, and checks 0x03 in the
``ring`` run (Verification, Revision B1).
