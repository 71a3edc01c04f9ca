# Flat timing across the levels

source [file join [file dirname [info script]] session.tcl]
load_design
set name $::env(CHECK_NAME)

# Count what the constraints leave open in the flat design. Registers without a clock are counted apart,
# since the spare flip-flops have their clock pins tied low.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks
set open_text [string trim [sta::redirect_string_end]]
set open_lines [llength [regexp -all -inline -line {^.*[Ww]arning.*$} $open_text]]
if {$open_lines} {
  puts $open_text
}
judge "$name constraint warnings" $open_lines <= 0

# Count the registers that no clock reaches, but the spare flip-flops
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]] && ![regexp {(^|/)spare_\d+_\d+_flop$} [get_full_name [$pin instance]]]} {
    incr unclocked
    puts "flat_timing: $name register clock pin [get_full_name $pin] has no clock"
  }
}
judge "$name registers without a clock" $unclocked <= 0

# Judge setup and hold slack over every path group
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  puts [format "flat_timing: %s %s TNS %.1f ps" $name $check $total]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] {
    puts [format "flat_timing: %s %s path %.1f ps from %s to %s" $name $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  judge "$name $check WNS" $worst >= 0 ps
}

# List every setup endpoint within 100 ps of failing, for the path groups of scripts/path_groups.py
set out [open "[file rootname $::env(CHECK_REPORT)].endpoints.tsv" w]
puts $out "slack_ps\tstart\tend"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100 \
  -sort_by_slack] {
  puts $out [format "%.1f\t%s\t%s" [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $out

# Write the worst paths of each check to the report
sta::redirect_file_begin $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1
sta::redirect_file_end
puts "session: complete"
