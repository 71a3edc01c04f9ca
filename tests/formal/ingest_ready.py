#!/usr/bin/env python3
"""Ingest ready with CONTROL bit 0 cleared"""

import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

SKID = "rtl/top/rm_top_skid.sv"
DESCRIPTOR = "rtl/top/rm_top_descriptor.sv"

STOP_GATE = " & !(ready_stop_last & last_taken)"

# The parser's ready decision in data, mended and as it was before the mend, when it alternated the ready in data
STOP_DECISION = "        ready_stop_last = !ingest_enable;\n"
ALTERNATE_DECISION = "        ready_careful = !ingest_enable;\n"
CHECKS_START = "  // Arm the checks only after 16 cycles of reset in a row."

PROPERTIES = {
    "between": "ready_low_between_blocks",
    "data": "data_ready_ignores_enable",
}


def strip_checks(text, name):
    """Drop the simulation checks, whose arming key starts free in a proof."""
    start = text.find(CHECKS_START)
    end = text.rfind("endmodule")
    if start < 0 or end < start:
        raise SystemExit(f"{name}: the simulation checks were not found")
    return text[:start] + text[end:]


def read_head(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def copy_sources(copy):
    """The skid and parser of one copy, and whether they have the ready_stop_last port."""
    skid = read_head(SKID)
    descriptor = read_head(DESCRIPTOR)
    if copy in ("no_stop_gate", "alternating"):
        if skid.count(STOP_GATE) != 1:
            raise SystemExit(f"{SKID}: the ready_stop_last gate was not found")
        skid = skid.replace(STOP_GATE, "")
    if copy == "alternating":
        if descriptor.count(STOP_DECISION) != 1:
            raise SystemExit(f"{DESCRIPTOR}: the ready decision in data was not found")
        descriptor = descriptor.replace(STOP_DECISION, ALTERNATE_DECISION)
    return skid, descriptor, True


def core(suffix, enable, stop_last):
    """One skid buffer and parser, connected as in ratematch_top."""
    stop_skid = f"    .ready_stop_last(ready_stop_last{suffix}),\n" if stop_last else ""
    stop_parser = f"    .ready_stop_last  (ready_stop_last{suffix}),\n" if stop_last else ""
    return f"""
  logic        ready{suffix};
  logic        beat_valid{suffix};
  logic [62:0] beat_data{suffix};
  logic        beat_last{suffix};
  logic        beat_user{suffix};
  logic        ready_want{suffix};
  logic        ready_careful{suffix};
  logic        ready_shallow{suffix};
  logic        ready_stop_last{suffix};
  logic        push{suffix};
  logic        head_valid{suffix};
  logic [63:0] head_data{suffix};
  logic        head_last{suffix};
  logic        in_block{suffix};
  logic        desc_valid{suffix};

  rm_top_skid u_skid{suffix} (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (ready{suffix}),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .beat_valid     (beat_valid{suffix}),
    .beat_data      (beat_data{suffix}),
    .beat_last      (beat_last{suffix}),
    .beat_user      (beat_user{suffix}),
    .ready_want     (ready_want{suffix}),
    .ready_careful  (ready_careful{suffix}),
    .ready_shallow  (ready_shallow{suffix}),
{stop_skid}    .push           (push{suffix}),
    .pop            (pop),
    .head_valid     (head_valid{suffix}),
    .head_data      (head_data{suffix}),
    .head_last      (head_last{suffix})
  );

  rm_top_descriptor u_descriptor{suffix} (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid{suffix}),
    .beat_data        (beat_data{suffix}),
    .beat_last        (beat_last{suffix}),
    .beat_user        (beat_user{suffix}),
    .ingest_enable    ({enable}),
    .room_one         (room_one),
    .room_two         (room_two),
    .decision_free_one(decision_free_one),
    .decision_free_two(decision_free_two),
    .ready_want       (ready_want{suffix}),
    .ready_careful    (ready_careful{suffix}),
    .ready_shallow    (ready_shallow{suffix}),
{stop_parser}    .push             (push{suffix}),
    .in_block         (in_block{suffix}),
    .desc_valid       (desc_valid{suffix}),
    .desc_resolve     (desc_resolve),
    .desc_checks      (),
    .desc_mode        (),
    .desc_first       (),
    .desc_e           (),
    .desc_rv          (),
    .desc_qm          (),
    .desc_tag         (),
    .desc_ncb         (),
    .desc_zc          (),
    .desc_cinit       (),
    .desc_rows        (),
    .desc_pitch_log2  (),
    .desc_dummy       (),
    .desc_null_v01    (),
    .desc_filler_start(),
    .desc_filler_end  (),
    .desc_words       ()
  );
"""


def harness(prop, stop_last):
    """Free pins under the AXI4-Stream hold rule, a pin-level block monitor, and one property."""
    cores = core("", "ingest_enable", stop_last)
    if prop == "data":
        cores += core("_forced", "enable_forced", stop_last)

    if prop == "between":
        check = f"""  // Hold the ready low between blocks from the cycle after CONTROL bit 0 reads 0
  always @(*) begin
    if (rst_n) begin
      {PROPERTIES[prop]}: assert (!((pin_state == PIN_IDLE) && !enable_previous) || !ready);
    end
  end

  // Reach the cycle after a last beat taken with ingest disabled, also on a block of one data beat, and a ready
  // raised one cycle after the enable
  always @(*) begin
    if (rst_n_previous) begin
      cover ((pin_state == PIN_IDLE) && last_previous && !enable_previous);
      cover ((pin_state == PIN_IDLE) && last_previous && first_previous && !enable_previous);
      cover ((pin_state == PIN_IDLE) && enable_previous && !enable_before && ready);
    end
  end
"""
    else:
        check = f"""  // Compare with a copy whose enable reads 1 in every cycle whose next pin state is data. Only the enable of such
  // a cycle reaches a ready inside data.
  always @(*) begin
    if (rst_n) begin
      {PROPERTIES[prop]}: assert (ready == ready_forced);
    end
  end

  // Reach a data beat and the beat after it taken with ingest disabled
  always @(*) begin
    if (rst_n_previous) begin
      cover ((pin_state == PIN_DATA) && data_previous && !enable_previous && !ingest_enable && transfer);
    end
  end
"""

    return f"""module ingest_ready_proof (
  input  logic        clk,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        ingest_enable,
  input  logic        room_one,
  input  logic        room_two,
  input  logic        decision_free_one,
  input  logic        decision_free_two,
  input  logic        desc_resolve,
  input  logic        pop
);
  localparam logic [1:0] PIN_IDLE = 2'd0;
  localparam logic [1:0] PIN_SECOND = 2'd1;
  localparam logic [1:0] PIN_DATA = 2'd2;

  // Reset in the first cycle only
  logic initial_cycle = 1'b1;
  logic rst_n;
  logic rst_n_previous;

  assign rst_n = !initial_cycle;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    rst_n_previous <= rst_n;
  end

  logic       enable_forced;
  logic [1:0] pin_state;
  logic [1:0] pin_next;
  logic       transfer;
{cores}
  // Track the block from the pin transfers
  assign transfer = s_axis_tvalid & ready;

  always_comb begin
    pin_next = pin_state;
    if (transfer) begin
      case (pin_state)
        PIN_IDLE: begin
          if (s_axis_tuser) begin
            pin_next = PIN_SECOND;
          end
        end
        PIN_SECOND: begin
          if (s_axis_tuser) begin
            pin_next = PIN_DATA;
          end
        end
        default: begin
          if (s_axis_tlast) begin
            pin_next = PIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_state <= PIN_IDLE;
    end else begin
      pin_state <= pin_next;
    end
  end

  assign enable_forced = (pin_next == PIN_DATA) ? 1'b1 : ingest_enable;

  // Keep the last two enables and the kind of the last transfer
  logic enable_previous;
  logic enable_before;
  logic first_data;
  logic last_previous;
  logic first_previous;
  logic data_previous;

  always_ff @(posedge clk) begin
    enable_previous <= ingest_enable;
    enable_before <= enable_previous;
    last_previous <= rst_n && transfer && (pin_state == PIN_DATA) && s_axis_tlast;
    first_previous <= first_data;
    data_previous <= rst_n && transfer && (pin_state == PIN_DATA);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_data <= 1'b0;
    end else if (transfer) begin
      first_data <= (pin_state == PIN_SECOND) && s_axis_tuser;
    end
  end

  // Hold tvalid and the beat while tready is low, and pop only a buffer with a head
  logic        waiting;
  logic [65:0] beat_held;

  always_ff @(posedge clk) begin
    waiting <= s_axis_tvalid && !ready;
    beat_held <= {{s_axis_tlast, s_axis_tuser, s_axis_tdata}};
  end

  always @(*) begin
    if (rst_n_previous && waiting) begin
      assume (s_axis_tvalid);
      assume ({{s_axis_tlast, s_axis_tuser, s_axis_tdata}} == beat_held);
    end
    assume (!pop || head_valid);
  end

{check}endmodule
"""


CELL_MODEL = ("module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);\n"
              "  assign GCLK = CLK & (ENA | SE);\nendmodule\n")


def run(work, copy, prop, mode):
    """Write and run one proof. Returns the status, the failed or reached lines, the log and the seconds."""
    name = f"{copy}_{prop}" + ("_cover" if mode == "cover" else "")
    folder = os.path.join(work, copy)
    os.makedirs(folder, exist_ok=True)
    skid, descriptor, stop_last = copy_sources(copy)
    files = {
        "rm_top_skid.sv": strip_checks(skid, SKID),
        "rm_top_descriptor.sv": strip_checks(descriptor, DESCRIPTOR),
        "cell_models.v": CELL_MODEL,
        f"{prop}_harness.sv": harness(prop, stop_last),
    }
    paths = []
    for file, text in files.items():
        path = os.path.join(folder, file)
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    paths.insert(2, os.path.join(ROOT, "rtl/common/rm_clock_gate.sv"))

    # Prove with PDR. Cover with BMC on z3, to a depth that reaches a short block after its reset.
    if mode == "prove":
        options = "mode prove\n"
        engine = "abc pdr"
    else:
        options = "mode cover\ndepth 16\n"
        engine = "smtbmc z3"
    names = " ".join(os.path.basename(path) for path in paths)
    listed = "\n".join(paths)
    config = f"""[options]
{options}
[engines]
{engine}

[script]
read_slang --top ingest_ready_proof {names}
prep -top ingest_ready_proof

[files]
{listed}
"""
    path = os.path.join(folder, f"{name}.sby")
    with open(path, "w") as handle:
        handle.write(config)

    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", path], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=1200)
        output = result.stdout
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += "\nDONE (TIMEOUT)\n"
    seconds = time.monotonic() - start

    match = re.search(r"DONE \((\w+)", output)
    status = match.group(1) if match else "ERROR"
    lines = sorted({line.split("summary: ", 1)[-1].strip() for line in output.splitlines()
                    if "summary: " in line and re.search(r"(failed assertion|reached cover)", line)})
    log = os.path.join(folder, name, "logfile.txt")
    return status, lines, os.path.relpath(log, ROOT), seconds


def main():
    default = os.path.join(ROOT, "build", "formal", "ingest_ready")
    work = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else default

    # The mended RTL must pass both proofs with their covers reached, and each bad copy must fail its property
    plan = [
        ("mended", "between", "prove", "PASS"),
        ("mended", "between", "cover", "PASS"),
        ("mended", "data", "prove", "PASS"),
        ("mended", "data", "cover", "PASS"),
        ("alternating", "data", "prove", "FAIL"),
        ("alternating", "between", "prove", None),
        ("no_stop_gate", "between", "prove", "FAIL"),
        ("no_stop_gate", "data", "prove", None),
    ]
    passed = True
    for copy, prop, mode, expected in plan:
        label = f"{copy}, {PROPERTIES[prop]}" + (", covers" if mode == "cover" else "")
        print(f"running {label}", flush=True)
        status, lines, log, seconds = run(work, copy, prop, mode)
        verdict = "as expected" if expected is None or status == expected else f"expected {expected}"
        print(f"  {status} in {seconds:.0f} s, {verdict}, log {log}", flush=True)
        for line in lines:
            print(f"    {line}", flush=True)
        if expected is None:
            continue
        if status != expected:
            passed = False
        if expected == "FAIL" and not any(PROPERTIES[prop] in line for line in lines):
            print(f"  the failure does not name {PROPERTIES[prop]}", flush=True)
            passed = False
    print("PROOF PASS" if passed else "PROOF FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
