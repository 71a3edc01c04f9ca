# B-stepping hold and slew ECO on a routed level

source $::env(FLOW_DIR)/common.tcl
source $::env(ROUTE_HOOKS)
set block_dir $::env(ECO_DIR)
set reports $::env(ECO_REPORTS)

# Extract the layout as sign-off does, in a session of its own, and time it on those parasitics. The
# router's own extraction read the top's mapper nets up to 10 ps of slew lower than sign-off's.
proc extract_layout {spef} {
  set ::env(EXTRACT_DEF) $::env(ECO_DIR)/extract.def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec {*}$::env(RUN_EXTRACTION) eco/extract.tcl >@ stdout 2>@ stderr
  file delete $::env(EXTRACT_DEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Open the A-stepping routed level at both corners, and extract it. The top is read from its DEF, so that
# the partitions' B abstracts stand in for the A ones.
read_corner_libraries
if {[string match *.def $::env(ECO_LAYOUT)]} {
  read_def $::env(ECO_LAYOUT)
} else {
  read_db $::env(ECO_LAYOUT)
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_clock_wires

# Load the named output ports with the wires that they drive at the top, where the top's ECO holds them
if {$::env(ECO_PORT_LOAD) ne ""} {
  set_load $::env(ECO_PORT_LOAD) [get_ports $::env(ECO_PORT_LOAD_PORTS)]
}
extract_layout $block_dir/round.spef
set_dont_use $::env(DONT_USE_CELLS)
set_layers

# Lift the case analysis on the inputs (test mode in the flow's reading), since sign-off judges the slew
# of nets that it holds constant and the repair would pass them by
foreach port [all_inputs] {
  unset_case_analysis $port
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
report_corners $reports/eco_before.txt

# Freeze the clock tree, the registers and the macros: the repair may neither size nor buffer them
set network [clock_network]
foreach net [dict get $network nets] {
  set_dont_touch [get_nets [$net getName]]
}
set clock_cells {}
foreach inst [dict get $network cells] {
  dict set clock_cells [$inst getName] 1
}
set frozen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [dict exists $clock_cells [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr frozen
  }
}
puts "eco: [llength [dict get $network nets]] clock nets and $frozen registers, clock cells and macros held"

# Hold the spares, the metal-revision tie cells and the nets that these drive, since a DEF carries no
# dont_touch. The spare flip-flops are held with the registers above.
set spares_held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match *u_bit.u_high $name] || [string match *u_bit.u_low $name]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr spares_held
  }
}
puts "eco: $spares_held spare and revision cells held"

# Hold the nets that a partition's output pin drives. The pin stands over the partition, where no row lies,
# so a repeater on such a net lands as far from the pin as its first load already is, and repair strings
# repeaters on it without lowering the slew at that load.
set partition_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      set_dont_touch [get_nets [$net getName]]
      incr partition_nets
    }
  }
}
puts "eco: $partition_nets nets driven by partition pins held"

# Note every cell's master, place and nets
proc note_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

remove_fillers
set before [note_cells]

# Legalize with every unchanged cell locked, so that only new and resized cells move. A resized cell
# that moved gets its old master and place back and is held, and its name is returned.
proc legalize_changes {start} {
  set block [ord::get_db_block]

  # Put back the unchanged cells that the repair shifted to make room for its buffers (25 cells of the
  # lane by one site in release 1.1's first ECO), then lock them
  set locked {}
  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $start $name] master location orient
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr shifted
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$shifted} {
    puts "eco: $shifted cells that the repair shifted put back"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      set_dont_touch [get_cells $name]
      lappend held $name
    }
  }
  return $held
}

# Where no delay buffer fits on a padded port's branch, give the branch's own buffer the slower threshold of
# BRANCH_SWAP_BUFFER while its setup keeps BRANCH_SWAP_ROOM ps, one step of about 1.5 ps at the fast corner
proc slow_port_branches {} {
  if {$::env(BRANCH_HOLD_PORTS) eq "" || $::env(BRANCH_SWAP_BUFFER) eq ""} {
    return
  }
  set ports [get_ports $::env(BRANCH_HOLD_PORTS)]
  set slower [[ord::get_db] findMaster $::env(BRANCH_SWAP_BUFFER)]
  set swapped 0
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0] {
    set pin [get_property $path_end endpoint]
    set setup [find_timing_paths -from $ports -to $pin -path_delay max]
    set room [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : ""}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    puts [format "repair: %s misses hold by %.1f ps, setup %s ps, driven by %s" [get_full_name $pin] \
      [get_property $path_end slack] $room $name]
    if {$room eq "" || $room < $::env(BRANCH_SWAP_ROOM)} {
      continue
    }
    if {![string match branch_hold* $name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] eq $::env(BRANCH_HOLD_BUFFER)} {
      $inst swapMaster $slower
      incr swapped
    }
  }
  puts "repair: $swapped delay buffers on the branches of $::env(BRANCH_HOLD_PORTS) given $::env(BRANCH_SWAP_BUFFER)"
}

