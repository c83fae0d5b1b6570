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
reset: the core's ``core_alive`` flag is low for at least 40 core cycles
(35.6 ns), which spans three ring cycles and so always passes a two-flop
synchroniser in the ring domain.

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
first stage. ``dtf_clkgate`` wraps the ASAP7 ICGx3 SLVT cell with its test
enable tied to ``scan_en``.

A gate drives at most 16 registers, so that it takes the place of a leaf
buffer in the tree and gating adds no level. Banks that are wider are gated in
parts of 16 with one enable: each stream's state and shadow bank has seven
gates, and the active range bounds have 48, plus one gate for the flags and
one for the enable and idle count. The packer has one gate for each byte. The
block has 730 gates in all.

Size
----

The size of the block is set by its data path, not by the stream count. At
the first full synthesis, with ``N_STREAMS`` = 16, the block had 83,722 cells
against the requirements' estimate of about 50,000. Most of it sits in three
places: the packer's eight-row byte buffer with its bundle and rotation logic
(about 39,000 cells before its timing rework, 36,000 after), the 64
comparators of the range filters (about 4,200 cells a lane), and the stream
array with its shadow. A trial placement at 16 and at 12 streams gave 77,825
and 75,196 standard cells (runs/ record of the stream-count trial), so 12
streams came nearest the estimate and the block is built with 12. Each step of
four streams moves the size by only about 1,200 cells.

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
the flat timing of the block, and no timing views are written for it.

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

The tree is built from the south-centre port with SLVT BUFx12, BUFx16f and
BUFx24 buffers, and clock wires are estimated on M5. The SRAM clock pins are taken off the
clock net before the tree is built and each is given its own leaf buffer on
the register tree afterwards, so the SRAMs are clocked with the flops rather
than on a separate macro tree. Clock nets are routed at minimum width with
double spacing, because the ASAP7 routing layers allow only the minimum width
or five times it. After the tree the constraints are read again with
``clock_tree_built`` set, so the port budgets follow the real arrivals, and
timing is repaired with a hold margin of 5 ps on top of the constraints' 8 ps
of uncertainty.

The tree builder balances the register tree against the gates' tree with
delay buffers, and puts one on the clock port net in front of the register
tree. The gated branches already arrive earlier than the ungated ones, so
``post_cts.tcl`` removes any delay buffer on the port net before it places
the SRAM leaf buffers.

The first trees on the full design (runs r06 and r07) reached 398 ps of
insertion at the slow corner, with the gates on a level of their own and
buffers behind the wide gates. With gates of 16 registers and the port's
delay buffer removed, run r08 measured 329.9 ps of insertion and 63.1 ps of
skew at the slow corner, and 243.7 ps and 60.8 ps at the fast corner, on
placement parasitics.

B0 hooks
--------

* The capture root gate and its two inputs sit beside a spare island.
* The ``STATE`` register has a bit for B0's transaction-loss flag. In A0 its
  holding flop, snapshot path and read path exist and are kept, fed by a tie
  to 0. B0 rewires that flop to a spare that is set by ``refuse_in_txn``, the
  net that marks a refused record inside a transaction at admission, and
  cleared only by core reset.
