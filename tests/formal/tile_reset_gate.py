#!/usr/bin/env python3
"""Proof that a tile cell group whose clock gate stays shut in reset never reaches a selected bit.

The drain is proved equal for every row below R, the writer is proved to put row r of column c at bit c x 2^p + r
only, and the selector's column runs are proved to name no row at or above R, so the padding rows that the drain
also writes are never selected. A packed short block skips the column runs, and its packer is proved to write the
same bits whatever the rows at or above R hold.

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


def column_copy():
    """The column describer with the first and last row and the length of each stream's run brought out."""
    with open(os.path.join(ROOT, "rtl/lane/rm_lane_sel_column.sv")) as handle:
        text = handle.read()
    text = text.replace("module rm_lane_sel_column", "module rm_lane_sel_column_formal")
    text = text.replace("  output logic [20:0] last_word\n);",
                        "  output logic [20:0] last_word,\n"
                        "  output logic [23:0] run_first,\n"
                        "  output logic [23:0] run_last,\n"
                        "  output logic [23:0] run_length\n);")
    text = text.replace("endmodule\n", "  assign run_first = {first_row[2], first_row[1], first_row[0]};\n"
                        "  assign run_last = {last_row[2], last_row[1], last_row[0]};\n"
                        "  assign run_length = {length2, length1, length0};\n\nendmodule\n")
    if text.count("run_length") != 2:
        raise SystemExit("column: the ports or the end of the module were not found")
    return text


# The walk gives a v0 column the width R and an interlaced column at most 2 R, which it cuts short only at the end of
# the buffer. The bad contract lets an interlaced column be one position wider.
COLUMN_CONTRACT = ("(rows >= 8'd2) && (rows <= 8'd193) && "
                   "(interlaced ? (width <= {rows, 1'b0}) : (width == {1'b0, rows}))")
COLUMN_BAD = ("(rows >= 8'd2) && (rows <= 8'd193) && "
              "(interlaced ? (width <= {rows, 1'b1}) : (width == {1'b0, rows}))")


def column_rows(work, name, contract):
    """Prove with yosys sat that every stream's run ends on its last row, below R."""
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "column_formal.sv")
    with open(copy, "w") as handle:
        handle.write(column_copy())
    miter = os.path.join(work, f"{name}.sv")
    with open(miter, "w") as handle:
        handle.write(f"""module {name} (
  input  logic [7:0] rows,
  input  logic [3:0] pitch_log2,
  input  logic [6:0] null_v01,
  input  logic [4:0] dummy,
  input  logic       interlaced,
  input  logic [4:0] column,
  input  logic [8:0] width
);
  logic [8:0]  count;
  logic [1:0]  v2_only;
  logic [2:0]  nonempty;
  logic [17:0] start_offset;
  logic [20:0] first_word;
  logic [20:0] last_word;
  logic [23:0] run_first;
  logic [23:0] run_last;
  logic [23:0] run_length;

  rm_lane_sel_column_formal u_column (.*);

  always_comb begin
    assume ({contract});
    for (int stream = 0; stream < 3; stream++) begin
      if (nonempty[stream]) begin
        assert (run_first[8 * stream +: 8] + run_length[8 * stream +: 8] - 8'd1 == run_last[8 * stream +: 8]);
        assert (run_last[8 * stream +: 8] < rows);
      end
    end
  end
endmodule
""")
    log = os.path.join(work, f"{name}.log")
    script = (f"read_verilog -sv -formal {copy} {miter}; hierarchy -top {name}; proc; flatten; opt_clean; "
              "chformal -lower; sat -prove-asserts -set-assumes -verify -show-inputs")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        text = handle.read()
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "PASS", log
    if "SAT proof finished - model found: FAIL!" in text:
        return "FAIL", log
    return "ERROR", log


