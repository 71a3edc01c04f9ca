#!/usr/bin/env python3
"""Equivalence proofs of lane mutants under the parameter unit's ranges.

Run from the repository root, outside CI: python3 tests/formal/lane_mutants.py [WORK_DIR]
"""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each proof mutates one expression of one module, as the mutant draw does, and compares the module with the
# original. The contract is the range that the parameter unit gives a lane for every accepted descriptor.
PROOFS = [
    {
        "name": "column_null_rows",
        "mutant": "rm_lane_sel_column.sv line 35, bit 0 of rows[1:0] in the null_rows select stuck at 1",
        "file": "rtl/lane/rm_lane_sel_column.sv",
        "module": "rm_lane_sel_column",
        "find": "assign null_rows = ({6'd0, null_raw} > rows) ? rows[1:0] : null_raw;",
        "replace": "assign null_rows = ({6'd0, null_raw} > rows) ? {rows[1], 1'b1} : null_raw;",
        "kind": "combinational",
        # R = ceil((K + 4) / 32) >= 2 for K >= 40, and null_v01 = N_D + F = 32 R - K - 4 + F <= 32 R - 5 for F < K
        "contract": "(rows >= 8'd2) && ({6'd0, null_v01} <= {rows, 5'd0} - 13'd5)",
        "inputs": [("rows", 8), ("pitch_log2", 4), ("null_v01", 7), ("dummy", 5), ("interlaced", 1),
                   ("column", 5), ("width", 9)],
        "outputs": [("count", 9), ("v2_only", 2), ("nonempty", 3), ("start_offset", 18), ("first_word", 21),
                    ("last_word", 21)],
    },
    {
        "name": "writer_mask",
        "mutant": "rm_lane_writer.sv line 221, bit 0 of drain_offset stuck at 0 in the write mask",
        "file": "rtl/lane/rm_lane_writer.sv",
        "module": "rm_lane_writer",
        "find": "mask[bit_index] = ((6'(bit_index) >> width_log2) == (drain_offset >> width_log2));",
        "replace": "mask[bit_index] = ((6'(bit_index) >> width_log2) == ({drain_offset[5:1], 1'b0} >> width_log2));",
        "kind": "sequential",
        # The column pitch is R rounded up to a power of two, and at least 2 because R >= 2
        "contract": "drain_pitch_log2 >= 4'd1",
        "force": ("drain_pitch_log2", "((drain_pitch_log2 == 4'd0) ? 4'd1 : drain_pitch_log2)"),
        "parameters": {"TILE_ROWS": 4},
        "with": ["rtl/common/rm_clock_gate.sv", "rtl/lane/rm_lane_packer.sv", "rtl/lane/rm_lane_span.sv"],
        "inputs": [("clk", 1), ("rst_n", 1), ("scan_en", 1), ("block_start", 1), ("block_start_set", 1),
                   ("block_start_ldpc", 1), ("block_start_rows", 8), ("block_start_null_v01", 7),
                   ("block_start_dummy", 5), ("block_start_ncb", 15), ("ldpc_write", 1), ("ldpc_data", 64),
                   ("ldpc_word", 9), ("ldpc_set", 1), ("ldpc_last", 1), ("drain_valid", 1), ("column0", 4),
                   ("column1", 4), ("column2", 4), ("drain_word", 7), ("drain_offset", 6), ("drain_pitch_log2", 4),
                   ("drain_index", 5), ("drain_row", 8), ("drain_set", 1), ("drain_last", 1)],
        "outputs": [("set_last_write", 2), ("set_packed_interlaced", 20), ("set_packed_head", 18), ("wr_en", 8),
                    ("wr_addr", 56), ("wr_data", 512), ("wr_mask", 512)],
    },
]

