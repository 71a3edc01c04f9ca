// Lint waivers

`verilator_config

// The kit's cell models are not project code. Their specify blocks are the only ones in the sources.
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
lint_off -rule SPECIFYIGN

// The kit's cell models set a timescale, which the project's sources leave to the tools
lint_off -rule TIMESCALEMOD -file "rtl/*"
lint_off -rule TIMESCALEMOD -file "tb/models/*"

// Every writable register bit lies in bits 1:0 of the APB write data
lint_off -rule UNUSEDSIGNAL -file "rtl/top/ratematch_top.sv" -match "*'apb_pwdata'[31:2]"

// The top's own chains are stitched after placement, so the RTL leaves their inputs open
lint_off -rule UNUSEDSIGNAL -file "rtl/top/ratematch_top.sv" -match "*'scan_in'[20:18]"

// The divider keeps its partial remainder below the divisor, so bit 15 of a taken difference is 0
lint_off -rule UNUSEDSIGNAL -file "rtl/top/rm_top_divider.sv" -match "*'difference'[15]"

// The macro model carries the testbench's read log beside the module that feeds it, and takes the lane and
// set digits of its own instance path as characters
lint_off -rule DECLFILENAME -file "tb/models/fakeregfile_128x64.sv" -match "*rm_tb_macro_log*"
lint_off -rule WIDTHEXPAND -file "tb/models/fakeregfile_128x64.sv" -match "*GETCN*"