# One round of the ECO: repair, legalize the new and resized cells alone, route again what changed, and
# time the result on extracted wires
proc eco_round {round} {
  set block [ord::get_db_block]
  set reports $::env(ECO_REPORTS)

  set start [note_cells]

  # Repair data slew against the B limit with a margin, then hold at both corners
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint

  # Aim hold repair past the B uncertainty by a margin, given as more uncertainty: a positive -hold_margin
  # would also pad hundreds of ends that already meet it
  set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(ECO_HOLD_MARGIN)}] [all_clocks]
  repair_timing -hold -hold_margin -0.1 -skip_cell_moves -skip_pin_swap -skip_gate_cloning
  set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [all_clocks]

  # Time the ports that the level pads as the top sees them, and give their branches that miss hold a
  # delay buffer each, as the flow does
  pad_input_hold 1
  delay_port_branches
  slow_port_branches
  pad_input_hold 0
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint

  # Win back setup that the buffers took. On the lane of the first spare build, slew buffers on a macro's
  # write data took a path to -75.7 ps. Size no cell down: at 909 ps the top's repair of the ready's last
  # 8 ps sized 80 cells down and left u_queue's paths into lane_start_pos at -0.5 ps at sign-off.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
    -skip_size_down

  # Legalize the new and resized cells against the A layout. A resized cell that has no room where it stands
  # is put back as it was in A and held, and its net is buffered instead, so that no cell of A moves.
  set held [legalize_changes $::before]
  if {[llength $held]} {
    puts "eco: round $round, [llength $held] resized cells put back: $held"
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
    set held [legalize_changes $::before]
    if {[llength $held]} {
      utl::error FLW 80 "[llength $held] resized cells still move in legalization: $held"
    }
  }
  check_placement -verbose

  # Collect the nets whose pins changed in this round
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name record} $start {
    if {[$block findInst $name] eq "NULL"} {
      foreach net [lindex $record 3] {
        dict set touched $net 1
      }
    }
  }

  # Take the wires off those nets, and route them again
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: round $round, wires of $destroyed nets taken off"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_$round.drc.rpt -verbose 1
  set violations [mend_routes]

  # Time the round on extracted wires
  extract_layout $::env(ECO_DIR)/round.spef

  # Count the data slews over the limit less half the margin. The parasitics are sign-off's, and its timer
  # read up to 0.1 ps more slew on them than this one.
  set_max_transition [expr {$::env(DATA_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 200.0)}] [current_design]
  set slews [sta::max_slew_violation_count]
  set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
  set hold [sta::worst_slack -min]
  puts [format "eco: round %d, %d nets rerouted, %d router violations, %d slew violations, hold %.1f ps" \
    $round $destroyed $violations $slews $hold]
  return [list $destroyed $violations $slews $hold]
}

# Run rounds until the slew and hold targets are met on extracted wires
set rerouted 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  lassign [eco_round $round] destroyed violations slews hold
  incr rerouted $destroyed
  if {$slews == 0 && $hold >= 0} {
    break
  }
}
file delete $block_dir/round.spef

# Sort the cells into added, resized and moved against the A layout
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set removed {}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed"
set out [open $reports/eco_cells.txt w]
foreach kind {added resized moved removed} {
  foreach name [set $kind] {
    puts $out "$kind $name"
  }
}
close $out

# Check antennas, fill the rows again and join the new cells to the supplies
set antennas [check_antennas -report_file $reports/final.antenna.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/final.drc.rpt
set violations_after_fill [regexp -all {violation type:} [read [open $reports/final.drc.rpt]]]

# Save the B database, DEF and netlist before extraction
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $block_dir/final.v

# Time the B layout on extracted wires at each corner
extract_layout $block_dir/final.spef
report_stage final
report_corners $reports/final.txt
report_worst_paths $reports/final.paths.txt 20
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $reports/final.paths.txt
report_clock_tree $reports/final.clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.limits.txt
set out [open $reports/final.txt a]
puts $out "cells_added [llength $added]"
puts $out "cells_resized [llength $resized]"
puts $out "cells_moved [llength $moved]"
puts $out "cells_removed [llength $removed]"
puts $out "nets_rerouted $rerouted"
puts $out "eco_rounds [expr {min($round, $::env(ECO_ROUNDS))}]"
puts $out "router_violations $violations"
puts $out "antenna_violations $antennas"
puts $out "router_violations_after_fill $violations_after_fill"
close $out
