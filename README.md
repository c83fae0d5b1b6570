# Awka-DTF

Awka-DTF is the load/store data trace filter of a core's debug partition. It
takes four load and store records a cycle from the load-store unit, keeps
those that fall in eight programmed address ranges, codes each one as a short
delta against the last record of its stream, and packs the packets into
512-bit rows in a 16 KB store of eight fakeram_256x64 SRAMs. Rows written
inside a memory transaction are held until it commits and dropped if it
aborts. Committed rows leave over a 256-bit credit link. The block is one flat
level on ASAP7 at 1.125 GHz, with a metal-only revision B0.

![Routed layout of A0, release 1.1 (the database of runs r29 and r31)](runs/r29_final.png)

## Targets and results

Release 1.1 (run r31, commit 9be8283) is signed off for A0 and B0, each
with `signoff run --record` and then the release bars, from one `make
signoff` on a clean checkout with an empty `build/`, with every own check
passing. It is power recovery on the same RTL as release 1.0 (run r19,
commit f75d18b). Run r31 started at c024d3c and its checkout moved to
9be8283 before any file that changed was read, but for one make fragment
whose change adds a target that the run does not use (run record r31).
Its figures are in `runs/signoff.csv`.

| revision | `signoff run --record` | release bars | own checks |
|---|---|---|---|
| A0 (`base_eco`) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | clock tree, floorplan, placement and supplies, scan shift, four-state reset, views: all pass |
| B0 (`base_eco_b0`) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | ECO rounds clean against A0, spare count, XOR through M1, clock tree, floorplan, placement, scan shift, views: all pass |

The counts include `lock`, which on a checkout without the lock beside it
is not applicable, so there they are one fewer.

| target | specification | release 1.1, A0 and B0 (r31) | release 1.0 (r19) |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup +14.9 ps at SS (B0 +14.8), +210.6 at TT, +257.6 at FF | +16.5 ps at SS, +214.6 at TT, +252.7 at FF |
| ring clock, scan shift | 10 ns, asynchronous; 10 ns on both clocks | met; met in shift mode at every corner | same |
| hold | every corner and mode | +4.5 ps at FF, +12.1 at SS, +8.6 at TT (B0 +12.2, +9.7) | +1.2 ps at FF (SRAM address pin), +16.4 at SS, +9.1 at TT |
| clock tree | insertion at most 350 ps, skew at most 80 ps | 241.8 and 45.6 ps at SS, 166.4 and 35.9 at FF, no leaf swap | 332.2 and 78.0 ps at SS, 231.3 and 55.5 at FF |
| port registers | within the port budget's share of the mean arrival | port skew 15.0 ps at SS, mean arrival 207.4 ps; clocks check passes | port skew 25.0 ps at SS |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sdc and constrained checks pass | same |
| slew | Liberty's 320 ps | worst 280.0 ps at SS, 305.4 ps at FF | worst 281.6 ps |
| SLVT share | at most 35% of cells | 12.7% | 14.3% |
| outline | 1.3:1, 53% | core 204.498 x 157.680 um, 1.297:1, 52.7%; die 33,828.5 um2 | same |
| pin edges, spares | as the plan; about 2%, every cell within 20 um | all met; 1.81%, 18.3 um | all met; 1.76%, 18.3 um |
| static IR drop | at most 3% per rail | 1.65% on VDD (11.5 mV), estimate | 1.97% (13.8 mV), estimate |
| power | none; release 1.1: standard cells at least 10% under 1.0 | 83.31 mW at TT on the workload, 49.57 of it in the SRAMs (estimate); standard cells 33.74, 24% under 1.0 | 93.94 mW; standard cells 44.37 |
| DRC, LVS | no class of error beyond a stock block's | both pass | both pass |
| records per cycle, drain rate, latency | at least 4.0 records and 32 bytes a cycle; row-completing record on `trace_data` by C12 | 4.000, 32.000, 12 cycles | same |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | 100% and 96.9%; 93.3% and 100% | same |
| size | about 50,000 instances | 75,686 synthesised cells, 83,149 placed | 75,686 and 85,062 |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | ECO rounds end with no routing marker that A0 lacks; 7 spare cells (1 and 6 by change); equivalence and XOR pass | 7 spare cells, XOR clean |

Power at TT on the workload, from sign-off's power report:

| mW | `power_mw` | SRAMs | standard cells | clock network | sequential | combinational | leakage |
|---|---|---|---|---|---|---|---|
| release 1.1, A0 (r31) | 83.31 | 49.57 | 33.74 | 9.55 | 11.74 | 12.45 | 1.32 |
| release 1.1, B0 (r31) | 83.31 | 49.57 | 33.74 | 9.55 | 11.74 | 12.45 | 1.32 |
| release 1.0, A0 (r19) | 93.94 | 49.57 | 44.37 | 20.02 | 11.72 | 12.63 | 1.59 |

