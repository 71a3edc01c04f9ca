# Clavichord-RM downlink rate matcher

The downlink LTE and NR rate-matching and scrambling subsystem of a 5G/LTE baseband SoC, built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Coded blocks arrive from the channel encoder on a 64-bit
AXI4-Stream, each behind a two-beat descriptor. Four lanes store one block each in eight 128 x 64
register-file macros, select and interleave its bits as TS 36.212 and TS 38.212 require, and an output
partition scrambles them with the block's Gold sequence and packs tagged 64-bit words for the
modulation mapper. The design has three levels: `ratematch_top`, four `ratematch_lane` partitions and
one `ratematch_output` partition.

![Routed top level](runs/pictures/ratematch_top_small.png)

This is release 1.4, whose design and scripts are those of commit `eb81444`, where one `make signoff`
from a clean clone rebuilt and judged both steppings (`runs/19-release-1-4-signoff.rst`). Against
release 1.3 the RTL, the benches and the limits are unchanged, and every outline is fitted to what the
level holds. The top is 442.8 x 218.16 um (96,601 um2, aspect 2.03), 10.9% smaller than release 1.3's
465.696 x 232.74 um, which you can rebuild from commit `9c3d098`. The lanes are 185.328 x 100.98 um
(aspect 1.85) and the output partition 21.168 x 160.38 um, a tall strip beside the channel with a row of
port buffers between it and the mapper pins. The specification derives the outlines (section Outlines
after synthesis), and a fifth independent review, of this plan, is in `doc/design_review.rst` (RV7-1 to
RV7-7).

The lane and the output partition give SIGNOFF PASS at both steppings. The top passes every check but
`ir`, where the sign-off command puts each partition's whole current at the partition's centre and reads
4.65% VDD, a fault of the command (a `tool:` row in `signoff/pending`). The project's own drop check,
which spreads each partition's current over its straps, stands in for it and passes. The B stepping
passes the same checks as A, its raised transition and hold targets included.

What remains open: the top's two `tool:` drop rows; flat setup of +23.6 ps against the +26.6 ps of
release 1.1 that this release aimed at, limited by the mapper's `m_axis_tready`, whose setup and hold
share about 40 ps inside the specification's budgets (run record 19); the channel's congestion at global
route, 1,370 tracks used from the router's reserve (RV7-3), which detailed routing clears; two review
findings on the lane bench, RV6-4 (no number in the specification for the idle cycles at a change between
a packed block and another kind) and RV6-7 (the lane bench runs only on a two-state simulator); and the
bounds in the lane bench that leave one cycle on the RTL (NR ingest to first read, 7 of 8 cycles, and NR
data behind a turbo block, 10 of 11).

The subsystem places about 275,000 cells against the 125,000 that the plan estimated. The lane's
selector, the packing of short turbo blocks and the cells that layout adds set the difference, and the
specification's levels table gives each level's synthesized and placed counts and their causes. No
function was added or removed to meet the estimate.

## Targets and measured results

All figures come from the release run at commit `eb81444`: the sign-off command's reports of the six
configurations and the project's own checks in the same run (`runs/19-release-1-4-signoff.rst`,
`runs/signoff.csv`). A is the first stepping and B the hold and transition ECO on A's routed layouts.
Slack is the sign-off command's extracted timing with 5% derates (10% on the typical-only register-file
macros, so macro paths are estimates). Bold marks a miss.

