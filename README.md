# Awka-DTF

Awka-DTF is the load/store data trace filter of a core's debug partition. It
takes four load and store records a cycle from the load-store unit, keeps
those that fall in eight programmed address ranges, codes each one as a short
delta against the last record of its stream, and packs the packets into
512-bit rows in a 16 KB store of eight fakeram_256x64 SRAMs. Rows written
inside a memory transaction are held until it commits and dropped if it
aborts. Committed rows leave over a 256-bit credit link. The block is one flat
level on ASAP7 at 1.125 GHz, with a metal-only revision B0.

**Release 1.0.** One `make release THREADS=8` from a clean checkout of commit
f75d18b (run r19, 4 h 53 min 47 s at 8 threads, exit status 0) built A0 and B0 to
GDS with their hand-off views, ran `signoff run` on both configurations and
every own check, and then `signoff run --release` on both:

| revision | `signoff run` | `signoff run --release` | own checks |
|---|---|---|---|
| A0 (`base_eco`) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | all pass |
| B0 (`base_eco_b0`) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | all pass |

![Routed layout of revision B0, run r19](runs/r19_release_b0.png)

The RTL and the outline are frozen (core 204.498 x 157.680 um, die 208.818 x
162.000 um, 33,828.5 um2). The flow repeats exactly at a fixed thread count:
r19's final databases have the same checksums as those of r17 (A0, signed
off before by `make signoff`) and r18 (B0 on r17's database).

## Targets and results

Figures come from run r19 (release 1.0, flow variant `base_eco`, commit
f75d18b) and sign-off's run on it, unless the source column says otherwise;
r17 gave every one of them before, on the same database.
`runs/signoff.csv` holds the recorded figures of both revisions, which r19
rewrote unchanged.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 888.888 ps at SS 0.63 V 100 C | setup slack +16.5 ps at SS, +214.6 ps at TT, +252.7 ps at FF | r19, sign-off |
| ring clock | 10 ns, asynchronous | met | r19, sign-off |
| scan shift | 10 ns on both clocks | met in shift mode at every corner | r19, sign-off |
| hold | every corner and mode | +1.2 ps at FF (an SRAM address pin, estimated on the typical-only SRAM model), +16.4 ps at SS, +9.1 ps at TT | r19, sign-off |
| clock tree | insertion at most 350 ps, skew at most 80 ps | 332.2 ps and 78.0 ps at SS, 231.3 ps and 55.5 ps at FF | r19, `make signoff-clock FLOW_VARIANT=base_eco` |
| port registers | within the port budget's share of the mean arrival | port skew 25.0 ps at SS; sign-off's clocks check passes | r19, sign-off |
| port budgets | lanes and events 355 ps, credit 400 ps, trace 445 ps, ring 5 ns | in the constraints at the mean arrival; sign-off's sdc and constrained checks pass | r19, sign-off |
| slew | Liberty's 320 ps | no pin over (worst 281.6 ps); electrical passes | r19, sign-off |
| SLVT share | at most 35% of cells | 14.3% | r19, floorplan check |
| outline | 1.3:1, 53% | core 1.297:1, 52.7% at the floorplan; die 33,828.5 um2 | r19, floorplan check and sign-off goals |
| pin edges | lanes and events west, trace east, ring north, clocks south | all met | r19, floorplan check |
| spare cells | about 2%, every cell within 20 um | 1.76%, farthest cell 18.3 um | r19, floorplan check |
| static IR drop | at most 3% per rail | 1.97% on VDD (13.8 mV), 1.48% on VSS, estimated on the typical-only SRAM model | r19, sign-off |
| power | | 93.9 mW at TT on the workload, 49.6 mW of it in the SRAMs, estimated on the typical-only SRAM model | r19, sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass | r19, sign-off |
| records per cycle | at least 4.0 | 4.000 | bench, workload |
| drain rate | at least 32 bytes a cycle | 32.000 | bench, workload |
| latency | row-completing record on `trace_data` by C12 | 12 cycles at the worst slot | bench, latency |
| coverage | 90% of lines and branches | 100% of lines, 96.9% of branches | `make bench`, in CI |
| mutants | 85% of all, 70% of control | 93.3% and 100% | `make bench`, in CI |
| size | about 50,000 instances | 75,686 synthesised cells, 85,062 placed | r19, sign-off |
| B0 | metal-only ECO, proved equivalent, XOR clean through M1 | SIGNOFF PASS (29 checks), equivalence proved against the patched RTL, XOR clean through M1, 7 spare cells; setup +16.5 ps at SS, hold +1.2 ps at FF | r19, sign-off and `make xor` |

The size is about 50% over the requirements' estimate. The stream count was
set to 12, the setting nearest the estimate, and the reasons are in
`runs/r03_stream_count.rst`.

## Sign-off

The signed-off run is release 1.0, `make release THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit f75d18b (run r19,
record `runs/r19_release.rst`): the flow to GDS in 1 h 50 min, the ECO stage
in 35 minutes, then A0's and B0's branches side by side at 6 sign-off jobs
each. A0: `signoff run signoff/awka_dtf.toml -D variant=base_eco --record`
(34 minutes beside B0) and every own check, then `signoff run --release`.
B0: the patched sources, their synthesis and the metal-only ECO (60
minutes), the spare count, the XOR, `signoff run signoff/awka_dtf_b0.toml -D
variant=base_eco_b0 --record` and every own check, then `signoff run
--release`. Every check passes in all four sign-off runs, `signoff/pending`
is empty, and the own checks pass on both databases: the clock report at
both corners, the floorplan, pin, macro, chain, spare and SLVT check, the
placement and supply check, the scan shift simulation of `6_final.v` through
all 17 chains, the four-state reset check (A0), the spare count and the XOR
(B0), and the hand-off views with their consistency check. The design is one
flat level, so sign-off's timing is the flat timing.

Run r17 (`make signoff` from a clean checkout of f468f23, A0 only) had built
and signed off the same A0 database before, and r18 the same B0 database.

Things to know about it: the DRC deck ran 258 rules on 72 of the die's 357
windows, and 43,390 markers in 17 rules that stock blocks also break were
not judged; the LVS traces the GDS's metal and vias to the cells' pins, since
the kit has no LVS deck;
equivalence was proved with `scan_en` at 0 and without the scan outputs; the
SRAM paths are timed on its typical view with a 10% derate, so their slack,
like the power and IR drop figures, is an estimate. The least hold slack,
+1.2 ps at FF, is on such a path (an SRAM address pin). Sign-off's clocks
check measures port skew from the mean arrival at the port registers; the
own report's 78.0 ps of skew counts every register and SRAM clock pin of
`clk_core`, as the plan defines skew.

Run r13 (r12's flow database of commit 8ee14b2 after the ECO stage of commit
4d6d20a) passed the same sign-off before; r17 rebuilt the block from the
sources alone with the current flow, which gives the clock nets no
non-default rule (run r14).

### The ECO stage

The ECO stage (`flow/scripts/eco_*.tcl`, run record r13) times one corner a
session on an extraction that equals sign-off's, repairs setup and the two
earliest clock leaves by swapping Vt flavours, which leaves every wire in
place, puts a BUFx2 in front of each endpoint under 5 ps of hold and routes
only the nets that change, then takes any hold or setup left by swaps. On
r17's flow database it went from setup +4.3 and hold -6.7 ps to +16.5 and
+1.2 ps with 6 swaps, 163 buffers and 315 nets routed again, and 8 clock leaf
buffers to LVT (r12's: -14.6 and -8.2 ps to +15.3 and +2.7 ps with 31 swaps
and 176 buffers). The stages of r10 to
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
fail on the A0 RTL). `make b0-eco` rewires the spares on A0's final database
without moving, adding or removing a cell. A net that only loses pins keeps
what of its wire still joins the pins that stay, and the other changed nets
keep the vias on their pins. The changed nets are routed in a session where
all other nets are held as special wiring, the routing rules of the whole
database are then checked around every shape that came or went against A0's
markers in the same windows, and the nets that a new marker names are routed
again in another round. The script checks that no cell moved and that every
M1 box that came or went lies inside the cells' own M1, and `make xor`
compares the GDS of both revisions layer by layer.

Run r18 applied it to r17's signed-off database (`make b0-eco
A0_VARIANT=base_eco B0_VARIANT=base_eco_b0` at commit 23ad3c5, 60 minutes at
4 threads): 7 spare cells (change 1 one NOR2x1; change 2 two NAND2x1, two
OAI21x1, one AO22x1 and one SDFHx1; `make b0-count` and its three fault
cases pass), 20 nets routed in three rounds, no routing marker that A0 does
not have, 12 M1 boxes that came or went, all inside the cells' own M1, and
the GDS XOR against A0 clean through M1 (`make xor`). Sign-off on it
(`signoff run signoff/awka_dtf_b0.toml -D variant=base_eco_b0 --record`)
gave **SIGNOFF PASS** (29 checks), with frozen, lvs, routing, drc, equiv and
rtl among them, and every own check passes on B0 too (spare count, XOR,
clock report, floorplan, placement, scan shift through 17 chains, views).
Run records r15, r16 and r18 have the detail. Release 1.0 (r19) repeated
the ECO on its own A0 database and came to the same B0 database, whose
release bars pass (SIGNOFF PASS, 30 checks).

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
`build/ci/` with a summary table at the end. A clean run of `.ci/run` with an empty HOME took 30 min 38 s on commit
33fd1bd (CI PASS) on an otherwise idle machine, and 34 min 45 s on commit
a45fd90 beside the release run r19; the flow through placement is most of it.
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
| `make b0-count-fault`, `b0-drc-fault` | fault cases of the spare count and of the ECO's routing-rule check on B0's database |
| `make xor` | layer-by-layer XOR of the A0 and B0 GDS, failing on any difference through M1 |
| `make signoff-b0` | B0 through its ECO, sign-off and own checks, on the ECO stage's database |
| `make release` | the flow and the ECO stage, then A0's checks and all of B0 side by side, each followed by `signoff run --release` of its revision when it passed |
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

- The fault cases of the spare count and of the B0 routing-rule check
  (`make b0-count-fault b0-drc-fault`) run outside `make release`; they were
  run by hand on r19's B0 database (commit a45fd90), where the count failed
  on all three bad inputs and the routing-rule check failed on one added M3
  wire (20 new markers, the wire's net named for another round) and on an
  empty window list, and passed on B0's own database.
- The B0 ECO script's summary line, timed with both corners loaded in one
  session, reads hold -5.7 ps on B0's database, where sign-off, one corner at
  a time, reads +1.2 ps (r18 and r19). The script prints its timing for the
  record and fails only on open nets, routing violations, M1 outside the
  cells' M1 and antenna faults; sign-off judges B0's timing.
- Inside the block the least hold slack is 1.2 ps at FF; a top level that
  times the block flat may read hold a few ps worse than the block alone,
  and should time the SRAM address paths there (doc/integration.rst).
- The clock is routed at minimum spacing; the spacing rule stopped detailed
  routing from converging in time (run r14), and a rule on the upper levels
  only has not been tried.
- Hold at the fast corner has 1.2 ps of margin at sign-off, on an SRAM
  address pin, whose timing rests on the SRAM's typical-only view, as does
  setup on SRAM paths. The ECO stage buffers every endpoint under 5 ps, and
  the route of the new nets takes some of that back.
- The packer's window bounds run in `make packer-bounds`, outside sign-off
  and CI, because sign-off's bench may not reach inside the design; the two
  mutants that they concern still survive.
- CI takes longer than the aim of 20 minutes.
- The size is about 50% over the requirements' estimate (doc/plan.rst, Size).
