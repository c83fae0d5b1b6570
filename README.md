# Awka-DTF

Awka-DTF is the load/store data trace filter of a core's debug partition. It
takes four load and store records a cycle from the load-store unit, keeps
those that fall in eight programmed address ranges, codes each one as a short
delta against the last record of its stream, and packs the packets into
512-bit rows in a 16 KB store of eight fakeram_256x64 SRAMs. Rows written
inside a memory transaction are held until it commits and dropped if it
aborts. Committed rows leave over a 256-bit credit link. The block is one flat
level on ASAP7 at 1.125 GHz, with a metal-only revision B0 to follow.

![Placement of run r05](runs/r05_place.png)

The block has been taken through placement, and once through a trial clock
tree. It is **not signed off**: a tree within its limits, routing, GDS and the
full sign-off run have not been done yet.

## Targets and results

Figures come from the runs in `runs/` (r05 to r07 on the RTL of commit ea012f2) and from the testbench as `make bench` runs it.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup WNS +8.8 ps, TNS 0, ideal clocks | r05, placement |
| ring clock | 10 ns, asynchronous | met at placement | r05 |
| scan shift | 10 ns on both clocks | constrained, not yet timed | |
| hold | SS and FF | +3.8 ps after the trial tree and repair (placement parasitics), with 11,694 hold buffers | r07 |
| clock tree | insertion at most 350 ps, skew at most 80 ps | trial tree: 398.1 ps insertion (over), 57.3 ps skew at SS | r07 |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sign-off's early sdc check passes | r05, early run |
| SLVT share | at most 35% of cells | 10.3% | r05 |
| outline | 1.3:1, 53% | 203.904 x 157.680 um core, 1.293:1, 52.7% | r05 |
| pin edges | lanes and events west, trace east, ring north, clocks south | all met | r05, floorplan check |
| spare cells | about 2%, every cell within 20 um | 1.95%, farthest cell 17.8 um | r05, floorplan check |
| static IR drop | at most 3% per rail | not run on the design | |
| records per cycle | at least 4.0 | 4.000 | bench, workload |
| drain rate | at least 32 bytes a cycle | 32.000 | bench, workload |
| latency | row-completing record on `trace_data` by C12 | 12 cycles at the worst slot | bench, latency |
| size | about 50,000 instances | 75,196 placed standard cells, 89,836 after the trial tree and hold repair | r05, r07 |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | not started | |

The size is about 50% over the requirements' estimate. The stream count was
set to 12, the setting nearest the estimate, and the reasons are in
`runs/r03_stream_count.rst`.

## Using it

The tools are those of the machine image: the `signoff` command, which is the
project's sign-off and is required, OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `.ci/run` installs
the Debian packages that the checks need (python3-pytest) and checks that the
rest are present. `make model` needs the Debian package rumur and runs outside
CI.

The test command, which CI runs on every landing, is:

    make ci THREADS=8

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan
check and the placement, macro and supply check, each with its fault cases, and
`signoff run --early` on the placed database.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, in `build/flow` |
| `make cts`, `route`, `finish` | later stages, not yet run on the design |
| `make bench` | sign-off's design, bench, coverage and mutants checks |
| `make model` | both Murphi protocol models (rumur) |
| `make model-test` | the Python reference model's tests |
| `make vectors` | regenerates `tests/cases/vectors_*.hex` from the reference model |
| `make check-floorplan` | utilization, macros, pins, layers, chains and spares of the placed design |
| `make check-placed` | legal placement, legal macros, every supply pin connected |
| `make early` | sign-off's early run on the placed database |
| `make clock-report` | clock insertion and skew at every corner |

`build/` is meant to be a link to a cache folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `awka_dtf` |
| `tb/` | the self-checking top-level testbench, eleven runs |
| `model/` | Python reference model and decoder, Murphi models, vector generator |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, design review |
| `runs/` | run table, run records, layout picture |
| `tests/` | reference model tests; `tests/cases` holds test inputs the project writes |

## Open items

- Clock tree, routing, GDS, and the whole sign-off run at both corners in
  both modes.
- `scan_en` is buffered for slew in long chains rather than in a tree.
- The scan shift simulation and the four-state reset check, and RTL freeze.
- Revision B0.
