# Awka-DTF

Awka-DTF is the load/store data trace filter of a core's debug partition. It
takes four load and store records a cycle from the load-store unit, keeps
those that fall in eight programmed address ranges, codes each one as a short
delta against the last record of its stream, and packs the packets into
512-bit rows in a 16 KB store of eight fakeram_256x64 SRAMs. Rows written
inside a memory transaction are held until it commits and dropped if it
aborts. Committed rows leave over a 256-bit credit link. The block is one flat
level on ASAP7 at 1.125 GHz, with a metal-only revision B0 to follow.

![Routed layout of run r12](runs/r12_final.png)

The block has been taken to GDS and through the whole sign-off run. The RTL
and the outline are frozen (core 204.498 x 157.680 um, die 208.818 x 162.000
um, 33,828.5 um2). It is **not signed off**, and release 1.0 has not been
made. On the latest database (run r12) sign-off passes 27 checks and fails
setup by 14.6 ps at the slow corner and hold by 8.2 ps at the fast corner on
SRAM address inputs, and the own clock check finds the skew 0.1 ps over its
limit. The ECO stage that should close these did not give a clean database
(see Sign-off below). Revision B0 is planned, reviewed and patched at the RTL
and testbench level, and its metal-only ECO script has not yet been run to
the end.

## Targets and results

Figures come from run r12 (flow variant `a2`, commit 8ee14b2, the flow's
final database before the ECO stage, whose own run failed), from sign-off's
run on it (`signoff run signoff/awka_dtf.toml -D variant=a2`) and from the
testbench as sign-off runs it. r10 (variant `a1_eco`) is the last database
that went through the ECO stage.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup slack -14.6 ps at SS (6 endpoints, -37.7 ps in all), +208.3 ps at TT, +254.4 ps at FF | r12, sign-off |
| ring clock | 10 ns, asynchronous | met | r12, sign-off |
| scan shift | 10 ns on both clocks | setup met with 378.6 ps or more at SS; hold -8.2 ps at FF on the SRAM address paths | r12, sign-off |
| hold | every corner and mode | -8.2 ps at FF (30 endpoints, SRAM address inputs); +6.0 ps at SS | r12, sign-off |
| clock tree | insertion at most 350 ps, skew at most 80 ps | 333.0 ps and 80.1 ps at SS (0.1 ps over), 234.7 ps and 59.0 ps at FF | r12, `make clock-report CLOCK_STAGE=6_final` |
| port registers | within the port budget's share of the mean arrival | port skew 29.4 ps at SS; sign-off's clocks check passes | r12, sign-off |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sign-off's sdc and constrained checks pass; `scan_out[15]` now meets its budget | r12, sign-off |
| slew | Liberty's 320 ps | no pin over (worst 281.6 ps at SS), every port buffered | r12, sign-off |
| SLVT share | at most 35% of cells | 14.3% | r12, floorplan check |
| outline | 1.3:1, 53% | core 204.498 x 157.680 um, 1.297:1, 52.7% at the floorplan; die 33,828.5 um2 | r12, floorplan check and sign-off goals |
| pin edges | lanes and events west, trace east, ring north, clocks south | all met | r12, floorplan check |
| spare cells | about 2%, every cell within 20 um | 1.77% of the final cells, farthest cell 18.3 um | r12, floorplan check |
| static IR drop | at most 3% per rail | 1.97% (13.8 mV), estimated on the typical-only SRAM model | r12, sign-off |
| power | | 94.1 mW at TT on the workload, 49.6 mW of it in the SRAMs, estimated on the typical-only SRAM model | r12, sign-off |
| DRC, LVS | no class of error beyond a stock block's | DRC (258 rules) and LVS pass | r12, sign-off |
| records per cycle | at least 4.0 | 4.000 | bench, workload |
| drain rate | at least 32 bytes a cycle | 32.000 | bench, workload |
| latency | row-completing record on `trace_data` by C12 | 12 cycles at the worst slot | bench, latency |
| coverage | 90% of lines and branches | 100% of lines, 96.9% of branches | `make bench`, in CI |
| mutants | 85% of all, 70% of control | 93.3% and 100% | `make bench`, in CI |
| size | about 50,000 instances | 75,686 synthesised cells, 84,989 placed | r12, sign-off |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | plan reviewed; RTL and testbench patches pass the B0 bench (both new runs fail on A0); no B0 database yet | doc/design_review.rst, bench |

The size is about 50% over the requirements' estimate. The stream count was
set to 12, the setting nearest the estimate, and the reasons are in
`runs/r03_stream_count.rst`.

## Sign-off

The latest complete run is `signoff run signoff/awka_dtf.toml -D variant=a2`
on run r12, the flow's final database (its ECO stage failed, see below). It
passed 27 checks and failed on slack and the missing record row, and on a
stale pending row for `scan_out[15]`, which r12 meets. What fails now stands
in `signoff/pending` with its figure and cause:

- setup -14.6 ps at SS on 6 packer endpoints, through the packer's length sum;
- hold -8.2 ps at FF in both modes on 30 SRAM address inputs;
- no row yet in `runs/signoff.csv`, which is recorded from the first run that
  passes slack;
- the own clock report's skew, 80.1 ps at SS against 80 ps.

With the pending list as committed, `--only slack,record` on the same
database reads slack and record open (every failing item is on the list) and no item failing outside it.

