# Parasitics of an ECO layout as sign-off extracts them

if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  # Give each cut layer its via resistance in ohms, which the technology LEF leaves at zero
  dict for {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # Extract at the rules' first corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "extract: $message"
  exit 1
}
puts "extract: $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"
