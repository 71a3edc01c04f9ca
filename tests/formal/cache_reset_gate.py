#!/usr/bin/env python3
"""Proof that a cache slot whose clock gate stays shut in reset never gives a selected bit.

The cache proof assumes the word tracker's rule: a stream bit is taken into a beat only from a slot that was present
or filling in the cycle of the beat's release, with the core out of reset in that cycle and the next. A second proof
shows the rule for the word tracker of cache 1, under the planner's beat descriptions.

Run from the repository root, outside CI: python3 tests/formal/cache_reset_gate.py [WORK_DIR]
"""

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stream_mutants import strip_checks  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The mutant keeps the gate of slot 0 of bank 1 in cache 1 shut during reset. Cache 1 takes up to five bits a beat
# and holds four words in each bank.
MUTANT_BANK = 1
MUTANT_SLOT = 0
BITS = 5
SLOTS = 4

SLOT_BLOCK = """      rm_clock_gate u_gate (
        .clk         (clk),
        .enable      (filling[bank][slot]),
        .test_enable (scan_en),
        .reset_active(!rst_n),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= bus[bank];
      end
"""


def cache_copy():
    """The cache with enable flops in place of the slot gates, and a second read path through the mutated slot."""
    with open(os.path.join(ROOT, "rtl/lane/rm_lane_sel_cache.sv")) as handle:
        text = handle.read()
    if text.count(SLOT_BLOCK) != 1:
        raise SystemExit("cache: the slot gate and its flops were not found")

    # Load each slot and its shadow when the gate would open; the shadow of the mutated slot ignores the reset
    text = text.replace(SLOT_BLOCK, f"""      logic [63:0] shadow_data;

      always_ff @(posedge clk) begin
        if (filling[bank][slot] || scan_en || !rst_n) begin
          slot_data <= bus[bank];
        end
      end

      always_ff @(posedge clk) begin
        if (filling[bank][slot] || scan_en || (!rst_n && !(bank == {MUTANT_BANK} && slot == {MUTANT_SLOT}))) begin
          shadow_data <= bus[bank];
        end
      end

      always @(*) begin
        if (initial_cycle) begin
          assume (shadow_data == slot_data);
        end
      end

      assign shadow_bank[bank][64 * slot +: 64] = shadow_data;
""")
    text = text.replace("      logic        slot_clk;\n", "")

    # Bring out the mutant's bits beside the real ones
    text = text.replace("  output logic [7:0]   extract_bit\n);",
                        "  output logic [7:0]   extract_bit,\n"
                        "  input  logic         initial_cycle,\n"
                        "  output logic [7:0]   mutant_bit\n);")
    text = text.replace("  logic [64*SLOTS-1:0] bank_data [2];\n",
                        "  logic [64*SLOTS-1:0] bank_data [2];\n  logic [64*SLOTS-1:0] shadow_bank [2];\n")
    text = text.replace("  assign window = extract_bank ? bank_data[1] : bank_data[0];\n",
                        "  assign window = extract_bank ? bank_data[1] : bank_data[0];\n\n"
                        "  logic [64*SLOTS-1:0] shadow_window;\n\n"
                        "  assign shadow_window = extract_bank ? shadow_bank[1] : shadow_bank[0];\n\n"
                        "  for (genvar stream_bit = 0; stream_bit < 8; stream_bit++) begin : g_mutant\n"
                        "    if (stream_bit < BITS) begin : g_extract\n"
                        "      logic [63:0] word;\n\n"
                        "      assign word = shadow_window[64 * extract_slot[2 * stream_bit +: 2] +: 64];\n"
                        "      assign mutant_bit[stream_bit] = word[extract_offset[6 * stream_bit +: 6]];\n"
                        "    end else begin : g_none\n"
                        "      assign mutant_bit[stream_bit] = 1'b0;\n"
                        "    end\n"
                        "  end\n")
    if "mutant_bit[stream_bit] = word" not in text or "shadow_bank[bank]" not in text:
        raise SystemExit("cache: the read path was not found")
    return text.replace("module rm_lane_sel_cache", "module rm_lane_sel_cache_formal")


