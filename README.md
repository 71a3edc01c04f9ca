# Clavichord-RM downlink rate matcher

The downlink LTE and NR rate-matching and scrambling subsystem of a 5G/LTE baseband SoC, built in
ASAP7 (SS, 0.63 V, 100 C) and sold in two speed grades from one silicon, 1.0 GHz and 1.1 GHz. Coded blocks
arrive from the channel encoder on a 64-bit AXI4-Stream, each behind a two-beat descriptor. Four lanes
store one block each in eight 128 x 64 register-file macros, select and interleave its bits as TS 36.212
and TS 38.212 require, and an output partition scrambles them with the block's Gold sequence and packs
tagged 64-bit words for the modulation mapper. The design has three levels: `ratematch_top`, four
`ratematch_lane` partitions and one `ratematch_output` partition.

![Routed top level](runs/pictures/ratematch_top_small.png)

This is release 1.9, whose design and scripts are those of commit `e53239f`. One `make signoff` from a
clean clone of commit `252c4c6` rebuilt the A and B steppings of every level. It stopped where the C
change's route on the new B top left three markers on M2, so commit `e53239f` routes the nets at that
spare cell again from M1, and the C top was built and all ten configurations, seven at 1.0 GHz and three at
1.1 GHz, were judged in the same build folder with the command lines of `make signoff` (run record Release
1.9: column 0 beside the cut column, sign-off). The release mends the last corner of the cut column: a
turbo block of 11 rows whose Ncb ends a few positions into interlaced column 0 now emits one beat a cycle
however many passes it makes, where release 1.8 lost up to a cycle in four passes. The column queue takes
column 0 of v(0) beside the buffer's last column from a description of its own (specification, section
Selector). A, its B ECO and the C change of B's top are all built again from the mended RTL. `ID` did not
change, so it does not tell release 1.9 from 1.8 or 1.7, nor either grade. Release 1.7 rebuilds from
commit `4518cb1`, where `make base-equivalence` also proves the top and the lane equal to release 1.4's
RTL; from release 1.8 on only its SRAM wrapper proof holds, and the release checks run that one alone
(specification, section Equivalence with earlier releases).

At 1.0 GHz the lane and the output partition give SIGNOFF PASS at A and B, and the tops at A, B and C pass
every check but `ir`, which stays open on its `tool:` row (SIGNOFF OPEN). At 1.1 GHz
`ratematch_lane_fast` and `ratematch_output_fast` give SIGNOFF PASS, and `ratematch_top_fast` passes every
check but `ir`. A lane draws 42.72 mW at 1.0 GHz and 43.67 mW at 1.1 GHz against the specification's
60 mW, and the subsystem 177.78 mW and 182.35 mW against 250 mW. Every own check passed at both grades in
the release build folder.

What remains open:

- the four top `tool:` drop rows, where the sign-off command reads 2.34% VDD and 2.44% VSS at 1.0 GHz
  and 2.39% and 2.49% at 1.1 GHz with each partition's current at its centre, while the project's own check, which
  spreads it over the partitions' straps, reads 0.81% and 0.83% at 1.0 GHz and 0.89% and 0.91% at 1.1 GHz
  against 2%;
- no bench run holds a short NR block while ingest is disabled, which only the ingest ready proof covers
  on the skid buffer and the parser;
- the planner's one-symbol path in NR, which no legal block reaches, so only a run with middle runs forced
  off in a copy of the bank checks it (`make plan-one-symbol`, design review RV13-1);
- the mutants that survive the draws (run record Release 1.9: column 0 beside the cut column, sign-off),
  one of them in a column describer of the column queue, on a clamp that no block of 11 rows or more
  reaches, and one on the planner's middle-run flag;
- the thin margin of flat setup of A at 909 ps, +3.3 ps in the top's descriptor queue, and the late value of the ready
  in the output partition's repair, which is the least of the losses measured (RV10-2), the branch
  buffers' setup room read on paths from the port only (RV10-5), and no early sign-off of the 1.1 GHz
  configurations in CI (RV10-8);
- the channel's congestion at global route, 1,697 tracks used from the router's reserve at the top and 713
  in the lane, with no edge short of tracks (RV7-3);
- two review findings on the lane bench, RV6-4 (its exemption at a change between a packed block and
  another kind, whose idle cycles the specification now gives) and RV6-7 (the lane bench runs only on a
  two-state simulator), and the bounds in the lane bench that leave one cycle on the RTL (NR ingest to
  first read, 7 of 8 cycles, and NR data behind a turbo block, 10 of 11);
