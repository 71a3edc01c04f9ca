# Top IR drop with spread partition loads

source $::env(IR_SETTINGS)

if {[catch {

# Read the routed top, its libraries and the load tiles
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $database
read_lef $tile_lef
set ::SIGNOFF_MODE func
read_sdc $sdc
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's layer resistances
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# Report the power of the top's own cells, at the default activity
report_power -digits 6

# Place a rectangle of a partition's master on the die, as the partition is placed
proc to_die {orient width height left bottom rect} {
  lassign $rect x0 y0 x1 y1
  switch $orient {
    R0 {}
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default { error "a partition placed $orient, which the tiles do not follow" }
  }
  return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
}

# Replace each partition by its M6 straps and its load tiles
set m6 [$tech findLayer M6]
foreach {master_name tile_name watts places tile_width tile_height width height power_straps ground_straps} $loads {
  set tile_master [$db findMaster $tile_name]
  set master [$db findMaster $master_name]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    error "$master_name in $database is not the size of its view"
  }
  set partitions {}
  foreach instance [$block getInsts] {
    if {[$instance getMaster] eq $master} {
      lappend partitions $instance
    }
  }
  if {$partitions eq {}} {
    error "no instance of $master_name in $database"
  }
  foreach instance $partitions {
    set name [$instance getName]
    set box [$instance getBBox]
    set placement [list [$instance getOrient] $width $height [$box xMin] [$box yMin]]

    # Release the partition's nets, which the clock tree and repair keep untouched
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    $instance setDoNotTouch 0
    odb::dbInst_destroy $instance

    # Keep the straps as wires, since the top's vias land on them
    foreach net_name {VDD VSS} straps [list $power_straps $ground_straps] {
      set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      foreach strap $straps {
        odb::dbSBox_create $wire $m6 {*}[to_die {*}$placement $strap] STRIPE
      }
    }

    set index 0
    foreach {x y} $places {
      set tile_box [to_die {*}$placement [list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]]]
      set tile [odb::dbInst_create $block $tile_master ir_${name}_$index]
      $tile setOrient [lindex $placement 0]
      $tile setLocation [lindex $tile_box 0] [lindex $tile_box 1]
      $tile setPlacementStatus PLACED
      foreach net_name {VDD VSS} {
        [$tile findITerm $net_name] connect [$block findNet $net_name]
      }
      set_pdnsim_inst_power -inst [$tile getName] -power $watts
      incr index
    }
    puts "ir: $name ([lindex $placement 0]) replaced by its straps and $index tiles of $tile_name at $watts W each"
  }
}

# Solve each supply net, fed at the top's own pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  file delete $out/$net_name.errors.txt
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
  if {[file exists $out/$net_name.errors.txt]} {
    error "$net_name is not connected, see $out/$net_name.errors.txt"
  }
}

} message]} {
  puts "Error: $message"
  exit 1
}
puts "IR SCRIPT FINISHED"