The saving is the clock tree, built for power (the plan (doc/plan.rst),
Clock tree): BUFx12f on its levels, BUFx6f leaves, one buffer behind each
clock gate and a spacing rule on the trunk and gate drivers (run records
r20 to r27). With `--record` sign-off writes rather than compares the
figures, so `record` counts only with the release bars; A0 has no `frozen`
check, which judges B0's M1 against A0's. Sign-off's DRC deck runs 258 rules on 72 of the die's 357 windows
and leaves about 43,000 markers in 17 rules that stock blocks also break
unjudged. LVS traces the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck. Equivalence is proved with `scan_en` at 0 and without
the scan outputs. SRAM paths, power and IR drop rest on the SRAM's
typical-only view and are estimates.

## Open items

- Release 1.2 (revisions A0, B0 and B1 by one `make signoff` on one commit,
  in a clone of its own by `scripts/release_run.sh`) is not made yet. Its
  parts have run apart:
  - A0 on the flow of release 1.2 (run r38): SIGNOFF PASS with `--record`
    (28 checks) and with the release bars (29), every own check passing,
    setup +16.9 ps at SS, hold +1.9 ps at FF, worst slew 239.7 ps, 83.31 mW.
    The flow to GDS took about 1 h 50 min and the ECO stage 38 min at 8
    threads. That run's B0 was killed for memory in its third round.
  - B0 on 1.1's A0 with held metal near the guides laid as obstructions in
    the route session (run r39): 4 route sessions and 2 checks after the
    splice against 5 and 4, 60 min against 88, SIGNOFF PASS (30 checks).
    With the script shared with B1 and before that change, B0's ECO gave
    1.1's B0 again, equal by md5 (run r41).
  - B1 on 1.1's B0 with spare cells taken only where the island's tie net
    stays joined (run r40): clean in 4 rounds (69 min), 15 spare cells on
    six islands, the crossing paths into `read_value_q` keep 320.9 ps at SS.
    On that database B1 passes `signoff run --record` (SIGNOFF PASS, 29
    checks), the spare count, the routing check's fault cases and the XORs:
    none through M1 against A0, and twelve masks against B0 (M2 258, V1 17,
    V2 471, M3 405, V3 349, M4 248, V4 148, M5 121, V5 94, M6 49, V6 4, M7 2
    shapes), and then the release bars against the figures that its
    `--record` run wrote (SIGNOFF PASS, 30 checks). Its own checks were not
    run there.
  - B0 and B1 on r38's A0 with the scripts of r39 and r40 (run r42): B0
    clean after two route sessions and one check in 39 min, XOR clean
    through M1; its frozen check named the layout's own exceptions
    (`net10675`, a held net routed again with a new VIA12 inside a pin, and
    `spare_18_tie_lo`, which keeps its VIA12s there) and passes with the
    list of release 1.2. B1 first stopped on a query that the new layout
    breaks (a flow buffer between the command flop and its inverter), now
    fixed. Its second attempt left 15, 4, 21, 4 and 2 route violations in
    five rounds. The last two were end-of-line markers against three
    overlapping kept-clear boxes of one gap, which are now counted out, and
    round 5 again gave a clean B1 (run r43): frozen 8 of 8, no XOR
    difference through M1 against A0, twelve masks against B0 (M2 573 to M7
    7 shapes), 15 spare cells, crossing paths +264.4 ps at SS. The rest of
    B1's sign-off and its own checks were not run on that database.
  - A release run at e903281 (`scripts/release_run.sh`, 8 threads) ended
    with its session during the flow's detailed route and left no result.
- The frozen exceptions of B0 and B1 name the nets whose VIA12s the ECO
  places or moves inside a pin's own M1. They follow the layout, so a new A0
  can call for a new list; B1's names its tie nets by pattern for that
  reason. Both lists are now set for r38's A0, which the flow of release
  1.2 gives, and both pass sign-off's frozen check there (runs r42, r43).
- Hold at FF is +1.9 ps on r38's A0 (release 1.1: +4.5 ps), on packer paths
  into the SRAMs' `wd_in`, timed on the SRAM's typical-only view with the
  constraints' 8 ps hold uncertainty. The route of the ECO stage's changed
  nets made them up to 3.1 ps faster than its 5 ps repair margin allowed
  for. A top that times the block flat may read hold a few ps worse (the
  integration notes (doc/integration.rst), Port budgets).
- The packer's window bounds are checked in `make packer-bounds`, in CI but
  not in sign-off; the two mutants that they concern survive.
- The size is about 50% over the requirements' estimate, with the stream
  count at 12, the setting nearest it (the plan (doc/plan.rst), Size).
- Power recovery in timing repair (downsizing, SLVT back to LVT) was not
  tried.

