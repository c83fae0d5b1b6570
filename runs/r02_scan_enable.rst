r02: first placement, scan enable on the critical path
=======================================================

The first placement closed with a worst setup slack of -1,869 ps, but every
failing path started at ``scan_en``::

  u_packer.g_row[7].g_byte[58].byte_q[3]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  810.84 2680.08 -1869.24 (VIOLATED)
  u_regs.g_range[5].high_q[42]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  748.84 1487.20 -738.36 (VIOLATED)

The flow constraints left ``scan_en`` free, so that shift paths get hold
repair, but also gave it the functional input delay of 355 ps against the
888.888 ps clock. The enable fans out to all 14,431 scan flops. Between
registers the worst path had +27.0 ps, into ``u_packer.bundle_q``.

Fix: the enable changes only while the clocks run at the 10 ns shift period,
so the flow constraints give its paths to the SE pins 5 ns and no hold check.
The mode constraints are unchanged, since they hold ``scan_en`` by case
analysis.

The resizer then buffers the enable for slew in chains more than 40 buffers
deep (1,133 buffers in 9 nets), which met 5 ns easily but is not a tree. The
floorplan check had to follow a thousand buffers to trace the SE pins back to
the port. A proper buffer tree for ``scan_en`` is still open.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - WNS (ps)
     - -1,869.2
     - +7.4
   * - TNS (ps)
     - -10,430,998
     - 0
