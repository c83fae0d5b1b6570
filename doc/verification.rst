Verification
============

The block is verified at three levels. Two Murphi models check the event and
row protocol and the packer-to-output pipeline (see the Awka-DTF plan, section
Protocol models). A Python reference model codes and decodes the record stream
and writes a byte-exact case for the testbench. The self-checking top-level
testbench, written from the Awka-DTF interface, drives the block at its ports
and decodes every beat it sends.

Testbench runs
--------------

Each run is one plusarg of ``tb/awka_dtf_tb.sv`` and ends in ``BENCH PASS``.
All eleven together take about 6 s of simulation.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - four records a cycle at about 7 bytes a packet; prints
       ``records_per_cycle`` over a window without transactions and
       ``drain_bytes_per_cycle`` over a backlog of committed rows
   * - ``txn``
     - every line of the transaction table, records in event cycles, stray
       and nested events, A0 abort and begin, the idle marker held back by a
       begin; status counters over the ring
   * - ``overflow``
     - refusals outside and inside transactions, a transaction larger than
       the store, begin and abort pairs with the store full, an admission
       burst of wide records; every refusal accounted for by markers
   * - ``credits``
     - 0, 1 and 2 credits, slow and bursty returns, the minimum grant of
       5 + F credits for one beat a cycle
   * - ``ranges``
     - include, exclude and speculative flags; a range rewritten and applied
       while records flow
   * - ``ring``
     - every register, hop forwarding, responses passing through, error and
       unavailable answers, snapshot consistency
   * - ``latency``
     - a row-completing record at both slot alignments, by C12; an
       address-delta sweep across every sign boundary on every lane
   * - ``resets``
     - each reset alone in mid-traffic and at its minimum length, both
       together, and a reset in every ring cycle of an apply and of a
       snapshot
   * - ``vectors``
     - byte-exact rows against the reference model, including the first three
       Murphi counterexamples
   * - ``random``, seeds 1 and 2
     - constrained-random mix with the scoreboard on

Coverage
--------

All runs together cover 100% of the RTL's lines (503 of 503) and 96.9% of its
branches (247 of 255), measured by sign-off's coverage check in ``make bench``
on the RTL with clock gates of 16 registers.
The branches not reached are in the packer. No exclusion is used.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and redraws those that are proved to change nothing or are set
aside by rule. In the latest run (``signoff run --only mutants`` on the frozen
RTL and the committed testbench) it caught 28 over all modules, with 3 proved
equivalent, 1 set aside and 2 surviving (93.3%), and all 20 in control logic,
with 1 proved equivalent (100%). Both survivors are in the packer and are
argued below to change no port under any legal input. Those are arguments,
not proofs, and both mutants also pass all eleven runs.

``before_end`` bit 175 stuck at 0
  ``before_end[k]`` is ``k < end_pos``, and ``end_pos`` is the fill offset
  (at most 63) plus the bundle length (at most 80), so it never exceeds 143
  and bit 175 is 0 in every reachable state. The mutant holds the bit at the
  value it always has, so no test can catch it, and it still survives. The
  bound is checked as ``packer_window_end`` (see Packer bounds).

``fill_copy_q`` bit 95 stuck at 1
  The bit forces one step of the bundle rotation for bundle bytes 64 to 79
  bound for row bytes 60 to 63. It differs only when the fill offset is 31 or
  less, and then a bundle byte would have to end past byte 124 of the buffer
  window to be written there, while a bundle ends at most at 31 + 80 = 111.
  The rotated value feeds nothing else. No test can see a value that is never
  written, so this mutant still survives too. The bound is checked as
  ``packer_low_fill_end``.

Packer bounds
-------------

The two bounds behind the survivors are checked at every core edge after
reset by ``tb/awka_dtf_packer_bounds.sv``, which is bound into the packer.
``packer_window_end`` fails when ``end_pos`` passes 143, and
``packer_low_fill_end`` fails when it passes 111 with the fill offset at 31 or
less. Both call the testbench's failure routine. Sign-off's bench may not reach
inside the design (its design check refuses the bind as ``bench/inside``), and
sign-off runs the mutants on a flat netlist in which the packer's signals no
longer exist. So the bounds run only in ``make packer-bounds``, which builds
the testbench with them on the RTL and repeats all eleven runs. All eleven
pass, and they come close to both bounds: the largest ``end_pos`` seen is 140,
and 110 with the fill offset at 31 or less, both in the ``overflow`` run.
``make packer-bounds-fault`` lengthens the idle marker to 120 bytes in a copy
of the RTL and passes only when both checks fail.

Reset check
-----------

