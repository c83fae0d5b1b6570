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
     - B0 bench runs ``b0_loss_flag`` and ``b0_abort_begin``, and B0's
       equivalence in sign-off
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
     - B0 bench run ``b0_loss_flag`` (holds across a ring reset alone)

Review of run r10
-----------------

The first database through the whole sign-off run (r10) was reviewed as a
hand-off. The cases below came from that review, each with the run or check
that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - RR-1
     - Setup missed by 32.8 ps at SS. The flow's repair at global route had
       reached +0.04 ps, and the ECO stage built a fan-out of 139 behind one
       buffer with no wire load on the new net.
     - high
     - A 30 ps setup margin in the flow (r12), then an ECO stage that times
       one corner a session on sign-off's extraction and repairs setup by Vt
       swaps that keep every wire (r13).
     - sign-off on r13: setup +15.3 ps at SS
   * - RR-2
     - ``scan_out[15]`` missed its func budget by 20.5 ps, because a spare
       flop far from the south edge ended chain 15.
     - medium
     - Chains end on the flop nearest their port, and the scan ports are
       buffered.
     - sign-off on r12 and r13 (electrical, slack)
   * - RR-3
     - About 11,200 hold buffers, 12% of the cells, half of them on scan hops
       across clock leaves.
     - medium
     - Chains ordered again leaf by leaf after the tree.
     - run record r12 (hold buffers by class, 9,711 to 5,975)
   * - RR-4
     - The plan's clock rule was never applied: the tool refused its form and
       the tree was built with ``-apply_ndr none``.
     - medium
     - The rule is written in the accepted form. On every clock net it nearly
       doubled detailed routing's violations and did not finish (r14), so it
       is off by default and the plan says what that leaves unjudged.
     - run record r14; the plan's Clock tree section
   * - RR-5
     - The synthesised size is about 50% over the requirements' estimate with
       no breakdown.
     - low
     - A table of cells and area by unit from the frozen netlist.
     - ``make unit-size``; the plan's Size section
   * - RR-6
     - Figures that rest on the SRAM's typical-only view were not marked.
     - low
     - SRAM path timing, power and IR drop are marked as estimates.
     - README, the plan, the integration notes
   * - RR-7
     - Two surviving packer mutants rested on written arguments only.
     - low
     - The arguments became bounds checked inside the packer in eleven
       runs. Sign-off's bench may not reach inside the design, so they run
       outside it, and both mutants still survive.
     - ``make packer-bounds`` and its fault case
   * - RR-8
     - CI took about 48 minutes against an aim of 20.
     - low
     - Its parts run side by side, and global placement runs with the SE
       pins off ``scan_en``, which halved its time (run r32).
     - ``make ci``: 23 min 59 s in run r32 on a busy machine; the aim is not
       shown to be met

Revision B0
-----------

