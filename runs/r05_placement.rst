r05: placement at 12 streams
============================

This was the baseline that CI repeated through global placement until the
frozen RTL of r08. The outline step sized the core at 203.904 x 157.680 um
(52.7%, 1.293:1) from 10,165.2 um2 of cells, 981.2 um2 of scan growth, 186 um2
of taps and 5,617.9 um2 of SRAM. The floorplan check reads::

  outline: core 203.90 x 157.68 um, aspect 1.293, utilisation 52.6%
  scan: 13656 flops, 17 chains, clk_core lengths 800 to 801, clk_ring length 854
  spares: 1470 cells, 1.95% of 75196, farthest cell 17.8 um, farthest SRAM pin edge point 16.3 um
  check_floorplan: all targets met

Worst setup paths at the slow corner end in the packer, at clock gate enables
and at the bundle register::

  u_packer.g_row[7].g_byte[39].byte_gate.icg/ENA (ICGx2_ASAP7_75t_L)  816.32  807.56    8.75 (MET)
  u_packer.g_row[4].g_byte[39].byte_gate.icg/ENA (ICGx2_ASAP7_75t_L)  816.24  800.64   15.60 (MET)

Setup is met with +8.8 ps and no negative slack, with scan flops, clock
gates, 5% derates and 27 ps of uncertainty in, but with ideal clocks. The
paths into the 512 byte clock gates of the packer buffer will lose the gates'
own insertion once the tree is built, so they are the first to watch.

Hold at the fast corner shows -4.5 ps on scan inputs and SRAM inputs before
any repair. The early sign-off run on this database passes lock, placement,
exceptions, constrained and sdc.

Not run: clock tree, routing, and every sign-off check that needs them.