- `ID`, which tells neither the grade nor release 1.9 from 1.8 and 1.7;
- no analysis of the top with the SoC's bump positions, and the power figures, which rest on the
  macro's typical view, which charges every clock edge.

The subsystem places about 287,000 cells against the 125,000 that the plan estimated. The lane's
selector, the packing of short turbo blocks and the cells that layout adds set the difference, and the
specification's levels table gives each level's synthesized and placed counts and their causes. No
function was added or removed to meet the estimate.

## Targets and measured results

All figures come from the release build at commits `252c4c6` and `e53239f`: the sign-off command's reports of
the ten configurations and the project's own checks in the same build folder (run record Release 1.9: column
0 beside the cut column, sign-off, and `runs/signoff.csv`). A is the first stepping, B the hold and transition ECO on A's
routed layouts, and C the metal-only change of B's top, which uses the partitions' B layouts. The shipping
stepping is C. Slack is the sign-off command's extracted timing with 5% derates (10% on the typical-only
register-file macros, so macro paths are estimates). The hold-buffer share counts every buffer that the
flow or an ECO adds for hold, the branch buffers of the mapper's ready included (run record Hold-buffer
share with the ready's branches). Bold marks a miss.

### 1.0 GHz grade

| Target (specification) | Limit A / B, C | Lane A | Lane B | Output A | Output B | Top A | Top B | Top C |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | PASS | PASS | PASS | PASS | PASS | OPEN (`ir`, tool) | OPEN (`ir`, tool) | OPEN (`ir`, tool) |
| `ID` |  |  |  |  |  | 0x524D0100 | 0x524D0100 | 0x524D0101 |
| Power, the sign-off workload (TT) | lane 60 mW, subsystem 250 mW | 42.72 mW | 42.72 mW | 3.18 mW | 3.18 mW | 177.78 mW, all levels | 177.78 mW | 177.78 mW |
| Setup slack, slow corner, `func` | >= 0 | +121.7 ps | +121.7 ps | +140.8 ps | +134.1 ps | +99.9 ps | +97.9 ps | +97.6 ps |
| Hold slack, fast corner (uncertainty 5 / 10 ps) | >= 0 | +11.8 ps | +6.8 ps | +6.9 ps | +5.4 ps | +14.8 ps | +9.8 ps | +9.9 ps |
| Flat setup / hold across the levels (own check) | >= 0 |  |  |  |  | +94.3 / +10.9 ps | +100.6 / +6.7 ps | +100.1 / +6.7 ps |
| Core clock insertion, flat (own check) | <= 595 ps |  |  |  |  | 536.6 ps | 540.7 ps | the B tree |
| Core clock skew, flat (own check) | <= 100 ps |  |  |  |  | 74.0 ps | 73.7 ps | the B tree |
| Clock slew at every tree pin (own check) | <= 80 ps | 68.6 ps | 68.5 ps | 64.9 ps | 64.7 ps | 57.2 ps | 55.5 ps | the B tree |
| Worst data slew | <= 120 / 90 ps | 100.0 ps | 85.3 ps | 79.7 ps | 79.7 ps | 79.8 ps | 57.2 ps | 57.2 ps |
| SLVT share of cells | <= 25% | 0% | 0% | 0% | 0% | 0% | 0% | 0% |
| Hold buffers, share of cell area (own check) | < 8% | 3.03% | 3.03% | 2.63% | 2.63% | 4.71% | 4.71% | 4.71% |
| Instances added plus moved by the ECO | <= 3% |  | 0.00% (2 added) |  | 0.09% (11 added) |  | 0.00% (none) | 0 added, 0 moved |
| Spare cells, share and farthest cell (own check) | 1% to 2%, 25 um | 1.24%, 17.3 um | same | 1.35%, 13.8 um | same | 1.76%, 21.2 um | same | 15 used |
| Starting utilization (own check) | 52% / 58% | 52.8% | frozen | 58.0% | frozen |  |  |  |
| Top channel width (own check) | <= 12 um |  |  |  |  | 11.772 um | frozen | frozen |
| Static IR drop, sign-off (share of 3%) | 1% / 1% / 2% | 0.26% | 0.26% | 0.32% | 0.32% | **2.44%** (tool) | **2.44%** (tool) | **2.44%** (tool) |
| Static IR drop, partitions spread (own check) | 2% |  |  |  |  | 0.81% / 0.83% | 0.81% / 0.83% | as B |
| DRC, routing, LVS | clean | pass | pass | pass | pass | pass | pass | pass |
| Mutants caught, all / control | 85% / 70% | 90.0% / 80% | 90.0% / 80% | 90.0% / 85% | 90.0% / 85% | 86.7% / 75% | 86.7% / 75% | 86.7% / 75% |
| Line / branch coverage, the level's bench | 90% | 98.6% / 97.6% | same | 100.0% / 100.0% | same | 99.2% / 98.6% | same | 99.2% / 98.6% |
| Output rate, workload run | >= 32.0 Gb/s |  |  |  |  | 32.0 Gb/s | 32.0 Gb/s | 32.0 Gb/s |
| LDPC ingest, workload run | >= 64.0 Gb/s |  |  |  |  | 64.0 Gb/s | 64.0 Gb/s | 64.0 Gb/s |
| First read to first word (latency and rate runs) | <= 15 + c cycles |  |  |  |  | 10 + c cycles (9 in short turbo blocks) | same RTL | same |
| Placed cells (plan) | 24,000 / 18,000 / 11,000 | 63,426 | 63,428 | 11,873 | 11,884 | 21,763 | 21,763 | 21,763 |
| Die (um), release 1.4 outlines | top at most 97,000 um2, 1.8 to 2.2 | 185.328 x 100.98 | same | 21.168 x 160.38 | same | 442.8 x 218.16 (96,601 um2, 2.03) | same | same |

