#!/usr/bin/env python3
"""Checks that releasing a head word of cache 1 one beat late, where the head ends on bit 63 and its run goes on,
changes nothing that the selector emits.

An exhaustive count shows that only resident passes meet such a head, and a proof shows that the word tracker and
cache of a resident pass read the same slots and are as often ready with the late release. The proof assumes the
planner's beats of pointer 1 at Zc = 3 and Qm 2, for one block in bank 0 after a reset.

Run from the repository root, outside CI: python3 tests/formal/head_word_release.py [WORK_DIR]
"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rmmodel import descriptor  # noqa: E402
from rmmodel.descriptor import MODE_BG1, MODE_BG2, Descriptor, lte_rows  # noqa: E402
from rmmodel.params import pitch_log2  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane_mutants import mutated_copy  # noqa: E402
from stream_mutants import strip_checks  # noqa: E402

# The planner gives LDPC pointer 1 at most 8 / Qm bits a beat and starts a run at bit 0 (the wrap) or at the filler
# end. It gives v1 at most five bits a beat, from its column's first row on. Cache 1 holds four words a bank.
CACHE_SLOTS = 4
V1_BITS = 5


def pass_words(ncb, filler_start, filler_end):
    """Words of one pass, as the bank unit counts them with 9-bit word indices."""
    filler = filler_start != filler_end
    length_a = filler_start if filler else ncb
    a_last = ((length_a - 1) >> 6) & 0x1FF
    b_last = ((ncb - 1) >> 6) & 0x1FF
    b_start = filler_end >> 6
    merged_a = int(b_last == 0)
    merged_b = int(filler and b_start == a_last)
    words_a = a_last + 1 - merged_a
    words_b = b_last + 1 - (b_start + merged_b)
    return words_a + words_b if filler else words_a


def ldpc_reaches(ncb_limit, ncb_checked):
    """LDPC descriptors with a head of pointer 1 that ends on bit 63 while its run goes on, and their pass length."""
    found = []
    for mode, k_columns, n_columns in ((MODE_BG1, 22, 66), (MODE_BG2, 10, 50)):
        for zc in range(2, 385):
            if not descriptor.is_lifting_size(zc):
                continue
            k = k_columns * zc
            filler_end = k - 2 * zc
            offset = filler_end % 64

            # A run that starts at bit 0 ends its head by bit 3, so only the run after the filler can reach bit 63
            for qm in (2, 4, 6, 8):
                head = 64 - offset
                if head > 8 // qm:
                    continue
                for f in range(1, filler_end):
                    for ncb in range(k, ncb_limit(n_columns * zc) + 1):
                        desc = Descriptor(mode=mode, k=k, f=f, e=qm, rv=0, qm=qm, ncb=ncb, zc=zc, c_init=1,
                                          first=True, tag=0)
                        checks = descriptor.check_bits(desc)
                        if not ncb_checked:
                            checks &= ~descriptor.CHECK_NCB
                        if checks or ncb - filler_end <= head:
                            continue
                        found.append((mode, zc, f, ncb, qm, pass_words(ncb, filler_end - f, filler_end)))
    return found


def turbo_reaches():
    """Turbo sizes in which a v1 head ends on bit 63 of its word while the column's v1 run goes on."""
    found = []
    for k in range(40, 6145, 8):
        rows = lte_rows(k)
        pitch = 1 << pitch_log2(rows)

        # v1 row r of column c lies at bit c x pitch + r, and the run starts after zero to two NULL rows. A column cut
        # short at Ncb holds fewer rows, so the full column covers it.
        for column in range(32):
            for null_rows in (0, 1, 2):
                for head in range(1, V1_BITS + 1):
                    following = column * pitch + null_rows + head
                    if following % 64 == 0 and null_rows + head <= rows - 1:
                        found.append((k, column, null_rows, head))
    return found


MUTANT = {
    "name": "head_end",
    "file": "rtl/lane/rm_lane_sel_stream.sv",
    "module": "rm_lane_sel_stream",
    "find": "  assign step_head = (head_end > 8'd64) || ((head_end == 8'd64) && !ends);",
    "replace": "  assign step_head = (head_end > 8'd64);",
}


