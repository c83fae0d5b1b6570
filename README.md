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

Figures are from release 1.0, run r19 at commit f75d18b, and sign-off's run
on it, unless the source column says otherwise. `runs/signoff.csv` holds the
recorded figures of both revisions.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup slack +16.5 ps at SS, +214.6 ps at TT, +252.7 ps at FF | r19, sign-off |
| ring clock, scan shift | 10 ns, asynchronous; 10 ns on both clocks | met; met in shift mode at every corner | r19, sign-off |
| hold | every corner and mode | +1.2 ps at FF (an SRAM address pin, estimated on the typical-only SRAM model), +16.4 ps at SS, +9.1 ps at TT | r19, sign-off |
| clock tree | insertion at most 350 ps, skew at most 80 ps | 332.2 ps and 78.0 ps at SS, 231.3 ps and 55.5 ps at FF | r19, `make signoff-clock FLOW_VARIANT=base_eco` |
| port registers | within the port budget's share of the mean arrival | port skew 25.0 ps at SS; sign-off's clocks check passes | r19, sign-off |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sign-off's sdc and constrained checks pass | r19, sign-off |
| slew | Liberty's 320 ps | no pin over (worst 281.6 ps); electrical passes | r19, sign-off |
| SLVT share | at most 35% of cells | 14.3% | r19, floorplan check |
| outline | 1.3:1, 53% | core 204.498 x 157.680 um, 1.297:1, 52.7% at the floorplan; die 208.818 x 162.000 um, 33,828.5 um2 | r19, floorplan check and sign-off goals |
| pin edges | lanes and events west, trace east, ring north, clocks south | all met | r19, floorplan check |
| spare cells | about 2%, every cell within 20 um | 1.76%, farthest cell 18.3 um | r19, floorplan check |
| static IR drop | at most 3% per rail | 1.97% on VDD (13.8 mV), 1.48% on VSS, estimated on the typical-only SRAM model | r19, sign-off |
| power | | 93.9 mW at TT on the workload, 49.6 mW of it in the SRAMs, estimated on the typical-only SRAM model | r19, sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass | r19, sign-off |
| records per cycle, drain rate | at least 4.0 records and 32 bytes a cycle | 4.000 and 32.000 | r19, sign-off's bench, workload run |
| latency | row-completing record on `trace_data` by C12 | 12 cycles at the worst slot | r19, sign-off's bench, latency run |
| coverage | 90% of lines and branches | 100% of lines, 96.9% of branches | Verification (doc/verification.rst), Coverage; the check passes in r19 and in CI |
| mutants | 85% of all, 70% of control | 93.3% and 100% | Verification (doc/verification.rst), Mutants; the check passes in r19 and in CI |
| size | about 50,000 instances | 75,686 synthesised cells, 85,062 placed | r19, sign-off |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | SIGNOFF PASS (29 checks, 28 without `lock`), equivalence proved against the patched RTL, XOR clean through M1, 7 spare cells; setup +16.5 ps at SS, hold +1.2 ps at FF | r19, sign-off and `make xor` |

## Release 1.1, in progress

Release 1.1 is power recovery: the same function at every target for at
least 10% less standard-cell power than release 1.0's 44.37 mW (sign-off's
`power_mw` less `macro_power_mw` on r19, at TT on the workload), so at most
39.9 mW and `power_mw` at most 89.5 mW, on A0 and B0. The clock network drew
20.02 mW of r19's 44.37 mW, with every clock buffer a BUFx24. The tree is now
built for power (the plan (doc/plan.rst), Clock tree; run records r20 to
r24): SLVT BUFx12f on the levels and BUFx6f leaves, no dummy loads, one
buffer behind each clock gate, and a spacing rule on the trunk and gate
drivers. On release 1.1's routed flow database (run r22, commit 8bfb83d,
before the ECO stage) the standard cells draw 33.94 mW by `make
power-split`, an estimate on r19's workload activity that read 44.35 mW on
r19's final database against sign-off's 44.37 mW. The release itself is not
made: r22's `make signoff` stopped in the ECO stage's hold route (run record
r22), so neither revision of release 1.1 has been signed off.