### 1.1 GHz grade, the shipping stepping

| Target (specification) | Limit | Lane B | Output B | Top C |
|---|---|---|---|---|
| Sign-off verdict | PASS | PASS | PASS | OPEN (`ir`, tool) |
| Core period | 909 ps | 909 ps | 909 ps | 909 ps |
| Power, the sign-off workload at 909 ps (TT) | lane 60 mW, subsystem 250 mW | 43.67 mW | 3.53 mW | 182.35 mW, all levels |
| Setup slack, slow corner, `func` | >= 0 | +30.7 ps | +43.1 ps | +6.6 ps |
| Hold slack, fast corner (uncertainty 10 ps) | >= 0 | +6.8 ps | +5.4 ps | +9.9 ps |
| Flat setup / hold across the levels (own check, A and C) | >= 0 |  |  | A +3.3 / +10.9 ps, C +9.1 / +6.7 ps |
| The C change's new paths, setup / hold (own check) | >= 0 |  |  | +196.0 / +67.8 ps |
| Static IR drop, sign-off (share of 3%) | 1% / 1% / 2% | 0.29% | 0.35% | **2.49%** (tool) |
| Static IR drop, partitions spread (own check) | 2% |  |  | 0.89% / 0.91% |
| Output rate, workload run | >= 35.2 Gb/s |  |  | 35.2 Gb/s |
| LDPC ingest, workload run | >= 70.4 Gb/s |  |  | 70.4 Gb/s |

