# Clavichord-RM downlink rate matcher

The downlink LTE and NR rate-matching and scrambling subsystem of a 5G/LTE baseband SoC, built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Coded blocks arrive from the channel encoder on a 64-bit
AXI4-Stream, each behind a two-beat descriptor. Four lanes store one block each in eight 128 x 64
register-file macros, select and interleave its bits as TS 36.212 and TS 38.212 require, and an output
partition scrambles them with the block's Gold sequence and packs tagged 64-bit words for the
modulation mapper. The design has three levels: `ratematch_top`, four `ratematch_lane` partitions and
one `ratematch_output` partition.

![Routed top level](runs/pictures/ratematch_top_small.png)

This is release 1.5, whose design and scripts are those of commit `6e7e834`, where one `make signoff`
from a clean clone rebuilt and judged three steppings (`runs/22-release-1-5-signoff.rst`). Every level
now carries groups of spare cells on a grid (1.27% of the lane's cells, 1.38% of the output partition's
and 1.82% of the top's own), the low byte of `ID` is a metal revision driven by tie cells, and the C
stepping is made from the B top by reconnecting spare cells and the revision's tie cells in metal alone.
C reads `ID` as 0x524D0101 and sets `STATUS` bit 5 while the descriptor queue is full, and it remakes the
masks M1 to M5 and V1 to V4 (`runs/21-c-stepping-eco.rst`). A and B keep release 1.4's function, which
the project proves against release 1.4's RTL (`make base-equivalence`). The outlines, pins and floorplan
are release 1.4's, which you can rebuild from commit `eb81444`. Main's RTL, specification, model and
benches describe the C stepping, and the flow builds A and B with the define `RM_STEPPING_AB`
(`doc/integration.rst`, section C stepping).

The lane and the output partition give SIGNOFF PASS at both steppings. The top passes every check but
`ir` at A, B and C, where the sign-off command puts each partition's whole current at the partition's
centre and reads 4.63% VDD, a fault of the command (a `tool:` row in `signoff/pending`). The project's own
drop check, which spreads each partition's current over its straps, stands in for it and passes. The
release run's own verdicts for the A and B tops read FAIL on `ir` alone, because the rows had been
taken off the pending list at that commit after a run of the `ir` check alone, which loads no
partition's power, had passed; the rows are back, and the same two configurations run again on the same
build read OPEN (run record 22).

What remains open: the top's three `tool:` drop rows; the channel's congestion at global route,
753 tracks used from the router's reserve (RV7-3), which detailed routing clears; two review
findings on the lane bench, RV6-4 (no number in the specification for the idle cycles at a change between
a packed block and another kind) and RV6-7 (the lane bench runs only on a two-state simulator); the bounds
in the lane bench that leave one cycle on the RTL (NR ingest to first read, 7 of 8 cycles, and NR data
behind a turbo block, 10 of 11); the flat clock insertion of 581.0 ps, within 595 ps but 31 ps later
than release 1.4's, whose cause in the top's tree was not traced; the top's hold-buffer share of 4.11%
(3.82% in release 1.4), which the top's own tree at the descriptor queue sets (run record 22); and no
analysis of the top with the SoC's bump positions.

The subsystem places about 280,000 cells against the 125,000 that the plan estimated. The lane's
selector, the packing of short turbo blocks and the cells that layout adds set the difference, and the
specification's levels table gives each level's synthesized and placed counts and their causes. No
function was added or removed to meet the estimate.

## Targets and measured results

All figures come from the release run at commit `6e7e834`: the sign-off command's reports of the seven
configurations and the project's own checks in the same run (`runs/22-release-1-5-signoff.rst`,
`runs/signoff.csv`). A is the first stepping, B the hold and transition ECO on A's routed layouts, and C
the metal-only change of B's top, which uses the partitions' B layouts. Slack is the sign-off command's
extracted timing with 5% derates (10% on the typical-only register-file macros, so macro paths are
estimates). Bold marks a miss.

