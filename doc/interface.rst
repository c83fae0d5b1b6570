Awka-DTF interface
==================

Awka-DTF sees the loads and stores of one core on four record ports, keeps the
records that fall in its programmed address ranges, codes each kept record as
a short delta against the last record of its stream, and sends the packets to
the trace fabric as 512-bit rows in two 256-bit beats. This page gives what is
seen at the ports and in the registers, which is enough to write a checker
from. The internal design is in the Awka-DTF plan.

Ports
-----

All ports are synchronous to ``clk_core`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz (888.888 ps)
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``laneN_valid`` (N = 0 to 3)
     - in
     - 1
     - core
     - a record is on lane N in this cycle
   * - ``laneN_addr``
     - in
     - 48
     - core
     - virtual address
   * - ``laneN_data``
     - in
     - 64
     - core
     - load or store data
   * - ``laneN_size``
     - in
     - 2
     - core
     - access size code, carried through unchanged
   * - ``laneN_type``
     - in
     - 3
     - core
     - access type code, carried through unchanged
   * - ``laneN_ctx``
     - in
     - 16
     - core
     - context ID
   * - ``txn_begin``, ``txn_commit``, ``txn_abort``
     - in
     - 1 each
     - core
     - transaction events, one-cycle pulses
   * - ``trace_valid``
     - out
     - 1
     - core
     - a beat is on ``trace_data``
   * - ``trace_data``
     - out
     - 256
     - core
     - beat data
   * - ``credit_return``
     - in
     - 1
     - core
     - one credit returned per cycle in which it is high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - register ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     -
     - scan chains 0 to 15 on ``clk_core``, chain 16 on ``clk_ring``

Lanes 0 and 1 carry loads and lanes 2 and 3 carry stores, but the block treats
all four alike. There is no back-pressure on the lanes or the events. The
``scan_out`` bits read 0 in the RTL, and ``scan_en`` must be held at 0 in
functional mode.

Resets
------

Both resets are asserted asynchronously and are synchronised inside the block
by two flip-flops in their own domain, so a reset acts on the registers of its
domain from the third clock edge after its assertion up to the second edge
after its release.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - every core-domain control register, the stream state and checkpoint,
       the store pointers and credit count, the active configuration (all
       ranges off, tracing off) and the status counters
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - the ring node, the apply and snapshot requests

After ``rst_core_n`` rises, count the rising edges of ``clk_core`` at which
``rst_core_n`` is high, starting at 1. Records and events sampled at edges 1
to 36 are ignored, and the first one that counts is sampled at edge 37. The
load-store unit must start nothing earlier. The trace fabric must be reset
with ``rst_core_n``, because the block's credit count restarts at zero and the
next beat it sends is the first beat of a row. The fabric may return credits
from edge 37.

After ``rst_ring_n`` rises, ring bytes sampled at edges 1 to 3 of ``clk_ring``
are ignored and ``ring_out_valid`` is low during reset and those three
cycles. The first byte taken starts a new frame.

A reset of one domain alone leaves the other running:

* During a core reset and its 36 quiet cycles, the ring node still answers.
  Reads of status registers and writes to ``APPLY`` and ``SNAPSHOT`` are
  answered with the code "core unavailable" (see Register ring). An apply or
  snapshot that was in flight is dropped, and ``HANDSHAKE`` shows the apply as
  dropped. The core's status snapshot clears at the third core edge after the
  reset is asserted, while the ring learns of the reset two ring edges after
  its synchroniser first samples that. At the nominal clocks this takes up to
  25 ns from the assertion (three core cycles, two ring cycles and the 800 ps
  bound of the crossing, rounded up). A status read whose address byte the
  node takes in that window may return the cleared snapshot, or a byte sampled
  while it clears, without the code "core unavailable". The node takes a byte
  one ring cycle after it is on ``ring_in``, so software that resets the core
  must not trust a status read whose address byte is on ``ring_in`` from one
  ring cycle before the reset's assertion until 25 ns after it.
* During a ring reset, the core keeps tracing with its active configuration.
  An apply that was crossing either lands whole or not at all, and a
  half-written frame in the ring node is lost. The staged registers are not
  reset, so they keep their values through a ring reset. Their value after
  power-up is undefined, and software must write every staged register before
  the first apply.
* ``clk_ring`` may be stopped, or never run from power-up, in which case the
  ring reset never acts and the ring outputs hold their last or power-up
  value. The core then keeps tracing with its active configuration, and after
  a core reset it traces nothing until an apply.

Trace link
----------

Each committed row leaves as two beats on consecutive cycles, beat 0 holding
row bytes 0 to 31 and beat 1 holding bytes 32 to 63. Byte ``k`` of a beat is
``trace_data[8k+7:8k]``. Rows leave in the order of the record stream.

The link is credit based. One credit allows one beat, and the fabric returns a
credit by holding ``credit_return`` high for one cycle. The block starts a row
only with two credits in hand and takes both at once. It counts up to 127
credits, and the fabric must never have more than 127 granted and unused. To
keep one beat in every cycle, the fabric must grant at least ``5 + F``
credits, where ``F`` is the number of cycles from the cycle in which a beat is
on ``trace_data`` to the cycle in which ``credit_return`` is high for it (0
for the same cycle). The five cycles are the read, the SRAM access, beat 0,
and the two flops that a returned credit passes before a read can spend it:
a row read in cycle r puts beat 0 on ``trace_data`` in r + 2 and beat 1 in
r + 3, and a credit returned in cycle u can be spent by a read in u + 2.

Record stream
-------------

The trace is a byte stream. Rows are read in order, and within a row bytes
are read from 0 to 63. A packet can continue from the end of one row into the
next row. A byte of 0x00 where a packet would start means padding, and the
rest of that row is skipped. Padding bytes are always 0x00. The packets of
one cycle stand in lane order, 0 to 3, behind the marker when one is due.

Every packet starts with a two-byte header. Bits [1:0] of header byte 0 give
the kind: 0 for padding, 1 for a record, 2 for a marker.

Record packet, 4 to 18 bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - [1:0]
     - kind, 1
   * - 0
     - [3:2]
     - lane
   * - 0
     - [5:4]
     - size
   * - 0
     - [7:6]
     - type[1:0]
   * - 1
     - [0]
     - type[2]
   * - 1
     - [3:1]
     - ``addr_len``, 0 to 6
   * - 1
     - [7:4]
     - ``data_len``, 0 to 8
   * - 2 to 3
     -
     - ``ctx``, low byte first
   * - 4 onward
     -
     - ``addr_len`` bytes of the address delta, low byte first
   * - then
     -
     - ``data_len`` bytes of the data delta, low byte first

Marker packet, 8 bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 0
     - 0x02
   * - 1
     - 0x00
   * - 2 to 3
     - ``aborts``: transactions aborted since the last marker
   * - 4 to 5
     - ``lost``: records refused outside a transaction, or inside a
       transaction that later committed, since the last marker
   * - 6 to 7
     - ``aborted_refused``: records refused inside transactions that aborted,
       since the last marker

The three marker counts saturate at 0xFFFF.

Streams and decoding
--------------------

A record's stream is fixed by its lane and context:
``stream = lane * SPL + (ctx mod SPL)``, where ``SPL`` is the number of
streams per lane, ``N_STREAMS / 4``. The block is built with ``N_STREAMS`` =
12, so ``SPL`` is 3. Each stream holds the last address and
last data that it coded, both zero after a core reset.

A record is coded against its stream as follows:

* The address delta is ``(addr - last_addr) mod 2^48``. ``addr_len`` is the
  smallest ``n`` from 0 to 6 for which the delta, sign-extended from its low
  ``n`` bytes, equals the delta (``n = 0`` means a delta of zero).
* The data delta is ``data XOR last_data``. ``data_len`` is the index of its
  highest nonzero byte plus one, or 0 when the delta is zero.
* The stream's last address and last data then become the record's address
  and data.

A decoder keeps its own copy of every stream, starting at zero, and rebuilds
each record by the reverse steps. Records that the block drops never reach the
trace, and neither does the state that they would have made. So the decoder
stays in step without further help, and markers only report what was lost.

As an example, a load on lane 1 with ``ctx`` 0x0106 (262, which leaves 1
modulo 3), address 0x7f00_1000_0040 and data 0x11 codes against stream 4. If
stream 4 last held address 0x7f00_1000_0000 and data 0x10, the packet is the
six bytes ``0x05 0x12 0x06 0x01 0x40 0x01`` (size 0, type 0, ``addr_len`` 1,
``data_len`` 1).

Range filter
------------

There are eight ranges. Each has a low and a high 48-bit address, both
inclusive, and three flags: ``enable``, ``exclude`` and ``speculative``. A
range hits a record when it is enabled, ``low <= addr <= high``, and either
the record is outside a transaction or the range's ``speculative`` flag is
set. A record is kept when tracing is enabled, at least one hitting range has
``exclude`` clear, and no hitting range has ``exclude`` set. Records that are
not kept leave no trace and are not counted.

Transactions
------------

The block keeps an in-transaction bit. An event takes effect after the
records of its own cycle.

.. list-table::
   :header-rows: 1

   * - events in one cycle
     - outside a transaction
     - inside a transaction
   * - ``txn_begin``
     - opens a transaction; the checkpoint is the stream state after this
       cycle's records
     - ignored, counted as illegal
   * - ``txn_commit``
     - ignored, counted as illegal
     - this cycle's records are committed, then the transaction closes
   * - ``txn_abort``
     - ignored, counted as illegal
     - this cycle's records are dropped, the stream state is restored to the
       checkpoint, and the transaction closes
   * - commit and begin
     - begin acts, commit is counted as illegal
     - commit, then a new transaction opens with the checkpoint taken after
       this cycle's records
   * - abort and begin
     - begin acts, abort is counted as illegal
     - abort, then a new transaction opens (see below)
   * - commit and abort
     - both counted as illegal
     - abort acts, commit is counted as illegal
   * - commit, abort and begin
     - begin acts, commit and abort are counted as illegal
     - abort and begin act, commit is counted as illegal

With abort and begin in one cycle, revision A0 takes the new checkpoint from
the stream state before the restore, which still holds the aborted records.
The load-store unit must not send abort and begin together to A0. Revisions B0
and B1 keep the old checkpoint, which equals the restored state, so abort and
begin together are correct there. Only B1 can be told from A0 by the ring
(``REVISION``, see Registers). The record after an abort is always coded against
the restored state.

Records of a transaction are kept in the store and not sent until the
transaction commits. On an abort they are discarded, together with any rows
that they filled. A begin closes the row that is open if it holds any
packets, padding its end, so that the transaction's packets start on a row
boundary.

Admission and markers
---------------------

A kept record is either admitted into the store or refused. The block admits
or refuses all kept records of one cycle together, and refuses only when the
row buffer or the store could not hold the worst case of what is already on
its way. A refused record leaves its stream untouched and is counted as
refused outside or inside a transaction.

Refusals are reported by marker packets:

* A refusal outside a transaction adds to ``lost``.
* A refusal inside a transaction is held until the transaction ends. A commit
  adds it to ``lost``, and an abort adds one to ``aborts`` and the held count
  to ``aborted_refused``.
* The three counts are written as one marker, ahead of the packets of the
  next cycle that has admitted records outside a transaction, or by the idle
  timer when the idle time expires outside a transaction. A marker needs room
  in the row buffer like any packet and waits when there is none. It is never
  written inside a transaction, because an abort would discard it.

Outside a transaction, the open row is closed and padded when ``IDLE`` + 1
consecutive cycles have brought no packet (register ``IDLE``, 0 turns this
off), so a gap of ``IDLE`` cycles between two records keeps the row open. When
the idle time expires with counts pending and room for a marker, the timer
writes the marker after the last packet of the open row, or at the start of a
new row when none is open, and closes the row that holds the marker's end,
padded behind it. Without room the expiry only closes the open row, and the
counts stay pending. Rows are never closed on idle inside a transaction.

As an example, take ``IDLE`` = 1 after a core reset and a transaction that
holds one record and aborts, so ``aborts`` is pending. A second transaction
then takes two records of 7 bytes each in one cycle and commits, and nothing
follows. Row 0 holds the two records in bytes 0 to 13, the marker with
``aborts`` = 1 in bytes 14 to 21, and padding from byte 22. If refusals go on
after that, each later expiry with room writes one marker.

Latency
-------

A record outside a transaction that completes a row reaches ``trace_data`` in
beat 1 of that row no later than cycle C12, counting the cycle in which it is
on its lane port as C0. This holds with two credits in hand and no committed
row queued ahead of it. Rows leave in order, so a backlog adds its own drain
time of two cycles a row, and a credit shortage adds the wait for credits.

Register ring
-------------

The ring is a chain of nodes, one in each block, on ``clk_ring``. Each node
passes a byte from ``ring_in`` to ``ring_out`` two cycles later, because both
the input and the output of the node are registered at the ports. A frame is four
bytes, each with ``ring_in_valid`` high. Gaps with ``ring_in_valid`` low may
fall between bytes. The node counts valid bytes from 0 to 3, starting at 0
after a ring reset.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - bit 7 clear; bits [6:0] are the hop count
     - 0x80
   * - 1
     - command: bit 0 set for a write
     - command, as received
   * - 2
     - register address
     - status: bit 0 error, bit 1 core unavailable
   * - 3
     - write data, or any value for a read
     - the register's value for a read, the written value for a write

A node passes a request with a nonzero hop count on with the count one lower.
A request with a hop count of zero is for this node, which carries it out and
replaces it with its response in the same four byte slots. Responses pass
through unchanged. The status goes in byte 2 rather than byte 0, because byte
0 has left the node before the address that decides the status has arrived.
A read returns the register's value when the address byte arrives. A write is
accepted or refused when its address byte arrives and acts when its data byte
arrives. An accepted ``APPLY`` or ``SNAPSHOT`` whose data byte arrives once the
core is unavailable is dropped like one in flight, although its response
carries no error. An access to an unmapped address, a read of a write-only
register, a write to a read-only one and a refused write (see Registers) are
answered with the error bit and data 0.
Reads of status registers get the error bit from a ``SNAPSHOT`` write until its
acknowledge arrives.

Reads of status registers and writes to ``APPLY`` and ``SNAPSHOT`` while the
core is unavailable are answered with the unavailable bit and data 0, and the
write is ignored. The status is then 0x02, with the error bit set as well when
a request of the same kind is still pending as the ring sees the core go
away. Any nonzero status means that the access was not carried out.

Registers
---------

Every register is 8 bits. Staged registers live in the ring domain and reach
the core only through an apply, which moves the whole set in one core cycle,
so the filters never compare against a half-written range. Status registers
are copies that a snapshot takes in one core cycle, so a multi-byte counter is
always read consistently.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - R
     - 0xA7
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW, staged
     - none
     - bit 0 tracing enabled
   * - 0x02
     - ``IDLE``
     - RW, staged
     - none
     - idle close time in core cycles, 0 for never
   * - 0x03
     - ``REVISION``
     - R
     - 0xB1
     - revision identifier, B1 and later only (see below)
   * - 0x04
     - ``APPLY``
     - W
     -
     - any write starts an apply of the staged set
   * - 0x05
     - ``SNAPSHOT``
     - W
     -
     - any write starts a status snapshot
   * - 0x06
     - ``HANDSHAKE``
     - R
     - 0x00
     - bit 0 core available, bit 1 apply pending, bit 2 apply dropped, bit 3
       snapshot pending, bit 4 snapshot valid
   * - 0x10 + 16r + 0 to 5
     - ``RANGEr_LOW``
     - RW, staged
     - none
     - range r low address, low byte first
   * - 0x10 + 16r + 6 to 11
     - ``RANGEr_HIGH``
     - RW, staged
     - none
     - range r high address, low byte first
   * - 0x10 + 16r + 12
     - ``RANGEr_FLAGS``
     - RW, staged
     - none
     - bit 0 enable, bit 1 exclude, bit 2 speculative
   * - 0x90 to 0x93
     - ``KEPT``
     - R, snapshot
     - 0
     - records admitted, 32 bits, low byte first, wraps
   * - 0x94 to 0x95
     - ``REFUSED_OUT``
     - R, snapshot
     - 0
     - records refused outside a transaction, saturating
   * - 0x96 to 0x97
     - ``REFUSED_IN``
     - R, snapshot
     - 0
     - records refused inside a transaction, saturating
   * - 0x98
     - ``ILLEGAL``
     - R, snapshot
     - 0
     - ignored events, saturating
   * - 0x99 to 0x9A
     - ``COMMITS``
     - R, snapshot
     - 0
     - commits that acted, wraps
   * - 0x9B to 0x9C
     - ``ABORTS``
     - R, snapshot
     - 0
     - aborts that acted, wraps
   * - 0x9D
     - ``ROWS``
     - R, snapshot
     - 0
     - rows written to the SRAMs and not yet read, speculative rows
       included, low 8 bits
   * - 0x9E
     - ``STATE``
     - R, snapshot
     - 0
     - bit 0 row count bit 8, bit 1 in transaction, bit 2 transaction lost
       records (B0 and B1, reads 0 in A0)
   * - 0x9F
     - ``CREDITS``
     - R, snapshot
     - 0
     - credits in hand

Ranges r run from 0 to 7, so they fill 0x10 to 0x8F. Offsets 13 to 15 of each
range are unmapped. Bits without a meaning read 0.

An apply is started by a write to ``APPLY`` while the core is available and
no apply is pending, and ends when the acknowledge from the core has come back
and gone, which takes six to seven ring cycles after the data byte at the
nominal clocks. ``HANDSHAKE`` bit 1 is set meanwhile, and bit 2 (apply
dropped) is cleared by the next accepted apply. A snapshot works the same way
with bits 3 and 4, and a new snapshot clears bit 4 until it is done. The
acknowledge sets bit 4, up to two ring cycles before bit 3 clears, and status
reads return the new values from then. A core reset clears bit 4 and the
snapshot, so once the core is available again status reads return 0 until the
next snapshot.

The ring node refuses these writes:

* A write to ``APPLY`` or ``SNAPSHOT`` while one of the same kind is pending.
* A write to a staged register (``CONTROL``, ``IDLE`` or a range register)
  while an apply is pending.

A refused write is answered with the error bit and data 0 and has no effect,
so a staged register keeps its value.

In B0 and B1, ``STATE`` bit 2 is set when a record is refused inside a transaction,
and is cleared only by a core reset.

``REVISION`` exists from revision B1 on. A0 and B0 leave 0x03 unmapped, so a
read there gets the error bit and data 0 in both, and they cannot be told
apart by the ring. Firmware that reads ``REVISION`` and gets the error must
therefore treat the block as A0, and send abort and begin in separate cycles
(see Transactions). A read that answers without the error identifies the
revision by its value.

.. list-table::
   :header-rows: 1

   * - access at 0x03
     - A0 and B0
     - B1
   * - read
     - error bit, data 0
     - no error, 0xB1, also while the core is unavailable
   * - write
     - error bit, data 0
     - error bit, data 0, as a write to ``ID``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - records and an event in one cycle
     - the event acts after the records (see Transactions)
   * - abort and begin in one cycle
     - A0: new checkpoint holds the aborted records (not allowed); B0 and
       B1: checkpoint equals the restored state
   * - read of 0x03 in the first frame after a ring reset, or while the core
       is unavailable
     - A0 and B0: error bit, data 0; B1: 0xB1 without error, since
       ``REVISION`` needs neither the core nor a snapshot
   * - commit and begin in one cycle
     - the cycle's records are committed and the new checkpoint includes
       them
   * - apply while records are compared
     - every record is compared entirely against the old set or entirely
       against the new set, and the change takes effect between two cycles.
       ``IDLE`` acts at the packer, four cycles after the compare. If record
       cycle L is the first compared against the new set, empty record
       cycles up to L - 5 count against the old value and those from L - 4
       on against the new one, so the new value can already close a row
       after records that were compared against the old set.
   * - snapshot while counters move
     - all status registers come from the same core cycle
   * - full store at commit
     - the commit needs no room; committed rows become readable, and refused
       records are reported by the next marker
   * - two lanes on one stream
     - cannot happen, because each lane has its own streams
   * - credit return in the cycle a read takes credits
     - both count; a credit on ``credit_return`` in cycle u can be spent by
       a read in cycle u + 2
