#!/usr/bin/env python3
"""Equivalence proofs of word-tracker mutants under the planner's ranges.

Run from the repository root, outside CI: python3 tests/formal/stream_mutants.py [WORK_DIR]
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane_mutants import ROOT, mutated_copy, run_yosys  # noqa: E402

INPUTS = [("clk", 1), ("rst_n", 1), ("present", 1), ("advance", 1), ("block_start", 1), ("init_offsets", 12),
          ("tail", 4), ("crossing", 1), ("head_bits", 4), ("ends", 1), ("fresh", 1), ("same_word", 1),
          ("run_offset", 6), ("middle_bits", 2), ("head_same", 1), ("bank", 1), ("queue_heads", 4),
          ("queue_ready", 8), ("resident", 2), ("period", 4)]
OUTPUTS = [("ready", 1), ("release_count", 3), ("extract_slot", 16), ("extract_offset", 48)]

WRAP_MUTANT = """function automatic logic [1:0] wrap_mutant(input logic [2:0] step, input logic [1:0] limit);
    logic [3:0] sum;
    sum = {1'b0, step};
    case (limit)
      2'd0:    return sum[1:0];
      2'd1:    return 2'd0;
      2'd2:    return {1'b0, sum[0]};
      default: begin
        for (int turn = 0; turn < 3; turn++) begin
          if (((turn == 0) ? (sum ^ 4'd1) : sum) >= 4'd3) begin
            sum = sum - 4'd3;
          end
        end
        return sum[1:0];
      end
    endcase
  endfunction

  assign release_count = in_resident ? {1'b0, wrap_mutant(new_entry, in_period)} : new_entry;"""

# The forced inputs state the contract. A cache of one bit (pointers 4 to 7, LDPC alone) crosses into a run only
# when the run before it has no bit left, and its head is one bit at bit 0 or at the filler end K - 2 Zc, which
# is 20 Zc or 8 Zc and so a multiple of 4. Stream bit 4 of cache 2 is taken only by turbo beats (the beat
# assembler gives LDPC pointer 2 at most two bits), and a turbo bank always has period 0.
PROOFS = [
    {
        "name": "release_count_cache6",
        "mutant": "rm_lane_sel_stream.sv line 54, bit 0 of new_entry inverted in the first 'sum >= 4'd3' of "
                  "the release count, cache 6",
        "find": "  assign release_count = in_resident ? {1'b0, wrap(2'd0, new_entry, in_period)} : new_entry;",
        "replace": "  " + WRAP_MUTANT,
        "parameters": {"BITS": 1, "SLOTS": 3},
        "contract": "crossing gives tail 0, head_bits <= 1 and run_offset a multiple of 4",
        "force": {"tail": "(crossing ? 4'd0 : tail)",
                  "head_bits": "{3'd0, head_bits[0]}",
                  "run_offset": "{run_offset[5:2], 2'b00}"},
    },
    {
        "name": "entry_bit4_cache2",
        "mutant": "rm_lane_sel_stream.sv line 259, bit 2 of the head entry of stream bit 4 stuck at 1, cache 2",
        "find": "          entry = head_entry + {2'b00, head_bit >= 7'd64};",
        "replace": ("          entry = (head_entry + {2'b00, head_bit >= 7'd64})"
                    " | ((stream_bit == 4) ? 3'b100 : 3'b000);"),
        "parameters": {"BITS": 5, "SLOTS": 4},
        "contract": "stream bit 4 is read only from a bank of period 0",
        "mask_bit4": True,
        "unmatched": ["u_dut.g_bit[4].g_locate.entry", "u_dut.extract_slot", "dut_extract_slot"],
    },
]

CHECKS_START = "  // Arm the checks only after 16 cycles of reset in a row."


def strip_checks(path):
    """Drop the simulation checks, which the proof does not read."""
    with open(path) as handle:
        text = handle.read()
    start = text.index(CHECKS_START)
    end = text.index("  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      offset <= 7'd0;")
    with open(path, "w") as handle:
        handle.write(text[:start] + text[end:])


def wrapper(proof, side, constrained):
    """Top of one copy, with the contract forced on its inputs and unread bit selects masked."""
    ports = ",\n".join([f"  input logic [{width - 1}:0] {name}" for name, width in INPUTS]
                       + [f"  output logic [{width - 1}:0] {name}" for name, width in OUTPUTS])
    forced = proof.get("force", {}) if constrained else {}
    connections = [f".{name}({forced.get(name, name)})" for name, _ in INPUTS]
    connections += [f".{name}(dut_{name})" for name, _ in OUTPUTS]
    parameters = ", ".join(f".{name}({value})" for name, value in proof["parameters"].items())
    lines = [f"module {proof['name']}_{side}_top (", ports, ");"]
    lines += [f"  logic [{width - 1}:0] dut_{name};" for name, width in OUTPUTS]
    lines.append(f"  rm_lane_sel_stream_{side} #({parameters}) u_dut ({', '.join(connections)});")
    for name, _ in OUTPUTS:
        if name == "extract_slot" and proof.get("mask_bit4") and constrained:
            # Register the period of the bank that each beat reads, as the bit selects are registered
            lines.append("  logic period_zero;")
            lines.append("  always_ff @(posedge clk) if (advance)"
                         " period_zero <= (bank ? period[3:2] : period[1:0]) == 2'd0;")
            lines.append("  assign extract_slot = {dut_extract_slot[15:10], period_zero ? dut_extract_slot[9:8] : 2'd0,"
                         " dut_extract_slot[7:0]};")
        else:
            lines.append(f"  assign {name} = dut_{name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(proof, paths, work, constrained):
    files = [paths["gold"], paths["gate"]]
    for side in ("gold", "gate"):
        path = os.path.join(work, f"{proof['name']}_{side}_top_{int(constrained)}.sv")
        with open(path, "w") as handle:
            handle.write(wrapper(proof, side, constrained))
        files.append(path)
    log = os.path.join(work, f"{proof['name']}_{'contract' if constrained else 'free'}.log")

    # Leave the mutated wire itself unpaired, since only the outputs and the registers must agree
    blacklist = os.path.join(work, f"{proof['name']}_unmatched.txt")
    with open(blacklist, "w") as handle:
        handle.write("".join(f"{name}\n" for name in proof.get("unmatched", [])))

    # Match the registers of both copies by name, then prove every matched signal equal
    script = (f"read_slang --top {proof['name']}_gold_top --top {proof['name']}_gate_top --single-unit "
              f"{' '.join(files)}; setattr -mod -unset top; proc; flatten; opt_clean; "
              f"equiv_make -blacklist {blacklist} {proof['name']}_gold_top {proof['name']}_gate_top equiv; "
              "hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert")
    return run_yosys(script, log, "unproven $equiv cells"), log


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "formal", "stream_mutants")
    os.makedirs(work, exist_ok=True)
    failed = 0
    for proof in PROOFS:
        print(f"{proof['name']}: {proof['mutant']}")
        paths = mutated_copy(dict(proof, file="rtl/lane/rm_lane_sel_stream.sv", module="rm_lane_sel_stream"), work)
        for path in paths.values():
            strip_checks(path)

        # Require a proof with the contract, and a difference without it, which shows that the mutation took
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