| Target (specification) | Limit A / B | Lane A | Lane B | Output A | Output B | Top A | Top B |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | PASS | PASS | PASS | PASS | OPEN (`ir`, tool) | OPEN (`ir`, tool) |
| Setup slack, slow corner, `func` | >= 0 | +37.3 ps | +37.4 ps | +111.0 ps | +111.1 ps | +16.5 ps | +17.9 ps |
| Hold slack, fast corner (uncertainty 5 / 10 ps) | >= 0 | +5.3 ps | +7.3 ps | +13.3 ps | +8.3 ps | +13.3 ps | +8.6 ps |
| Flat setup / hold across the levels (own check) | >= 0 | | | | | +23.6 / +12.8 ps | +25.0 / +8.3 ps |
| Core clock insertion, flat (own check) | <= 595 ps | | | | | 550.1 ps | 553.1 ps |
| Core clock skew, flat (own check) | <= 100 ps | | | | | 60.2 ps | 60.0 ps |
| Clock slew at every tree pin (own check) | <= 80 ps | 63.1 ps | 64.0 ps | 62.6 ps | 62.8 ps | 67.0 ps | 66.7 ps |
| Worst data slew | <= 120 / 90 ps | 93.1 ps | 84.7 ps | 76.0 ps | 76.0 ps | 114.1 ps | 51.8 ps (pin limit 55.0) |
| SLVT share of cells | <= 25% | 0% | 0% | 0% | 0% | 0% | 0% |
| Hold buffers, share of cell area (own check) | < 8% | 3.11% | 3.11% | 2.40% | 2.40% | 3.82% | 3.82% |
| Instances added plus moved by the ECO | <= 3% | | 0.01% | | 0.19% | | 0.01% |
| Starting utilization (own check) | 52% / 58% | 51.6% | frozen | 58.0% | frozen | | |
| Top channel width (own check) | <= 12 um | | | | | 11.772 um | frozen |
| Static IR drop, sign-off (share of 3%) | 1% / 1% / 2% | 0.58% | 0.58% | 0.24% | 0.24% | **4.85%** (tool) | **4.85%** (tool) |
| Static IR drop, partitions spread (own check) | 2% | | | | | 1.03% / 1.38% | 1.03% / 1.38% |
| Power, the sign-off command's workload (TT) | | 85.04 mW | 85.04 mW | 3.32 mW | 3.32 mW | 347.15 mW, all levels | 347.14 mW |
| DRC, routing, LVS | clean | pass | pass | pass | pass | pass | pass |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 86.7% / 80% | 90% / 85% | 90% / 85% | 86.7% / 80% | 86.7% / 80% |
| Line / branch coverage, the level's bench | 90% | 98.5% / 97.4% | same | 100% / 100% | same | 99.2% / 98.5% | same |
| Output rate, workload run | >= 32.0 Gb/s | | | | | 32.0 Gb/s | 32.0 Gb/s |
| LDPC ingest, workload run | >= 64.0 Gb/s | | | | | 64.0 Gb/s | 64.0 Gb/s |
| One beat a cycle, NR blocks with a short prefix (own runs) | every block | | | | | 0 of 190 and 0 of 485 over | same RTL |
| One beat a cycle, turbo blocks below 11 rows (own run) | every block | | | | | 0 of 652 over | same RTL |
| First read to first word (latency and rate runs) | <= 15 + c cycles | | | | | 10 + c cycles (9 in short turbo blocks) | same RTL |
| Placed cells (plan) | 24,000 / 18,000 / 11,000 | 60,720 | 60,727 | 11,684 | 11,706 | 20,614 | 20,617 |
| Die (um), release 1.4 outlines | top at most 97,000 um2, 1.8 to 2.2 | 185.328 x 100.98 | same | 21.168 x 160.38 | same | 442.8 x 218.16 (96,601 um2, 2.03) | same |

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
| `eco/` | the B-stepping ECO of every level: its script, stages, report and constraints |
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
| `make test` | the CI test: model tests, the lane's own bench, the subsystem bench at the output partition and the top with the top's coverage and mutants, the lane flow through global placement with its checks, equivalence, early sign-off of every level |
| `make signoff` | rebuilds both steppings from an empty build folder, runs the sign-off command on all six configurations and the own checks of each stepping (`RECORD=--record` writes `runs/signoff.csv`) |
| `make top-gds` | every level of the A stepping to GDS; stages rerun when their inputs' content changes |
| `make eco`, `make lane-eco` (and `output-eco`, `top-eco`) | the B stepping of every level, or of one, from its A routed database |
| `make handoff` (and `handoff-a`, `handoff-b`) | the hand-off views of both steppings in `build/handoff/` (see `doc/integration.rst`) |
| `make own-checks`, `make eco-checks`, `make own-ir`, `make own-ir-b` | the own checks of each stepping; each has a `-bad` target that must fail |
| `make rate-short-prefix`, `make rate-prefix-mid` | the rate runs of NR blocks with a short prefix |
| `make rate-short-turbo` | the rate and latency run of every short turbo block size (652 blocks) |
| `make new-outline` | derives the lane's and the top's outlines from the synthesized area, routes with pins placed from the plan, and freezes the pins |
| `make pictures-all` | overview pictures of the routed levels |
| `make lane-place_global` (and other stages) | one level up to one stage |
| `python3 model/gen_cases.py` | regenerates the bench vectors |

`build/` holds every result and is not committed.
