# Clavichord-RM downlink rate matcher

The downlink LTE and NR rate-matching and scrambling subsystem of a 5G/LTE baseband SoC, built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Coded blocks arrive from the channel encoder on a 64-bit
AXI4-Stream, each behind a two-beat descriptor. Four lanes store one block each in eight 128 x 64
register-file macros, select and interleave its bits as TS 36.212 and TS 38.212 require, and an output
partition scrambles them with the block's Gold sequence and packs tagged 64-bit words for the
modulation mapper. The design has three levels: `ratematch_top`, four `ratematch_lane` partitions and
one `ratematch_output` partition.

![Routed top level](runs/pictures/ratematch_top_small.png)

This is release 1.1, whose design and scripts are those of commit `46bf67b`, where one `make signoff`
from a clean clone rebuilt and judged both steppings (`runs/11-release-1-1-signoff.rst`). Against
release 1.0 the lane's selector keeps short NR passes resident in its caches, lets a beat take a short
run before the filler whole, gives caches 0 to 3 a fourth word and shares one read among the caches
that ask a macro for the same word (`runs/10-release-1-1-rate.rst`). Every NR block with a short prefix
now runs at one beat a cycle. Two independent reviews of these changes are in `doc/design_review.rst`.
Every level was laid out again on release 1.0's outline, pins, floorplan and grid, and the B ECO was
run again on the new A layouts.

The design is not signed off. The output partition gives SIGNOFF PASS at both steppings. The lane
passes every check but its mutant draw (22 of 30 caught, 26 needed; control passes), whose survivors
are proved or argued unobservable except one. The top passes every check but `levels`, which waits on
the lane, and `ir`, where the sign-off command puts each partition's whole current at the partition's
centre (a fault of the command, stood in for by the project's own drop check, which passes). The B top
also fails the electrical check on one data pin, at 90.77 ps against 90 ps, where the ECO's own
extraction read under its 87.5 ps stop. Turbo blocks below 11 rows still emit fewer than one beat a cycle (0.26 at K = 40, 0.05 in the worst limited
buffer), and the slowest of them miss the 15-cycle latency (up to 46 cycles), because the selector
crosses one column a cycle; a model of the fixes is in `runs/10-release-1-1-rate.rst`. The lane's
starting utilization is 55.9% against 52%, because its outline stays frozen while its RTL grew. Each
miss stands in `signoff/pending` with its figure and cause, and `make signoff` exits non-zero on the
own checks that show them (`make rate-short-turbo` and the outline check).

The subsystem places about 235,000 cells against the 125,000 that the plan estimated. The lane's
selector and the cells that layout adds set the difference, and the specification's levels table gives
each level's synthesized and placed counts and their causes. No function was added or removed to meet
the estimate.

## Targets and measured results

All figures come from the release run at commit `46bf67b`: the sign-off command's reports of the six
configurations and the project's own checks in the same run (`runs/11-release-1-1-signoff.rst`,
`runs/signoff.csv`). A is the first stepping and B the hold and transition ECO on A's routed layouts.
Slack is the sign-off command's extracted timing with 5% derates (10% on the typical-only register-file
macros, so macro paths are estimates). Bold marks a miss.

