r17: A0 by one make signoff from a clean checkout
=================================================

Run r17 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit f468f23 with an empty ``build/``, started at 21:03:51 UTC and ended
at 23:54:48 UTC with exit status 0: 2 h 50 min 56 s, 17.5 GB of peak memory.
The run did the flow to GDS (variant ``base``), the ECO stage (variant
``base_eco``), then ``signoff run signoff/awka_dtf.toml -j 8 -D
variant=base_eco --record`` and every own check on the ECO's database.
B0 trials at 4 threads, and sign-off runs on them at 2 to 4 jobs, shared
the machine from global placement on.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 3 min 57 s
   * - floorplan, macros, taps, grid
     - 58 s
   * - placement (global placement 17 min 45 s)
     - 21 min 34 s
   * - clock tree and its repair
     - 6 min 9 s
   * - global route and repair
     - 13 min 30 s
   * - detailed route (iterations 35,713, 6,147, 5,082, 160, 5, 0)
     - 42 min 18 s
   * - fill, final report, GDS
     - 6 min 15 s
   * - ECO stage, with its final report and GDS
     - 33 min
   * - sign-off run
     - 26 min
   * - own checks and views
     - 15 min

The router itself took 36 min 4 s of the detailed-route stage, against 98.6
min for r12; its iteration counts are close to r12's (36,580 and 6,264 after
the first two).

The flow and the ECO stage
--------------------------

The flow's database read setup +4.30 ps at SS and hold -6.71 ps at FF on the
ECO stage's extraction, against -14.64 and -8.19 ps for r12. This flow
assigns the clock nets no rule where r12's assigned an emptied one.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold at FF (ps)
     - changes
   * - start
     - +4.30
     - -6.71
     -
   * - ``7_1_setup``
     - +16.62
     - -6.71
     - 6 cells to SLVT on 5 endpoints
   * - ``7_2_hold``
     - +16.62
     - +1.23
     - 151 and 12 endpoints, 163 BUFx2, 315 nets routed again (473, 22, 18
       and 0 violations)
   * - ``7_3_clock``
     - +16.54
     - +1.23
     - 8 leaf buffers from SLVT to LVT, skew 81.0 to 78.2 ps before the last
   * - ``7_4_hold_vt`` and ``7_5_close``
     - +16.54
     - +1.23
     - none needed

Sign-off
--------

``SIGNOFF PASS awka_dtf: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. ``runs/signoff.csv`` is this run's record. Its
figures, with the worst paths::

  setup/func/SS  +16.5 ps, g_lane[2].u_coder.pkt_len[3]$_DFF_P_/QN to u_packer.bundle_q[305]$_DFF_P_/D
  setup/func/TT  +214.6 ps; setup/func/FF +252.7 ps
  hold/func/FF   +1.2 ps, u_packer.row_seq[4]$_SDFF_PN0_/QN to u_spec_store.g_macro[6].sram.macro/addr_in[4]
  hold/func/SS   +16.4 ps; hold/func/TT +9.1 ps (lane3_addr[43] to its capture register)
  port skew      25.0 ps at SS (limit 44.4), 0 of 826 port registers over
  power          93.94 mW at TT on the workload, 49.57 mW of it in the SRAMs
  IR drop        1.97% on VDD (13.8 mV), 1.48% on VSS
  DRC            258 rules on 72 of 357 windows, 0 violations; 43,390 markers in 17 stock rules not judged
  placed cells   85,062; cell area 13,329.9 um2

The hold margin at FF, 1.2 ps on an SRAM address pin, is the ECO stage's
prediction to the picosecond. The stage buffers every endpoint under 5 ps,
and the detailed route of the new nets then moved neighbouring wires; the
stage's last Vt step acts only on negative slack. The SRAM paths rest on
its typical-only view with a 10% derate, so this figure is an estimate.

Own checks
----------

- Clock report: ``clk_core`` insertion 332.2 ps and skew 78.0 ps at SS,
  231.3 and 55.5 ps at FF, within 350 and 80 ps.
- Floorplan: core 204.50 x 157.68 um, aspect 1.297, 52.7%; SRAM rows as
  planned; pins 258 east, 18 north, 39 south, 539 west; 17 chains
  (800 to 801 on ``clk_core``, 854 on ``clk_ring``); spares 1.76% of 85,011,
  farthest cell 18.3 um; SLVT 14.3%. ``check_floorplan: all targets met``.
- Placement and supplies: legal, 8 macros legal, supplies connected.
- Scan shift simulation of ``6_final.v`` through all 17 chains: SCAN SHIFT
  PASS.
- Four-state reset check: RESET X PASS.
- Hand-off views and their check: VIEWS PASS.

The layout picture of this database is ``r17_final.png``.
