r22: first make signoff of the power tree, failed in the ECO stage
==================================================================

Run r22 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit 8bfb83d (the tree of run r20's trial c2, the trunk spacing rule,
the B0 ECO timed one corner a session, and ``make signoff`` building both
revisions), with an empty ``build/``, meant as release 1.1. It did not get
past the ECO stage, so neither revision was signed off.

Timeline (UTC, 27 December):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan
     - 14:22 to 14:28 (Yosys 3 min 35 s)
   * - placement
     - 22 min (global placement 17 min 48 s)
   * - tree
     - 6 min 8 s
   * - global route
     - 8 min 37 s
   * - detailed route
     - 53 min 57 s, iterations 37,177 / 6,517 / 5,282 / 194 / 13 / 1 / 1 / 0
   * - finish (fill, report, GDS)
     - about 5 min
   * - ECO stage, first invocation
     - killed at 16:18:36 in its hold step (exit status 137)
   * - ``make signoff`` again in the same checkout
     - 16:24:53; ECO stage from the start; failed at 17:15:40 (FLW-0994)

The first invocation's ECO hold step was stopped by the kernel's
out-of-memory killer, which took its router (15.4 GB) while run r21's ECO
router (16.6 GB) and a test of the make targets' chain on copies of r19's
databases ran on the same machine:

.. code-block:: text

   bash: line 1: 11627 Killed   /opt/orfs/tools/install/OpenROAD/bin/openroad ... eco_hold.tcl
   make[1]: *** [Makefile:839: run] Error 137

r21 was then stopped, and ``make signoff`` was started again in the same
checkout. It found the flow's databases up to date, merged the GDS again and
ran the ECO stage from the start:

.. code-block:: text

   ECO start, slow: setup -7.64 ps, TNS -18.86 ps, hold 13.55 ps
   [INFO FLW-0991] 28 cells swapped to SLVT for setup
   ECO after Vt swaps, slow: setup 15.00 ps, TNS 0.00 ps, hold 13.55 ps
   ECO start, fast: setup 260.17 ps, TNS 0.00 ps, hold -0.04 ps
   [INFO FLW-0992] 25 hold buffers inserted
   [INFO FLW-0993] 50 nets to route again
   [ERROR DRT-1231] Pin u_packer.g_row\[4\].g_byte\[37\].byte_q\[6\]$_DFF_P_/SE does not have access point
   [INFO FLW-0995] Wires on u_packer.g_row\[4\].g_byte\[37\].byte_q\[6\]$_DFF_P_ taken up after DRT-1231
   [INFO DRT-0199]   Number of violations = 852.
   [INFO DRT-0199]   Number of violations = 779.
   [ERROR DRT-1231] Pin u_packer.bundle_q\[54\]$_DFF_P_/D does not have access point
   [INFO FLW-0995] Wires on u_packer.bundle_q\[54\]$_DFF_P_ taken up after DRT-1231
   [INFO DRT-0199]   Number of violations = 1405.
   [INFO DRT-0199]   Number of violations = 1320.
   [ERROR DRT-1231] Pin u_packer.g_row\[7\].g_byte\[11\].byte_q\[1\]$_DFF_P_/D does not have access point
   [ERROR FLW-0994] Detailed routing failed: DRT-1231

Cause: the hold step's detailed route lost the access point of a pin of a
packer flop three times, each time on another flop, and the step allowed
three attempts. r19's hold step, on the old tree, routed its 315 nets with
no DRT-1231 (473 violations in its first iteration, 0 in its fourth);
r21's hold step, on the trial tree, hit it on packer and stream flops too.
Why the new tree's databases lose pin access in this step has not been
found. Each attempt that takes up a cell's wires left more violations for
the next (852, then 1,405 in the first iteration). On the stage's input
database (``7_1_setup.odb``), ``byte_q[6]`` of ``g_row[4].g_byte[37]`` lies
between a filler and a DECAPx2 and ``bundle_q[54]`` beside a DECAPx2, both of
which the hold step removes before it places its buffers, so a new buffer
may abut them; ``byte_q[1]`` of ``g_row[7].g_byte[11]`` lies between two
logic cells. Padding around the new buffers, or routing every net again
from its guides after a DRT-1231, are the next candidates; neither has been
tried.

The flow's own database before the ECO stage gives the new tree's figures
on the routed layout (``make clock-levels`` and ``make power-split`` with the
flow's SPEF and r19's workload activity; r19's column is its final database
with sign-off's TT parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r22
   * - tree cells of clk_core
     - 3,917
     - 2,300
   * - clock wire (fF), all purposes
     - 5,387.5
     - 4,785.4
   * - hold buffers at the tree stage / global route
     - 5,490 / 396
     - 5,546 / 190
   * - global route
     - no overflow, 792,563 um
     - no overflow; M2 43.4%, M3 41.0%
   * - clock network (mW, estimate)
     - 20.01
     - 9.54
   * - sequential / combinational (mW)
     - 11.71 / 12.63
     - 11.73 / 12.66
   * - leakage (mW)
     - 1.59
     - 1.32
   * - standard cells (mW)
     - 44.35
     - 33.94

Fix: the hold step now repeats its route as long as each attempt names a new
pin, up to eight attempts (run r23).