CELL_MODEL = """module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""


def mutated_copy(proof, work):
    """Write the original and the mutated module under new names."""
    with open(os.path.join(ROOT, proof["file"])) as handle:
        text = handle.read()
    if text.count(proof["find"]) != 1:
        raise SystemExit(f"{proof['name']}: the mutated expression is not found exactly once in {proof['file']}")
    paths = {}
    for side, body in (("gold", text), ("gate", text.replace(proof["find"], proof["replace"]))):
        body = re.sub(rf"\bmodule\s+{proof['module']}\b", f"module {proof['module']}_{side}", body)
        path = os.path.join(work, f"{proof['name']}_{side}.sv")
        with open(path, "w") as handle:
            handle.write(body)
        paths[side] = path
    return paths


def combinational_wrapper(proof, constrained):
    ports = ",\n".join([f"  input logic [{width - 1}:0] {name}" for name, width in proof["inputs"]]
                       + ["  output logic differ"])
    lines = [f"module {proof['name']}_miter (", ports, ");"]
    for side in ("gold", "gate"):
        for name, width in proof["outputs"]:
            lines.append(f"  logic [{width - 1}:0] {side}_{name};")
        connections = [f".{name}({name})" for name, _ in proof["inputs"]]
        connections += [f".{name}({side}_{name})" for name, _ in proof["outputs"]]
        lines.append(f"  {proof['module']}_{side} u_{side} ({', '.join(connections)});")
    compare = " || ".join(f"(gold_{name} != gate_{name})" for name, _ in proof["outputs"])
    lines.append(f"  assign differ = {compare};")
    lines.append("  always_comb begin")
    if constrained:
        lines.append(f"    assume ({proof['contract']});")
    lines.append("    assert (!differ);")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_yosys(script, log_path, differ_text):
    """Run one proof: 'proved', 'not proved' when the log shows a failed proof, else 'error'."""
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", script], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path) as handle:
        log = handle.read()
    if result.returncode == 0:
        return "proved"
    if differ_text in log:
        return "not proved"
    return "error"


def prove_combinational(proof, paths, work, constrained):
    wrapper = os.path.join(work, f"{proof['name']}_miter_{int(constrained)}.sv")
    with open(wrapper, "w") as handle:
        handle.write(combinational_wrapper(proof, constrained))
    log = os.path.join(work, f"{proof['name']}_{'contract' if constrained else 'free'}.log")
    script = (f"read_verilog -sv -formal {paths['gold']} {paths['gate']} {wrapper}; "
              f"hierarchy -top {proof['name']}_miter; proc; flatten; opt_clean; chformal -lower; "
              "sat -prove-asserts -set-assumes -verify -show-inputs")
    return run_yosys(script, log, "SAT proof finished - model found: FAIL!"), log


def sequential_wrapper(proof, side, constrained):
    ports = ",\n".join([f"  input logic [{width - 1}:0] {name}" for name, width in proof["inputs"]]
                       + [f"  output logic [{width - 1}:0] {name}" for name, width in proof["outputs"]])
    connections = []
    for name, _ in proof["inputs"]:
        value = proof["force"][1] if constrained and name == proof["force"][0] else name
        connections.append(f".{name}({value})")
    connections += [f".{name}({name})" for name, _ in proof["outputs"]]
    parameters = ", ".join(f".{name}({value})" for name, value in proof.get("parameters", {}).items())
    return (f"module {proof['name']}_{side}_top (\n{ports}\n);\n"
            f"  {proof['module']}_{side} #({parameters}) u_dut ({', '.join(connections)});\n"
            "endmodule\n")


def prove_sequential(proof, paths, work, constrained):
    files = [paths["gold"], paths["gate"]]
    for side in ("gold", "gate"):
        path = os.path.join(work, f"{proof['name']}_{side}_top_{int(constrained)}.sv")
        with open(path, "w") as handle:
            handle.write(sequential_wrapper(proof, side, constrained))
        files.append(path)
    model = os.path.join(work, "cell_models.v")
    with open(model, "w") as handle:
        handle.write(CELL_MODEL)
    extra = " ".join(os.path.join(ROOT, path) for path in proof.get("with", []))
    log = os.path.join(work, f"{proof['name']}_{'contract' if constrained else 'free'}.log")

    # Match the registers of both copies by name, then prove every matched signal equal
    script = (f"read_slang --top {proof['name']}_gold_top --top {proof['name']}_gate_top --single-unit "
              f"--ignore-assertions {' '.join(files)} {extra} {model}; "
              "setattr -mod -unset top; proc; flatten; opt_clean; "
              f"equiv_make {proof['name']}_gold_top {proof['name']}_gate_top equiv; "
              "hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert")
    return run_yosys(script, log, "unproven $equiv cells"), log


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "formal", "lane_mutants")
    os.makedirs(work, exist_ok=True)
    failed = 0
    for proof in PROOFS:
        print(f"{proof['name']}: {proof['mutant']}")
        paths = mutated_copy(proof, work)
        prove = prove_combinational if proof["kind"] == "combinational" else prove_sequential
        # The proof must hold with the contract, and find the difference without it, which shows that the
        # mutation was applied and the miter can fail
        held, log = prove(proof, paths, work, constrained=True)
        print(f"  with the contract ({proof['contract']}): {held}, log {os.path.relpath(log, ROOT)}")
        free, free_log = prove(proof, paths, work, constrained=False)
        print(f"  without the contract: {free}, log {os.path.relpath(free_log, ROOT)}")
        if held != "proved" or free != "not proved":
            failed += 1
    print("PROOFS PASS" if not failed else f"PROOFS FAIL {failed} of {len(PROOFS)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