def harness(rule):
    """Free inputs, the tracker's rule as an assumption when asked, and the bits compared where they are taken."""
    taken = (f"rst_n && previous_rst_n && previous_release && (extract_bank == previous_bank)"
             f" && previous_ready[{{extract_bank, extract_slot[2 * stream_bit +: 2]}}]") if rule else "1'b1"
    return f"""module cache_reset_gate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   clear,
  input  logic [1:0]   grant,
  input  logic [3:0]   grant_macro,
  input  logic [511:0] rd_data,
  input  logic [1:0]   resident,
  input  logic [3:0]   period,
  input  logic         release_valid,
  input  logic         release_bank,
  input  logic [2:0]   release_count,
  input  logic         extract_bank,
  input  logic [15:0]  extract_slot,
  input  logic [47:0]  extract_offset,
  input  logic [{BITS - 1}:0]   taken
);
  logic [5:0] allocated;
  logic [3:0] head;
  logic [7:0] ready;
  logic [7:0] extract_bit;
  logic [7:0] mutant_bit;
  logic       initial_cycle = 1'b1;

  rm_lane_sel_cache_formal #(
    .BITS ({BITS}),
    .SLOTS({SLOTS})
  ) u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .clear         (clear),
    .grant         (grant),
    .grant_macro   (grant_macro),
    .rd_data       (rd_data),
    .allocated     (allocated),
    .resident      (resident),
    .period        (period),
    .head          (head),
    .ready         (ready),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .release_count (release_count),
    .extract_bank  (extract_bank),
    .extract_slot  (extract_slot),
    .extract_offset(extract_offset),
    .extract_bit   (extract_bit),
    .initial_cycle (initial_cycle),
    .mutant_bit    (mutant_bit)
  );

  // Keep the release of the last cycle and the slots that were ready then
  logic       previous_rst_n;
  logic       previous_release;
  logic       previous_bank;
  logic [7:0] previous_ready;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    previous_rst_n <= rst_n;
    previous_release <= release_valid;
    previous_bank <= release_bank;
    previous_ready <= ready;
  end

  // Compare every stream bit that the beat takes
  always @(*) begin
    if (!initial_cycle) begin
      for (int stream_bit = 0; stream_bit < {BITS}; stream_bit++) begin
        if (taken[stream_bit]) begin
          assume ({taken});
          assert (extract_bit[stream_bit] == mutant_bit[stream_bit]);
        end
      end
    end
  end
endmodule
"""