def miter(resident):
    """Both copies of the word tracker and cache of one bank, with the planner's beats at Zc = 3 and Qm 2."""
    sides = []
    for side in ("gold", "gate"):
        sides.append(f"""
  logic [3:0]  head_{side};
  logic [7:0]  queue_ready_{side};
  logic        ready_{side};
  logic [2:0]  release_{side};
  logic [15:0] slot_{side};
  logic [47:0] offset_{side};
  logic [5:0]  allocated_{side};
  logic [7:0]  bit_{side};

  rm_lane_sel_stream_{side} #(.BITS(5), .SLOTS(4)) u_stream_{side} (
    .clk(clk), .rst_n(rst_n), .present(present), .advance(advance), .block_start(block_start),
    .init_offsets(init_offsets), .tail(tail), .crossing(crossing), .head_bits(head_bits), .ends(ends), .fresh(1'b0),
    .same_word(same_word), .run_offset(run_offset), .middle_bits(middle_bits), .head_same(head_same), .bank(1'b0),
    .queue_heads(head_{side}), .queue_ready(queue_ready_{side}), .resident(resident), .period(period),
    .ready(ready_{side}), .release_count(release_{side}), .extract_slot(slot_{side}), .extract_offset(offset_{side}));

  rm_lane_sel_cache #(.BITS(5), .SLOTS(4)) u_cache_{side} (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clear(2'b00), .grant({{1'b0, grant}}), .grant_macro(4'd0),
    .rd_data(512'd0), .allocated(allocated_{side}), .resident(resident), .period(period), .head(head_{side}),
    .ready(queue_ready_{side}), .release_valid(advance), .release_bank(1'b0), .release_count(release_{side}),
    .extract_bank(1'b0), .extract_slot(slot_{side}), .extract_offset(offset_{side}), .extract_bit(bit_{side}));
""")
    return f"""module head_end_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       present,
  input  logic       advance,
  input  logic       block_start,
  input  logic [5:0] init_offset,
  input  logic [3:0] tail,
  input  logic       crossing,
  input  logic [3:0] head_bits,
  input  logic       ends,
  input  logic       same_word,
  input  logic       after_filler,
  input  logic [1:0] middle_bits,
  input  logic       head_same,
  input  logic       grant,
  input  logic [1:0] length
);
  logic [11:0] init_offsets;
  logic [5:0]  run_offset;
  logic [1:0]  resident;
  logic [3:0]  period;
  logic        initial_cycle = 1'b1;

  // Read bank 0 only, where a run starts at bit 0 or at the filler end on bit 60
  assign init_offsets = {{6'd0, init_offset}};
  assign run_offset = after_filler ? 6'd60 : 6'd0;
  assign resident = {{1'b0, 1'b{int(resident)}}};
  assign period = {{2'b00, length}};
{"".join(sides)}
  // Keep the pass length of the block, and note the last beat's run end and the block's start
  logic [1:0] length_kept;
  logic       started;
  logic       ended;
  logic [3:0] taken = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    length_kept <= length;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (!rst_n) begin
      started <= 1'b0;
      ended <= 1'b0;
      taken <= 4'd0;
    end else if (advance) begin
      started <= 1'b1;
      ended <= ends;
      taken <= tail + (crossing ? {{2'b00, middle_bits}} + head_bits : 4'd0);
    end else begin
      taken <= 4'd0;
    end
  end

  // Hold the beat offered to the tracker until it advances, as the planner's queue does
  logic        waiting;
  logic [28:0] beat;
  logic [28:0] beat_kept;

  assign beat = {{block_start, init_offset, tail, crossing, head_bits, ends, same_word, after_filler, middle_bits,
                 head_same}};

  always_ff @(posedge clk) begin
    waiting <= rst_n && present && !advance;
    beat_kept <= beat;
  end

  // Beats of pointer 1 at Qm 2: up to four bits, a first beat inside its run, a new run only where the last one
  // ended, and a fetch only into a free slot
  always @(*) begin
    assume (initial_cycle || (length == length_kept));
    assume (!advance || present);
    assume (!advance || ready_gold);
    assume (!grant || (allocated_gold != {{length == 2'd0, length}}));
    assume (initial_cycle || !waiting || (beat == beat_kept));
    if (present) begin
      assume (block_start == !started);
      assume ({{1'b0, tail}} + {{3'd0, middle_bits}} + {{1'b0, head_bits}} <= 5'd4);
      assume (crossing || ((head_bits == 4'd0) && (middle_bits == 2'd0)));
      assume (started ? (ended ? ((tail == 4'd0) && crossing) : (tail != 4'd0)) : (tail != 4'd0));
      assume ((tail != 4'd0) || (head_bits != 4'd0) || (middle_bits != 2'd0));
    end
  end

  // Reach a head that ends on bit 63 with its run going on, and a beat after it
  logic late = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else if (advance && crossing && after_filler && (head_bits == 4'd4) && !ends) begin
      late <= 1'b1;
    end
  end

  always @(*) begin
    cover (reset_seen && rst_n && late && advance);
  end

  // Compare readiness, the queue, and the slot and offset of every bit that the last beat took
  always @(*) begin
    if (reset_seen && rst_n) begin
      assert (!present || (ready_gold == ready_gate));
      assert (allocated_gold == allocated_gate);
      for (int stream_bit = 0; stream_bit < 5; stream_bit++) begin
        if (4'(stream_bit) < taken) begin
          assert (slot_gold[2 * stream_bit +: 2] == slot_gate[2 * stream_bit +: 2]);
          assert (offset_gold[6 * stream_bit +: 6] == offset_gate[6 * stream_bit +: 6]);
        end
      end
    end
  end
endmodule
"""


