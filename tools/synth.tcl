# Synthesis of one level

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries of the slow corner, every threshold flavour named, macros last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour $::env(VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Cells kept out of the netlist, a tie cell for each constant output
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -per_port

# Sources, with the partitions left as black boxes at the top
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $::env(RTL_PARAMETERS) {
  read_rtl -parameter $parameter
}
foreach define $::env(RTL_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $design {*}$::env(RTL_FILES)

# Registers as written, for sign-off and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates for wide enables; their test enable is tied off until the scan stage
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# Cells kept although nothing reads them, such as the open tie cell of a revision bit
foreach pattern $::env(KEEP_CELLS) {
  set_dont_touch [get_cells $pattern]
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -stages $out/stages
write_hints $out/stages

# Results
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