## What is closed

Release 1.0 is run r19 (run record r19): one `make release THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit f75d18b, 4 h 53 min
47 s at 8 threads, exit status 0. `signoff run` gave SIGNOFF PASS with 28 checks
on A0 (`base_eco`) and 29 on B0 (`base_eco_b0`), and `signoff run --release`
with 29 and 30. The counts include `lock`, which sign-off marks not
applicable in a checkout without the lock folder beside it, so a rebuild
there counts 27 and 28 checks for A0 and 28 and 29 for B0. Every own check,
the views' check included, passes on both, and `signoff/pending` is empty.
The block is one flat level, so sign-off's timing is the flat timing. The
flow repeats exactly at a fixed thread count: r19's final databases have the
same checksums as r17's (A0 alone, commit f468f23) and r18's (B0 on r17's
database).

Sign-off's DRC deck ran 258 rules on 72 of the die's 357 windows, and 43,390
markers in 17 rules that stock blocks also break were not judged. LVS traces
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
Equivalence was proved with `scan_en` at 0 and without the scan outputs. The
SRAM paths are timed on the SRAM's typical view with a 10% derate, so their
slack, like the power and IR drop figures, is an estimate. Port skew is
measured from the mean arrival at the port registers; the own report's 78.0
ps of skew counts every register and SRAM clock pin of `clk_core`.

- The ECO stage that closes timing on the routed database: the plan (doc/plan.rst), Timing closure.
- The clock spacing rule and its trial in run r14: the plan (doc/plan.rst), Clock tree.
- How B0 is made from A0's database and checked: the plan (doc/plan.rst), Revision B0.

## Open items

- Release 1.1 is not made: the ECO stage's hold route of run r22 lost a
  pin's access point (DRT-1231) on three packer flops one after another and
  stopped after three attempts (FLW-0994). Up to eight attempts did not
  converge (run r23: violations grew with each), and one site of padding
  around the new buffers did not keep the first pin (run r24); the cause of
  the lost access points is not found.
- Release 1.0 did not run the fault cases of the spare count and the B0
  routing-rule check (`make b0-count-fault b0-drc-fault`); run by hand on
  r19's B0 database (commit a45fd90), each failed on its bad inputs and
  passed on B0's own database (run record r19). `make signoff` now runs
  them, but has not yet done so to the end.
- The B0 ECO script printed hold -5.7 ps with both corners in one session,
  where sign-off reads +1.2 ps (r18 and r19). It now times its changed
  paths one corner a session (`flow/scripts/b0_timing.tcl`) and prints no
  design-wide slack; on r19's B0 database a fast-only session reads +1.2 ps
  and the path to the capture pins +484.2 ps of setup at SS, as r19's table
  did. A test of `make signoff`'s B0 branch on copies of r19's A0 database
  found the first version failing to look up its pins (fixed in 1ba42e3);
  no B0 ECO has run to the end with the fixed script yet.
- A top level that times the block flat may read hold a few ps worse than
  the block's 1.2 ps at FF, and should time the SRAM address paths there (the
  integration notes (doc/integration.rst), Port budgets).
- Release 1.0's clock is routed at minimum spacing. The rule on every
  clock net stopped detailed routing from converging in time (run r14).
  On the trunk and gate drivers only (348 nets), r22's detailed route
  converged like r19's (37,177 violations after its first iteration, 0 after
  54 min), but no database with it has been signed off.
- Hold at FF has 1.2 ps of margin, on an SRAM address pin timed on the SRAM's
  typical-only view, as is setup on SRAM paths. The ECO stage buffers every
  endpoint under 5 ps, and the route of the new nets takes some of that back.
- The packer's window bounds are checked in `make packer-bounds`, in CI on
  every landing but not in sign-off, whose bench may not reach inside the
  design. The two mutants that they concern still survive.
- CI takes longer than the aim of 20 minutes: 30 min 38 s on commit 33fd1bd
  (idle machine), 23 min 55 s to 24 min 25 s on clean clones of 59aac0f
  and of the present CI script under a load of 11 to 24, 22 min 34 s
  (CI PASS) on a clean clone of a407500 with an empty HOME under a load of
  about 11, and 19 min 54 s (CI PASS) on one of 76e7faa beside no other
  flow run. Its path
  is synthesis, floorplan, placement and the scan simulation, each on about
  one core: global placement gave the same database in about the same time
  at 4, 8 and 14 threads, and after its first two minutes uses about 1.5
  cores.
- The size is about 50% over the requirements' estimate, with the stream
  count at 12, the setting nearest it (the plan (doc/plan.rst), Size; run
  record r03).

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
| `make signoff` (or `release`) | from a clean checkout: the flow to GDS and the ECO stage, then A0 and B0 side by side, each with `signoff run`, every own check and the hand-off views, then `signoff run --release` of each revision whose checks passed |
| `make signoff-a0`, `signoff-b0` | A0 alone: the flow, the ECO stage, `signoff run`, A0's own checks and views, without release bars; B0 alone on the ECO stage's database, from its ECO to its views |
| `make synth` ... `finish`, `eco` | the flow up to a stage (`floorplan`, `place`, `cts`, `route`) in `build/flow`; the ECO stage in the variant `FLOW_VARIANT_eco` |
| `make bench`, `packer-bounds` | sign-off's design, bench, coverage and mutants checks; the testbench runs with the packer's window bounds checked inside the packer |
| `make model`, `model-test`, `vectors` | the Murphi models (rumur), the reference model's tests, `tests/cases/vectors_*.hex` |
| `make reset-check`, `scan-sim`, `clock-report` | the four-state reset check, the scan shift simulation of `6_final.v` (or `SCAN_STAGE=3_place`), insertion and skew at every corner (`CLOCK_STAGE=6_final` when routed) |
| `make check-floorplan`, `check-placed`, `early` | the floorplan and scan check, the placement and supply check, sign-off's early run, on the placed database |
| `make views`, `views-check` | GDS, LEF, pin order, netlist, SPEF, Liberty at SS, TT and FF and SDC of each mode in `build/views/VARIANT`, and their consistency check |
| `make b0-src`, `b0-synth`, `b0-eco`, `b0-count`, `xor` | B0's patched sources, their synthesis, the metal-only ECO, the spare count, the GDS XOR against A0 through M1 (`b0-count-fault` and `b0-drc-fault` are the fault cases of the count and of the ECO's routing-rule check) |
| `make place-image`, `final-image`, `unit-size` | layout pictures; cells and area by unit |
| `make clock-levels`, `power-split` | the clock tree's cells by level and purpose with their capacitance; the power split (SRAMs, clock, sequential, combinational, leakage) at TT on a sign-off run's workload activity, at any stage from the tree on (`clock-levels-fault`, `power-split-fault` are their fault cases) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module a file, top `awka_dtf`; the self-checking testbench (eleven runs, twelve in B0) |
| `model/`, `tests/` | Python reference model and decoder, Murphi models, vector generator; the model's tests, and in `tests/cases` the test inputs that the project writes |
| `constraints/`, `flow/`, `designs/`, `mk/` | SDC by mode (`func`, `shift`) and for the flow; ORFS configuration and scripts; source lists; make fragments |
| `eco/` | B0's RTL and testbench patches |
| `scripts/`, `signoff/` | own checks and reports; sign-off configurations of A0 and B0 with the locked limits |
| `doc/` | plan, interface, integration notes, verification, design review |
| `runs/` | run table, run records, recorded figures, layout picture |