| Target (specification) | Limit A / B | Lane A | Lane B | Output A | Output B | Top A | Top B |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | OPEN | OPEN | PASS | PASS | OPEN | **FAIL** |
| Setup slack, slow corner, `func` | >= 0 | +39.0 ps | +39.0 ps | +118.0 ps | +118.0 ps | +26.1 ps | +27.0 ps |
| Hold slack, fast corner (uncertainty 5 / 10 ps) | >= 0 | +12.5 ps | +7.5 ps | +12.4 ps | +7.4 ps | +15.4 ps | +10.4 ps |
| Flat setup / hold across the levels (own check) | >= 0 | | | | | +26.6 / +9.3 ps | +26.6 / +4.3 ps |
| Core clock insertion, flat (own check) | <= 595 ps | | | | | 552.7 ps | 552.7 ps |
| Core clock skew, flat (own check) | <= 100 ps | | | | | 59.2 ps | 59.2 ps |
| Clock slew at every tree pin (own check) | <= 80 ps | 67.0 ps | 67.0 ps | 52.8 ps | 52.8 ps | 59.6 ps | 59.6 ps |
| Worst data slew | <= 120 / 90 ps | 110.4 ps | 85.6 ps | 81.2 ps | 81.2 ps | 106.3 ps | **90.8 ps (one pin)** |
| SLVT share of cells | <= 25% | 0% | 0% | 0% | 0% | 0% | 0% |
| Hold buffers, share of cell area (own check) | < 8% | 3.25% | 3.24% | 2.46% | 2.46% | 3.06% | 3.06% |
| Instances added plus moved by the ECO | <= 3% | | 0.17% | | 0% | | 0.01% |
| Starting utilization (own check) | 52% / 58% | **55.9%** | frozen | 57.8% | frozen | | |
| Top channel width (own check) | <= 12 um | | | | | 11.66 to 11.88 um | frozen |
| Static IR drop, sign-off (share of 3%) | 1% / 1% / 2% | 0.41% | 0.41% | 0.20% | 0.20% | **6.01%** (tool) | **6.01%** (tool) |
| Static IR drop, partitions spread (own check) | 2% | | | | | 1.28% / 1.81% | 1.28% / 1.81% |
| DRC, routing, LVS | clean | pass | pass | pass | pass | pass | pass |
| Mutants caught, all / control | 85% / 70% | **73.3%** / 75% | **73.3%** / 75% | 90% / 85% | 90% / 85% | 86.7% / 75% | 86.7% / 75% |
| Output rate, workload run | >= 32.0 Gb/s | | | | | 32.0 Gb/s | 32.0 Gb/s |
| LDPC ingest, workload run | >= 64.0 Gb/s | | | | | 64.0 Gb/s | 64.0 Gb/s |
| One beat a cycle, NR blocks with a short prefix (own runs) | every block | | | | | 0 of 189 and 0 of 484 over | same RTL |
| One beat a cycle, turbo blocks below 11 rows (own run) | every block | | | | | **down to 0.05 beats a cycle** | **same RTL** |
| First read to first word (latency run) | <= 15 + c cycles | | | | | 10 + c cycles (**up to 46 in short turbo blocks**) | same RTL |
| Placed cells (plan) | 24,000 / 18,000 / 11,000 | 50,889 | 50,976 | 11,385 | 11,385 | 19,941 | 19,942 |
| Die (um), outline fixed at release 1.0 | 16,100 / 3,400 / 95,000 um2 | 159.8 x 100.4 | same | 41.0 x 81.5 | same | 435.5 x 217.6 | same |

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
| `make test` | the CI test: model tests, the bench at every level with the top's coverage and mutants, the lane flow through global placement with its checks, equivalence, early sign-off of every level |
| `make signoff` | rebuilds both steppings from an empty build folder, runs the sign-off command on all six configurations and the own checks of each stepping (`RECORD=--record` writes `runs/signoff.csv`) |
| `make top-gds` | every level of the A stepping to GDS; stages rerun when their inputs' content changes |
| `make eco`, `make lane-eco` (and `output-eco`, `top-eco`) | the B stepping of every level, or of one, from its A routed database |
| `make handoff` (and `handoff-a`, `handoff-b`) | the hand-off views of both steppings in `build/handoff/` (see `doc/integration.rst`) |
| `make own-checks`, `make eco-checks`, `make own-ir`, `make own-ir-b` | the own checks of each stepping; each has a `-bad` target that must fail |
| `make rate-short-prefix`, `make rate-prefix-mid` | the rate runs of NR blocks with a short prefix |
| `make rate-short-turbo` | the listed rate and latency miss of short turbo blocks, which fails |
| `make pictures-all` | overview pictures of the routed levels |
| `make lane-place_global` (and other stages) | one level up to one stage |
| `python3 model/gen_cases.py` | regenerates the bench vectors |

`build/` holds every result and is not committed.