def writer_copy():
    """The writer with its write mask and replicated columns brought out."""
    with open(os.path.join(ROOT, "rtl/lane/rm_lane_writer.sv")) as handle:
        text = strip_checks(handle.read())
    text = text.replace("module rm_lane_writer", "module rm_lane_writer_formal")
    text = text.replace("  output logic [511:0]         wr_mask\n);",
                        "  output logic [511:0]         wr_mask,\n"
                        "  output logic [63:0]          place_mask,\n"
                        "  output logic [191:0]         place_data\n);")
    text = text.replace("endmodule\n", "  assign place_mask = mask;\n"
                        "  assign place_data = {replicated[2], replicated[1], replicated[0]};\n\nendmodule\n")
    if text.count("place_data") != 2:
        raise SystemExit("writer: the ports or the end of the module were not found")
    return text


# The interleaver drains column c of a tile whose first row is base at bit c x 2^p + base, with base a multiple of
# the tile rows and below the pitch. The bad contract lets base fall on any even row.
WRITER_CONTRACT = "(pitch_log2 >= 4'd1) && (pitch_log2 <= 4'd8) && (base[1:0] == 2'd0) && ({5'd0, base} < pitch)"
WRITER_BAD = "(pitch_log2 >= 4'd1) && (pitch_log2 <= 4'd8) && (base[0] == 1'b0) && ({5'd0, base} < pitch)"


