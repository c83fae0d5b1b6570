r10: ECO on the routed database
===============================

Run r10 is ``make eco FLOW_VARIANT=a1`` on r09's routed database, in the
variant ``a1_eco``, followed by the flow's final report, the GDS and a whole
sign-off run (``signoff run signoff/awka_dtf.toml -D variant=a1_eco``). The
ECO read the flow's extracted parasitics, which gave the same worst setup
slack and TNS as sign-off had measured on r09 (-22.66 ps, -380.8 ps).

What the stage did, from its log::

  [INFO FLW-0980] 17 port buffers inserted
  [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
  [INFO RSZ-0094] Found 60 endpoints with setup violations.
      final |  0 | 32 | 0 | 0 | 2 | +0.0% | 10.129 | 0.0 | 0.0 | 0 | u_packer.bundle_q\[537\]$_SDFF_PN0_/D
  [INFO RSZ-0046] Found 1563 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1532 hold buffers.
  [INFO FLW-0981] 3159 nets to route again

The first trial let every cell move in legalisation, rerouted 10,617 nets
and stopped after 20 minutes on a scan flop's SE pin with no access point
(DRT-1231). In the run recorded here only new and resized cells moved. The
same pin failed again, the stage took up the wires on that flop and routed
again, and the second route reached zero violations in 50 minutes (3,418,
239, 144, 10, then 0).

Sign-off on the ECO database
----------------------------

Hold is met at every corner in both modes, and the slew and port-buffer
misses of r09 are gone. Setup is not met:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup slack, func SS (ns)
     - -0.0227 (46 endpoints, -0.381 in all)
     - -0.0328 (14 endpoints, -0.191 in all)
   * - output setup, func SS (ns)
     - met
     - -0.0205 (``scan_out[15]``)
   * - hold slack, worst corner (ns)
     - -0.0104
     - met
   * - pins over the slew limit
     - 51 at FF
     - none
   * - ports without a buffer
     - 17
     - none
   * - clock insertion and skew at SS (ps)
     - 318.1, 65.5
     - 316.5, 65.4

Both new setup misses come from buffers that the ECO's ``repair_design``
inserted, and the worst path shows the cause::

  7   10.0597    0.0542    0.0656    0.7457 v _079620_/Y (XNOR2x2_ASAP7_75t_L)
  2    1.8875    0.0146    0.0458    0.7915 v place8042/Y (BUFx24_ASAP7_75t_L)
  139  103.1330  0.1376    0.0537    0.8453 v wire21658/Y (BUFx8_ASAP7_75t_L)
  1    0.6452    0.0317    0.1812    1.0265 v _084329_/Y (OA211x2_ASAP7_75t_SL)

The slew repair moved the whole fan-out of 139 behind a BUFx8, which drives
103 fF. The repairs that followed saw no wire on the new nets (the log warns
EST-0027, no estimated parasitics), so they took that net as fast. On
``scan_out[15]`` a spare flop that ends chain 15 now drives two
HB1xp67 wire buffers and the new port buffer.

The stage also did not apply the flow's list of barred cells: its 1,532 hold
buffers are HB4xp67 and two wire buffers are HB1xp67, cells that the flow
keeps out of synthesis and repair. Sign-off does not judge that list, but the
next round must set it.

Next round, not run: set the barred cells, estimate parasitics on the nets
that the stage creates before timing repair, split the fan-out of 139 into a
balanced tree, and repair ``scan_out[15]`` against its output budget, all
from r10's database. Every other sign-off check of r10 is listed in
``runs.rst`` and the README.