Every other target of the 1.1 GHz grade is the 1.0 GHz grade's and is met on the same layouts as above.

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
| `make test` | the CI test: model tests, the lane's own bench, the subsystem bench at the output partition and at the top in both functions, with coverage and mutants on the C function, the runs of `bench-ingest-disable`, `rate-turbo-cut`, `rate-turbo-cut-sweep`, `rate-turbo-cut-refill`, `bench-turbo-cut-chain`, `plan-one-symbol` and `plan-one-symbol-bad`, the ingest ready proof, the lane flow through global placement with its floorplan and spare checks, equivalence, early sign-off of every level |
| `make signoff` | rebuilds the three steppings from an empty build folder, runs the sign-off command on all ten configurations (seven at 1.0 GHz, three of the shipping stepping at 1.1 GHz) and the own checks of each stepping at both grades (`RECORD=--record` writes `runs/signoff.csv`) |
| `make top-gds` | every level of the A stepping to GDS; stages rerun when their inputs' content changes |
| `make eco`, `make lane-eco` (and `output-eco`, `top-eco`) | the B stepping of every level, or of one, from its A routed database |
| `make top-eco-c` | the C stepping's top from the B top's routed database, and the C RTL's synthesis for its sign-off |
| `make handoff` (and `handoff-a`, `handoff-b`, `handoff-c`) | the hand-off views of the three steppings in `build/handoff/`, with the functional constraints of each grade (`_func_1g0.sdc`, `_func_1g1.sdc`) and the typical timing views with the power of the stepping's sign-off run at each grade (`_typical_1g0.lib`, and `_typical_1g1.lib` for the shipping levels), so after `make signoff` (see the integration notes, section Hand-off) |
| `make own-checks`, `make eco-checks`, `make eco-checks-c`, `make own-spares-b`, `make own-ir`, `make own-ir-b`, `make own-ir-fast` | the own checks of each stepping, the timing ones at both grades (`own-flat-timing` at 1000 ps and `own-flat-timing-fast` at 909 ps, and alike for B, C and the C change's new paths); each has a `-bad` target that must fail |
| `make -f scripts/checks.mk path-groups` | the setup paths of every level at global route and once routed, and of the flat design, by path group (`path-groups-bad` must fail) |
| `make base-equivalence` | proves, at commit `4518cb1`, that A and B keep release 1.4's and 1.5's function: the top's netlist, the lane's netlist with its macro clock gates taken out, and the gated SRAM wrapper (its `-bad` target must fail each proof once). From release 1.8 the top and lane proofs fail by design, and the release checks run `make wrapper-base-equivalence` and its `-bad` target alone |
| `make -f scripts/checks.mk power-breakdown` | a partition's power by group, class of cell and unit, with each macro's reads, writes and clock pins, from a sign-off run (`POWER_RUN=build/signoff/NAME`) |
| `make -f scripts/checks.mk clock-path`, `data-slew`, `hold-groups` | traces of the flat clock path of the latest register, of a level's worst data slew and of its hold buffers by the paths that they pad, on any build folder (`TRACE_BUILD=...`) |
| `make bench-status-bad` | shows the bench failing on a descriptor queue whose full flag is stuck at 0 |
| `make plan-one-symbol` | the latency run of `nr_short_prefix` on a bank copy whose `middle_fits` is held at 0, so every NR beat that needs a middle run takes the planner's one-symbol path, which no legal block reaches. Every error must be a rate miss, with no data mismatch (`plan-one-symbol-bad` must fail on a planner that marks each such beat complete) |
| `make rate-short-prefix`, `make rate-prefix-mid` | the rate runs of NR blocks with a short prefix |
| `make rate-short-turbo` | the rate and latency run of every short turbo block size (652 blocks) |
| `make rate-turbo-cut` | the rate and latency run of turbo blocks of 11 rows and more whose Ncb ends inside an interlaced column, every cut of the column pair at R = 11, 12, 14 and 31 and a few up to R = 193 (179 blocks) |
| `make rate-turbo-cut-refill` | the rate run of turbo blocks of K = 320 whose Ncb ends inside interlaced column 0, read 20 to 40 times over (30 blocks) |
| `make rate-turbo-cut-sweep` | the rate and latency run of turbo blocks of K = 320 whose Ncb ends 1 to 6 positions into interlaced column 0, at F = 62 and 63 with every rv at Qm 8 and with rv spread over Qm 6, 4 and 2, then seven blocks at F = 61 to 63 read 48 to 100 times over (93 blocks), which fails while the miss at R = 11 is open |
| `make bench-turbo-cut-chain` | the sweep run on long turbo blocks with cut buffers back to back in every lane, each ending on a wrapping beat or the beat after it, so that the next block's start reads meet that beat |
| `make bench-ingest-disable` | the apb run of the bench on long NR blocks only, which clears `CONTROL` bit 0 inside NR data, so `s_axis_tready` must stay high to the block's last data beat |
| `make ingest-ready-proof` | the proof that `s_axis_tready` is low between blocks once `CONTROL` bit 0 reads 0 and ignores the bit inside a block's data, which must fail on two bad copies of the skid buffer and the parser |
| `make new-outline` | derives the lane's and the top's outlines from the synthesized area, routes with pins placed from the plan, and freezes the pins |
| `make pictures-all`, `make pictures-gates` | overview pictures of the routed levels, and the lane with its macro clock gates marked |
| `make lane-place_global` (and other stages) | one level up to one stage |
| `python3 model/gen_cases.py` | regenerates the bench vectors |

`build/` holds every result and is not committed. CI (`.ci/run`) runs `make test`, which passed on a
clean clone of commit `9d23279` with an empty HOME in 1,069 s on an otherwise idle machine.