def writer_places(work, name, contract):
    """Prove with yosys sat that the writer puts row r of column c at bit c x 2^p + r and nowhere else."""
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "writer_formal.sv")
    with open(copy, "w") as handle:
        handle.write(writer_copy())
    miter = os.path.join(work, f"{name}.sv")
    with open(miter, "w") as handle:
        handle.write(f"""module {name} (
  input  logic       clk,
  input  logic [4:0] column,
  input  logic [7:0] base,
  input  logic [3:0] pitch_log2,
  input  logic [3:0] column0,
  input  logic [3:0] column1,
  input  logic [3:0] column2
);
  logic [12:0]  pitch;
  logic [12:0]  address;
  logic [63:0]  place_mask;
  logic [191:0] place_data;
  logic [1:0]   set_last_write;
  logic [7:0]   wr_en;
  logic [55:0]  wr_addr;
  logic [511:0] wr_data;
  logic [511:0] wr_mask;
  logic [19:0]  set_packed_interlaced;
  logic [17:0]  set_packed_head;

  assign pitch = 13'd1 << pitch_log2;
  assign address = ({{8'd0, column}} << pitch_log2) | {{5'd0, base}};

  rm_lane_writer_formal #(.TILE_ROWS(4)) u_writer (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b0), .block_start(1'b0), .block_start_set(1'b0), .block_start_ldpc(1'b0),
    .block_start_rows(8'd0), .block_start_null_v01(7'd0), .block_start_dummy(5'd0), .block_start_ncb(15'd0),
    .ldpc_write(1'b0), .ldpc_data(64'd0), .ldpc_word(9'd0), .ldpc_set(1'b0), .ldpc_last(1'b0),
    .drain_valid(1'b1), .column0(column0), .column1(column1), .column2(column2), .drain_word(address[12:6]),
    .drain_offset(address[5:0]), .drain_pitch_log2(pitch_log2), .drain_index(column), .drain_row(base),
    .drain_set(1'b0), .drain_last(1'b0), .set_last_write(set_last_write),
    .set_packed_interlaced(set_packed_interlaced), .set_packed_head(set_packed_head), .wr_en(wr_en),
    .wr_addr(wr_addr), .wr_data(wr_data), .wr_mask(wr_mask), .place_mask(place_mask), .place_data(place_data));

  // Every written bit lies in the column's own rows from base on, and holds the tile row that belongs there
  always_comb begin
    assume ({contract});
    for (int position = 0; position < 64; position++) begin
      if (place_mask[position]) begin
        logic [12:0] row;

        row = {{address[12:6], 6'(position)}} - ({{8'd0, column}} << pitch_log2);
        assert ((row >= {{5'd0, base}}) && (row < {{5'd0, base}} + 13'd4) && (row < pitch));
        assert (place_data[position] == column0[row[1:0]]);
        assert (place_data[64 + position] == column1[row[1:0]]);
        assert (place_data[128 + position] == column2[row[1:0]]);
      end
    end
  end
endmodule
""")
    log = os.path.join(work, f"{name}.log")
    sources = [copy, miter] + [os.path.join(ROOT, path) for path in ("rtl/common/rm_clock_gate.sv",
                                                                      "rtl/lane/rm_lane_packer.sv",
                                                                      "rtl/lane/rm_lane_span.sv")]
    script = (f"read_slang --top {name} {' '.join(sources)} "
              f"{os.path.join(work, 'cell_models.v')}; proc; flatten; opt_clean; chformal -lower; "
              "sat -prove-asserts -set-assumes -verify -show-inputs")
    with open(os.path.join(work, "cell_models.v"), "w") as handle:
        handle.write("module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);\n"
                     "  assign GCLK = CLK & (ENA | SE);\nendmodule\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        text = handle.read()
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "PASS", log
    if "SAT proof finished - model found: FAIL!" in text:
        return "FAIL", log
    return "ERROR", log


# A packed short block takes its bits from the drained column through the packer. The column's tile rows from R on
# hold padding, so the packer's writes must not depend on them. A packed block has at most 10 rows, and a tile's
# first row is a multiple of the tile rows below the pitch of 16. The bad contract leaves row R - 1 free as well.
PACKER_GEOMETRY = "(rows >= 8'd2) && (rows <= 8'd10) && (row_base[1:0] == 2'd0) && (row_base < 8'd16)"
PACKER_CONTRACT = "({1'b0, row_base} + {6'd0, k}) < {1'b0, rows}"
PACKER_BAD = "({1'b0, row_base} + {6'd0, k} + 9'd1) < {1'b0, rows}"


def packer_rows(work, name, contract):
    """Prove with yosys sat that the packer writes the same bits whatever the column holds from row R on."""
    os.makedirs(work, exist_ok=True)
    miter = os.path.join(work, f"{name}.sv")
    ports = ", ".join(f".{port}({port})" for port in ("column", "row_base", "rows", "null_v01", "dummy",
                                                      "interlaced_size", "start_a", "start_b", "start_pair"))
    outputs = ("column_a", "column_b", "count_b", "mask", "address", "enable")
    with open(miter, "w") as handle:
        handle.write(f"""module {name} (
  input  logic [4:0] column,
  input  logic [7:0] row_base,
  input  logic [7:0] rows,
  input  logic [6:0] null_v01,
  input  logic [4:0] dummy,
  input  logic [9:0] interlaced_size,
  input  logic [9:0] start_a,
  input  logic [9:0] start_b,
  input  logic [9:0] start_pair,
  input  logic [1:0][2:0][3:0] columns
);
  logic [1:0][9:0]       column_a;
  logic [1:0][9:0]       column_b;
  logic [1:0][3:0]       count_b;
  logic [1:0][63:0]      data_a;
  logic [1:0][63:0]      data_b;
  logic [1:0][3:0][63:0] mask;
  logic [1:0][3:0][3:0]  address;
  logic [1:0][3:0]       enable;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rm_lane_packer #(.TILE_ROWS(4)) u_packer (
      {ports}, .column0(columns[copy][0]), .column1(columns[copy][1]), .column2(columns[copy][2]),
      .column_a(column_a[copy]), .column_b(column_b[copy]), .count_b(count_b[copy]), .data_a(data_a[copy]),
      .data_b(data_b[copy]), .mask(mask[copy]), .address(address[copy]), .enable(enable[copy]));
  end

  // Both copies see the same tile rows below R, and write the same bits under their masks
  always_comb begin
    assume ({PACKER_GEOMETRY});
    for (logic [2:0] k = 0; k < 4; k++) begin
      if ({contract}) begin
        for (int stream = 0; stream < 3; stream++) begin
          assume (columns[0][stream][k[1:0]] == columns[1][stream][k[1:0]]);
        end
      end
    end
    assert ({" && ".join(f"({output}[0] == {output}[1])" for output in outputs)});
    for (int macro = 0; macro < 4; macro++) begin
      if (macro < 2) begin
        assert ((data_a[0] & mask[0][macro]) == (data_a[1] & mask[0][macro]));
      end else begin
        assert ((data_b[0] & mask[0][macro]) == (data_b[1] & mask[0][macro]));
      end
    end
  end
endmodule
""")
    log = os.path.join(work, f"{name}.log")
    sources = [miter] + [os.path.join(ROOT, path) for path in ("rtl/lane/rm_lane_packer.sv",
                                                                "rtl/lane/rm_lane_span.sv")]
    script = (f"read_slang --top {name} {' '.join(sources)}; proc; flatten; opt_clean; chformal -lower; "
              "sat -prove-asserts -set-assumes -verify -show-inputs")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        text = handle.read()
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "PASS", log
    if "SAT proof finished - model found: FAIL!" in text:
        return "FAIL", log
    return "ERROR", log


def main():
    default = os.path.join(ROOT, "build", "formal", "tile_reset_gate")
    work = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else default
    print(f"tile cell bank {MUTANT_BANK}, row {MUTANT_ROW}, group {MUTANT_GROUP}: gate shut during reset")

    # Prove the selected rows below R, then show that a column one position too wide breaks the proof
    rows_held, rows_log = column_rows(work, "column_rows", COLUMN_CONTRACT)
    print(f"  selector runs end below R: {rows_held}, log {os.path.relpath(rows_log, ROOT)}")
    rows_bad, rows_bad_log = column_rows(work, "column_rows_wide", COLUMN_BAD)
    print(f"  with an interlaced column of 2 R + 1: {rows_bad}, log {os.path.relpath(rows_bad_log, ROOT)}")

    # Prove the writer's placement of each drained row, then show that a misaligned tile row base breaks it
    placed, placed_log = writer_places(work, "writer_places", WRITER_CONTRACT)
    print(f"  writer puts row r of column c at c x 2^p + r: {placed}, log {os.path.relpath(placed_log, ROOT)}")
    misplaced, misplaced_log = writer_places(work, "writer_places_odd", WRITER_BAD)
    print(f"  with a tile row base on an odd pair of rows: {misplaced}, log {os.path.relpath(misplaced_log, ROOT)}")

    # Prove that a packed short block's writes ignore the padding rows, then free row R - 1 to break the proof
    packed, packed_log = packer_rows(work, "packer_rows", PACKER_CONTRACT)
    print(f"  packer writes ignore rows from R on: {packed}, log {os.path.relpath(packed_log, ROOT)}")
    packed_bad, packed_bad_log = packer_rows(work, "packer_rows_short", PACKER_BAD)
    print(f"  with row R - 1 left free as well: {packed_bad}, log {os.path.relpath(packed_bad_log, ROOT)}")

    # Prove the real rows equal, then show that padding rows differ, which shows that the miter can fail
    held, log = run(work, "real_rows", False, "abc pdr")
    print(f"  drained rows below R: {held}, log {os.path.relpath(log, ROOT)}")
    padding, padding_log = run(work, "all_rows", True, "abc pdr")
    print(f"  drained rows including padding: {padding}, log {os.path.relpath(padding_log, ROOT)}")
    passed = (rows_held == "PASS" and rows_bad == "FAIL" and placed == "PASS" and misplaced == "FAIL"
              and packed == "PASS" and packed_bad == "FAIL" and held == "PASS" and padding == "FAIL")
    print("PROOF PASS" if passed else "PROOF FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
