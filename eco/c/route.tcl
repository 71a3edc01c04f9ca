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
set opens 0
dict for {name found} $change {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "route: $name has no wires"
    incr opens
  }
}
set violations [regexp -all {violation type:} [read [open $::env(ECO_C_REPORTS)/route.drc.rpt]]]
puts "route: $violations router violations, $opens nets without wires"
if {$violations || $opens} {
  utl::error FLW 91 "the changed nets did not route clean"
}
write_def $::env(ECO_C_ROUTED)