def run(work, name, rule):
    directory = os.path.join(work, name)
    os.makedirs(work, exist_ok=True)
    files = {"cache_formal.sv": cache_copy(), f"{name}_harness.sv": harness(rule)}
    for file, text in files.items():
        with open(os.path.join(work, file), "w") as handle:
            handle.write(text)
    config = f"""[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top cache_reset_gate cache_formal.sv {name}_harness.sv
prep -top cache_reset_gate

[files]
{os.path.join(work, "cache_formal.sv")}
{os.path.join(work, f"{name}_harness.sv")}
"""
    path = os.path.join(work, f"{name}.sby")
    with open(path, "w") as handle:
        handle.write(config)
    result = subprocess.run(["sby", "-f", path], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    status = "PASS" if "DONE (PASS" in result.stdout else ("FAIL" if "DONE (FAIL" in result.stdout else "ERROR")
    return status, os.path.join(directory, "logfile.txt")


def tracker_copy():
    """The word tracker with the slot of each stream bit's entry brought out before it is registered."""
    with open(os.path.join(ROOT, "rtl/lane/rm_lane_sel_stream.sv")) as handle:
        text = handle.read()
    text = text.replace("module rm_lane_sel_stream", "module rm_lane_sel_stream_formal")
    text = text.replace("  output logic [47:0] extract_offset\n);",
                        "  output logic [47:0] extract_offset,\n  output logic [15:0] next_slot\n);")
    text = text.replace("          bit_offset = head_bit[5:0];\n        end\n      end\n",
                        "          bit_offset = head_bit[5:0];\n        end\n      end\n\n"
                        "      assign next_slot[2 * stream_bit +: 2] = entry_slot[entry];\n")
    text = text.replace("      assign extract_offset[6 * stream_bit +: 6] = 6'd0;\n",
                        "      assign extract_offset[6 * stream_bit +: 6] = 6'd0;\n"
                        "      assign next_slot[2 * stream_bit +: 2] = 2'd0;\n")
    if text.count("next_slot") != 3:
        raise SystemExit("tracker: the bit select or the ports were not found")
    return text


# The planner gives a head and a middle run only to a beat that crosses into a new run, a head to every beat with a
# middle run, and no tail to a stream before its first run. The bad rule drops the second fact.
PLANNER = ["(crossing || ((head_bits == 4'd0) && (middle_bits == 2'd0)))",
           "((middle_bits == 2'd0) || (head_bits != 4'd0))",
           "(!fresh || (tail == 4'd0))"]


def tracker_harness(facts):
    """Free beats within the planner's facts, from a reset on, and the rule asserted for every bit taken."""
    assumed = "\n".join(f"      assume ({fact});" for fact in facts)
    return f"""module tracker_rule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        present,
  input  logic        advance,
  input  logic        block_start,
  input  logic [11:0] init_offsets,
  input  logic [3:0]  tail,
  input  logic        crossing,
  input  logic [3:0]  head_bits,
  input  logic        ends,
  input  logic        fresh,
  input  logic        same_word,
  input  logic [5:0]  run_offset,
  input  logic [1:0]  middle_bits,
  input  logic        head_same,
  input  logic        bank,
  input  logic [3:0]  queue_heads,
  input  logic [7:0]  queue_ready,
  input  logic [1:0]  resident,
  input  logic [3:0]  period
);
  logic        ready;
  logic [2:0]  release_count;
  logic [15:0] extract_slot;
  logic [47:0] extract_offset;
  logic [15:0] next_slot;
  logic [4:0]  taken;
  logic        initial_cycle = 1'b1;

  rm_lane_sel_stream_formal #(.BITS({BITS}), .SLOTS({SLOTS})) u_stream (.*);

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  assign taken = {{1'b0, tail}} + (crossing ? {{3'd0, middle_bits}} + {{1'b0, head_bits}} : 5'd0);

  always @(*) begin
    if (initial_cycle) begin
      assume (!rst_n);
    end else begin
{assumed}
      if (rst_n && present && ready) begin
        for (int stream_bit = 0; stream_bit < {BITS}; stream_bit++) begin
          if (5'(stream_bit) < taken) begin
            assert (queue_ready[{{bank, next_slot[2 * stream_bit +: 2]}}]);
          end
        end
      end
    end
  end
endmodule
"""


def run_tracker(work, name, facts):
    os.makedirs(work, exist_ok=True)
    tracker = os.path.join(work, "tracker_formal.sv")
    with open(tracker, "w") as handle:
        handle.write(tracker_copy())
    strip_checks(tracker)
    harness = os.path.join(work, f"{name}_harness.sv")
    with open(harness, "w") as handle:
        handle.write(tracker_harness(facts))
    config = f"""[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top tracker_rule tracker_formal.sv {name}_harness.sv
prep -top tracker_rule

[files]
{tracker}
{harness}
"""
    path = os.path.join(work, f"{name}.sby")
    with open(path, "w") as handle:
        handle.write(config)
    result = subprocess.run(["sby", "-f", path], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    status = "PASS" if "DONE (PASS" in result.stdout else ("FAIL" if "DONE (FAIL" in result.stdout else "ERROR")
    return status, os.path.join(work, name, "logfile.txt")


def main():
    default = os.path.join(ROOT, "build", "formal", "cache_reset_gate")
    work = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else default
    print(f"cache 1, bank {MUTANT_BANK}, slot {MUTANT_SLOT}: gate shut during reset")

    # Prove the taken bits equal under the tracker's rule, then show that a bit taken without it can differ
    held, log = run(work, "ready_slots", True)
    print(f"  bits taken from ready slots: {held}, log {os.path.relpath(log, ROOT)}")
    free, free_log = run(work, "any_slot", False)
    print(f"  bits taken from any slot: {free}, log {os.path.relpath(free_log, ROOT)}")

    # Prove the tracker's rule, then show that a middle run without a head breaks it
    rule, rule_log = run_tracker(work, "tracker_planner", PLANNER)
    print(f"  tracker takes bits only from ready slots: {rule}, log {os.path.relpath(rule_log, ROOT)}")
    loose, loose_log = run_tracker(work, "tracker_loose", [PLANNER[0], PLANNER[2]])
    print(f"  with a middle run and no head: {loose}, log {os.path.relpath(loose_log, ROOT)}")
    passed = held == "PASS" and free == "FAIL" and rule == "PASS" and loose == "FAIL"
    print("PROOF PASS" if passed else "PROOF FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
