# Scan: flip-flops become scan flip-flops, clock gates take the scan enable

source $::env(FLOW_DIR)/common.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Hold the metal-revision tie cells, which the tie cells' removal below must pass by
foreach inst [$block getInsts] {
  if {[string match *u_bit.u_high [$inst getName]] || [string match *u_bit.u_low [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Find a library master by name
proc find_master {db name} {
  foreach lib [$db getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# Swap each plain flip-flop for the scan flip-flop of the same drive and threshold
# SI stays open until the chains are stitched after the first global placement.
# The scan twin of DFFHQNxN is SDFHxN, which also has only QN.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [find_master $db SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orientation
  $scan setLocation {*}$location
  incr swapped
}

# Route the scan enable to the test pin of every clock gate that synthesis tied off
set gates 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$se getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $se disconnect
  $se connect $scan_enable
  incr gates

  # Remove the tie cell and its net once nothing else reads them
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && ![$tie isDoNotTouch]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: $swapped flip-flops swapped, $gates clock gates moved to scan_en"

save_stage 3_scan
report_stage 3_scan
