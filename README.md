# Clavichord-RM downlink rate matcher

The downlink LTE and NR rate-matching and scrambling subsystem of a 5G/LTE baseband SoC, built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Coded blocks arrive from the channel encoder on a 64-bit
AXI4-Stream, each behind a two-beat descriptor. Four lanes store one block each in eight 128 x 64
register-file macros, select and interleave its bits as TS 36.212 and TS 38.212 require, and an output
partition scrambles them with the block's Gold sequence and packs tagged 64-bit words for the
modulation mapper. The design has three levels: `ratematch_top`, four `ratematch_lane` partitions and
one `ratematch_output` partition.

![Routed top level](runs/pictures/ratematch_top_small.png)

This is release 1.6, whose design and scripts are those of commit `34c9a98`, where one `make signoff`
from a clean clone rebuilt and judged three steppings (run record Release 1.6: sign-off of three steppings). It lowers the
power on the sign-off workload: each lane's eight register-file macros are clocked only in the cycles that
read or write them, through a clock gate in front of each macro clock pin (specification,
section Register-file clock gates). A lane draws 42.51 mW against release 1.5's 84.75 mW, and the
subsystem 177.79 mW against 345.85 mW (run record Release 1.6: lane power recovery). The lane's clock tree lost its
50 um buffer bound, which cut its hold buffers and brought the flat clock insertion back to 520.1 ps.
The function, the ports, the registers and `ID` are release 1.5's at every stepping, so `ID` does not tell
the two releases apart. Release 1.5 rebuilds from commit `6e7e834`. Main differs from commit `34c9a98`
in its records and in one later fix to the C change's script, which fixes the order in which it picks
repeaters and writes the release run's change (run record Release 1.5: the C stepping's metal-only
change, section Release 1.6).

The three steppings are as in release 1.5. A is the first, B the hold and transition ECO on A's routed
layouts, and C the metal-only change of B's top, which reads `ID` as 0x524D0101 and sets `STATUS` bit 5
while the descriptor queue is full. Every level carries its spare groups, and the low byte of `ID` is a
metal revision driven by tie cells. C was made again on this release's B top and remakes the masks
M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 (run record Release 1.5: the C stepping's metal-only
change, section Release 1.6). `make base-equivalence` proves that A and B
keep release 1.4's and 1.5's function: the top's netlist against the release's RTL, the lane's netlist with
its macro clock gates taken out, and the gated SRAM wrapper against the release's around the macro model
(specification, section Equivalence with earlier releases). Main's RTL, specification, model and
benches describe the C stepping, and the flow builds A and B with the define `RM_STEPPING_AB`
(integration notes, section C stepping).

The lane and the output partition give SIGNOFF PASS at both steppings, and the tops at A, B and C pass
every check but `ir`, which stays open on its `tool:` row (SIGNOFF OPEN). The lane draws 42.51 mW against
the specification's 60 mW and the subsystem 177.79 mW against 250 mW, and the sign-off command's `goals`
check passes both. Every own check passed at every stepping in the release run.

What remains open: the top's three `tool:` drop rows, where the sign-off command reads 2.33% VDD and
2.42% VSS with each partition's current at its centre and the project's own check, which spreads it
over the partitions' straps, reads 0.79% and 0.83% against 2%; the channel's congestion at
global route, 1,003 tracks used from the router's reserve (RV7-3), which detailed routing clears;
two review findings on the lane bench, RV6-4 (no number in the specification for the idle cycles at a
change between a packed block and another kind) and RV6-7 (the lane bench runs only on a two-state
simulator); the bounds in the lane bench that leave one cycle on the RTL (NR ingest to first read, 7 of 8
cycles, and NR data behind a turbo block, 10 of 11); no analysis of the top with the SoC's bump positions;
and the power figures, which rest on the macro's typical view, which charges every clock edge. The review
of the clock gates (RV9-1 to RV9-7) is closed.

The subsystem places about 271,000 cells against the 125,000 that the plan estimated. The lane's
selector, the packing of short turbo blocks and the cells that layout adds set the difference, and the
specification's levels table gives each level's synthesized and placed counts and their causes. No
function was added or removed to meet the estimate.

## Targets and measured results

