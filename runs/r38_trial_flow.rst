r38: the flow of release 1.2 through A0's release bars
=====================================================

Run r38 is the first flow with global placement off ``scan_en`` (run r32),
the slew repair at SS and FF (r34) and the ECO stage's route of changed
nets with the clock rule kept on M3 to M7 (r37), from synthesis to A0's
release bars, and then B0's ECO, at 8 threads. Synthesis to global route ran
from 20:20 to 21:03 UTC on 28 December with the flow files of commit
f4652c7. Two attempts at detailed routing then were stopped by the kernel's
out-of-memory killer beside other routes. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` at f4652c7 went on from detailed routing at 02:08 on
29 December, with the hold step of commit bcf2936 (``eco_hold.tcl``) copied
in before the ECO stage began. It ended at 05:08 with exit status 2, since
B0's rule check of round 3 was killed for memory beside two other ECO runs
and a sign-off run. It is a trial, not a release: the checkout was not one
commit throughout.

A0
--

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global route
     - 43 min
     - placement 8 min 9 s as in r32
   * - detailed route
     - 1 h 2 min
     - 38,162, 6,630, 5,758, ..., 310, 5, 0 violations, peak 15.2 GB
   * - ECO stage
     - 38 min
     - 42 nets of slew repair, 47 hold buffers, 166 nets routed in one
       attempt in 16 min 24 s, ``clock_rule_spacing: PASS``
   * - ``signoff run --record``
     - 26 min
     - SIGNOFF PASS, 28 checks
   * - own checks and views
     - beside B0's ECO
     - clock tree, floorplan, placement and supplies, scan shift (17
       chains), four-state reset, views: all pass
   * - ``signoff run --release``
     - 
     - SIGNOFF PASS, 29 checks

.. code-block:: text

   ECO start, slow: setup 11.68 ps, TNS 0.00 ps, hold 2.17 ps
   ECO after hold buffers, extracted, fast: setup 250.18 ps, TNS 0.00 ps, hold 1.87 ps
   clock_rule_spacing: PASS
   ECO hold step: routed in attempt 1 with ECO_HOLD_ROUTE=changed
   SIGNOFF PASS awka_dtf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awka_dtf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures of A0 against release 1.1's (run r31):

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r38
   * - setup at SS, TT, FF (ps)
     - +14.9, +210.6, +257.6
     - +16.9, +225.2, +333.1
   * - hold at FF, SS, TT (ps)
     - +4.5, +12.1, +8.6
     - +1.9, +17.9, +9.9
   * - worst slew at SS and FF (ps, limit 320)
     - 280.0, 305.4
     - 239.7, 238.7
   * - clock insertion and skew at SS (ps)
     - 241.8, 45.6
     - 243.9, 46.3
   * - port skew of ``clk_core`` at SS, mean arrival (ps)
     - 15.0, 207.4
     - 12.2, 206.4
   * - power at TT on the workload (mW)
     - 83.31
     - 83.31 (clock network 9.52, leakage 1.32)
   * - IR drop on VDD
     - 1.65%
     - 1.66%
   * - placed cells, cell area
     - 83,149, 12,354.3 um2
     - 83,315, 12,375.8 um2

Hold at FF is thinner than in release 1.1. The four worst paths run from
packer flops into ``wd_in`` of SRAMs 2 and 4 (+1.9, +3.1, +4.5 and +4.5 ps,
with the 8 ps hold uncertainty of the constraints). The ECO stage's hold
repair brought them to its 5 ps margin on the setup step's extraction, and
the route of the changed nets made them faster by up to 3.1 ps. The SRAM's
view is typical only, so these figures are estimates. The A0 final database
is ``base_eco/6_final.odb`` md5 0e114db0..., the flow's ``base/6_final.odb``
93da3eaa.

B0
--

B0's ECO on this A0 at commit f4652c7's B0 scripts placed change 1 on
``spare_44`` and change 2 on ``spare_18`` (161.8 um to its six sources,
against 136.3 um on 1.1's A0). Its check after round 2 found 8 markers that
A0 does not have, all Corner Spacing, against 4 on 1.1's A0. Round 3's
route was clean (19 nets in 352 s), and its check was killed for memory, so
B0 has no result from this run. B0's and B1's ECO on this A0 with the
scripts of runs r39 and r40 is run r42.

``runs/r38_final.png`` is A0's routed layout.