def prove_resident(work, name, resident, mode="prove"):
    """Run the proof with the bank resident, or not, which must then fail, or reach the late release."""
    os.makedirs(work, exist_ok=True)
    paths = mutated_copy(MUTANT, work)
    for path in paths.values():
        strip_checks(path)
    harness = os.path.join(work, f"{name}.sv")
    with open(harness, "w") as handle:
        handle.write(miter(resident))
    cells = os.path.join(work, "cell_models.v")
    with open(cells, "w") as handle:
        handle.write("module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);\n"
                     "  assign GCLK = CLK & (ENA | SE);\nendmodule\n")
    sources = [paths["gold"], paths["gate"], os.path.join(ROOT, "rtl/lane/rm_lane_sel_cache.sv"),
               os.path.join(ROOT, "rtl/common/rm_clock_gate.sv"), cells, harness]
    files = "\n".join(sources)
    names = " ".join(os.path.basename(path) for path in sources)
    engine = "abc pdr" if mode == "prove" else "smtbmc"
    config = f"""[options]
mode {mode}
depth 12

[engines]
{engine}

[script]
read_slang --top head_end_miter {names}
prep -top head_end_miter

[files]
{files}
"""
    path = os.path.join(work, f"{name}.sby")
    with open(path, "w") as handle:
        handle.write(config)
    result = subprocess.run(["sby", "-f", path], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    status = "PASS" if "DONE (PASS" in result.stdout else ("FAIL" if "DONE (FAIL" in result.stdout else "ERROR")
    return status, os.path.join(work, name, "logfile.txt")


def main():
    default = os.path.join(ROOT, "build", "formal", "head_word_release")
    work = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else default

    # Count every LDPC head that ends on bit 63 with its run going on, then keep those outside a resident pass
    legal = ldpc_reaches(lambda n: n, True)
    outside = [case for case in legal if case[5] > CACHE_SLOTS]
    print(f"LDPC heads of pointer 1 on bit 63 with the run going on: {len(legal)} descriptors, "
          f"{len(outside)} outside a resident pass")
    for case in sorted({case[:2] + (case[4],) for case in legal}):
        print(f"  base graph {case[0]}, Zc = {case[1]}, Qm {case[2]}")
    turbo = turbo_reaches()
    print(f"turbo v1 heads on bit 63 with the run going on: {len(turbo)}")

    # Show that the check finds such a head once Ncb may exceed the buffer length N
    wide = ldpc_reaches(lambda n: min(2 * n, descriptor.NR_NCB_MAX), False)
    wide_outside = [case for case in wide if case[5] > CACHE_SLOTS]
    print(f"with Ncb up to 2 N: {len(wide_outside)} descriptors outside a resident pass")

    counted = not outside and not turbo and wide_outside

    # Reach the late release in a resident pass, prove the pass unchanged, then show the difference outside one
    reached, reached_log = prove_resident(work, "resident_cover", True, "cover")
    print(f"  resident pass, late release reached: {reached}, log {os.path.relpath(reached_log, ROOT)}")
    held, log = prove_resident(work, "resident", True)
    print(f"  resident pass, late release: {held}, log {os.path.relpath(log, ROOT)}")
    queued, queued_log = prove_resident(work, "queued", False)
    print(f"  queued pass, late release: {queued}, log {os.path.relpath(queued_log, ROOT)}")
    passed = counted and reached == "PASS" and held == "PASS" and queued == "FAIL"
    print("CHECK PASS" if passed else "CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
