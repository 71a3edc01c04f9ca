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
  # Leave out the notes on arcs that the fast corner's library groups apart from the slow one's, which
  # come when a second corner is linked during the first read
  set faults [lsearch -all -inline -not $faults {\[WARNING STA-1122\]*}]
  if {[llength $faults]} {
    utl::error FLW 1 "constraints $::env(SDC_FILE): [llength $faults] lines match nothing or do nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Hold the named output ports to a tighter slew in the flow alone, where a later stepping's ECO has no
  # room to mend them
  if {[info exists ::env(PORT_SLEW_LIMIT)] && $::env(PORT_SLEW_LIMIT) ne ""} {
    set_max_transition $::env(PORT_SLEW_LIMIT) [get_ports $::env(PORT_SLEW_PORTS)]
  }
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

# Tell a filler or decap cell by its master's name
proc filler_cell {master} {
  return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# Count the standard-cell and macro area of the block, without fillers and decaps
proc cell_areas {} {
  set block [ord::get_db_block]
  set logic 0.0
  set macros 0.0
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[filler_cell $master]} {
      continue
    }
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
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name] \
      && ![filler_cell [$inst getMaster]]} {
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

# List every setup endpoint within a margin of failing, one line each: slack, startpoint, endpoint. The path
# groups of the measurement (scripts/path_groups.py) are counted from these lists.
proc report_endpoints {file {margin 100}} {
  set out [open $file w]
  puts $out "slack_ps\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    puts $out [format "%.1f\t%s\t%s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $out
}

# Read the libraries of the slow and the fast corner, for repair and reports against both
proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_CORNER_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Open the database of a stage behind the clock tree at both corners, with propagated clocks
proc open_stage_corners {name} {
  read_corner_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_clock_wires
}

# Price clock wires on the layer that the trees are routed on, in place of the platform's average of
# all layers, which overstates their resistance by more than half
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Routing layers of signals and of the upper levels of the clock trees
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Collect the clock network: the nets from each clock port (or from the nets given) through buffers,
# inverters and clock gates, the cells on them, and the clock pins that they end at (registers, macros
# and partitions)
proc clock_network {{roots {}}} {
  set block [ord::get_db_block]
  set queue $roots
  if {![llength $queue]} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend queue [[$block findBTerm [get_full_name $source]] getNet]
      }
    }
  }
  set nets {}
  set cells {}
  set sinks {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp $::env(CLOCK_CELL_PATTERN) [$master getName]]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [dict create nets $nets cells $cells sinks $sinks]
}

# Report insertion delay, skew and slew of the clock trees from the timer's rising edges: insertion and
# skew of each clock by the late arrival at its clock pins (a partition's with the latency inside it),
# slew at every pin of the network
proc report_clock_tree {file} {
  if {[llength $::env(BLOCK_LIBS)] && ![array exists ::block_latency]} {
    read_block_latencies
  }
  set block [ord::get_db_block]
  set network [clock_network]
  set slews {}
  foreach net [dict get $network nets] {
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  set slews [lsort -real -index 0 $slews]
  set over 0
  foreach slew $slews {
    if {[lindex $slew 0] > $::env(CLOCK_SLEW_LIMIT)} {
      incr over
    }
  }
  set out [open $file w]
  puts $out [format "clock_cells %d" [llength [dict get $network cells]]]
  puts $out [format "clock_slew_max_ps %.1f %s" {*}[lindex $slews end]]
  puts $out [format "clock_slew_over_limit %d" $over]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      set prefix [expr {$port eq $::env(CLOCK_PORT) ? "" : "${port}_"}]
      set late {}
      foreach iterm [dict get [clock_network [list [[$block findBTerm $port] getNet]]] sinks] {
        set pin [sta::db_to_sta_pin $iterm]
        set arrival [get_property $pin arrival_max_rise]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [info exists ::block_latency([$master getName])]} {
          set arrival [expr {$arrival + $::block_latency([$master getName])}]
        }
        lappend late [list $arrival [get_full_name $pin]]
      }
      set late [lsort -real -index 0 $late]
      puts $out [format "%sclock_sinks %d" $prefix [llength $late]]
      puts $out [format "%sinsertion_min_ps %.1f %s" $prefix {*}[lindex $late 0]]
      puts $out [format "%sinsertion_max_ps %.1f %s" $prefix {*}[lindex $late end]]
      puts $out [format "%sskew_ps %.1f" $prefix [expr {[lindex $late end 0] - [lindex $late 0 0]}]]
    }
  }
  close $out
  report_clock_latency -include_internal_latency >> $file
  report_clock_skew -include_internal_latency >> $file
}

