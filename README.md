# Awka-DTF

Awka-DTF is the load/store data trace filter of a core's debug partition. It
takes four load and store records a cycle from the load-store unit, keeps
those that fall in eight programmed address ranges, codes each one as a short
delta against the last record of its stream, and packs the packets into
512-bit rows in a 16 KB store of eight fakeram_256x64 SRAMs. Rows written
inside a memory transaction are held until it commits and dropped if it
aborts. Committed rows leave over a 256-bit credit link. The block is one flat
level on ASAP7 at 1.125 GHz, with a metal-only revision B0 to follow.

![Routed layout of run r13](runs/r13_final.png)

Revision A0 is signed off: `signoff run signoff/awka_dtf.toml -D
variant=a2_eco --record` gave **SIGNOFF PASS** (28 checks) on the database
of run r13, and every own check passes on it. That database is run r12's
flow result (commit 8ee14b2) after the ECO stage of commit 4d6d20a. The RTL
and the outline are frozen (core 204.498 x 157.680 um, die 208.818 x 162.000
um, 33,828.5 um2). Revision B0 and release 1.0 are not finished (see
Revision B0 and Open items).

## Targets and results

Figures come from run r13 (flow variant `a2_eco`) and sign-off's run on it,
unless the source column says otherwise. `runs/signoff.csv` holds that run's
recorded figures.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup slack +15.3 ps at SS, +216.9 ps at TT, +255.2 ps at FF | r13, sign-off |
| ring clock | 10 ns, asynchronous | met (+4,750 ps at SS) | r13, sign-off |
| scan shift | 10 ns on both clocks | met in shift mode at every corner | r13, sign-off |
| hold | every corner and mode | +2.7 ps at FF, +22.0 ps at SS, +11.1 ps at TT | r13, sign-off |
| clock tree | insertion at most 350 ps, skew at most 80 ps | 333.0 ps and 77.5 ps at SS, 235.1 ps and 57.4 ps at FF | r13, `make signoff-clock FLOW_VARIANT=a2_eco` |
| port registers | within the port budget's share of the mean arrival | port skew 27.2 ps at SS; sign-off's clocks check passes | r13, sign-off |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sign-off's sdc and constrained checks pass | r13, sign-off |
| slew | Liberty's 320 ps | no pin over; electrical passes | r13, sign-off |
| SLVT share | at most 35% of cells | 14.3% | r13, floorplan check |
| outline | 1.3:1, 53% | core 1.297:1, 52.7% at the floorplan; die 33,828.5 um2 | r13, floorplan check and sign-off goals |
| pin edges | lanes and events west, trace east, ring north, clocks south | all met | r13, floorplan check |
| spare cells | about 2%, every cell within 20 um | 1.76%, farthest cell 18.3 um | r13, floorplan check |
| static IR drop | at most 3% per rail | 1.98% on VDD (13.8 mV), 1.48% on VSS, estimated on the typical-only SRAM model | r13, sign-off |
| power | | 94.1 mW at TT on the workload, 49.6 mW of it in the SRAMs, estimated on the typical-only SRAM model | r13, sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass | r13, sign-off |
| records per cycle | at least 4.0 | 4.000 | bench, workload |
| drain rate | at least 32 bytes a cycle | 32.000 | bench, workload |
| latency | row-completing record on `trace_data` by C12 | 12 cycles at the worst slot | bench, latency |
| coverage | 90% of lines and branches | 100% of lines, 96.9% of branches | `make bench`, in CI |
| mutants | 85% of all, 70% of control | 93.3% and 100% | `make bench`, in CI |
| size | about 50,000 instances | 75,686 synthesised cells, 85,165 placed | r13, sign-off |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | equivalence proved and XOR clean through M1, but 2 shorts and 17 routing markers at the spare islands: not signed off | r15, sign-off and `make xor` |

The size is about 50% over the requirements' estimate. The stream count was
set to 12, the setting nearest the estimate, and the reasons are in
`runs/r03_stream_count.rst`.

## Sign-off

The signed-off run is `signoff run signoff/awka_dtf.toml -D variant=a2_eco
--record` on run r13, 4 jobs, 40 minutes. Every check passes, `signoff/pending`
is empty, and the own checks on the same database pass: the clock report at
both corners, the floorplan, pin, macro, chain, spare and SLVT check, the
placement and supply check, the scan shift simulation of `6_final.v` through
all 17 chains, the four-state reset check, and the hand-off views with their
consistency check. The design is one flat level, so sign-off's timing is the
flat timing.

