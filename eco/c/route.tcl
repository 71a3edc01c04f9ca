# Routing of the C-stepping nets with every other wire held

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(LAYOUT_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_C_PATCHED)
set block [ord::get_db_block]

# Read the nets to route
set change {}
set names [open $::env(ECO_C_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  dict set change [string map {\\ {}} $name] 0
}
close $names

# Turn a net's wires into special wires of the same shapes, which the routers keep as they are
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Hold every net outside the change, and take the wires off the changed ones
set held 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $change $name]} {
    dict set change $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    continue
  }
  hold_net $net
  incr held
}
set missing [dict keys [dict filter $change value 0]]
if {[llength $missing]} {
  utl::error FLW 90 "[llength $missing] nets to route are not in the layout: [lrange $missing 0 9]"
}
puts "route: $held nets held, [dict size $change] to route, $cleared of them had wires"

# Route the changed nets on the layers below the held masks
set_routing_layers -signal $::env(ECO_C_BOTTOM_LAYER)-$::env(ECO_C_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_C_BOTTOM_LAYER) -top_routing_layer $::env(ECO_C_TOP_LAYER) \
  -output_drc $::env(ECO_C_REPORTS)/route.drc.rpt -verbose 1

# Check the routed nets for opens
proc count_opens {block names} {
  set opens 0
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "route: $name has no wires"
      incr opens
    }
  }
  return $opens
}

proc read_violations {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  return [list [regexp -all {violation type:} $text] $nets $boxes]
}

# Add the changed nets on every cell that a violation touches, since their pins share its tracks
proc add_cell_nets {block change nets boxes} {
  set units [[$block getDb] getDbuPerMicron]
  set margin [expr {round(0.1 * $units)}]
  foreach {match x0 y0 x1 y1} $boxes {
    set left [expr {round($x0 * $units) - $margin}]
    set bottom [expr {round($y0 * $units) - $margin}]
    set right [expr {round($x1 * $units) + $margin}]
    set top [expr {round($y1 * $units) + $margin}]
    foreach name [dict keys $change] {
      foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMin] <= $right && [$box xMax] >= $left && [$box yMin] <= $top && [$box yMax] >= $bottom} {
          foreach other [[$iterm getInst] getITerms] {
            set net [$other getNet]
            if {$net eq "NULL"} {
              continue
            }
            set other_name [string map {\\ {}} [$net getName]]
            if {[dict exists $change $other_name] && [lsearch -exact $nets $other_name] < 0} {
              lappend nets $other_name
            }
          }
        }
      }
    }
  }
  return $nets
}

set opens [count_opens $block [dict keys $change]]
lassign [read_violations $::env(ECO_C_REPORTS)/route.drc.rpt] violations crowded boxes
set crowded [add_cell_nets $block $change $crowded $boxes]
puts "route: $violations router violations, $opens nets without wires"
if {$opens} {
  utl::error FLW 91 "the changed nets did not route clean"
}
write_def $::env(ECO_C_ROUTED)

# Route the nets of any violation again from M1, with the other nets on its cells and every other net held.
# Two spares of one group can crowd their pins on M2, while M1 on a spare's tie net breaks V0.M1.AUX.3, so
# M1 is open to these nets alone.
set low [open $::env(ECO_C_LOW_NETS) w]
if {$violations} {
  puts "route: [llength $crowded] nets of the violations routed again from $::env(ECO_C_LOW_LAYER): $crowded"
  foreach name [dict keys $change] {
    set net [$block findNet $name]
    if {[lsearch -exact $crowded $name] >= 0} {
      odb::dbWire_destroy [$net getWire]
      puts $low $name
    } else {
      hold_net $net
    }
  }
  set_routing_layers -signal $::env(ECO_C_LOW_LAYER)-$::env(ECO_C_TOP_LAYER)
  global_route -verbose
  detailed_route -bottom_routing_layer $::env(ECO_C_LOW_LAYER) -top_routing_layer $::env(ECO_C_TOP_LAYER) \
    -output_drc $::env(ECO_C_REPORTS)/route_low.drc.rpt -verbose 1
  set opens [count_opens $block $crowded]
  lassign [read_violations $::env(ECO_C_REPORTS)/route_low.drc.rpt] violations left boxes
  puts "route: $violations router violations and $opens nets without wires after the second route"
  if {$violations || $opens} {
    utl::error FLW 91 "the changed nets did not route clean"
  }
}
close $low
write_def $::env(ECO_C_ROUTED_LOW)