# Report setup and hold of each corner: worst and total negative slack
proc report_corners {file} {
  set out [open $file a]
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    foreach {check side} {setup max hold min} {
      puts $out [format "%s_%s_wns_ps %.1f" $check $corner [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
      puts $out [format "%s_%s_tns_ps %.1f" $check $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  close $out
}

# Read the clock latency inside each partition from its slow timing view: the late clock tree path at
# the input slew nearest half the clock slew limit, kept in ::block_latency by cell name
proc read_block_latencies {} {
  foreach file $::env(BLOCK_LIBS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell]} {
      utl::error FLW 70 "no cell in $file"
    }
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
      $text -> template values]} {
      utl::error FLW 71 "no clock tree path in $file"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $template]
    regexp $pattern $text -> slews
    set aim [expr {$::env(CLOCK_SLEW_LIMIT) / 2.0}]
    set best ""
    foreach slew [split $slews ,] value [split $values ,] {
      if {$best eq "" || abs($slew - $aim) < $best} {
        set best [expr {abs($slew - $aim)}]
        set ::block_latency($cell) $value
      }
    }
    puts [format "clock: %s has %.1f ps of clock latency inside" $cell $::block_latency($cell)]
  }
}

# Give each register that an input of BRANCH_HOLD_PORTS reaches, and that misses hold, a delay buffer of its
# own in front of its data pin, while the path from the port keeps BRANCH_SETUP_ROOM ps of setup. The repair
# puts its hold cells where they serve the most endpoints, which on a port's shared fanout delays the
# setup-critical branches too.
proc delay_port_branches {} {
  if {$::env(BRANCH_HOLD_PORTS) eq ""} {
    return
  }
  set ports [get_ports $::env(BRANCH_HOLD_PORTS)]
  set master [get_lib_cells */$::env(BRANCH_HOLD_BUFFER)]
  set added 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max 0] {
      set pin [get_property $path_end endpoint]
      set setup [find_timing_paths -from $ports -to $pin -path_delay max]
      if {[llength $setup] && [get_property [lindex $setup 0] slack] >= $::env(BRANCH_SETUP_ROOM)} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $master -load_pins [get_full_name $pin] -buffer_name branch_hold
      incr added
    }
  }
  puts "repair: $added delay buffers on the branches of $::env(BRANCH_HOLD_PORTS)"
}

# Pad hold on the data inputs INPUT_HOLD_PORTS by INPUT_HOLD_PAD ps while on, for the repair that follows,
# by lowering their minimum input delay from the SDC's 0. The SoC times the ports against the mean clock
# arrival at all of the level's registers, partitions' included, which lies earlier than the mean over the
# registers that a level's own session sees.
proc pad_input_hold {on} {
  if {$::env(INPUT_HOLD_PAD) eq ""} {
    return
  }
  set ports [get_ports $::env(INPUT_HOLD_PORTS)]
  set delay [expr {$on ? -$::env(INPUT_HOLD_PAD) : 0}]
  set_input_delay {*}[at_mean_arrival clk] -min $delay $ports

  # Raise the maximum delay as well while on, where INPUT_HOLD_MAX gives it and the SDC's value after,
  # so that the hold repair keeps the setup slack that the ports lose at the top
  if {$::env(INPUT_HOLD_MAX) ne ""} {
    lassign $::env(INPUT_HOLD_MAX) during after
    set_input_delay {*}[at_mean_arrival clk] -max [expr {$on ? $during : $after}] $ports
  }
  if {$on} {
    puts "repair: hold on [llength $ports] inputs padded by $::env(INPUT_HOLD_PAD) ps"
  }
}