Things to know about it: the DRC deck ran 258 rules on 72 of the die's 357
windows, and 43,609 markers in 16 rules that stock blocks also break were
not judged; the LVS traces the GDS's metal and vias to the cells' pins, since
the kit has no LVS deck;
equivalence was proved with `scan_en` at 0 and without the scan outputs; the
SRAM paths are timed on its typical view with a 10% derate, so their slack,
like the power and IR drop figures, is an estimate. Sign-off's clocks check
reads 72.0 ps of skew at SS, the own report 77.5 ps, because the own report
counts every register and SRAM clock pin of `clk_core` as the plan defines
skew.

The database was not made by one `make signoff` from a clean checkout. Its
flow part is run r12 (commit 8ee14b2, about 3 h 10 min at 8 threads), whose
tree stage gave the clock nets a rule that the tool had emptied; the flow of
this commit gives them none (run r14). Its ECO part is `make eco`'s steps of
commit 4d6d20a, run step by step on that database (about 50 minutes). A rerun
of the whole chain from a clean checkout has not been made.

### The ECO stage

The ECO stage (`flow/scripts/eco_*.tcl`, run record r13) times one corner a
session on an extraction that equals sign-off's, repairs setup and the two
earliest clock leaves by swapping Vt flavours, which leaves every wire in
place, puts a BUFx2 in front of each endpoint under 5 ps of hold and routes
only the nets that change, then takes any hold or setup left by swaps. On
r12's database it went from setup -14.6 and hold -8.2 ps to +15.3 and +2.7 ps
with 31 swaps, 176 buffers and 336 nets routed again. The stages of r10 to
r12 had repaired both corners in one session with `repair_timing`, which
takes up the wires of every net on each cell that it swaps, and came out
about 22 ps worse on hold than they predicted.

### Clock spacing rule

Run r14 put the double-spacing rule on every clock net: detailed routing had
66,078 violations after its first iteration against r12's 36,580 and was
stopped after 1 h 54 min, unfinished. The rule is off by default, and the
signed-off clock is routed at minimum spacing, with crosstalk on it unjudged
(doc/plan.rst, Clock tree).

### Revision B0

The B0 plan (doc/plan.rst, Revision B0) uses one spare NOR2 for change 1 and
two NAND2, two OAI21, one AO22 and one spare scan flop for change 2, and its
review is in doc/design_review.rst (Revision B0). `eco/b0_rtl.patch` and
`eco/b0_tb.patch` make the B0 sources under `build/b0/src`, on which
sign-off's design and bench checks pass with twelve runs (the two new runs
fail on the A0 RTL). `make b0-eco` rewires the spares on A0's final database:
it keeps every existing wire, routes the changed nets in a session where all
other nets are held as special wiring, and checks that no cell moved and that
M1 is unchanged outside the cells' own M1.

B0 is not signed off. Run r15 applied it to r13's signed-off database
(variant `a2_eco_b0`): 7 spare cells (change 1 one NOR2x1, change 2 two
NAND2x1, two OAI21x1, one AO22x1 and one SDFHx1, `make b0-count` and its
fault cases pass), 19 nets routed, and the GDS XOR against A0 is clean
through M1 (`make xor`). Sign-off on it (`signoff run
signoff/awka_dtf_b0.toml -D variant=a2_eco_b0`) passes equivalence against
the patched RTL, rtl, slack (+15.2 ps setup at SS, +3.3 ps hold at FF) and
the other timing, power and bench checks, but the B0 route leaves 17
violations and 2 shorts at the two spare islands, so lvs and routing fail.
Sign-off's frozen check counted the 7 new VIA12s, each with its M1 inside
the pin, as M1 changes; they are now listed under `except` with the XOR as
the mask-level check, and frozen has not been rerun with the list. B0's
views have not been built. Run record r15 has the detail.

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
`build/ci/` with a summary table at the end. A clean run of `.ci/run` with an empty HOME took 29 min 43 s on commit
265b0e8 (CI PASS), of which the flow through placement took 27 minutes.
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

- Revision B0 is not signed off, so release 1.0 has not been made (see
  Revision B0).
- The signed-off A0 database was built in two parts, the flow at commit
  8ee14b2 and the ECO stage at 4d6d20a. One `make signoff` from a clean
  checkout, about 4 hours 30 minutes of flow and ECO, has not been run, and the
  current flow differs from r12's in the clock rule (none against an emptied
  one), whose effect on the result is not shown.
- The clock is routed at minimum spacing; the spacing rule stopped detailed
  routing from converging in time (run r14), and a rule on the upper levels
  only has not been tried.
- Hold at the fast corner has 2.7 ps of margin at sign-off, on a port path.
  Hold and setup on SRAM paths rest on the SRAM's typical-only view.
- The packer's window bounds run in `make packer-bounds`, outside sign-off
  and CI, because sign-off's bench may not reach inside the design; the two
  mutants that they concern still survive.
- CI takes longer than the aim of 20 minutes.
- The size is about 50% over the requirements' estimate (doc/plan.rst, Size).