``make reset-check`` simulates the block in Icarus, which keeps unknown
values, on a netlist that Yosys flattens from the RTL without optimisation
(Icarus cannot read the packer's loop over an unpacked array). Every register
and the SRAM contents start unknown. Both resets are held for their minimum
length and released in either order, and again after 500 idle core cycles.
From the end of each domain's quiet time, ``trace_valid`` and
``ring_out_valid`` must be known at every edge, ``ring_out_valid`` must be
low through the ignored edges, ``scan_out`` must read 0, and every register
that a reset clears (102 in the core domain, 14 in the ring domain) must be
known. ``make reset-check-fault`` removes resets from copies of the RTL and
passes only when the check fails on each.

With idle inputs no single missing reset reaches a port, because a zero
credit count blocks every read, so most of the check's force comes from the
register list. The inputs are idle throughout, and registers without a reset
by design (staged registers and the data path) are not checked.

Scan shift simulation
---------------------

``make scan-sim`` simulates the gate-level netlist in Icarus with both resets
held inactive and ``scan_en`` high. It shifts a coded pattern, one for each
chain and longer than the longest chain, through all 17 chains at once and
checks each chain's length, order and polarity against the flow's chain file,
that no ``scan_out`` is unknown after the flush, and that the SRAM enables
stay low. A structure trace follows every SI, SE and clock pin back through
buffers, inverters and clock gates. CI runs it on the placed netlist, and
``make signoff`` on the final one (run r10: all 17 chains pass, 210 s).
``make scan-sim-fault`` swaps two neighbours' scan inputs and passes only when
chain 5 alone fails. The simulation has no timing, so hold on the shift paths
is left to sign-off's timing, and both clocks come from one testbench clock.

Revision B0
-----------

Revision B0's testbench is the A0 testbench with ``eco/b0_tb.patch`` applied
to a copy, and every run takes ``+rev=b0``. The patch adds two runs.
``b0_abort_begin`` runs sixteen short scripts, each from a core reset, with
abort and begin in one cycle, in consecutive cycles and in either order,
inside and outside a transaction, and commit, abort and begin together. After
the events it sends probe records on the stream that the script wrote, and
the decoder checks that each was coded against its own state for that
stream, which after an abort is the restored state. Where nothing was
refused it also checks against the reference model. ``b0_loss_flag`` reads
``STATE`` bit 2 after a fresh snapshot. It must read 0 before any loss and
after refusals outside a transaction, and 1 while and after a transaction
overflows the store, after a later transaction without loss, after a ring
reset alone, and after refusals in only the commit or only the abort cycle.
It must read 0 again after every core reset at its minimum length.

On the A0 RTL both runs fail: the five scripts in which an abort follows an
abort and begin show the probe coded against the aborted records, and every
expected 1 of the flag reads 0. With the patched RTL both pass, as do seeds 2
to 80 of the two runs, and the A0 runs give the same logs with the patched
testbench. The bench allows twelve runs, so B0's list drops ``random
+seed=2``. A probe can be refused right after back-to-back events, so each
script ends with a second probe a few cycles later.

Revision B1
-----------

Revision B1's testbench is B0's with ``eco/b1_tb.patch`` applied on top, and
every run takes ``+rev=b1``, which sets the B0 expectations as well, so B1 must
behave as B0 everywhere but at 0x03. The bench stays at twelve runs, and the
new checks sit in ``ring``:

* The burst of unmapped reads expects 0xB1 without error at 0x03 in B1 and
  the error bit with data 0 in A0 and B0. The same holds for a read of 0x03
  while an apply and a snapshot are pending.
* A table of scripted frames, each with its response and a mask of the bits
  that the interface leaves free, is sent in one burst and then in three
  random bursts with gaps of up to 3 bytes, whose filler bytes are often 0x03
  or 0x00. It reads every one-bit neighbour of 0x03 (0x01, 0x02, 0x07, 0x0B,
  0x13, 0x23, 0x43, 0x83) and 0x00, 0x04, 0x05, 0x1D, 0x8D and 0xC3, each
  between two reads of 0x03. It writes 0x03 with 0xB1, 0x00, 0xFF, 0x03 and
  random values, which must get the error bit and data 0, and it sends
  requests for other nodes (hop counts 1 to 127) and passing responses with
  0x03 in the address slot, which must pass unchanged. Afterwards 0x03, ``ID``,
  ``HANDSHAKE`` and all 106 staged registers are read back.
* At the end of the run 0x03 is read during a 2000-cycle core reset, through
  a core reset of minimum length, as the first and the second frame that the
  node takes after a ring reset, and with both resets together while the core
  is still in reset.

The patch also adds one step to ``b0_loss_flag``: a transaction that
overflows and commits in a cycle without records, after which the markers
must account for every refusal. Without it the new ring traffic let a control
mutant of the packer (``held_q != 16'd0`` stuck at 0) survive, which B0's bench
kills only by chance.

B1's bench passes all twelve runs. On B0's RTL the patched ``ring`` run with
``+rev=b1`` fails at the first read of 0x03 (71 failures, the first one in the
unmapped burst), and with ``+rev=b0`` it passes, which ``make b1-bench-fault``
checks in CI. Hand-edited copies of B1's RTL each failed the ``ring`` run: a
decode without the read command (writes to 0x03 answered without error), a
decode of ``address_q`` (0x07 reads 0xB1), one without the own-frame term (a
request for hop 89 answered), 0x03 flagged unavailable while the core is down,
and ``REVISION`` answered only from the second frame after a ring reset. These
copies are not kept as a make target. Mutants on B1 caught 28 of 30 in the
default draw, and the two survivors are the packer mutants of Mutants above. No drawn
mutant fell in B1's lines in seeds 1 to 3. The take and byte-count terms of the
decode are redundant in the RTL, since every use of ``revision_read`` is
already under them, so no test fails through the gap bytes alone.

Known weak points
-----------------

* The check that the admission burst really reached the limit (some records
  admitted and some refused in one burst) has not been seen to fail on a bad
  input.
* The idle-marker check for a begin relies on the plan's order of actions
  within one edge, which the interface does not state.
* Under Verilator every flop starts at zero, so "random start" in the
  ``resets`` run is only as random as the simulator's initial state.
  Sign-off's gate-level simulation starts from random states, but has not
  been run yet.
* The bench's checks for unknown values on ``trace_valid`` and
  ``ring_out_valid`` trip only in a four-state simulator. The reset check
  covers them after reset with idle inputs only.
