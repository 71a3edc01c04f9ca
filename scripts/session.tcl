# Shared set-up of the own timing sessions

# Print one judged figure in the form that scripts/sessions.py counts
proc judge {name value relation limit {unit ""}} {
  if {![string is double -strict $value]} {
    puts "judge: $name has no value -> FAIL"
    return
  }
  set verdict [expr {[expr "$value $relation $limit"] ? "PASS" : "FAIL"}]
  set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
  set text [format "judge: %s %s %s %s %s %s -> %s" $name $shown $unit $relation $limit $unit $verdict]
  puts [string map {"  " " "} $text]
}

# Stop the session on anything that it cannot read
proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
}

# Read the corner's libraries, the netlists of the scope, link it and read its constraints
proc load_design {} {
  foreach lib $::env(CHECK_LIBS) {
    need_file $lib
    read_liberty $lib
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    need_file $netlist
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)

  # Stop on a cell that no library describes, which the timer would take as an empty box
  set blocks {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      lappend blocks [get_full_name $cell]
    } elseif {[get_property $cell liberty_cell] eq ""} {
      error "[get_full_name $cell] ([get_property $cell ref_name]) has no timing library"
    }
  }
  puts "session: $::env(CHECK_TOP) linked with [llength $blocks] partition instances"

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
  need_file $::env(CHECK_SDC)
  read_sdc $::env(CHECK_SDC)

  # Apply the partitions' own derates on library cells, which the top's constraints do not carry
  foreach sdc $::env(CHECK_BLOCK_SDCS) {
    need_file $sdc
    foreach line [split [read [open $sdc]] "\n"] {
      if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        puts "session: from $sdc: [string trim $line]"
        eval $line
      }
    }
  }

  # Read the parasitics of the top and of each partition instance by its own level's file
  dict for {module spef} $::env(CHECK_SPEFS) {
    need_file $spef
    if {$module eq $::env(CHECK_TOP)} {
      read_spef $spef
      continue
    }
    set instances [get_cells -quiet -filter "ref_name == $module" *]
    if {![llength $instances]} {
      error "no instance of $module in $::env(CHECK_TOP)"
    }
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
      set blocks [lsearch -all -inline -not -exact $blocks [get_full_name $instance]]
    }
  }
  if {[llength $blocks]} {
    error "no parasitics for $blocks"
  }
  check_annotation
}

# Fail on a driver with loads that has no parasitics; an unloaded output (a full adder's spare carry) has none
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    error "no annotation report"
  }
  set loaded 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
      continue
    }
    set iterator [$pin connected_pin_iterator]
    set loads 0
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[get_property $other direction] ne "output" && ![get_property $other is_hierarchical]} {
        incr loads
      }
    }
    $iterator finish
    if {$loads} {
      incr loaded
      puts "session: no parasitics at [get_full_name $pin], which drives $loads pins"
    }
  }
  judge "$::env(CHECK_NAME) loaded drivers without parasitics" $loaded <= 0
  judge "$::env(CHECK_NAME) drivers with partial parasitics" $partial <= 0
}
