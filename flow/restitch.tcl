# Scan chains stitched again along the clock tree

set block [ord::get_db_block]

# Find the leaf buffer, the clock gate and the clock port above a register's clock pin
proc clock_place {inst} {
  set leaf ""
  set gate ""
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list $leaf $gate [$bterm getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Tell a buffer, plain or hold, from other cells
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Find the group with the register nearest to a point; a group is a list of {name x y}
proc nearest_group {groups x y} {
  set best 0
  set best_distance ""
  set index 0
  foreach group $groups {
    foreach member $group {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# Collect the scan registers of each clock domain by gate and leaf; spare flip-flops stay off the chains
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set place [clock_place $inst]
  if {$place eq ""} {
    utl::error FLW 80 "no clock port above [$inst getName]"
  }
  lassign $place leaf gate clock
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $gate $leaf [$inst getName] $x $y]
}

foreach {clock ports} $::env(SCAN_CHAINS) {
  set flops [dict get $domains $clock]

  # Find the net that feeds each chain from its scan input, and the pin that takes its last register
  # towards the scan output, through the port buffers
  set heads {}
  set tails {}
  foreach port $ports {
    set queue [list [[$block findBTerm scan_in\[$port\]] getNet]]
    set head ""
    while {$head eq "" && [llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set head $net
        } elseif {[is_buffer [$iterm getInst]]} {
          lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$head eq ""} {
      utl::error FLW 81 "no chain from scan_in\[$port\]"
    }
    lappend heads $head

    # Walk back from the scan output through buffers that drive nothing else, and stop at the first net
    # with another load. A buffer past that point also feeds functional logic, so moving its input to
    # the new last register would change the function.
    set load [$block findBTerm scan_out\[$port\]]
    set net [$load getNet]
    while {1} {
      set driver ""
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 1 || $driver eq "" || ![is_buffer $driver]} {
        break
      }
      set load [$driver findITerm A]
      set net [$load getNet]
    }
    lappend tails $load
  }

  # Take every register of the domain off its chain, and remove the buffers that fed scan inputs alone
  set fed {}
  foreach flop $flops {
    set si [[$block findInst [lindex $flop 2]] findITerm SI]
    lappend fed [$si getNet]
    $si disconnect
  }
  foreach tail $tails {
    $tail disconnect
  }
  set removed 0
  while {[llength $fed]} {
    set net [lindex $fed 0]
    set fed [lrange $fed 1 end]
    if {[lsearch -exact $heads $net] >= 0 || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![is_buffer $driver]} {
      continue
    }
    lappend fed [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }

  # Order the registers from the first scan input: the nearest gate next, within it the nearest leaf,
  # within that the nearest register, each time from the register taken last
  set gates {}
  foreach flop $flops {
    lassign $flop gate leaf name x y
    if {![dict exists $gates $gate $leaf]} {
      dict set gates $gate $leaf {}
    }
    dict set gates $gate $leaf [linsert [dict get $gates $gate $leaf] end [list $name $x $y]]
  }
  set box [[$block findBTerm scan_in\[[lindex $ports 0]\]] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set gate_count [dict size $gates]
  set ordered {}
  while {[dict size $gates]} {
    set gate_groups {}
    dict for {gate leaves} $gates {
      lappend gate_groups [concat {*}[dict values $leaves]]
    }
    set gate [lindex [dict keys $gates] [nearest_group $gate_groups $x $y]]
    set leaves [dict get $gates $gate]
    dict unset gates $gate
    while {[dict size $leaves]} {
      set leaf [lindex [dict keys $leaves] [nearest_group [dict values $leaves] $x $y]]
      set members [dict get $leaves $leaf]
      dict unset leaves $leaf
      while {[llength $members]} {
        set singles {}
        foreach member $members {
          lappend singles [list $member]
        }
        set index [nearest_group $singles $x $y]
        lassign [lindex $members $index] name x y
        lappend ordered $name
        set members [lreplace $members $index $index]
      }
    }
  }

  # Cut the order into the domain's chains and connect each register's scan input to the one before
  set length [expr {int(ceil([llength $ordered] / double([llength $ports])))}]
  set report {}
  foreach port $ports head $heads tail $tails {
    set chain [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # Keep a synchronizer's first stage off the end of the chain, where its unsettled value would go out
    set last [llength $chain]
    while {$last > 0 && [string match {*.meta$*} [lindex $chain $last-1]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $chain]} {
      set chain [linsert [lreplace $chain $last-1 $last-1] end [lindex $chain $last-1]]
    }
    set previous $head
    foreach name $chain {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan"]
        $output connect $previous
      }
    }
    $tail connect $previous
    lappend report "chain $port: [llength $chain] registers"
  }
  puts "restitch: $clock [join $report {, }], $gate_count clock gates and root, $removed scan buffers removed"
}