The earlier complete runs are r09 (25 checks passed) and r10 after the first
ECO stage (26 passed; setup -32.8 ps and `scan_out[15]` -20.5 ps). The
records are `runs/r09_first_full.rst`, `runs/r10_eco.rst` and
`runs/r12_leaf_chains.rst`. The design is one flat level, so sign-off's timing
is the flat timing and no separate flat-timing script is needed.

The own checks on r12's final database: the floorplan, pin, macro, chain,
spare and SLVT check and the placement and supply check pass, the scan shift
simulation of `6_final.v` passes through all 17 chains, and the clock report
fails on skew by 0.1 ps. The four-state reset check passes on the RTL. The
constraints set no slew limit on clock paths, so there is no own clock-slew
script; sign-off's clocks check reads the clock-pin slew at TT against its
60 ps (29.4 ps on r12).

Things to know about the sign-off run: on r10 the DRC deck ran on 72 of the
die's 357 windows and 43,789 markers in 17 rules that stock blocks also break
were not judged, and on r12 it ran 258 rules; equivalence was proved with `scan_en` at 0 and without the scan
outputs; the SRAM paths are timed on its typical view with a 10% derate, so
their slack, like the power and IR drop figures, is an estimate.

### Since r10

The ECO stage now applies the flow's barred cells, gives new nets a wire load
before timing repair, builds new fan-outs above 24 as trees, and repeats after
extraction while timing is missed. On r09's database (run r11) it predicted
setup within 0.9 ps of the extracted layout (+10.4 against +9.5 ps), where
r10 had been 43 ps off, but hold read -17.5 ps after routing against +5.9 ps
predicted.

Run r12 repeated the flow with the chains ordered by clock leaf after the
tree and setup repaired to a 30 ps margin. The flow's hold buffers fell from
9,711 to 5,975 (on scan hops from 4,756 to 1,305) and its standard cells from
88,416 to 84,938, and the extracted layout read setup -14.6 ps, TNS -37.7 ps
and hold -12.8 ps before the ECO stage (r09: -22.7 ps, -381 ps, -10.4 ps).
The ECO stage's first round on r12 met setup (+23.9 ps extracted) and missed
hold by 16.8 ps, and its detailed route, repeated after the access fault
DRT-1231 on one packer flop, ended with 251 violations that 64 iterations did
not clear. Its second round then stopped in slew repair on a broken global
route (RSZ-0074), so r12 has no ECO database, and sign-off ran on the flow's
own database. Records: `runs/r11_eco_rounds.rst`, `runs/r12_leaf_chains.rst`.

### Revision B0

The B0 plan (doc/plan.rst, Revision B0) uses one spare NOR2 for change 1 and
two NAND2, two OAI21, one AO22 and one spare scan flop for change 2. Its review
(doc/design_review.rst, Revision B0) found that rerouting moves vias whose M1
pads stand outside the pins, so the B0 script must keep every existing wire.
`eco/b0_rtl.patch` and `eco/b0_tb.patch` make the B0 sources under
`build/b0/src`. Sign-off's design and bench checks pass on them with twelve
runs, and the two new runs fail on the A0 RTL. The metal-only ECO script
(`flow/scripts/b0_eco.tcl`, `make b0-eco`), the spare count with its fault
case, the XOR (whose fault case passes) and `signoff/awka_dtf_b0.toml` with
its `[frozen]` table exist, but no B0 database has been finished, so B0 has
not been through sign-off, the XOR or equivalence.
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
database. The source checks, the sign-off groups and the flow run side by
side, then the checks on the placed database together, each part logged in
`build/ci/` with a summary table at the end. A clean run of `.ci/run` with an empty HOME took 27 min 33 s on commit 2de695f, at low priority beside two routing jobs.
Global placement alone takes about 13 minutes, so the aim of 20 minutes is
not met.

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
| `make views`, `views-check` | hand-off views of a routed variant in `build/views/VARIANT` (GDS, LEF, pin order, netlist, SPEF, Liberty at SS, TT and FF, SDC of each mode) and their consistency check |
| `make b0-src`, `b0-synth`, `b0-eco`, `b0-count` | revision B0: patched sources, their synthesis, the metal-only ECO on A0's final database, the spare count |
| `make xor` | layer-by-layer XOR of the A0 and B0 GDS, failing on any difference through M1 |
| `make signoff-b0`, `release` | B0 through its ECO, sign-off and own checks; both revisions and then the release bars |
| `make unit-size` | cells and area by unit of the synthesised netlist and the final database |
| `make packer-bounds` | the eleven runs with the packer's window bounds checked inside the packer |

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

- A0 is not signed off. r12's ECO stage met setup but missed hold after
  routing (-16.8 ps), its detailed route stopped at 251 violations after the
  DRT-1231 retry, and its second round stopped on RSZ-0074. The stage needs
  one round a session or fresh global routes between rounds, and a hold
  margin that covers the 22 ps by which hold twice came out worse than
  predicted. It reroutes every net whose cells changed master, clock leaves
  included, and whether that moves the hold figures is not yet shown.
  `runs/signoff.csv` has no row.
- The clock spacing rule is fixed in the flow but no routed tree has it yet.
- B0 has no finished database, so its sign-off, XOR, equivalence and views
  are open. Release 1.0 has not been made.
- The packer's window bounds run in `make packer-bounds`, outside sign-off
  and CI, because sign-off's bench may not reach inside the design; the two
  mutants that they concern still survive.
- CI takes longer than the aim of 20 minutes.
- The size is about 50% over the requirements' estimate (doc/plan.rst, Size).