What changed for release 1.2 besides B1, each measured in its run record:
global placement runs with the SE pins off `scan_en` (17 min 1 s to 8 min
9 s at 8 threads, run r32; it had not grown since release 1.0, the
machine's load moved it), so A0 of release 1.2 is a new layout of 1.1's
netlist and constraints; the ECO stage routes only its changed nets and
those whose wires end on a pin at a routing cell line, with the clock
rule's M2 spacing at the minimum for that route, and falls back on a
whole-block route only if that route fails or leaves a wire closer to the
trunk than the rule's spacing on M3 to M7 (runs r33, r37); and it repairs
slew at SS and FF (release 1.1's worst, `_107987_/B` on `net9026`, was
305.4 ps at FF, mostly wire and loaded 18% more by the FF Liberty, run r34;
on 1.1's flow database the repair left 239.3 ps at SS and 239.4 ps at FF,
run r37). CI passed in 14 min 41 s on a clean clone of 25e18cf with an
empty HOME, in 16 min 13 s on 8ddc5c6 beside an ECO run, and in 29 min 8 s
on ae9e638 with no other run beside it, where global placement alone took
10 min 39 s. No input of CI's flow changed between those commits, and the
cause of the longer placement was not looked into.

## Building and testing

The tools are those of the machine image: the `signoff` command, which is
the project's sign-off and is required, OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout, and rumur for
`make model` (outside CI). `build/` is meant to link to a cache folder.

CI runs `.ci/run` on every landing, which installs python3-pytest, checks
that the other tools are present and runs the test command `make ci
THREADS=8`: the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, `make packer-bounds`, the four-state
reset check, the flow through placement with its floorplan, scan, placement
and supply checks, the scan shift simulation and `signoff run --early`,
B0's and B1's design and bench checks (`make bench-revisions`), B1's ring
run on B0's RTL (`make b1-bench-fault`), the release run's fault cases, and
the own checks with their fault cases (logs in `build/ci/`).

| target | what it does |
|---|---|
| `make signoff` (or `release`) | from a clean checkout: the flow to GDS and the ECO stage, then A0 beside B0's ECO and then B0 and B1 side by side, each with `signoff run`, every own check and the views, then `signoff run --release` of each revision whose checks passed |
| `make signoff-a0`, `signoff-b0`, `signoff-b1` | A0 alone, without release bars; B0 alone on the ECO stage's database; B1 alone on B0's, once B0 is built |
| `make synth` ... `finish`, `eco` | the flow up to a stage in `build/flow`; the ECO stage in the variant `FLOW_VARIANT_eco` |
| `make bench`, `packer-bounds` | sign-off's design, bench, coverage and mutants checks; the bench with the packer's window bounds checked |
| `make model`, `model-test`, `vectors` | the Murphi models, the reference model's tests, `tests/cases/vectors_*.hex` |
| `make reset-check`, `scan-sim`, `clock-report` | the four-state reset check, the scan shift simulation, insertion and skew at every corner |
| `make check-floorplan`, `check-placed`, `early` | the floorplan and scan check, the placement and supply check, sign-off's early run |
| `make views`, `views-check` | GDS, LEF, pin order, netlist, SPEF, Liberty at SS, TT and FF, SDC of each mode, and their check |
| `make b0-src`, `b0-synth`, `b0-eco`, `b0-count`, `xor` | B0's sources, synthesis, metal-only ECO, spare count, GDS XOR against A0 through M1 (`b0-count-fault`, `b0-drc-fault`: fault cases) |
| `make b1-src`, `b1-synth`, `b1-eco`, `b1-count`, `b1-xor` | the same for B1 on B0's final database; the XOR against A0 through M1 and against B0 on every layer, listing the layers that differ (`b1-count-fault`, `b1-drc-fault`, `b1-xor-fault`: fault cases); `b1-image`: B1's layout with only the wires of the nets that its ECO routed |
| `make place-image`, `final-image`, `unit-size` | layout pictures; cells and area by unit |
| `make clock-levels`, `power-split`, `port-arrival` | the clock tree by level with its capacitance; the power split at TT on a sign-off run's activity; the clock's arrival at the port registers at each corner (each with a `-fault` case) |
| `make clock-rule-spacing` | wires of other nets closer to the nets of the clock spacing rule than the rule's spacing, new against a base database (`CLOCK_RULE_DB`, by default the ECO hold step's, against `CLOCK_RULE_BASE`, the setup step's); `clock-rule-spacing-fault`: its fault cases |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module a file, top `awka_dtf`; the self-checking testbench (eleven runs, twelve in B0) |
| `model/`, `tests/` | Python reference model and decoder, Murphi models, vector generator; the model's tests, and in `tests/cases` the test inputs that the project writes |
| `constraints/`, `flow/`, `designs/`, `mk/` | SDC by mode (`func`, `shift`) and for the flow; ORFS configuration and scripts; source lists; make fragments |
| `eco/` | the RTL and testbench patches of B0 and B1 |
| `scripts/`, `signoff/` | own checks and reports; sign-off configurations of A0, B0 and B1 with the locked limits |
| `doc/` | plan, interface, integration notes, verification, design review |
| `runs/` | run table, run records, recorded figures, layout pictures |
