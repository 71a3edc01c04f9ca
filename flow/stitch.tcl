# Scan chains stitched by place, one clock domain at a time

# Name the clock port that reaches a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Collect the scan flip-flops of each clock domain with their places
set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# Cut each domain into its chains: rows of flip-flops in bands, snaking across the block
set units [$block getDbUnitsPerMicron]
set report {}
foreach {clock ports} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 30 "no scan flip-flops on clock $clock"
  }
  set flops [dict get $domains $clock]
  set chains [llength $ports]
  set bands [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {int($y / ($units * $::env(SCAN_BAND)))}] $flop
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  set length [expr {int(ceil([llength $ordered] / double($chains)))}]
  foreach port $ports {
    set chain [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]
    set previous [[$block findBTerm scan_in\[$port\]] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in\[$port\]]
      [$block findBTerm scan_in\[$port\]] connect $previous
    }
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # Drive the scan output from the last flip-flop in place of its own tie cell
    set output [$block findBTerm scan_out\[$port\]]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    lappend report "$clock chain $port: [llength $chain] flip-flops"
  }
}
puts "stitch: [join $report {, }]"