The metal-only revision B0 changes the logic of the routed block, so its
plan (Awka-DTF plan, Revision B0) went through the same review. We worked the
cases below through it cycle by cycle, against the RTL and against the final
database of run r10. Figures called a trial come from the B0 edits applied in
memory to r10 and timed with placement parasitics, the same way as the plan's
own trial. Rows BR-1 and BR-2 changed the plan, BR-3 changed the
interface, and BR-4 to BR-7 are cases that the plan passes as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BR-1
     - On r10 the tie of the holding flop ``u_regs.txn_loss_q`` reaches its
       net through a VIA12 at (65.241, 108.585) um whose M1 enclosure lies
       198 nm2 outside the tie cell's own M1. Once the flop's D moves to the
       flag, ``net17`` keeps one pin, routing removes its wire with the via,
       and the M1 XOR shows a difference. B0 rewires three more pins with
       such vias (``spare_44_nor2x1_0/B``, ``place9731/A`` and
       ``spare_18_oai21x1_0/A2``), and a router that takes up a changed net
       moves them. The A0 ECO route moved the VIA12 on 998 of the 3,443 pins
       that stayed on nets it changed, 319 of them with M1 outside the pin.
     - high
     - The B0 script takes up no existing wire. A pin that changes nets keeps
       its VIA12, the open tie keeps its VIA12 and M2 patch as a stub, and a
       new VIA12 goes only where its M1 enclosure lies inside the pin's M1.
       The script compares every VIA12 with A0's before writing.
     - A0/B0 GDS XOR; sign-off on B0 (frozen)
   * - BR-2
     - The planned holding flop loads the spare flop's output, so ``STATE``
       bit 2 rises one cycle after ``REFUSED_IN`` counts the first refusal
       inside a transaction. A snapshot loaded in that cycle reads
       ``REFUSED_IN`` = 1 with bit 2 clear. The netlist also matches only a
       patch with a second flag register, since a patch that sets and clears
       ``txn_loss_q`` itself is a cycle ahead of it and fails equiv.
     - medium
     - The holding flop's D takes ``b0_flag_next``, the spare flop's own next
       state, and the INVx1 is dropped. The RTL patch sets ``txn_loss_q`` on
       ``refuse_in_txn`` and clears it on core reset, and the spare flop is a
       copy with the same D. The trial gives 236.0 ps of setup at SS into the
       holding flop, and 90.3 ps of hold at SS and 41.3 ps at FF.
     - bench ``+test=b0_loss_flag`` (snapshot in the cycle after a refusal,
       bit 2 against ``REFUSED_IN``); sign-off on B0 (equiv, rtl)
   * - BR-3
     - ``snapshot_q`` and ``core_ready`` clear at the same core edge of a
       core reset, the third after its assertion, but the ring learns of it
       only when ``core_alive`` falls two ring edges after its synchroniser
       first samples that. For up to 25 ns after the assertion (three core
       cycles, two ring cycles and the 800 ps crossing bound, rounded up) a
       read of ``STATE`` returns the cleared snapshot, or a byte sampled while
       it clears, without the code "core unavailable". This is A0 logic and
       holds in B0 for bit 2.
     - low
     - None in B0, because no metal-only change can tell the ring sooner.
       The interface's Resets section gives the window.
     - no bench run reads status inside the window, and RTL simulation has
       no crossing delay, so the window is derived, not measured. Bench
       ``+test=resets`` checks that a status read and an ``APPLY`` write
       during an 80-cycle core reset answer "core unavailable".
   * - BR-4
     - Stream 0 holds address 0x100 (A). Begin at t, record B (0x200) at
       t + 1, abort and begin at t + 2, record C (0x300) at t + 3, abort at
       t + 4, record D (0x400) at t + 5. A0 restores A at t + 2 but
       checkpoints B, so the abort at t + 4 restores B and D is coded as
       +0x200 while the decoder holds A. In B0 the NOR2x1 drops the capture
       at t + 2, the second abort restores A and D codes as +0x300. Outside a
       transaction the abort is illegal, ``abort_accepted_q`` stays low and
       the begin captures in both revisions. Abort and begin one cycle apart
       in either order, commit with begin, and commit with abort and begin
       give the interface's outcomes, because the NOR2x1 reads the accepted
       events of one C1.
     - no fault
     - None needed.
     - bench ``+test=b0_abort_begin``
   * - BR-5
     - The flag's set term ``|keep & !admit_ok & records_in_txn_q`` uses the
       in-transaction bit before the events of the record's own cycle, as
       ``REFUSED_IN`` does. A refusal in the cycle of a begin counts outside
       and sets nothing, one in the cycle of a commit or an abort sets the
       flag, and refusals outside a transaction never do. The AO22x1 takes
       ``net9181``, which is ``core_rst_n`` (two inversions from the
       synchroniser on r10), so reset wins over a refusal in the same cycle.
       After release ``in_txn_q`` stays low for the 36 quiet cycles, so
       nothing sets the flag early. A ring reset alone leaves it set for the
       next snapshot. The snapshot loads only while the ring's request is
       high, and reads are refused until it has completed.
     - no fault
     - None needed.
     - bench ``+test=b0_loss_flag``; sign-off on B0 (equiv)
   * - BR-6
     - Every cell that B0 connects to lies within 9.5 um of a spare cell. The
       NOR2x1 is 20.9 um from the begin flop and 23.0 um from the abort
       inverter, counted along x and y, which is wire length and not the
       20 um rule. From the SS Liberty the NOR2x1 rises in 88.3 ps at a
       125 ps input slew and 12 fF (92.7 ps with the 5% derate), against the
       plan's 90 ps, and the trial repeats the plan's 478.1 ps at the capture
       root. Hold at FF in the trial is 89.3 and 97.2 ps at the capture drive
       flops and 45.2 ps on the spare flop. ``spare_18_sdfhx1_0`` is clocked
       by ``clknet_leaf_59_clk_core_regs`` and stays on its chain between
       ``spare_18_sdfhx1_1`` and ``g_lane[2].u_coder.pkt_bytes[29]``.
     - no fault
     - None needed.
     - sign-off on B0 (slack); spare-gate count script
   * - BR-7
     - Change 1 takes one NOR2x1 of its 30 gates. Its output takes only
       ``place9731/A`` and ``place9730/A``, whose fan-out is exactly the 12
       capture drive D pins, and the six packer and transaction-control loads
       stay on the true begin net. The netlist change is thus the RTL change
       ``capture_select = begin_accepted_q & ~abort_accepted_q``. Every tapped
       net was traced on r10: the begin QN, the keep, ``admit_ok`` and
       ``records_in_txn_q`` taps carry one inversion, the abort net two.
     - no fault
     - None needed.
     - sign-off on B0 (equiv, rtl); spare-gate count script

