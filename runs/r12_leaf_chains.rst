r12: chains by clock leaf and a setup margin, to GDS
====================================================

Run r12 is ``make finish FLOW_VARIANT=a2`` at 8 threads on commit 8ee14b2,
with the frozen RTL and outline, followed by ``make eco FLOW_VARIANT=a2``
(variant ``a2_eco``) with the ECO stage of commit d6fcb27. It changes three
things against r09, each from r09's or r10's reports.

Scan chains by clock leaf
-------------------------

On r10, 5,885 of the block's 11,243 hold buffers sat on scan hops between
flops of two different leaves of the clock tree, and the 4,520 hops inside a
leaf had none. The tree stage now orders each chain again, leaf by leaf, keeps
each chain's flops, ends it on the flop nearest its scan output, and buffers
the scan ports::

  [INFO FLW-0976] Scan hops across clock leaves: 9085 before, 2402 after; 8 unloaded buffers removed
  [INFO FLW-0977] 34 scan port buffers inserted

Setup margin
------------

r09's repair at global route ended at +0.04 ps, and sign-off read -22.7 ps on
its extracted layout. Setup is now repaired to 30 ps (``SETUP_SLACK_MARGIN``),
with 20% of slew and 10% of capacitance in hand. The tree stage reached
+30.2 ps and global route +30.1 ps on their own parasitics. Global route had
no overflow (M2 43.4%, M3 40.9%), and detailed routing took 98.6 minutes to
zero violations, against 107 for r09.

The extracted layout still read -14.6 ps (TNS -37.7 ps, hold -12.8 ps) at the
start of the ECO stage, so the gap between global-route and extracted timing
on the worst path was about 45 ps, not the 23 ps that r09 had shown. The
margin halved the miss and cut the TNS tenfold, and the ECO stage took the
rest.

Hold buffers by class
---------------------

Counted by ``scripts/hold_buffers.tcl`` on the flow's final databases, before
the ECO stage:

.. list-table::
   :header-rows: 1

   * - class
     - r09 (``a1``)
     - r12 (``a2``)
   * - scan hop, shift mode
     - 4,756
     - 1,305
   * - port paths
     - 2,033
     - 1,805
   * - SRAM inputs
     - 1,698
     - 1,462
   * - shadow capture and restore
     - 344
     - 404
   * - other
     - 880
     - 999
   * - total
     - 9,711
     - 5,975

Standard cells fell from 88,416 to 84,938 at the same synthesised netlist,
despite the larger setup margin. The SLVT share rose from 13.6% to 14.3%.
Port and SRAM hold buffers have structural causes that the flow cannot remove
without an RTL change: input ports are timed from the mean clock arrival with
a minimum input delay of 0, so a port register clocked after the mean needs
delay, and the SRAM's inputs need about 50 ps of hold at every corner.

The routed layout before the ECO stage is ``r12_final.png`` (``make
final-image FLOW_VARIANT=a2``).

The clock spacing rule was fixed in ``post_cts.tcl`` while r12's tree stage was
running, after it had read the script, so r12's clock nets have minimum
spacing like r10's.

ECO stage
---------

The ECO stage started from the flow's extraction and met setup in its first
round, within 0.3 ps of its prediction, but missed hold once the layout was
extracted again::

  ECO start: setup -14.64 ps, hold -12.83 ps, TNS -37.70 ps
  [INFO FLW-0980] Round 1: 0 port buffers inserted
  [INFO RSZ-0046] Found 853 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 639 hold buffers.
  ECO round 1, estimated: setup 23.66 ps, hold 5.24 ps, TNS 0.00 ps
  [INFO FLW-0981] Round 1: 2193 nets to route again
  [INFO FLW-0982] wires on u_packer.g_row\[0\].g_byte\[59\].byte_q\[7\]$_DFF_P_ taken up after DRT-1231
  ECO round 1, extracted: setup 23.90 ps, hold -16.77 ps, TNS 0.00 ps

No scan port needed a buffer any more. Hold repair ran on pin loads alone for
the new nets this time, and hold still came out 22 ps worse than predicted,
as in r11, so the wire loads were not the cause. The ASAP7 Liberty has no wire
load model, so unrouted new nets were timed without wire, which errs on the
safe side for hold. The remaining suspect, not yet shown, is that the stage
reroutes every net whose cells changed master, so a flop's threshold swap
during setup repair reroutes its whole clock leaf and moves that leaf's
arrival.

Detailed routing hit the access fault DRT-1231 on a packer flop after its
second iteration (251 violations). The stage took up that cell's wires and
routed again, and the second route went 3,108, 251, and then 251 for 62 more
iterations, ending with 251 violations (125 shorts, 63 end-of-line keep-outs,
42 metal spacing, scattered over the die). The first route of r11, with the
same retry, had ended clean. The second round began on this database, with
the violations still in it, and stopped in its slew repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew11848/Y' and net 'net11845' at grid (200355, 94335): found route to 1 pins,

The second ``global_route -start_incremental`` of one session gave the
resizer a global route that reached one pin of that net. r12 therefore has no
final database and no sign-off run. Before the next run the stage needs
either one round a session (a second round as a new run of the stage on the
written database) or fresh global routes between rounds, a hold margin that
covers the 22 ps seen twice, and a look at the clock leaves that it
reroutes.

Sign-off of the flow's database
-------------------------------

With no ECO database, the flow's own final database went through the whole
sign-off run (``signoff run signoff/awka_dtf.toml -j 8 -D variant=a2``, 20
minutes). 27 checks pass, electrical among them now that the flow buffers
the scan ports and keeps slew in hand, and ``scan_out[15]`` meets its budget.
What fails::

  setup/func/SS  -0.014644 ns, g_lane[2].u_coder.pkt_len[0]$_DFF_P_/QN to u_packer.bundle_q[538]$_SDFF_PN0_/D; 6 of 28441 endpoints miss, by 0.0377 ns in all
  hold/func/FF   -0.008192 ns, u_packer.row_seq[4]$_SDFF_PN0_/QN to u_spec_store.g_macro[7].sram.macro/addr_in[4]; 30 of 27671 endpoints miss, by 0.06816 ns in all
  hold/shift/FF  the same 30 SRAM address paths

and the record row, which waits for a run that passes slack. Power is
94.1 mW and IR drop 1.97% (both estimates on the SRAM's typical-only view),
and DRC and LVS pass.

The own checks on the same database: the floorplan and placement checks
pass (SLVT 14.3%, spares 1.77%, farthest cell 18.3 um), and the scan shift
simulation passes through all 17 reordered chains. The clock report reads
333.0 ps of insertion and 80.1 ps of skew at SS, 0.1 ps over the
specification's 80 ps (r10: 65.4 ps), and 234.7 ps and 59.0 ps at FF. The
wider skew is not yet explained; the tree stage's settings did not change.

The pending list now gives these figures, and the row for ``scan_out[15]``
is gone.
