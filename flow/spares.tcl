# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group members and their masters, in the order that they are laid out, from the level's settings
set members $::env(SPARE_GROUP)

# Measure the group: cell area, and the width of each member with a site on either side
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_area 0.0
set group_width 0
foreach {member master_name} $members {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 90 "no master $master_name for the spare $member"
  }
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  incr group_width [expr {[$master getWidth] + 2 * $site}]
}

# Lay each group out in four rows, about a quarter of its padded width across
set cluster_rows 4
set cluster_width [expr {int(ceil($group_width / double($cluster_rows) / $site)) * $site}]

# Cut the core into tiles of the level's pitch
lassign $::env(SPARE_PITCH) pitch_x pitch_y
if {$pitch_y eq ""} {
  set pitch_y $pitch_x
}
set pitch_x [expr {round($pitch_x * $units)}]
set pitch_y [expr {round($pitch_y * $units)}]
set columns [expr {int(ceil([$core dx] / double($pitch_x)))}]
set tile_rows [expr {int(ceil([$core dy] / double($pitch_y)))}]

set groups 0
set cells 0
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {[$core xMin] + $column * $pitch_x}]
    set y0 [expr {[$core yMin] + $tile_row * $pitch_y}]
    set x1 [expr {$x0 + $pitch_x}]
    set y1 [expr {$y0 + $pitch_y}]

    # Clip the rows to the tile
    set segments {}
    set length 0
    set sum_x 0.0
    set sum_y 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMin] >= $y1} {
        continue
      }
      set left [expr {max([$box xMin], $x0)}]
      set right [expr {min([$box xMax], $x1)}]
      if {$right - $left < $cluster_width} {
        continue
      }
      lappend segments [list $left $right [$box yMin]]
      set length [expr {$length + $right - $left}]
      set sum_x [expr {$sum_x + ($left + $right) / 2.0 * ($right - $left)}]
      set sum_y [expr {$sum_y + [$box yMin] * double($right - $left)}]
    }

    # Skip a tile with too few rows for a group; its cells lie in reach of the next tiles' groups
    if {$length * $row_height / double($units * $units) < 10 * $group_area} {
      continue
    }

    # Find the row point nearest the centre of the tile's row area
    set centre_x [expr {$sum_x / $length}]
    set centre_y [expr {$sum_y / $length}]
    set best ""
    foreach segment $segments {
      lassign $segment left right y
      set x [expr {min(max($centre_x - $cluster_width / 2.0, $left), $right - $cluster_width)}]
      set distance [expr {hypot($x + $cluster_width / 2.0 - $centre_x, $y - $centre_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set start_x [expr {int($x / $site) * $site}]
        set start_y $y
      }
    }

    # Create the group around that point, a cluster row at a time, and tie every input to its TIELO
    set prefix "spare_${column}_${tile_row}"
    set low [odb::dbNet_create $block "${prefix}_low"]
    set x $start_x
    set y [expr {$start_y - $cluster_rows / 2 * $row_height}]
    set y [expr {max($y, [$core yMin])}]
    foreach {member master_name} $members {
      set master [$db findMaster $master_name]
      set width [expr {[$master getWidth] + 2 * $site}]
      if {$x + $width > $start_x + $cluster_width && $x > $start_x} {
        set x $start_x
        incr y $row_height
      }
      set inst [odb::dbInst_create $block $master "${prefix}_$member"]
      $inst setLocation [expr {$x + $site}] $y
      $inst setPlacementStatus PLACED
      incr x $width
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$member eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $low
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }

      # Hold every member but the flip-flop, which the tree builder must be free to pass
      if {$member ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr cells
    }
    $low setDoNotTouch 1
    incr groups
  }
}
global_connect
puts "spares: $groups groups of [expr {[llength $members] / 2}] cells, $cells cells, on a pitch of $::env(SPARE_PITCH) um"

# Hold the metal-revision bits and the nets that they drive, and put each open tie cell beside its partner
set bits 0
foreach high [$block getInsts] {
  if {![string match *u_bit.u_high [$high getName]]} {
    continue
  }
  set low [$block findInst [string range [$high getName] 0 end-4]low]
  if {$low eq "NULL"} {
    utl::error FLW 91 "no low half beside [$high getName]"
  }
  set driver ""
  set open ""
  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        set open $inst
      } else {
        set driver $inst
        $net setDoNotTouch 1
      }
    }
  }
  if {$driver eq "" || $open eq ""} {
    utl::error FLW 92 "revision bit [$high getName] needs one driving and one open tie cell"
  }
  lassign [$driver getLocation] x y
  $open setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  incr bits
}
puts "spares: $bits metal-revision bits held, each open tie cell beside its partner"