Clock tree for power
--------------------

The clock tree of release 1.1 (Awka-DTF plan, Clock tree) changes the clock
structure, so its written plan went through the same review before its first
full run, with the requirements, the plan and the Liberty views only. The
cases below were worked through with a per-stage model of the tree; the
model's whole-path figures are estimates, and the measured figures come from
the tree-stage trials of run r20 (placement parasitics) and the full runs
named in the last column.
CR-1 was not borne out by the trials; CR-2 to CR-5, CR-7 and CR-8 changed the
plan, the flow or the integration notes; CR-6 confirmed the plan's claim.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - BUFx6f leaves and gate drivers are about three times as sensitive to
       load as BUFx24: a gate driver with one gate nearby against four gates
       over 92 um spreads 23.4 ps at SS (BUFx24: 7.6 ps), a leaf of one
       register against twenty over 50 um 19.1 ps (6.1 ps), and the dummy
       loads that balanced the trunk are gone. The model puts skew at SS at
       84 ps against 77 ps for the old sizes, over the 80 ps limit without
       the ECO stage's leaf swaps.
     - high
     - None needed: the trials measured less skew with the new sizes, not
       more. At the tree stage the old tree read 77.1 ps at SS and 53.9 ps
       at FF, the new one without dummy loads 47.7 and 30.6 ps (q1), and with
       one buffer behind each gate 51.7 and 39.8 ps (c2).
     - r20 (tree stage); on the extracted layout r26 (A0 after the ECO stage): 46.5 ps at SS and 35.5 ps at FF with no leaf swap; release 1.1 (r31, A0 and B0): 45.6 ps at SS and 35.9 ps at FF with no leaf swap
   * - CR-2
     - The mean clock arrival at the registers, which the port budgets count
       from and the load-store unit and the fabric balance to, moves about
       37 ps earlier at SS and 36 ps at FF with the new tree, more than the
       27 ps setup uncertainty. The block's own constraints follow it, so
       the block's sign-off cannot see the move; the plan gives no figure for
       integration.
     - high
     - Confirmed at the tree stage: the mean fell from 300.8 to 248.7 ps at
       SS and from 209.3 to 163.8 ps at FF (r19 against c2). The integration
       notes give the mean arrival and the insertion among the port
       registers of release 1.1 at each corner, which the top balances to;
       sign-off's clocks check keeps judging the port registers' skew.
     - sign-off's clocks check on r26 (mean 207.6 ps at SS, port skew 16.0 ps, passes); on release 1.1 (r31, A0 and B0): mean 207.4, 162.4 and 139.3 ps at SS, TT and FF, port skew 15.0, 10.2 and 11.1 ps, passes; the integration notes, Clocks
   * - CR-3
     - The plan says that a gate takes the place of a leaf buffer and adds no
       level, but the tree builder puts a root buffer and two leaf buffers
       behind each gate: 2,190 cells and two levels (r19: 2,190 BUFx24,
       2.18 mW). An ICGx3 drives its 16 registers in 32 to 35 ps at SS.
     - medium
     - ``post_cts.tcl`` takes out the two leaf buffers behind each gate and
       hangs the registers on the root buffer (1,460 cells, 0.7 mW). Taking
       out the root buffer too made the gated registers the earliest sinks
       and skew 69.7 ps at SS, so it stays. The plan now says one buffer
       level follows each gate.
     - r20 (q1 against the collapsed trials, c2)
   * - CR-4
     - An SRAM leaf buffer copied from the nearest leaf is now a BUFx6f on
       the SRAM's 25 fF clock pin, about 13 ps slower at SS than the leaves
       beside it, so the SRAMs become the latest sinks and each of their 592
       inputs needs more hold delay.
     - medium
     - The SRAM leaf buffer is a BUFx12f, still hung on the parent of the
       nearest ungated leaf of ``clk_core``. At the tree stage the SRAMs
       arrive at 252.7 to 269.7 ps at SS with the latest register at
       270.1 ps (c2).
     - r20 (c2); r26: SRAM clock pins at 225.9 to 241.9 ps at SS among sinks at 196.6 to 243.1 ps, hold +3.5 ps at FF by sign-off; 1,873 hold buffers on SRAM inputs (r19: 1,472); release 1.1 (r31): SRAM clock pins at 226.0 to 241.6 ps at SS among sinks at 196.2 to 241.8 ps, hold +4.5 ps at FF by sign-off, 1,873 hold buffers on SRAM inputs
   * - CR-5
     - The spacing rule as written (nets whose loads are all tree buffers or
       inverters) also catches the 730 gate outputs and the 730 nets behind
       them, and clk_ring's trunk, but leaves out the gate drivers, which
       toggle at the full rate and span up to 92 um.
     - medium
     - The rule is defined by position: the nets of ``clk_core`` ahead of
       the gates whose loads are all buffers, inverters or gate clock pins,
       so the trunk and the gate drivers, and no net behind a gate, into a
       register or an SRAM, nor of clk_ring (348 nets in c2).
     - r22 detailed route (converged, 0 violations); r26's sign-off passes routing and DRC with it, and r31's on A0 and B0 (release 1.1)
   * - CR-6
     - The plan claims a large cut of the clock network's 20.02 mW but gives
       no figure; the model gives 10.2 mW, of which 4.9 mW is switching of
       pins and wires at the full rate that buffer size cannot reduce.
     - low
     - Confirmed: the estimate at the tree stage reads 9.79 mW for the
       clock network of c2 against 20.12 mW for r19. The plan gives the
       figures.
     - r20; r22 flow database (33.94 mW estimated); sign-off on r26: clock network 9.56 mW, standard cells 33.74 mW; on release 1.1 (r31, A0 and B0): clock network 9.55 mW, standard cells 33.74 mW
   * - CR-7
     - clk_ring (854 registers at 10 ns) is built with the same SLVT
       buffers, which count in the SLVT share and buy it nothing.
     - low
     - ``post_cts.tcl`` moves the clk_ring tree's 96 cells to their LVT
       twins, which keep the footprint.
     - r20 (c2); r26: sign-off's timing passes on clk_ring at every corner, ring port skew 6.5 ps at SS; the same on release 1.1 (r31), ring port skew 6.6 ps at SS
   * - CR-8
     - Text: the Structure part kept "about 300 leaves" beside "490 leaves",
       the BUFx24 count and power mixed in the dummy inverters, the plan
       did not say that it departs from the architecture's "BUFx12 or
       larger", and Timing closure still planned leaf swaps that Targets
       excluded.
     - low
     - Corrected in the plan.
     - the plan, Clock tree and Timing closure

