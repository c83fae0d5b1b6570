Design review
=============

The architecture plan was reviewed against the requirements by working
concrete cases through it. Each row below is a case that broke the plan as it
then stood, with the fix that the specification now carries and the test or
run that covers it. Rows DR-01 to DR-14 come from the first review and rows
SR-1 to SR-6 from a second one. "Bench" names a run of the top-level
testbench by its plusarg.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Rows still waiting for a write slot when an abort moves the write
       pointer back are written afterwards as committed data, and a
       committed transaction's last row ends up behind the next
       transaction's commit point.
     - high
     - Rows carry 9-bit sequence numbers. A commit sets ``commit_seq`` to the
       packer's ``head_seq``, an abort drops the transaction's rows from the
       row buffer and rolls the store's ``written_seq`` back to ``spec_seq``.
       Reads stop at the lower of ``commit_seq`` and ``written_seq``.
     - Murphi store pipeline model; bench ``txn`` and ``random``
   * - DR-02
     - A record refused at the packer had already updated its stream, so
       every later delta of that stream decodes wrong.
     - high
     - Admission is decided in C2, before the stream update in C3, against
       the worst case still upstream of the row buffer.
     - bench ``overflow`` (decoded end to end)
   * - DR-03
     - Commit and begin in one cycle gave that cycle's records to both
       transactions.
     - high
     - Every event acts after the records of its own cycle. The checkpoint is
       the state after them.
     - bench ``txn``; reference model tests
   * - DR-04
     - Credits counted two stages after the read that spends them let a row
       be read without credit.
     - high
     - The credit counter sits at the read issue and a read takes two
       credits. Beat 0 is registered straight from the SRAM and beat 1 from
       a row register.
     - bench ``credits``; Murphi store pipeline model
   * - DR-05
     - A refusal marker written behind the commit pointer was lost when the
       next transaction aborted.
     - medium
     - Refusal counts are held in the packer and written as a marker only
       outside a transaction, so an abort can never discard one.
     - bench ``overflow``; Murphi event model (every refusal reported once)
   * - DR-06
     - Events in the first cycles after reset, stray commits and aborts, and
       nested begins moved the pointers.
     - medium
     - An in-transaction bit accepts or ignores each event and counts the
       ignored ones. Lanes and events are ignored for the first 36 edges
       after ``rst_core_n`` rises.
     - bench ``txn`` and ``resets``
   * - DR-07
     - B0's loss flag was taken from misaligned nets and cleared by a pulse
       that raced new losses.
     - medium
     - The flag is set by ``refuse_in_txn`` at admission and cleared only by
       core reset (see SR-6).
     - B0 bench run and B0 equivalence (not built yet)
   * - DR-08
     - A range rewritten a byte at a time covered almost every address while
       it was half written.
     - medium
     - Range writes are staged in the ring domain and applied in one core
       cycle by a handshake.
     - bench ``ranges``
   * - DR-09
     - The 12-cycle latency cannot hold behind a backlog of committed rows.
     - medium
     - The specification states the condition: credits in hand and no
       committed row queued ahead.
     - bench ``latency``
   * - DR-10
     - The plan's outline was at 56% utilization, not 53%.
     - medium
     - The outline is computed from the measured area at 53% and 1.3:1, and
       fixed at RTL freeze.
     - floorplan check in CI
   * - DR-11
     - Two mirrored macro pairs and their channels did not fit the east part.
     - high
     - The east part is about 100 um wide, with 15 um channels that hold
       taps, hold buffers and a spare island.
     - placement legality, tap rule and spare distance checks
   * - DR-12
     - ``N_STREAMS`` was sized on the synthesised count, not the placed one.
     - medium
     - The setting is checked on a trial placement with hold repair and
       spares.
     - runs/ record of the sizing
   * - DR-13
     - Clock gates and SRAM clock pins push insertion delay past 350 ps and
       port registers out of their window.
     - medium
     - Strong ICGs drive their own leaves, SRAM clock pins get their own leaf
       buffers, port registers are ungated.
     - clock insertion and skew script; sign-off clocks check
   * - DR-14
     - The SRAM has only a typical view, which a 5% derate understates.
     - medium
     - The SDC derates the SRAM instances by 10% in both modes, and SRAM path
       figures are marked as estimates.
     - sign-off sdc check in the early run in CI
   * - SR-1
     - A transaction filled the store, the last row was closed on idle, and
       the commit then needed a row that could never free up.
     - high
     - A commit needs no row, because it only moves ``commit_seq``. Rows are
       never closed on idle inside a transaction.
     - bench ``overflow`` (a transaction larger than the store, then commit);
       Murphi event model (no deadlock)
   * - SR-2
     - Begin and abort pairs each made a marker row that admission could not
       refuse, overrunning the row queue.
     - high
     - No event makes a row. A begin closes the open row only when it holds
       admitted packets, an abort discards the open row, and markers take
       room like packets and wait when there is none.
     - bench ``overflow`` (begin and abort pairs with the store full)
   * - SR-3
     - A core reset in mid-row left the fabric's credit count and row
       position out of step with the block.
     - high
     - The fabric is reset with ``rst_core_n``, the credit count restarts at
       zero, and the next beat is beat 0 of a row. Credits may return from
       the first cycle after the quiet time.
     - bench ``resets``
   * - SR-4
     - An ignored begin still took a checkpoint, so a later abort restored
       the wrong state.
     - high
     - The capture and restore selects are driven by the accepted events,
       registered as ``begin_accepted_q`` and ``abort_accepted_q``.
     - bench ``txn`` (nested begin, then abort, then a record on the same
       stream)
   * - SR-5
     - Refusals outside any transaction were reported only at a later begin,
       so a program without transactions never saw a marker.
     - medium
     - Pending counts are written ahead of the next packets outside a
       transaction, or on their own when the idle time expires.
     - bench ``overflow`` (no transactions)
   * - SR-6
     - B0's flag was cleared by a snapshot whose reply a ring reset then
       discarded, so the loss was never seen.
     - medium
     - The flag is cleared only by core reset.
     - B0 bench run (not built yet)
