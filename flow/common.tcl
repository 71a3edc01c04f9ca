# Shared set-up of the layout stages

# Read the technology, the cells of each threshold flavour and the macros
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read the constraints and stop on any line that matches nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
  if {[llength $faults]} {
    utl::error FLW 1 "constraints $::env(SDC_FILE): [llength $faults] lines match nothing or do nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Open the database of the previous stage with its constraints
proc open_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
}

# Save the database, its DEF and netlist
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS_DIR)/$name.v
}

# Count the standard-cell and macro area of the block
proc cell_areas {} {
  set block [ord::get_db_block]
  set logic 0.0
  set macros 0.0
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set logic [expr {$logic + $area}]
    }
  }
  return [list $logic $macros]
}

# Report area, utilization and slow-corner timing of a stage
proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.txt
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  lassign [cell_areas] logic macros
  set out [open $file w]
  puts $out "stage $name"
  puts $out [format "instances %d" [llength [$block getInsts]]]
  puts $out [format "cell_area_um2 %.1f" $logic]
  puts $out [format "macro_area_um2 %.1f" $macros]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($logic + $macros) / $core_area}]]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy] / $units / $units}]
  }
  puts $out [format "row_area_um2 %.1f" $rows]
  puts $out [format "row_utilization_pct %.1f" [expr {100.0 * $logic / $rows}]]
  set flavours {R 0 L 0 SL 0}
  set flops 0
  set gates 0
  set cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      dict incr flavours $flavour
      incr cells
    }
    if {[string match SDFH* $name] || [string match DFFHQN* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
  }
  puts $out [format "cells %d" $cells]
  puts $out [format "flip_flops %d" $flops]
  puts $out [format "clock_gates %d" $gates]
  dict for {flavour count} $flavours {
    puts $out [format "vt_%s_pct %.1f" $flavour [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  close $out
}

# List the worst setup paths: slack, cells on the way, start and end
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out [format "%8s %5s  %-58s %s" slack cells start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set cells {}
    foreach point [get_property $path_end points] {
      set inst [[get_property $point pin] instance]
      if {$inst ne "NULL"} {
        set name [get_full_name $inst]
        if {$name ni $cells} {
          lappend cells $name
        }
      }
    }
    set ends [list [get_full_name [$start instance]] [get_full_name [$end instance]]]
    set between 0
    foreach name $cells {
      if {$name ni $ends} {
        incr between
      }
    }
    puts $out [format "%8.1f %5d  %-58s %s" [get_property $path_end slack] $between [get_full_name $start] [get_full_name $end]]
  }
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
}
