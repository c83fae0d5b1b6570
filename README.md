# Awka-DTF

Awka-DTF is the load/store data trace filter of a core's debug partition. It
takes four load and store records a cycle from the load-store unit, keeps
those that fall in eight programmed address ranges, codes each one as a short
delta against the last record of its stream, and packs the packets into
512-bit rows in a 16 KB store of eight fakeram_256x64 SRAMs. Rows written
inside a memory transaction are held until it commits and dropped if it
aborts. Committed rows leave over a 256-bit credit link. The block is one flat
level on ASAP7 at 1.125 GHz, with a metal-only revision B0.

![Routed layout of revision B0, run r19](runs/r19_release_b0.png)

## Targets and results

Release 1.0 (run r19, commit f75d18b) is the signed-off release: A0 and B0
both SIGNOFF PASS, with the release bars, from one `make release` on a clean
checkout. `runs/signoff.csv` holds its recorded figures. Release 1.1, for
less power, is not signed off: its A0 passes every sign-off check on run r27
but the comparison with 1.0's recorded figures, and its B0 is not built (see
Release 1.1). The last column gives 1.1's A0 as sign-off measured it.

| target | specification | release 1.0 (r19, signed off) | 1.1, A0 (r27) |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup +16.5 ps at SS, +214.6 at TT, +252.7 at FF | +14.9 ps at SS, +210.6 at TT, +257.6 at FF |
| ring clock, scan shift | 10 ns, asynchronous; 10 ns on both clocks | met; met in shift mode at every corner | met; met |
| hold | every corner and mode | +1.2 ps at FF (SRAM address pin, typical-only SRAM model), +16.4 at SS, +9.1 at TT | +4.5 ps at FF, +12.1 at SS, +8.6 at TT |
| clock tree | insertion at most 350 ps, skew at most 80 ps | 332.2 and 78.0 ps at SS, 231.3 and 55.5 at FF | 241.8 and 45.6 ps at SS, 166.4 and 35.9 at FF, no leaf swap |
| port registers | within the port budget's share of the mean arrival | port skew 25.0 ps at SS; clocks check passes | port skew 15.0 ps at SS, mean arrival 55.9 ps earlier than 1.0's; clocks check passes |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sdc and constrained checks pass | same checks pass |
| slew | Liberty's 320 ps | worst 281.6 ps | worst 280.0 ps at SS, 305.4 ps at FF |
| SLVT share | at most 35% of cells | 14.3% | 12.7% |
| outline | 1.3:1, 53% | core 204.498 x 157.680 um, 1.297:1, 52.7%; die 33,828.5 um2 | same |
| pin edges, spares | as the plan; about 2%, every cell within 20 um | all met; 1.76%, 18.3 um | all met; 1.81%, 18.3 um |
| static IR drop | at most 3% per rail | 1.97% on VDD (13.8 mV), estimate | 1.65% on VDD (11.5 mV), estimate |
| power | none (release 1.1's aim: standard cells at least 10% under 1.0) | 93.94 mW at TT on the workload, 49.57 of it in the SRAMs (estimate); standard cells 44.37 | 83.31 mW, 49.57 of it in the SRAMs; standard cells 33.74, 24% under 1.0 |
| DRC, LVS | no class of error beyond a stock block's | both pass | both pass |
| records per cycle, drain rate | at least 4.0 records and 32 bytes a cycle | 4.000 and 32.000 | same |
| latency | row-completing record on `trace_data` by C12 | 12 cycles at the worst slot | same |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | 100% and 96.9%; 93.3% and 100% | same |
| size | about 50,000 instances | 75,686 synthesised cells, 85,062 placed | 75,686 and 83,149 |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | SIGNOFF PASS, 7 spare cells, setup +16.5 ps, hold +1.2 ps | not built: the B0 ECO's rule check fails after its rounds (run records r26, r27) |

Sign-off's DRC deck runs 258 rules on 72 of the die's 357 windows and leaves
about 43,000 markers in 17 rules that stock blocks also break unjudged. LVS
traces the GDS's metal and vias to the cells' pins, since the kit has no LVS
deck. Equivalence is proved with `scan_en` at 0 and without the scan outputs.
SRAM paths, power and IR drop rest on the SRAM's typical-only view and are
estimates. Port skew is measured from the mean arrival at the port
registers; the clock report's skew counts every register and SRAM clock pin.

## Release 1.1

Release 1.1 is power recovery: every target of 1.0 for at least 10% less
standard-cell power than 1.0's 44.37 mW, so at most 39.9 mW and `power_mw`
at most 89.5 mW, on A0 and B0. The clock network drew 20.02 mW of it, with
every clock buffer a BUFx24. The tree is now built for power (the plan
(doc/plan.rst), Clock tree): BUFx12f on the levels, BUFx6f leaves, no dummy
loads, one buffer behind each clock gate, and a spacing rule on the trunk
and gate drivers. What the runs gave (run records r20 to r27):

| mW, sign-off at TT on the workload | 1.0 (r19) | 1.1, A0 (r27) |
|---|---|---|
| `power_mw` | 93.94 | 83.31 |
| standard cells | 44.37 | 33.74 |
| clock network | 20.02 | 9.55 |
| sequential, combinational, leakage | 11.72, 12.63, 1.59 | 11.74, 12.45, 1.32 |

Release 1.1 is not signed off. Its first `make signoff` (r22) stopped in
the ECO stage, whose incremental hold route lost pin access (DRT-1231) on
flops far from any change; the stage now routes the whole block again along
its guides (r25). The second (r26, flow at f9735b9, the rest at 0a8e0d4)
failed A0's sign-off on the slew of one 142-load net (398 ps against 320);
the ECO stage now repairs slew on the extracted layout first (a5f5f6a). On
r26's flow database that stage and `signoff run` on its A0 (r27) pass every
check but `record`, which compares with release 1.0's recorded figures and
fails on power and cell area, which 1.1 changes by design.
B0 is not built: its metal-only ECO routes the changed nets alone with every
other net held, and on 1.1's A0 the rule check after each round finds
corner-spacing markers that A0 does not have. On r26's A0 they fell from 7
to 6 to 1 over five rounds, and the last lay between two routed nets, which
the router had reported clean, so no further round could take it (r27). A
new `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout
makes the release once B0 routes.

## Open items

- Release 1.1 is not made (see above): B0's ECO on 1.1's A0 does not pass
  its own rule check, since its route session does not see the corner
  spacing that the check after the splice finds, and no `make signoff` of
  the present commit has run to its end. `runs/signoff.csv` keeps release
  1.0's figures.
- The ECO stage routes the whole block again (about 52 minutes of detailed
  routing): the incremental route of release 1.0 loses pin access on 1.1's
  database, for a cause that was not found (run records r22 to r25).
- Slew at FF is 305.4 ps against 320 on A0 of r27; the ECO stage repairs
  slew at SS only.
- The B0 route counts out a new via on its own net's kept cut (FLW-1057);
  that rule was seen to count a cut that matches no kept cut, by hand, and
  is not among the make targets' fault cases.
- Hold at FF has 4.5 ps of margin on A0 of r27 (1.2 ps on release 1.0), and
  SRAM paths are timed on the SRAM's typical-only view. A top level that
  times the block flat may read hold a few ps worse (the integration notes
  (doc/integration.rst), Port budgets).
- The packer's window bounds are checked in `make packer-bounds`, in CI but
  not in sign-off, whose bench may not reach inside the design; the two
  mutants that they concern survive.
- CI takes longer than the aim of 20 minutes: 26 min 8 s (CI PASS) on a
  clean clone of 4e55fb1 with an empty HOME under a load of about 12, and
  19 min 54 s on 76e7faa beside no flow run. Its path is synthesis,
  floorplan, placement and the scan simulation, each on about one core.
- The size is about 50% over the requirements' estimate, with the stream
  count at 12, the setting nearest it (the plan (doc/plan.rst), Size).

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
and supply checks, the scan shift simulation and `signoff run --early`, the
own checks with their fault cases (logs in `build/ci/`).

| target | what it does |
|---|---|
| `make signoff` (or `release`) | from a clean checkout: the flow to GDS and the ECO stage, then A0 and B0 side by side, each with `signoff run`, every own check and the views, then `signoff run --release` of each revision whose checks passed |
| `make signoff-a0`, `signoff-b0` | A0 alone, without release bars; B0 alone on the ECO stage's database |
| `make synth` ... `finish`, `eco` | the flow up to a stage in `build/flow`; the ECO stage in the variant `FLOW_VARIANT_eco` |
| `make bench`, `packer-bounds` | sign-off's design, bench, coverage and mutants checks; the bench with the packer's window bounds checked |
| `make model`, `model-test`, `vectors` | the Murphi models, the reference model's tests, `tests/cases/vectors_*.hex` |
| `make reset-check`, `scan-sim`, `clock-report` | the four-state reset check, the scan shift simulation, insertion and skew at every corner |
| `make check-floorplan`, `check-placed`, `early` | the floorplan and scan check, the placement and supply check, sign-off's early run |
| `make views`, `views-check` | GDS, LEF, pin order, netlist, SPEF, Liberty at SS, TT and FF, SDC of each mode, and their check |
| `make b0-src`, `b0-synth`, `b0-eco`, `b0-count`, `xor` | B0's sources, synthesis, metal-only ECO, spare count, GDS XOR against A0 through M1 (`b0-count-fault`, `b0-drc-fault`: fault cases) |
| `make place-image`, `final-image`, `unit-size` | layout pictures; cells and area by unit |
| `make clock-levels`, `power-split` | the clock tree by level with its capacitance; the power split at TT on a sign-off run's activity (each with a `-fault` case) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module a file, top `awka_dtf`; the self-checking testbench (eleven runs, twelve in B0) |
| `model/`, `tests/` | Python reference model and decoder, Murphi models, vector generator; the model's tests, and in `tests/cases` the test inputs that the project writes |
| `constraints/`, `flow/`, `designs/`, `mk/` | SDC by mode (`func`, `shift`) and for the flow; ORFS configuration and scripts; source lists; make fragments |
| `eco/` | B0's RTL and testbench patches |
| `scripts/`, `signoff/` | own checks and reports; sign-off configurations of A0 and B0 with the locked limits |
| `doc/` | plan, interface, integration notes, verification, design review |
| `runs/` | run table, run records, recorded figures, layout pictures |
