r21: the trial tree through detailed routing, stopped in the ECO stage
======================================================================

Run r21 (variant ``c1``) took trial q1 of run r20 (BUFx12f root and levels,
BUFx6f leaves and gate drivers, no dummy loads) from r19's placed database
through the whole flow and into the ECO stage, at 8 threads, to see whether
detailed routing converges with a spacing rule on the trunk before any full
run of the new tree. Its rule was an earlier definition than the flow's: the
clock nets whose loads are all tree buffers or inverters, walked from both
clock ports, 167 nets, without the gate drivers. It had none of the later
changes of commit 03d21ca (one buffer behind each gate, BUFx12f SRAM leaves,
clk_ring in LVT). It ran beside run r22 and was stopped by hand in the ECO
stage's hold step, after the out-of-memory killer had stopped r22's ECO
stage (see r22), to free memory.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r21
   * - tree stage: SS insertion / skew (ps)
     - 345.0 / 77.1
     - 280.1 / 47.7
   * - tree stage: FF insertion / skew (ps)
     - 237.4 / 53.9
     - 183.6 / 30.6
   * - hold buffers at the tree stage
     - 5,490
     - 4,758
   * - detailed route, violations after iterations 0 and 1
     - 35,713 and 6,147
     - 37,047 and 6,324
   * - detailed route to 0 violations
     - 48 min 56 s
     - 64 min 8 s, beside r22's route
   * - ECO stage start, setup at SS
     - +4.30 ps (r17)
     - -17.58 ps
   * - after the Vt swaps
     - +16.54 ps
     - +15.12 ps
   * - ECO stage start, hold at FF
     - -6.71 ps (r17)
     - -5.08 ps
   * - standard-cell power, flow's final database (estimate)
     - 44.35 mW (with sign-off's parasitics)
     - 34.50 mW

The power figure is ``make power-split`` on the flow's final database with
its own SPEF and r19's workload activity: SRAMs 49.37 mW, clock network
10.24 mW, sequential 11.73 mW, combinational 12.54 mW, leakage 1.43 mW.

What it showed: the rule on 167 trunk nets left detailed routing as
convergent as r19's without a rule (iteration 0 at 37,047 violations against
r14's 66,078 with the rule on every clock net). The ECO stage's hold step hit
DRT-1231 on scan-enable pins three times and took up those cells' wires as it
is written to, with 419 violations left after its second iteration when it
was stopped; no final database came out of r21, and sign-off was not run on
it.
