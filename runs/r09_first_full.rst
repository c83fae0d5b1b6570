r09: first pass to GDS and the whole sign-off run
==================================================

Run r09 continues r08 (variant ``a1``, 8 threads, ``OR_SEED`` 1) through
global routing, detailed routing, fill and GDS with the flow's settings
unchanged, and then runs ``signoff run signoff/awka_dtf.toml -D variant=a1``
with every check. It is the first run of the frozen RTL and outline.

Routing
-------

Global routing found no overflow on any layer, so the floorplan and density
were kept. The congestion report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              701456        309408           44.11%             0 /  0 /  0
  M3              974971        394967           40.51%             0 /  0 /  0
  M4              749094        217574           29.04%             0 /  0 /  0
  M5              777039        113807           14.65%             0 /  0 /  0
  M6              549956         43035            7.83%             0 /  0 /  0
  M7              557024          2901            0.52%             0 /  0 /  0
  Total          4309540       1081692           25.10%             0 /  0 /  0

.. image:: r09_congestion.png

The map shows the densest routing in the band between the SRAM rows, where
the packer and the store control sit, and none at the channel mouths.

With global-route parasitics, setup fell from 0.00 to -74.8 ps (461
endpoints, all in the packer's bundle and byte-gate enables) and repair
brought it back to +0.04 ps, with 1,274 more hold buffers. Detailed routing
took 107 minutes with 8 threads: 37,584 violations after the first pass,
6,329 after the second, none at the end.

.. image:: r09_final.png

Sign-off
--------

The run took 20 minutes with 8 jobs. It passed 25 checks, among them drc,
lvs, routing, grid, ir, power, clocks, sdc, constrained, exceptions, equiv,
rtl, gatesim and the bench on both netlists. Four failed:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
   * - crossings
     - ``u_txn_ctrl.core_ready`` unlisted; the shift-mode reset entry and
       the ``core_ready_q`` entry matched nothing
     - synthesis names the register after the output it drives, and sign-off
       does not search shift mode; both entries are corrected
   * - slack
     - setup -22.7 ps at SS (46 endpoints, -381 ps in all, worst
       ``g_lane[0].u_coder.pkt_valid`` to ``u_packer.bundle_q[434]``); hold
       -10.4 ps at SS from ``scan_in[10]`` and -6.1 ps at FF into SRAM
       write data (24 endpoints)
     - extracted parasitics against the router's estimates, and scan inputs
       that meet their flops with no port buffer
   * - electrical
     - slew up to 364 ps against 320 ps on 51 pins at FF, all on one net
       (fan-out 140 behind a BUFx24 placement buffer); 17 scan ports with no
       buffer
     - the scan ports are created after the flow buffers its ports
   * - record
     - no row in ``runs/signoff.csv``
     - first full run

Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ns)
     - -0.0227 / +0.1707 / +0.2512
   * - hold slack, func SS / TT / FF (ns)
     - -0.0104 / -0.0044 / -0.0061
   * - clock latency, skew, port skew (ns)
     - 0.2644, 0.060, 0.0266
   * - placed cells, cell area
     - 88,467, 13,588 um2
   * - utilisation (cells, taps and macros)
     - 59.9%
   * - wire length, vias
     - 640,291 um, 1,051,597
   * - power at TT on the workload
     - 94.6 mW (49.6 mW in the SRAMs, 20.2 mW in the clock)
   * - static IR drop
     - 1.99% (13.9 mV)
   * - DRC, router violations
     - 0, 0

The project's own checks on the same database all passed: the clock report
with the flow's extracted parasitics (insertion 318.1 ps and skew 65.5 ps at
SS, 235.4 ps and 59.7 ps at FF), the floorplan check (52.7% at the
floorplan, pins and macros as planned, 17 chains, spares 1.70% with the
farthest cell 18.1 um away, SLVT 13.6%), the placement and supply check, and
the scan shift simulation of ``6_final.v`` (all 17 chains, 138 s).

What r09 leaves to the ECO stage (run r10): the setup and hold misses, the
slew on the one net and the scan port buffers.