| Target (specification) | Limit A / B, C | Lane A | Lane B | Output A | Output B | Top A | Top B | Top C |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | PASS | PASS | PASS | PASS | OPEN (`ir`, tool) | OPEN (`ir`, tool) | OPEN (`ir`, tool) |
| `ID` | | | | | | 0x524D0100 | 0x524D0100 | 0x524D0101 |
| Setup slack, slow corner, `func` | >= 0 | +54.5 ps | +53.1 ps | +123.3 ps | +123.4 ps | +16.1 ps | +16.6 ps | +18.0 ps |
| Hold slack, fast corner (uncertainty 5 / 10 ps) | >= 0 | +12.6 ps | +6.8 ps | +11.2 ps | +6.2 ps | +14.7 ps | +9.7 ps | +9.7 ps |
| Flat setup / hold across the levels (own check) | >= 0 | | | | | +22.2 / +12.5 ps | +30.8 / +7.6 ps | +24.7 / +7.6 ps |
| Core clock insertion, flat (own check) | <= 595 ps | | | | | 502.6 to 581.0 ps | 511.6 to 586.4 ps | |
| Core clock skew, flat (own check) | <= 100 ps | | | | | 78.4 ps | 74.8 ps | |
| Clock slew at every tree pin (own check) | <= 80 ps | 47.4 ps | 45.8 ps | 54.5 ps | 53.1 ps | 55.2 ps | 54.5 ps | |
| Worst data slew | <= 120 / 90 ps | 104.1 ps | 85.4 ps | 76.2 ps | 76.2 ps | 78.2 ps | 78.8 ps (pin limit 86.5) | 78.8 ps (pin limit 86.5) |
| SLVT share of cells | <= 25% | 0% | 0% | 0% | 0% | 0% | 0% | 0% |
| Hold buffers, share of cell area (own check) | < 8% | 3.43% | 3.43% | 2.00% | 2.00% | 4.11% | 4.11% | same as B |
| Instances added plus moved by the ECO | <= 3% | | 0.09% | | 0.13% | | 0.00% (1 added) | 0 added, 0 moved |
| Spare cells, share and farthest cell (own check) | 1% to 2%, 25 um | 1.27%, 17.3 um | same | 1.38%, 13.6 um | same | 1.82%, 21.4 um | same | |
| Starting utilization (own check) | 52% / 58% | 51.6% | frozen | 58.0% | frozen | | | |
| Top channel width (own check) | <= 12 um | | | | | 11.772 um | frozen | frozen |
| Static IR drop, sign-off (share of 3%) | 1% / 1% / 2% | 0.53% | 0.53% | 0.19% | 0.19% | **4.83%** (tool) | **4.83%** (tool) | **4.83%** (tool) |
| Static IR drop, partitions spread (own check) | 2% | | | | | 1.03% / 1.37% | 1.03% / 1.37% | as B |
| Power, the sign-off command's workload (TT) | | 84.75 mW | 84.75 mW | 3.23 mW | 3.23 mW | 345.85 mW, all levels | 345.86 mW | 345.86 mW |
| DRC, routing, LVS | clean | pass | pass | pass | pass | pass | pass | pass |
| Mutants caught, all / control | 85% / 70% | 86.7% / 80% | 86.7% / 80% | 90% / 85% | 90% / 85% | 86.7% / 80% | 86.7% / 80% | 86.7% / 80% |
| Line / branch coverage, the level's bench | 90% | 98.5% / 97.4% | same | 100% / 100% | same | 99.2% / 98.5% | same | 99.2% / 98.5% |
| Output rate, workload run | >= 32.0 Gb/s | | | | | 32.0 Gb/s | 32.0 Gb/s | 32.0 Gb/s |
| LDPC ingest, workload run | >= 64.0 Gb/s | | | | | 64.0 Gb/s | 64.0 Gb/s | 64.0 Gb/s |
| First read to first word (latency and rate runs) | <= 15 + c cycles | | | | | 10 + c cycles (9 in short turbo blocks) | same RTL | same |
| Placed cells (plan) | 24,000 / 18,000 / 11,000 | 61,678 | 61,732 | 11,616 | 11,631 | 21,089 | 21,090 | 21,090 |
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
| `make signoff` | rebuilds the three steppings from an empty build folder, runs the sign-off command on all seven configurations and the own checks of each stepping (`RECORD=--record` writes `runs/signoff.csv`) |
| `make top-gds` | every level of the A stepping to GDS; stages rerun when their inputs' content changes |
| `make eco`, `make lane-eco` (and `output-eco`, `top-eco`) | the B stepping of every level, or of one, from its A routed database |
| `make top-eco-c` | the C stepping's top from the B top's routed database, and the C RTL's synthesis for its sign-off |
| `make handoff` (and `handoff-a`, `handoff-b`, `handoff-c`) | the hand-off views of the three steppings in `build/handoff/` (see `doc/integration.rst`) |
| `make own-checks`, `make eco-checks`, `make eco-checks-c`, `make own-spares-b`, `make own-ir`, `make own-ir-b` | the own checks of each stepping; each has a `-bad` target that must fail |
| `make base-equivalence` | proves the A and B function's netlist equal to release 1.4's RTL, taken from the history (its `-bad` target holds the C netlist to it) |
| `make bench-status-bad` | shows the bench failing on a descriptor queue whose full flag is stuck at 0 |
| `make rate-short-prefix`, `make rate-prefix-mid` | the rate runs of NR blocks with a short prefix |
| `make rate-short-turbo` | the rate and latency run of every short turbo block size (652 blocks) |
| `make new-outline` | derives the lane's and the top's outlines from the synthesized area, routes with pins placed from the plan, and freezes the pins |
| `make pictures-all` | overview pictures of the routed levels |
| `make lane-place_global` (and other stages) | one level up to one stage |
| `python3 model/gen_cases.py` | regenerates the bench vectors |

`build/` holds every result and is not committed. CI (`.ci/run`) runs `make test`, which passed on a
clean clone of commit `a42d6f2` with an empty HOME in 977 s.