Revision B1
-----------

Revision B1 adds ``REVISION`` at 0x03 by a metal-only change on B0's
database (Awka-DTF plan, Revision B1). Its plan had two reviews by reading.
The first found B1R-1 to B1R-5 before the plan was written out, and the
second read the written plan, its RTL patch and release 1.1's B0 netlist and
found B1R-6 to B1R-12. B1R-13 came from the first run of B1's ECO. B1R-7 changed where the data terms go, and B1R-6,
B1R-9, B1R-10 and B1R-11 changed the testbench, the configuration and the
checks.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1R-1
     - The locked testbench's ``ring`` run expects the error bit and data 0
       at 0x03, so B1 fails it (``read of 0x03 answered status 0x00 data
       0xb1``).
     - high
     - ``eco/b1_tb.patch`` on top of B0's expects 0xB1 at 0x03 in B1 and the
       error in A0 and B0, inside the ``ring`` run, since the bench allows
       twelve runs.
     - bench on B1 (12 runs pass); ``make b1-bench-fault`` (the patched run fails on B0's RTL with ``+rev=b1``, passes with ``+rev=b0``)
   * - B1R-2
     - A0 and B0 both answer 0x03 with the error, so ``REVISION`` cannot
       tell B0, which allows abort and begin together, from A0.
     - medium
     - The interface says so: firmware that gets the error must treat the
       block as A0.
     - Awka-DTF interface, Registers and Transactions; bench ``ring`` with no ``+rev`` and ``+rev=b0`` expects the error
   * - B1R-3
     - The data terms end on the D pins of ``read_value_q[7,5,4,0]``, which
       also end the status crossing paths from ``u_regs.snapshot_q*`` under
       the 800 ps bound.
     - medium
     - The paths are timed before and after the edit at SS and FF; one gate
       is added on each.
     - B1's ECO timing and sign-off on its database (run record r36: 330.6 ps of setup left at SS; run record r40: 320.9 ps with the ORs on islands up to 39 um from their flops; slack and crossings pass)
   * - B1R-4
     - ``address_q`` holds the previous frame's address at the byte-2 edge,
       and an ungated decode would answer frames for other nodes or writes.
     - low
     - The decode takes ``in_data_q`` at byte 2, every term is gated by the
       byte-2 take and the own frame, and the decode by a read.
     - bench ``ring`` (requests for hops 1 to 127 with 0x03 pass unchanged, writes to 0x03 get the error); sign-off on B1 (equiv)
   * - B1R-5
     - One island may not hold the change.
     - low
     - The gates come from the island nearest the read path and its
       neighbours, at most 30 cells.
     - ``make b1-count`` and its fault cases (run record r36: 15 cells on three islands; run record r40: 15 cells on six islands; the three faults fail)
   * - B1R-6
     - With ``+rev=b1`` the bench ran in A0 mode, so ``txn``, ``overflow``
       and ``random`` failed on ``STATE`` bit 2, and ``random`` never sent
       abort and begin together.
     - high
     - ``+rev=b1`` sets the B0 expectations too.
     - bench on B1 (12 runs pass)
   * - B1R-7
     - ``read_value_q`` has a synchronous clear on a refusal in the last gate
       before each D pin, where the status word also enters. A term ahead of
       that gate is masked at 0x03, which the map refuses, and the read
       returns 0.
     - medium
     - Each data term goes on the D net. r31 leaves 381 to 470 ps of slack
       at SS and 579 to 626 ps at FF on the four crossing endpoints.
     - B1's ECO (run record r36: no net ahead of the D pin exists, the OR sits on it); equivalence and gatesim with B1's testbench in sign-off on B1 pass (run record r40)
   * - B1R-8
     - The plan used RTL names that the netlist does not have
       (``in_data_q`` is ``u_ring_node.reg_write_data[*]``,
       ``command_write_q`` is ``reg_command_write``) and gave no query
       table, and the taps lie 40 um apart, so "the nearest island" was
       ambiguous.
     - low
     - The plan lists every query with its value on the database, and a
       query that matches nothing stops the script.
     - the plan, Revision B1; ``make b1-eco``
   * - B1R-9
     - The [frozen] exceptions copied from B0 do not cover B1's new nets.
     - low
     - B1's nets are named ``b1_*`` and listed with their reason.
     - sign-off on B1 (frozen): in r36 it named one more router VIA12 (``net11222``); in r40 it passes with B1's own nets and the tie nets by pattern; on release 1.2's A0 B0's list needed ``net10675`` (run record r42), B1's is not checked there yet
   * - B1R-10
     - An XOR of B0 and B1 that only lists the layers that differ cannot
       fail.
     - low
     - It fails on any difference outside M2 to M7 and V1 to V6, and has a
       fault case.
     - ``make b1-xor`` and ``b1-xor-fault`` (run record r40: B1 against B0 differs on M2 to M7 and V1 to V6 only, and an added M8 box fails the XOR)
   * - B1R-11
     - ``mk/b1.mk`` took the testbench patch by wildcard, so a missing patch
       gave B0's bench without a message, and the verification plan had no
       B1 section.
     - low
     - The patch is a plain prerequisite, and Verification has a Revision B1
       section with the cases.
     - ``make b1-src``; Verification, Revision B1
   * - B1R-12
     - ``make signoff`` had no branch for B1, and the plan named only part of
       the own checks that B0's branch runs.
     - low
     - B1 has a branch of its own that starts once B0's database exists and
       runs B0's own checks on B1.
     - ``make signoff``, whose B1 branch has not run yet
   * - B1R-13
     - A spare cell whose island's tie wire runs over its pins on M2 splits
       the tie net when its pins leave it, and the tie net is then routed
       again among change 3's own wires: in r36 the rounds ended with 5
       markers on ``spare_17_tie_lo``.
     - medium
     - The change script takes a cell only where the tie net, cut as the
       wire surgery cuts it, stays joined by its own wire and leaves no
       piece under the minimum area, and where its pins' tie vias keep the
       M2 spacing once they go to different nets.
     - ``make b1-eco`` (run record r40: no tie net routed, clean in four rounds)
