Runs
====

Runs r01 to r05 are ``make place``, with 8 threads and ``OR_SEED`` 1, timed at
the slow corner (SS, 0.63 V, 100 C) with placement parasitics and ideal
clocks. Hold there is at the fast corner before the clock tree, so it only
shows what the tree and repair will have to fix. Runs r06 to r08 end at the
clock tree and its repair, and r09 and r10 go to GDS and through the whole
sign-off run, r10 after the ECO stage. r11 is a trial of the ECO stage in
rounds, r12 the full flow with chains by clock leaf and a setup margin, r13
the reworked ECO stage on r12's database, the first to pass sign-off, and r14
the flow with the clock spacing rule, stopped in detailed routing. r15 is
the metal-only B0 ECO on r13's database and r16 its reworked route. r17 is
A0 built and signed off by one ``make signoff`` from a clean checkout, and
r18 B0 on r17's database, also signed off. r19 is release 1.0, A0 and B0 by
one ``make release`` from a clean checkout, to the same databases as r17 and
r18. r20 to r23 are the clock tree for power: r20 trials of the tree stage
on r19's placement, r21 a trial tree through detailed routing, stopped in
the ECO stage, r22 the first ``make signoff`` of the new tree, which failed
in the ECO stage's hold route, and r23 the ECO stage again on r22's routed
database with more route attempts, and r24 the same with padding around
the new hold buffers. r25 is three trials of the ECO stage's hold route on
r22's database, the last of which routes the whole block again along its
guides. r26 is the second ``make signoff`` of release 1.1, whose A0 failed
sign-off on the slew of one net, and r27 the ECO stage with slew repair on
the same flow database, with A0's sign-off and B0. r28 is five trials of
B0's route on r27's A0 with the gaps of the route session's unseen markers
kept clear, and r29 the third release run of 1.1, built in steps, whose A0
is signed off with the release bars. r30 is B0's ECO on r27's A0 with the
M2 patch on short kept pads, the first to end its rounds clean on 1.1. r31
is release 1.1, A0 and B0 by one ``make signoff`` from a clean checkout, both
signed off with their release bars. r32 is global placement with the scan
enable off its pins, on copies of r31's pin-placed database and in CI, whose
placed database also went through the tree stage and global route. r33 is
trials of the ECO stage's route of its changed nets on r31's database, which
found why that route lost pin access and then routed them clean. r34 names
the pin and cause of release 1.1's worst slew at FF and tries the ECO stage's
new slew repair, whose route did not finish. r35 finds why B0's route needs
five rounds and tries a route session that sees the held wiring. r36 is
B1's ECO on r31's B0, whose rounds did not end clean. r37 is the ECO stage
with slew repair and the route of changed nets on r31's flow database, r38
the flow of release 1.2 through A0's release bars, r39
B0 on r31's A0 with the held metal near the route laid as obstructions in
the route session, r40 B1 on r31's B0 with spare cells that leave their
island's tie wire joined, r41 B0's ECO with the script shared with B1
on r31's A0, r42 B0 and B1 on r38's A0, and r43 B1's last round of r42
again with markers at kept-clear boxes counted out. Cells are placed standard cells without
taps, fill and decap (``scripts/cell_count.tcl`` or sign-off's placement
check), and area is the synthesised cell area with the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - ``N_STREAMS``
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - r01
     - 16
     - synthesis; floorplan failed
     -
     -
     -
     - not run
     - not run
     - 16,504
     - 83,714 synthesised
   * - r02
     - 16
     - placement
     - -1,869.2
     - -10,430,998
     - -4.8
     - not run
     - not run
     - not recorded
     - not counted
   * - r03
     - 16
     - placement
     - +7.4
     - 0
     - -4.9
     - not run
     - not run
     - 16,125
     - 77,825
   * - r05
     - 12
     - placement
     - +8.8
     - 0
     - -4.5
     - not run
     - not run
     - 15,669
     - 75,196

   * - r06
     - 12
     - clock tree and repair
     - -0.55
     - -0.55
     - -58.3
     - not run
     - not run
     - 15,669
     - 94,546

   * - r07
     - 12
     - clock tree and repair
     - 0.00
     - 0
     - +3.8
     - not run
     - not run
     - 15,669
     - 89,836

   * - r08
     - 12
     - clock tree and repair
     - 0.00
     - 0
     - +3.75
     - not run
     - not run
     - 15,766
     - 87,143

   * - r09
     - 12
     - GDS and sign-off
     - -22.7
     - -381
     - -10.4
     - 0
     - 0
     - 15,766
     - 88,467

   * - r10
     - 12
     - ECO, GDS and sign-off
     - -32.8
     - -191
     - met
     - 0
     - 0
     - 15,766
     - 90,021

   * - r11
     - 12
     - ECO trial on r09, stopped in its second round
     - +9.5
     - 0
     - -17.5
     - 0
     - 0
     - 15,766
     - not counted

   * - r12
     - 12
     - GDS and sign-off; its ECO stage failed
     - -14.6
     - -37.7
     - -8.2
     - 0
     - 0
     - 15,766
     - 84,989
   * - r13
     - 12
     - ECO on r12's database, sign-off pass
     - +15.3
     - 0
     - +2.7
     - 0
     - 0
     - 15,766
     - 85,165
   * - r14
     - 12
     - detailed routing, stopped after 1 h 54 min
     - +30.4 (global route)
     - 0 (global route)
     - not measured
     - 0
     - 14,682 after iteration 1
     - not recorded
     - not counted
   * - r15
     - 12
     - B0 metal-only ECO on r13's database, sign-off fail
     - +15.2
     - 0
     - +3.3
     - not run
     - 17 router violations, 2 shorts
     - 15,766
     - unchanged
   * - r16
     - 12
     - B0 route reworked, on r13's database, sign-off fail
     - +15.2
     - 0
     - +3.3
     - not run
     - 12 routing markers, 1 DRC marker
     - 15,766
     - unchanged
   * - r17
     - 12
     - ``make signoff`` from a clean checkout, sign-off pass
     - +16.5
     - 0
     - +1.2
     - 0
     - 0
     - 15,766
     - 85,062
   * - r18
     - 12
     - B0 metal-only ECO on r17's database, sign-off pass
     - +16.5
     - 0
     - +1.2
     - 0
     - 0
     - 15,766
     - unchanged
   * - r19
     - 12
     - release 1.0: ``make release`` from a clean checkout, A0 and B0, sign-off and release bars pass
     - +16.5
     - 0
     - +1.2
     - 0
     - 0
     - 15,766
     - 85,062
   * - r20
     - 12
     - tree trials on r19's placement; trial p2 to global route (standard cells 33.8 mW estimated at the tree stage for the chosen tree, 44.0 mW for r19's)
     - +30.1 (p2, flow at global route)
     - 0
     - +5.0 (p2, flow at global route)
     - 0
     - not routed
     - 15,766
     -
   * - r21
     - 12
     - trial tree to GDS, stopped in the ECO stage's hold route (standard cells 34.5 mW estimated on the flow's final database)
     - -17.6 (ECO stage's extraction, before its swaps)
     - -47.7
     - -5.1 (same)
     - 0
     - 0 after detailed route
     - 15,766
     -
   * - r22
     - 12
     - ``make signoff`` of the new tree: routed and finished; ECO stage failed in its hold route (FLW-0994); standard cells 33.9 mW estimated on the flow's final database
     - -7.6 (ECO stage's extraction, before its swaps)
     - -18.9
     - -0.04 (same)
     - 0
     - 0 after detailed route
     - 15,766
     -
   * - r23
     - 12
     - ECO stage again on r22's routed database, up to eight route attempts; stopped by hand in its fifth attempt, not converging
     - +15.0 (ECO stage, after its swaps)
     - 0
     - -0.04 (ECO stage's start, fast)
     - 0
     - not finished
     - 15,766
     -
   * - r24
     - 12
     - ECO stage on r22's routed database with one site of padding around the new hold buffers; the first route attempt lost the same pin as r22's (DRT-1231); stopped by hand
     - +15.0 (ECO stage, after its swaps)
     - 0
     - -0.04 (ECO stage's start, fast)
     - 0
     - not finished
     - 15,766
     -
   * - r25
     - 12
     - ECO stage's hold step on r22's routed database: one lost pin per attempt in new sessions (t), the same lost pin with two buffers (b), and the whole block routed again along its guides (c), which converged
     - +15.2 (ECO stage's extraction, trial c after its last swaps)
     - 0
     - +4.65 (same, fast)
     - 0
     - 0 after detailed route (c)
     - 15,766
     -
   * - r26
     - 12
     - ``make signoff`` of release 1.1 (flow at f9735b9, then 0a8e0d4): A0 SIGNOFF FAIL on electrical alone (74 pins of one net over the 320 ps slew limit); power 83.31 mW, standard cells 33.74 mW; B0's ECO failed its rule check after four rounds
     - +15.2 (sign-off)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0 (sign-off's DRC passes)
     - 15,766
     - 83,148
   * - r27
     - 12
     - ECO stage with slew repair on r26's flow database (2 nets split), then ``signoff run`` on A0: every check passes but ``record`` (power and cell area differ from 1.0's recorded figures); B0's ECO fails its rule check (on r26's A0 after five rounds)
     - +14.9 (sign-off)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 (sign-off's DRC passes)
     - 15,766
     - 83,149
   * - r28
     - 12
     - B0's ECO on r27's A0 in five trials: kept-clear boxes in the route session for the corner-spacing markers that it cannot see, for violations between routed nets and for Min Area on kept pads, VIA12 placement by end-to-end and corner spacing; each trial stopped once it showed the next cause
     - (A0 of r27)
     -
     -
     -
     - markers against A0 after the splice: 9, 5 to 7 by trial
     -
     -
   * - r29
     - 12
     - release run of 1.1 in steps (flow and ECO at 6b9a0e0, sign-off at 15e3ce6, B0 at eb0107f): A0 SIGNOFF PASS with ``--record`` (28 checks) and with the release bars (29), every own check passing, power 83.31 mW, standard cells 33.74 mW; B0 not finished (run record r29)
     - +14.9 (sign-off)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 (sign-off's DRC passes)
     - 15,766
     - 83,149
   * - r30
     - 12
     - B0's ECO on r27's A0 at 1f0c4cc: markers after the splice 4, 2, 1, 0 in rounds 2 to 5, clean in round 5; B0's sign-off as a preview: every check passes but ``frozen`` (two stale exceptions, fixed in 9be8283) and ``record`` (1.0's figures); power 83.31 mW
     - +14.8 (sign-off)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 (sign-off's DRC passes)
     -
     - 83,149 (A0's placement, kept)
   * - r31
     - 12
     - release 1.1 by one ``make signoff`` on a fresh clone (c024d3c, moved to 9be8283 before B0's files were read): A0 SIGNOFF PASS with ``--record`` (28 checks) and the release bars (29), B0 SIGNOFF PASS with ``--record`` (29) and the release bars (30), every own check passing; power 83.31 mW on both, standard cells 33.74 mW; 5 h 37 min (run record r31)
     - +14.9 A0, +14.8 B0 (sign-off)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 (sign-off's DRC passes)
     - 15,766
     - 83,149
   * - r32
     - 12
     - placement with the SE pins off ``scan_en`` through global placement, on a copy of r31's pin-placed database: global placement 8 min 56 s against 15 min 23 s for r31's flow on the same copy (run record r32)
     - +32.1 (placement, SS)
     - 0
     - not measured
     - 0 (global route of the placed database)
     - not run
     - 15,766
     - 75,688 placed
   * - r33
     - 12
     - trials of the ECO stage's hold step with ``ECO_HOLD_ROUTE=changed`` on r31's setup-step database: the lost pins come from wire ends of the flow's route on pins at routing-cell lines, and the clock spacing rule left about 540 markers on the reloaded trunk; trial e routed 148 nets in 17 min 40 s at 4 threads, against the whole block's 60 min at 8 in r31 (run record r33)
     - +15.01 (ECO stage, after the step)
     - 0
     - +4.64 (ECO stage, FF, after the step)
     -
     - 0 (the router's)
     -
     -
   * - r34
     - 12
     - worst slew of release 1.1 named (``_107987_/B`` on ``net9026``, 305.4 ps at FF, 280.0 ps at SS; wire-dominated, 18% more pin load at FF), and the ECO stage's new repair at 25% margin at SS and FF on a copy of r31's flow database: 27 buffers by ``repair_design``, 6 nets split; its route did not finish (run record r34)
     - +21.90 (ECO stage, SS, before the route)
     - 0
     - not measured
     -
     - not run
     -
     -
   * - r35
     - 12
     - B0 on copies of r31's A0 with held nets near the guides as regular FIXED nets in the route session: 2 rounds against 5, no marker that A0 lacks, but 76 min as before since each route took 27 min; finished by hand, not in the flow (run record r35)
     - +22.1 (B0's changed paths, SS)
     - 0
     - +17.6 (B0's changed paths, FF)
     - 0
     - 0 (frozen, lvs, routing and drc pass)
     -
     - 83,149 (A0's placement, kept)
   * - r36
     - 12
     - B1's ECO on copies of r31's A0 and B0: change 3 in 15 spare cells on three islands; eight rounds, and the check after the last still found 5 markers that B0 lacks, all on ``spare_17_tie_lo``; sign-off on the last round's database: SIGNOFF FAIL, 24 checks pass (equiv, rtl, drc, lvs, routing, slack among them), bench and its kin fail without B1's testbench, frozen names one router VIA12 (run record r36)
     - +14.8 (sign-off)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 (sign-off's DRC passes)
     -
     - 83,149 (A0's placement, kept)
   * - r37
     - 12
     - the ECO stage with slew repair and ``ECO_HOLD_ROUTE=changed`` on a copy of r31's flow database: 62 nets repaired, worst slew 239.3 ps at SS and 239.4 ps at FF by sign-off's electrical check; the route of 146 nets left 83 wires at the minimum spacing along the trunk (rule off); trial b, with the rule kept on M3 to M7, routed them clean in 34 min with none (run record r37)
     - +21.57 (ECO stage, SS)
     - 0
     - +4.27, trial b +4.66 (ECO stage, FF)
     -
     - 0 (the router's)
     -
     -
   * - r38
     - 12
     - the flow with the placement of r32, the slew repair and the ECO stage of r37 (f4652c7, hold step of bcf2936), synthesis to A0's release bars at 8 threads: A0 SIGNOFF PASS with ``--record`` (28 checks) and the release bars (29), every own check passing, power 83.31 mW; ECO stage 38 min; B0's ECO killed for memory in round 3 (run record r38)
     - +16.9 (sign-off)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0 (sign-off's DRC passes)
     - 15,766
     - 83,315
   * - r39
     - 12
     - B0 by ``make b0-eco`` on a copy of r31's A0 with held metal within 1 um of the guides as obstructions in the route session, and a corner marker at a kept shape routing its held net again at once: 4 route sessions and 2 checks after the splice against 5 and 4, markers that A0 lacks 1 and 0; rounds 51.6 min against 75.9, ``make b0-eco`` 60 min; b0-count, b0-drc-fault and xor pass (run record r39)
     - +22.1 (B0's changed paths, SS)
     - 0
     - +17.6 (B0's changed paths, FF)
     - 0
     - 0 (no marker that A0 lacks)
     -
     - 83,149 (A0's placement, kept)
   * - r40
     - 12
     - B1's ECO on copies of r31's A0 and B0 with change 3's cells taken only where the island's tie net stays joined by its own wire: 15 spare cells on six islands, no tie net routed; four rounds in 69 min, the last check with no marker that B0 lacks; crossing paths into ``read_value_q`` keep 320.9 ps; SIGNOFF PASS with ``--record`` (29 checks) and with the release bars against those figures (30), b1-count, b1-drc-fault and both XORs pass (run record r40)
     - +320.9 (B1's changed paths, SS)
     - 0
     - +84.2 (B1's changed paths, FF)
     - 0
     - 0 (ECO check against B0)
     -
     - 83,149 (A0's placement, kept)
   * - r41
     - 12
     - B0's ECO at f4652c7, with the script shared with B1, on a copy of r31's A0: markers 4, 2, 1, 0 in rounds 2 to 5 as in r31, and ``6_final.odb`` equal by md5 to release 1.1's B0 (2214e227); 82 min at 4 threads (run record r41)
     - +14.8 (r31's sign-off, same database)
     - 0
     - +4.5 (r31's sign-off, same database)
     - 0
     - 0 (the ECO's check against A0)
     -
     - 83,149 (A0's placement, kept)
   * - r42
     - 12
     - B0 and B1 on a copy of r38's A0 with the scripts of r39 and r40: B0 clean after two route sessions and one check (38 min), XOR clean through M1, frozen failed on the layout's own exceptions (``net10675``, ``spare_18_tie_lo``) and passes with the new list; B1 stopped on the command query behind a flow buffer, fixed, and its second attempt left route violations in all five rounds (15, 4, 21, 4, 2) and stopped after round 5 (run record r42)
     - +59.7 (B0's changed paths, SS)
     - 0
     - +23.7 (B0's changed paths, FF)
     - 0
     - 0 (the ECO's check against A0)
     -
     - 83,315 (A0's placement, kept)
   * - r43
     - 12
     - B1 on r42's B0 from round 5 again, with route markers against kept-clear boxes alone counted out however many overlapping boxes they name (e903281): clean, check after the splice with no marker that B0 lacks, frozen 8 of 8, XOR clean through M1 against A0 and 12 masks against B0, 15 spare cells; crossing paths keep 264.4 ps (run record r43)
     - +264.4 (B1's changed paths, SS)
     - 0
     - +26.9 (B1's changed paths, FF)
     - 0
     - 0 (the ECO's check against B0)
     -
     - 83,315 (A0's placement, kept)

Runs r06 and r07 are trials of the clock tree stage on r05's database. Their
timing comes from the flow's own report after repair, with placement
parasitics and a built tree. Neither is a baseline: both trees are over the
insertion limit. Run r08 is the first on the frozen RTL (variant ``a1``), and
its placement is what CI repeats. The timing of r09 is sign-off's, with
extracted parasitics, at the slow corner for setup and the worst corner for
hold. The timing of r11 is the flow's own extraction, which gave sign-off's
figures to the picosecond on r09 (r10's record), and that of r12 is
sign-off's on the flow's database before the ECO stage, and that of r13 is
sign-off's on the ECO's database, as are those of r15 to r19. r14's timing
is the flow's own at global route, since detailed routing did not finish.
r20's is the flow's own at global route (trial p2), and r21's and r22's the
ECO stage's extraction of the routed database before its swaps, since
neither reached sign-off; r23 to r25 give the ECO stage's extraction, and
r26, r27, r29, r30 and r31 sign-off's. The timing of r32 is the flow's own after detailed
placement, with placement parasitics and ideal clocks, as for r01 to r05.
r33's and r37's are the ECO stage's extraction, and r37's slew sign-off's, as is r38's timing.

Run r04 was the trial of 12 streams in a variant of its own. Its RTL turned
out to equal that of r05, and its figures are the same to the last cell and
picosecond, so it is not listed apart.

Records: ``r01_synthesis.rst``, ``r02_scan_enable.rst``,
``r03_stream_count.rst``, ``r05_placement.rst``, ``r06_cts_trial.rst``,
``r07_cts_slvt.rst``, ``r08_clock_gates.rst``, ``r09_first_full.rst``,
``r10_eco.rst``, ``r11_eco_rounds.rst``, ``r12_leaf_chains.rst``,
``r13_eco_one_corner.rst``, ``r14_clock_rule.rst``, ``r15_b0.rst``,
``r16_b0_route.rst``, ``r17_clean_signoff.rst``, ``r18_b0_on_r17.rst``, ``r19_release.rst``,
``r20_tree_power.rst``, ``r21_tree_trial_full.rst``, ``r22_release_attempt.rst``,
``r23_eco_attempts.rst``, ``r24_eco_padding.rst``, ``r25_eco_route.rst``,
``r26_release_attempt.rst``, ``r27_slew_repair.rst``, ``r28_b0_blocks.rst``,
``r29_release_attempt.rst``, ``r30_b0_patch.rst``, ``r31_release.rst``,
``r32_ci_placement.rst``, ``r33_eco_route.rst``, ``r34_slew_ff.rst``, ``r35_b0_rounds.rst``, ``r36_b1_eco.rst``, ``r37_eco_stage.rst``, ``r38_trial_flow.rst``, ``r39_b0_rounds.rst``, ``r40_b1_converge.rst``, ``r41_b0_refactor.rst``, ``r42_b_on_new_a0.rst``, ``r43_b1_count_out.rst``. The placement picture of r05 is ``r05_place.png``, r09's
routed layout and congestion map are ``r09_final.png`` and
``r09_congestion.png``, r10's routed layout is ``r10_final.png``, that of r13 is ``r13_final.png``, and that of r17, the signed-off
database, is ``r17_final.png``; ``r19_release_b0.png`` is B0's routed
database of release 1.0, ``r29_final.png`` A0's routed database of
release 1.1 (equal by md5 to r31's), and ``r31_b0_final.png`` B0's routed
database of release 1.1; ``r38_final.png`` is A0's routed database of run r38, and
``r40_b1_changed.png`` B1's layout of run r40 with only the wires of its changed nets.