All figures come from the release run at commit `34c9a98`: the sign-off command's reports of the seven
configurations and the project's own checks in the same run (run record Release 1.6: sign-off of three
steppings, and `runs/signoff.csv`). A is the first stepping, B the hold and transition ECO on A's routed layouts, and C
the metal-only change of B's top, which uses the partitions' B layouts. Slack is the sign-off command's
extracted timing with 5% derates (10% on the typical-only register-file macros, so macro paths are
estimates). Bold marks a miss.

| Target (specification) | Limit A / B, C | Lane A | Lane B | Output A | Output B | Top A | Top B | Top C |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | PASS | PASS | PASS | PASS | OPEN (`ir`, tool) | OPEN (`ir`, tool) | OPEN (`ir`, tool) |
| `ID` | | | | | | 0x524D0100 | 0x524D0100 | 0x524D0101 |
| Power, the sign-off workload (TT) | lane 60 mW, subsystem 250 mW | 42.51 mW | 42.51 mW | 3.23 mW | 3.23 mW | 177.79 mW, all levels | 177.79 mW | 177.79 mW |
| Setup slack, slow corner, `func` | >= 0 | +45.8 ps | +45.9 ps | +123.3 ps | +123.4 ps | +23.0 ps | +23.3 ps | +23.2 ps |
| Hold slack, fast corner (uncertainty 5 / 10 ps) | >= 0 | +12.6 ps | +7.6 ps | +11.2 ps | +6.2 ps | +15.3 ps | +10.3 ps | +10.4 ps |
| Flat setup / hold across the levels (own check) | >= 0 | | | | | +19.8 / +12.5 ps | +28.9 / +7.6 ps | +28.9 / +7.6 ps |
| Core clock insertion, flat (own check) | <= 595 ps | | | | | 462.3 to 520.1 ps | 465.1 to 526.7 ps | the B tree |
| Core clock skew, flat (own check) | <= 100 ps | | | | | 57.7 ps | 61.6 ps | the B tree |
| Clock slew at every tree pin (own check) | <= 80 ps | 70.9 ps | 70.9 ps | 54.5 ps | 53.1 ps | 56.9 ps | 54.3 ps | the B tree |
| Worst data slew | <= 120 / 90 ps | 99.3 ps | 84.7 ps | 76.2 ps | 76.2 ps | 72.4 ps (pin limit 113.6) | 63.1 ps (pin limit 72.0) | 63.1 ps (pin limit 72.0) |
| SLVT share of cells | <= 25% | 0% | 0% | 0% | 0% | 0% | 0% | 0% |
| Hold buffers, share of cell area (own check) | < 8% | 2.45% | 2.45% | 2.00% | 2.00% | 3.81% | 3.81% | same as B |
| Instances added plus moved by the ECO | <= 3% | | 0.03% | | 0.13% | | 0.00% (1 added) | 0 added, 0 moved |
| Spare cells, share and farthest cell (own check) | 1% to 2%, 25 um | 1.32%, 17.4 um | same | 1.38%, 13.6 um | same | 1.81%, 21.4 um | same | 17 used |
| Starting utilization (own check) | 52% / 58% | 51.6% | frozen | 58.0% | frozen | | | |
| Top channel width (own check) | <= 12 um | | | | | 11.772 um | frozen | frozen |
| Static IR drop, sign-off (share of 3%) | 1% / 1% / 2% | 0.56% | 0.56% | 0.19% | 0.19% | **2.42%** (tool) | **2.42%** (tool) | **2.42%** (tool) |
| Static IR drop, partitions spread (own check) | 2% | | | | | 0.79% / 0.83% | 0.79% / 0.83% | as B |
| DRC, routing, LVS | clean | pass | pass | pass | pass | pass | pass | pass |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 86.7% / 80% | 90% / 85% | 90% / 85% | 86.7% / 80% | 86.7% / 80% | 86.7% / 80% |
| Line / branch coverage, the level's bench | 90% | 98.5% / 97.4% | same | 100% / 100% | same | 99.2% / 98.5% | same | 99.2% / 98.5% |
| Output rate, workload run | >= 32.0 Gb/s | | | | | 32.0 Gb/s | 32.0 Gb/s | 32.0 Gb/s |
| LDPC ingest, workload run | >= 64.0 Gb/s | | | | | 64.0 Gb/s | 64.0 Gb/s | 64.0 Gb/s |
| First read to first word (latency and rate runs) | <= 15 + c cycles | | | | | 10 + c cycles (9 in short turbo blocks) | same RTL | same |
| Placed cells (plan) | 24,000 / 18,000 / 11,000 | 59,570 | 59,586 | 11,616 | 11,631 | 21,272 | 21,273 | 21,273 |
| Die (um), release 1.4 outlines | top at most 97,000 um2, 1.8 to 2.2 | 185.328 x 100.98 | same | 21.168 x 160.38 | same | 442.8 x 218.16 (96,601 um2, 2.03) | same | same |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `lane/`, `output/`, `top/` |
| `tb/` | the self-checking top-level testbench and the register-file macro model |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | the model's tests and the generated bench vectors (`tests/cases/`) |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | the flow's stages (Tcl), floorplan and pin placement (Python), settings per level |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence program |
| `eco/` | the B-stepping ECO of every level (script, stages, report, constraints) and the C stepping's metal-only change of the top (`eco/c/`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits of each level, and the open items (`pending`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It also needs Verilator, Yosys, OpenROAD, KLayout, Python 3.11 with pytest, GNU make,
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence programs that `tools/README.rst` names with their versions.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI test: model tests, the lane's own bench, the subsystem bench at the output partition and at the top in both functions, with coverage and mutants on the C function, the lane flow through global placement with its floorplan and spare checks, equivalence, early sign-off of every level |
| `make signoff` | rebuilds the three steppings from an empty build folder, runs the sign-off command on all ten configurations (seven at 1.0 GHz, three of the shipping stepping at 1.1 GHz) and the own checks of each stepping at both grades (`RECORD=--record` writes `runs/signoff.csv`) |
| `make top-gds` | every level of the A stepping to GDS; stages rerun when their inputs' content changes |
| `make eco`, `make lane-eco` (and `output-eco`, `top-eco`) | the B stepping of every level, or of one, from its A routed database |
| `make top-eco-c` | the C stepping's top from the B top's routed database, and the C RTL's synthesis for its sign-off |
| `make handoff` (and `handoff-a`, `handoff-b`, `handoff-c`) | the hand-off views of the three steppings in `build/handoff/`, with the functional constraints of each grade (`_func_1g0.sdc`, `_func_1g1.sdc`) and the typical timing views with the power of the stepping's sign-off run at each grade (`_typical_1g0.lib`, and `_typical_1g1.lib` for the shipping levels), so after `make signoff` (see the integration notes, section Hand-off) |
| `make own-checks`, `make eco-checks`, `make eco-checks-c`, `make own-spares-b`, `make own-ir`, `make own-ir-b`, `make own-ir-fast` | the own checks of each stepping, the timing ones at both grades (`own-flat-timing` at 1000 ps and `own-flat-timing-fast` at 909 ps, and alike for B, C and the C change's new paths); each has a `-bad` target that must fail |
| `make -f scripts/checks.mk path-groups` | the setup paths of every level at global route and once routed, and of the flat design, by path group (`path-groups-bad` must fail) |
| `make base-equivalence` | proves that A and B keep release 1.4's and 1.5's function against their RTL, taken from the history: the top's netlist, the lane's netlist with its macro clock gates taken out, and the gated SRAM wrapper (its `-bad` target must fail each proof once) |
| `make -f scripts/checks.mk power-breakdown` | a partition's power by group, class of cell and unit, with each macro's reads, writes and clock pins, from a sign-off run (`POWER_RUN=build/signoff/NAME`) |
| `make -f scripts/checks.mk clock-path`, `data-slew`, `hold-groups` | traces of the flat clock path of the latest register, of a level's worst data slew and of its hold buffers by the paths that they pad, on any build folder (`TRACE_BUILD=...`) |
| `make bench-status-bad` | shows the bench failing on a descriptor queue whose full flag is stuck at 0 |
| `make rate-short-prefix`, `make rate-prefix-mid` | the rate runs of NR blocks with a short prefix |
| `make rate-short-turbo` | the rate and latency run of every short turbo block size (652 blocks) |
| `make new-outline` | derives the lane's and the top's outlines from the synthesized area, routes with pins placed from the plan, and freezes the pins |
| `make pictures-all`, `make pictures-gates` | overview pictures of the routed levels, and the lane with its macro clock gates marked |
| `make lane-place_global` (and other stages) | one level up to one stage |
| `python3 model/gen_cases.py` | regenerates the bench vectors |

`build/` holds every result and is not committed. CI (`.ci/run`) runs `make test`, which passed on a
clean clone of commit `9cfbb5c` with an empty HOME in 971 s, with the machine to itself.
