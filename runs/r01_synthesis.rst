r01: first synthesis and a floorplan that lost its exceptions
==============================================================

The first synthesis of the whole RTL at 16 streams gave 83,722 cells (83,714
standard cells and the eight SRAMs) and 16,504 um2, far above the estimate of
about 50,000 instances. The packer alone was about 39,000 cells.

The floorplan stage then stopped while reading back the constraints that it
had written itself::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
  Error: 2_1_floorplan.sdc, 1718 STA-0562

The written file held ``set_max_delay -from`` with an empty list. The scan
swap after the floorplan replaces every flop by its scan twin through
``dbInst_destroy`` and ``dbInst_create``, and the exceptions that named the
replaced registers went with them. A second cause showed up on the way: the
staged range registers are named ``u_regs.g_range[r].low_q``, which
``u_regs.staged_*`` did not match, so those crossings had no bound.

Fix: the crossings moved to ``constraints/awka_dtf_crossings.sdc``, which the
two mode constraints read and which names ``u_regs.g_range*_q*`` too. The flow
constraints bound the crossings clock to clock instead, which covers the same
paths and survives the swap. The early sign-off run on r05 passes the sdc,
constrained and exceptions checks with the mode constraints.
