# Awka-DTF

Awka-DTF is the load/store data trace filter of a core's debug partition. It
takes four load and store records a cycle from the load-store unit, keeps
those that fall in eight programmed address ranges, codes each one as a short
delta against the last record of its stream, and packs the packets into
512-bit rows in a 16 KB store of eight fakeram_256x64 SRAMs. Rows written
inside a memory transaction are held until it commits and dropped if it
aborts. Committed rows leave over a 256-bit credit link. The block is one flat
level on ASAP7 at 1.125 GHz, with a metal-only revision B0 to follow.

![Routed layout of run r10](runs/r10_final.png)

The block has been taken to GDS and through the whole sign-off run. The RTL
and the outline are frozen (core 204.498 x 157.680 um, die 208.818 x 162.000
um, 33,828.5 um2). It is **not signed off**: after the ECO stage, setup is
still 32.8 ps short at the slow corner (see Sign-off below).

## Targets and results

Figures come from the runs in `runs/` on the frozen RTL (commit 49d74d8 and
later; run r10 is flow variant `a1` with the ECO stage of commit b69003d, in
variant `a1_eco`) and from the testbench as sign-off runs it.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup slack -32.8 ps at SS (14 endpoints), +124.5 ps at TT, +197.0 ps at FF; `scan_out[15]` -20.5 ps against its output budget | r10, sign-off |
| ring clock | 10 ns, asynchronous | met | r10, sign-off |
| scan shift | 10 ns on both clocks | setup met with 378.6 ps or more at SS, hold met | r10, sign-off |
| hold | every corner and mode | met, worst +5.4 ps | r10, sign-off |
| clock tree | insertion at most 350 ps, skew at most 80 ps | 316.5 ps and 65.4 ps at SS, 234.6 ps and 59.6 ps at FF | r10, `make clock-report CLOCK_STAGE=6_final` |
| port registers | within 30 ps of the mean arrival | port skew 26.6 ps; sign-off's clocks check passes | r10, sign-off |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sign-off's sdc and constrained checks pass | r10, sign-off |
| slew | Liberty's 320 ps | no pin over | r10, sign-off |
| SLVT share | at most 35% of cells | 13.4% | r10, floorplan check |
| outline | 1.3:1, 53% | core 204.498 x 157.680 um, 1.297:1, 52.7% at the floorplan | r10, floorplan check |
| pin edges | lanes and events west, trace east, ring north, clocks south | all met | r10, floorplan check |
| spare cells | about 2%, every cell within 20 um | 1.67% of the final cells (1.99% at placement), farthest cell 18.1 um | r10, floorplan check |
| static IR drop | at most 3% per rail | 1.99% (13.9 mV), estimated on the typical-only SRAM model | r10, sign-off |
| power | | 94.7 mW at TT on the workload, 49.6 mW of it in the SRAMs, estimated on the typical-only SRAM model | r10, sign-off |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass (the DRC deck ran on 72 of 357 windows) | r10, sign-off |
| records per cycle | at least 4.0 | 4.000 | bench, workload |
| drain rate | at least 32 bytes a cycle | 32.000 | bench, workload |
| latency | row-completing record on `trace_data` by C12 | 12 cycles at the worst slot | bench, latency |
| coverage | 90% of lines and branches | 100% of lines, 96.9% of branches | `make bench`, in CI |
| mutants | 85% of all, 70% of control | 93.3% and 100% | `make bench`, in CI |
| size | about 50,000 instances | 75,686 synthesised cells, 90,021 placed after the ECO | r10, sign-off |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | not started | |

The size is about 50% over the requirements' estimate. The stream count was
set to 12, the setting nearest the estimate, and the reasons are in
`runs/r03_stream_count.rst`.

## Sign-off

The last complete run is `signoff run signoff/awka_dtf.toml -D variant=a1_eco`
on run r10, the ECO stage's database. It failed on setup slack, on the stale
rows that `signoff/pending` then held for the misses that r10 had repaired,
and on the missing record row. What still fails stands in `signoff/pending`
with its figure and cause:

- setup -32.8 ps at SS on 14 packer endpoints, behind a fan-out of 139 that
  the ECO's slew repair moved behind one BUFx8;
- `scan_out[15]` 20.5 ps over its output budget, through wire buffers and the
  new port buffer;
- no row yet in `runs/signoff.csv`, which is recorded from the first run that
  passes slack.

With the pending list as committed, `--only slack,electrical,record` on the
same database reads: electrical passes, slack and record are open. The other
26 checks passed in the complete run, so no check fails outside the pending
list, but a complete run with this list has not been made.

Run r09 before the ECO had 25 checks passing and failed on crossings (two
configuration faults, since corrected), slack, slew and the unbuffered scan
ports. The records are `runs/r09_first_full.rst` and `runs/r10_eco.rst`. The
design is one flat level, so sign-off's timing is the flat timing and no
separate flat-timing script is needed.

The own checks passed on r10's final database: clock insertion and skew at
both corners, the floorplan, pin, macro, chain, spare and SLVT check, the
placement and supply check, and the scan shift simulation of `6_final.v`
through all 17 chains (210 s). The four-state reset check passes on the RTL.
The constraints set no slew limit on clock paths, so there is no own
clock-slew script; sign-off's clocks check reads the clock-pin slew at TT
against its 60 ps (26.1 ps on r10).

Things to know about the sign-off run: the DRC deck ran on 72 of the die's
357 windows, and 43,789 markers in 17 rules that stock blocks also break were
not judged; equivalence was proved with `scan_en` at 0 and without the scan
outputs; the SRAM paths are timed on its typical view with a 10% derate, so
their slack, like the power and IR drop figures, is an estimate.
## Using it

The tools are those of the machine image: the `signoff` command, which is the
project's sign-off and is required, OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `.ci/run` installs
the Debian packages that the checks need (python3-pytest) and checks that the
rest are present. `make model` needs the Debian package rumur and runs outside
CI.

The test command, which CI runs on every landing, is:

    make ci THREADS=8

It runs the reference model's tests, the four-state reset check and its
fault cases, `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement, the floorplan and scan check and the placement, macro and
supply check with their fault cases, the scan shift simulation of the placed
netlist with its fault case, and `signoff run --early` on the placed
database.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, in `build/flow` |
| `make cts`, `route`, `finish` | the later stages, to `6_final.gds` |
| `make eco` | the ECO stage on the routed database, in the variant `FLOW_VARIANT_eco` |
| `make signoff` | from a clean checkout: the flow to GDS, the ECO stage, then the sign-off command and every own check on the ECO's final database |
| `make bench` | sign-off's design, bench, coverage and mutants checks |
| `make model` | both Murphi protocol models (rumur) |
| `make model-test` | the Python reference model's tests |
| `make vectors` | regenerates `tests/cases/vectors_*.hex` from the reference model |
| `make reset-check` | the four-state reset check in Icarus |
| `make scan-sim` | the scan shift simulation of `6_final.v` (or `SCAN_STAGE=3_place`) |
| `make check-floorplan` | utilization, macros, pins, layers, chains, spares and SLVT share of the placed design |
| `make check-placed` | legal placement, legal macros, every supply pin connected |
| `make early` | sign-off's early run on the placed database |
| `make clock-report` | clock insertion and skew at every corner (`CLOCK_STAGE=6_final` for the routed tree) |
| `make place-image`, `final-image` | layout pictures |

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
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
| `tests/` | reference model tests; `tests/cases` holds test inputs the project writes |

## Open items

- A second ECO round from r10's database: the flow's list of barred cells
  (the first round used HB4xp67 hold buffers), parasitics on the nets that the
  stage creates before timing repair, a balanced tree for the fan-out of 139,
  and `scan_out[15]`. Then a sign-off run with `--record`.
- The flow leaves the scan ports unbuffered, because scan is stitched after
  the flow buffers its ports. The ECO stage adds the buffers.
- `scan_en` is buffered for slew in long chains rather than in a tree.
- The size is about 50% over the requirements' estimate.
- Revision B0.
