# Clavichord-RM downlink rate matcher

The downlink LTE and NR rate-matching and scrambling subsystem of a 5G/LTE baseband SoC, built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Coded blocks arrive from the channel encoder on a 64-bit
AXI4-Stream, each behind a two-beat descriptor. Four lanes store one block each in eight 128 x 64
register-file macros, select and interleave its bits as TS 36.212 and TS 38.212 require, and an output
partition scrambles them with the block's Gold sequence and packs tagged 64-bit words for the
modulation mapper. The design has three levels: `ratematch_top`, four `ratematch_lane` partitions and
one `ratematch_output` partition.

![Routed top level](runs/pictures/ratematch_top_small.png)

This is release 1.3, whose design and scripts are those of commit `9c3d098`, where one `make signoff`
from a clean clone rebuilt and judged both steppings (`runs/17-release-1-3-signoff.rst`). Against
release 1.2 the RTL and the layouts are unchanged. The lane partition now has a self-checking testbench
of its own (`tb/lane/`), which drives its ports as the top and the output partition do and checks every
lane output in every cycle, and which is the bench of the lane's sign-off. A fourth independent review,
of that bench, is in `doc/design_review.rst` (RV6-1 to RV6-10). The subsystem bench's seed-7 stall run
now takes full NR buffers with E up to 196,616.

The lane and the output partition give SIGNOFF PASS at both steppings. The lane's own bench catches 26 of
30 in the lane's mutant draw (control 16 of 20), with 98.5% of lines and 97.4% of branches covered; the
four survivors are each proved unobservable under the legal ranges (`tests/formal`). The top passes every
check but `ir`, where the sign-off command puts each partition's whole current at the partition's centre
and reads 5.74% VDD, a fault of the command (a `tool:` row in `signoff/pending`). The project's own drop
check, which spreads each partition's current over its straps, stands in for it and passes. The B
stepping passes the same checks as A, its raised transition and hold targets included.

What remains open: the top's two `tool:` drop rows; two review findings on the lane bench, RV6-4 (the
specification gives no number for the idle cycles at a change between a packed block and another kind,
so the bench does not bound them) and RV6-7 (the lane bench runs only on a two-state simulator, so its
unknown-value checks cannot fire); and the bounds in the lane bench that leave one cycle on the RTL (NR
ingest to first read, 7 of 8 cycles, and NR data behind a turbo block, 10 of 11).

The subsystem places about 262,000 cells against the 125,000 that the plan estimated. The lane's
selector, the packing of short turbo blocks and the cells that layout adds set the difference, and the
specification's levels table gives each level's synthesized and placed counts and their causes. No
function was added or removed to meet the estimate.

## Targets and measured results

All figures come from the release run at commit `9c3d098`: the sign-off command's reports of the six
configurations and the project's own checks in the same run (`runs/17-release-1-3-signoff.rst`,
`runs/signoff.csv`). A is the first stepping and B the hold and transition ECO on A's routed layouts.
Slack is the sign-off command's extracted timing with 5% derates (10% on the typical-only register-file
macros, so macro paths are estimates). Bold marks a miss.

| Target (specification) | Limit A / B | Lane A | Lane B | Output A | Output B | Top A | Top B |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | PASS | PASS | PASS | PASS | OPEN (`ir`, tool) | OPEN (`ir`, tool) |
| Setup slack, slow corner, `func` | >= 0 | +44.7 ps | +44.7 ps | +118.0 ps | +118.1 ps | +33.9 ps | +35.9 ps |
| Hold slack, fast corner (uncertainty 5 / 10 ps) | >= 0 | +13.1 ps | +6.8 ps | +12.4 ps | +8.0 ps | +15.3 ps | +10.3 ps |
| Flat setup / hold across the levels (own check) | >= 0 | | | | | +9.2 / +13.1 ps | +17.2 / +6.7 ps |
| Core clock insertion, flat (own check) | <= 595 ps | | | | | 539.0 ps | 543.8 ps |
| Core clock skew, flat (own check) | <= 100 ps | | | | | 48.8 ps | 44.9 ps |
| Clock slew at every tree pin (own check) | <= 80 ps | 63.6 ps | 64.1 ps | 52.8 ps | 50.7 ps | 61.3 ps | 58.0 ps |
| Worst data slew | <= 120 / 90 ps | 112.0 ps | 86.9 ps | 79.5 ps | 79.5 ps | 114.7 ps | 84.4 ps |
| SLVT share of cells | <= 25% | 0% | 0% | 0% | 0% | 0% | 0% |
| Hold buffers, share of cell area (own check) | < 8% | 2.23% | 2.23% | 2.46% | 2.46% | 3.21% | 3.21% |
| Instances added plus moved by the ECO | <= 3% | | 0.01% | | 0% | | 0.01% |
| Starting utilization (own check) | 52% / 58% | 51.9% | frozen | 57.8% | frozen | | |
| Top channel width (own check) | <= 12 um | | | | | 11.664 um | frozen |
| Static IR drop, sign-off (share of 3%) | 1% / 1% / 2% | 0.75% | 0.75% | 0.20% | 0.20% | **5.74%** (tool) | **5.74%** (tool) |
| Static IR drop, partitions spread (own check) | 2% | | | | | 0.85% / 0.81% | 0.85% / 0.81% |
| Lane power, its own workload run (TT) | | 84.35 mW | 84.35 mW | | | | |
| DRC, routing, LVS | clean | pass | pass | pass | pass | pass | pass |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 86.7% / 80% | 90% / 85% | 90% / 85% | 86.7% / 80% | 86.7% / 80% |
| Line / branch coverage, the level's bench | 90% | 98.5% / 97.4% | same | 100% / 100% | same | 99.2% / 98.5% | same |
| Output rate, workload run | >= 32.0 Gb/s | | | | | 32.0 Gb/s | 32.0 Gb/s |
| LDPC ingest, workload run | >= 64.0 Gb/s | | | | | 64.0 Gb/s | 64.0 Gb/s |
| One beat a cycle, NR blocks with a short prefix (own runs) | every block | | | | | 0 of 190 and 0 of 485 over | same RTL |
| One beat a cycle, turbo blocks below 11 rows (own run) | every block | | | | | 0 of 652 over | same RTL |
| First read to first word (latency and rate runs) | <= 15 + c cycles | | | | | 10 + c cycles (9 in short turbo blocks) | same RTL |
| Placed cells (plan) | 24,000 / 18,000 / 11,000 | 57,808 | 57,811 | 11,385 | 11,385 | 19,553 | 19,554 |
| Die (um), outline derived at release 1.2 | 52% / 58% start | 172.4 x 108.0 | same | 41.0 x 81.5 | same | 465.7 x 232.7 | same |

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
