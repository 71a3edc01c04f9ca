#!/usr/bin/env python3
"""Proof that a tile cell group whose clock gate stays shut in reset is never drained into a real row.

Run from the repository root, outside CI: python3 tests/formal/tile_reset_gate.py [WORK_DIR]
"""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The mutant keeps the gate of one group shut during reset: bank 1, row 3, columns 16 to 19 at four rows
MUTANT_BANK = 1
MUTANT_ROW = 3
MUTANT_GROUP = 4


def strip_checks(text):
    """Drop the simulation checks, which the formal front end does not read."""
    start = text.index("  // Arm the checks only after 16 cycles of reset in a row.")
    return text[:start] + "endmodule\n"


def tile_copy():
    """The tile with enable flops in place of its gates, and a second read path through the mutated group."""
    with open(os.path.join(ROOT, "rtl/lane/rm_lane_tile.sv")) as handle:
        text = handle.read()

    # Replace each gate and its flops with an enable flop and a shadow group that ignores the reset
    gate = re.search(r"        rm_clock_gate u_gate \(\n.*?\.enable\s+\((.*?)\),\n\s+\.test_enable.*?\n        \);\n",
                     text, re.S)
    flops = re.search(r"        always_ff @\(posedge cell_clk\) begin\n(.*?)        end\n", text, re.S)
    if not gate or not flops:
        raise SystemExit("tile: the gate or its flops were not found")
    enable = " ".join(gate.group(1).split())
    cells = f"""        logic cell_write;
        logic [TILE_ROWS-1:0] shadow0;
        logic [TILE_ROWS-1:0] shadow1;
        logic [TILE_ROWS-1:0] shadow2;

        assign cell_write = {enable};

        always_ff @(posedge clk) begin
          if (cell_write || !rst_n) begin
            cell0 <= write0;
            cell1 <= write1;
            cell2 <= write2;
          end
        end

        always_ff @(posedge clk) begin
          if (cell_write || (!rst_n && !(bank == {MUTANT_BANK} && row == {MUTANT_ROW} && group == {MUTANT_GROUP}))) begin
            shadow0 <= write0;
            shadow1 <= write1;
            shadow2 <= write2;
          end
        end

        always @(*) begin
          if (initial_cycle) begin
            assume (shadow0 == cell0);
            assume (shadow1 == cell1);
            assume (shadow2 == cell2);
          end
        end

        assign mutant0[bank][row][group * TILE_ROWS +: TILE_ROWS] = shadow0;
        assign mutant1[bank][row][group * TILE_ROWS +: TILE_ROWS] = shadow1;
        assign mutant2[bank][row][group * TILE_ROWS +: TILE_ROWS] = shadow2;
"""
    text = text[:gate.start()] + cells + text[gate.end():flops.start()] + text[flops.end():]
    text = text.replace("        logic                 cell_clk;\n", "")

    # Add the mutant's read path beside the real one
    text = text.replace("  output logic [TILE_ROWS-1:0]        read2\n);",
                        "  output logic [TILE_ROWS-1:0]        read2,\n"
                        "  input  logic                        initial_cycle,\n"
                        "  output logic [TILE_ROWS-1:0]        mutant_read0,\n"
                        "  output logic [TILE_ROWS-1:0]        mutant_read1,\n"
                        "  output logic [TILE_ROWS-1:0]        mutant_read2\n);")
    text = text.replace("  logic [1:0][TILE_ROWS-1:0][31:0] rows2_ahead;\n",
                        "  logic [1:0][TILE_ROWS-1:0][31:0] rows2_ahead;\n"
                        "  logic [1:0][TILE_ROWS-1:0][31:0] mutant0;\n"
                        "  logic [1:0][TILE_ROWS-1:0][31:0] mutant1;\n"
                        "  logic [1:0][TILE_ROWS-1:0][31:0] mutant2;\n"
                        "  logic [1:0][TILE_ROWS-1:0][31:0] mutant2_ahead;\n")
    text = text.replace("      assign rows2_ahead[bank][row] = {rows2[bank][row][0], rows2[bank][row][31:1]};\n",
                        "      assign rows2_ahead[bank][row] = {rows2[bank][row][0], rows2[bank][row][31:1]};\n"
                        "      assign mutant2_ahead[bank][row] = {mutant2[bank][row][0], mutant2[bank][row][31:1]};\n")
    text = text.replace("    assign read2[row] = rows2_ahead[read_bank][row][read_position];\n",
                        "    assign read2[row] = rows2_ahead[read_bank][row][read_position];\n"
                        "    assign mutant_read0[row] = mutant0[read_bank][row][read_position];\n"
                        "    assign mutant_read1[row] = mutant1[read_bank][row][read_position];\n"
                        "    assign mutant_read2[row] = mutant2_ahead[read_bank][row][read_position];\n")
    return text.replace("module rm_lane_tile", "module rm_lane_tile_formal")


