# Clavichord-RM downlink rate matcher

The downlink LTE and NR rate-matching and scrambling subsystem of a 5G/LTE baseband SoC, built in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Coded blocks arrive from the channel encoder on a 64-bit
AXI4-Stream, each behind a two-beat descriptor. Four lanes store one block each in eight 128 x 64
register-file macros, select and interleave its bits as TS 36.212 and TS 38.212 require, and an output
partition scrambles them with the block's Gold sequence and packs tagged 64-bit words for the
modulation mapper. The design has three levels: `ratematch_top`, four `ratematch_lane` partitions and
one `ratematch_output` partition.

![Routed top level](runs/pictures/ratematch_top_small.png)

The design is not signed off. Every level is built from RTL to GDS by `make`, and the sign-off command
has run whole on each level. The output partition gives SIGNOFF PASS; the lane passes every check but
its own mutant draw; the top passes every check but `levels`, which waits on the lane, and misses the
hold-buffer share of the project's own check. The open items and their causes are in
`signoff/pending`, and the runs that found them in `runs/`. The RTL is frozen at commit `5d71df2`
(the specification, section RTL freeze). The B-stepping ECO has not started.

## Targets and measured results

Figures come from the last whole sign-off run of each level (`runs/03-routed-signoff.rst`: the lane at
commit `5d71df2`, the output partition and the top at `546f696`; the output partition gave SIGNOFF PASS), the project's own checks (`make own-checks`) on the same layouts, and the
bench's workload and latency runs. Bold marks a miss. Slack is from the sign-off command's extracted timing with
5% derates (10% on the typical-only register-file macros, so macro paths are estimates).

| Target (specification) | Limit | Lane | Output | Top |
|---|---|---|---|---|
| Setup slack, slow corner, `func` | >= 0 | +66.8 ps | +118.0 ps | +36.5 ps |
| Hold slack, fast corner | >= 0 | +11.5 ps | +12.4 ps | +12.5 ps |
| Flat timing across the levels (own check) | >= 0 | | | setup +32.3 ps, hold +13.7 ps |
| Core clock insertion, flat (own check) | <= 595 ps | | | 543.0 ps |
| Core clock skew, flat (own check) | <= 100 ps | | | 55.8 ps |
| Clock slew at every tree pin (own check) | <= 80 ps | 56.1 ps | 52.8 ps | 60.4 ps |
| Data slew | <= 120 ps | pass | pass | pass |
| SLVT share of cells | <= 25% | 0% | 0% | 0% |
| Hold buffers, share of cell area (own check) | < 8% | 3.2% | 2.5% | **10.8%** |
| Starting utilization, cells and macros over the core (own check) | 52% / 58% | 51.7% | 57.8% | |
| Top channel width (own check) | <= 12 um | | | 11.66 to 11.88 um |
| Static IR drop (share of 3%) | 1% / 1% / 2% | 0.42% | 0.20% | 0.29% |
| DRC, routing markers, LVS | clean | pass | pass | pass |
| Output rate, workload run | >= 32.0 Gb/s | | | 32.0 Gb/s |
| LDPC ingest, workload run | >= 64.0 Gb/s | | | 64.0 Gb/s |
| First read to first word (latency run) | <= 15 cycles + contention | | | 5 + c cycles |
| Placed cells (plan) | 24,000 / 18,000 / 11,000 | 44,791 | 11,385 | 22,444 |
| Die (um) | plan 128 x 80 / 42 x 84 / 346 x 174 | 159.4 x 100.4 | 41.0 x 81.5 | 435.5 x 217.6 |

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
| `make test` | the CI test: model tests, the bench at every level, the lane flow through global placement with its checks, equivalence, early sign-off of every level |
| `make lane`, `make output`, `make top` | one level through detailed placement, with its picture and floorplan check |
| `make lane-place_global` (and other stages) | one level up to one stage; stages rerun when their inputs' content changes |
| `python3 model/gen_cases.py` | regenerates the bench vectors |

`build/` holds every result and is not committed.