def interleaver_copy(padding_checked):
    """The interleaver with the block's R kept for each bank, and the drained real rows compared."""
    with open(os.path.join(ROOT, "rtl/lane/rm_lane_interleaver.sv")) as handle:
        text = strip_checks(handle.read())
    text = text.replace("module rm_lane_interleaver", "module rm_lane_interleaver_formal")
    text = text.replace("  rm_lane_tile #(", "  rm_lane_tile_formal #(")
    text = text.replace("    .read2           (column2)\n  );",
                        "    .read2           (column2),\n"
                        "    .initial_cycle   (initial_cycle),\n"
                        "    .mutant_read0    (mutant_column0),\n"
                        "    .mutant_read1    (mutant_column1),\n"
                        "    .mutant_read2    (mutant_column2)\n  );")

    # Keep R of the block that filled each bank
    text = text.replace("        bank_last[bank] <= last_row;\n",
                        "        bank_last[bank] <= last_row;\n        bank_rows[bank] <= fill_rows;\n")
    text = text.replace("  // Fill context of the block in the gearbox\n",
                        "  logic [1:0][7:0]      bank_rows;\n"
                        "  logic [TILE_ROWS-1:0] mutant_column0;\n"
                        "  logic [TILE_ROWS-1:0] mutant_column1;\n"
                        "  logic [TILE_ROWS-1:0] mutant_column2;\n"
                        "  logic                 initial_cycle = 1'b1;\n\n"
                        "  // Fill context of the block in the gearbox\n")
    limit = "8'd255" if padding_checked else "bank_rows[drain_bank]"
    text = text.replace("endmodule\n", f"""
  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // Inputs as the lane gives them
  always @(*) begin
    assume (!scan_en);
    assume (!start || !fill_active);
    assume (!start || ((rows >= 8'd2) && (rows <= 8'd193)));
  end

  // Every drained row below R carries the same bits with and without the mutant
  always @(*) begin
    if (!initial_cycle && drain_valid) begin
      for (int row = 0; row < TILE_ROWS; row++) begin
        if ((9'(bank_row_base[drain_bank]) + 9'(row)) < 9'({limit})) begin
          assert (column0[row] == mutant_column0[row]);
          assert (column1[row] == mutant_column1[row]);
          assert (column2[row] == mutant_column2[row]);
        end
      end
    end
  end

endmodule
""")
    return text


def run(work, name, padding_checked, engine):
    directory = os.path.join(work, name)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    sources = {"tile_formal.sv": tile_copy(), "interleaver_formal.sv": interleaver_copy(padding_checked)}
    for file, text in sources.items():
        with open(os.path.join(work, file), "w") as handle:
            handle.write(text)
    config = f"""[options]
mode prove

[engines]
{engine}

[script]
read_verilog -sv -formal tile_formal.sv
read_verilog -sv -formal interleaver_formal.sv
chparam -set TILE_ROWS 4 rm_lane_interleaver_formal
prep -top rm_lane_interleaver_formal

[files]
{os.path.join(work, "tile_formal.sv")}
{os.path.join(work, "interleaver_formal.sv")}
"""
    path = os.path.join(work, f"{name}.sby")
    with open(path, "w") as handle:
        handle.write(config)
    result = subprocess.run(["sby", "-f", path], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    status = "PASS" if "DONE (PASS" in result.stdout else ("FAIL" if "DONE (FAIL" in result.stdout else "ERROR")
    return status, os.path.join(directory, "logfile.txt")


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "formal", "tile_reset_gate")
    print(f"tile cell bank {MUTANT_BANK}, row {MUTANT_ROW}, group {MUTANT_GROUP}: gate shut during reset")

    # Prove the real rows equal, then show that padding rows differ, which shows that the miter can fail
    held, log = run(work, "real_rows", False, "abc pdr")
    print(f"  drained rows below R: {held}, log {os.path.relpath(log, ROOT)}")
    padding, padding_log = run(work, "all_rows", True, "abc pdr")
    print(f"  drained rows including padding: {padding}, log {os.path.relpath(padding_log, ROOT)}")
    passed = held == "PASS" and padding == "FAIL"
    print("PROOF PASS" if passed else "PROOF FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
