set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The level's scan ports are the scan_in bits that drive nothing yet. The
# last of them takes the ring_clk chain and the others share the core_clk
# flops, so no chain crosses a clock domain.
set free_inputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_inputs $bit
  }
}
set free_inputs [lsort -integer $free_inputs]
if {[llength $free_inputs] < 2} {
  error "scan: found [llength $free_inputs] free scan_in bits, need at least 2"
}
set chain_bits [dict create ring_clk [lrange $free_inputs end end] \
  core_clk [lrange $free_inputs 0 end-1]]

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops in columns of 5 um, the columns in the given x order and each
# column alternately up and down.
proc snake {flops order} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int([lindex $flop 1] / 5000)}] $flop
  }
  set path {}
  set up 1
  foreach column [lsort -integer $order [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$up} {
      set sorted [lreverse $sorted]
    }
    lappend path {*}$sorted
    set up [expr {!$up}]
  }
  return $path
}

dict for {clock bits} $chain_bits {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set chains [llength $bits]
  set count [llength $flops]

  # Each chain takes a horizontal band of equal count, within one flop. It
  # runs away from the edge that holds the scan ports along the lower half
  # of its band and back along the upper half, so that its first and its
  # last flop both lie near the ports.
  set die [$block getDieArea]
  lassign [[$block findBTerm "scan_out\[[lindex $bits 0]\]"] getFirstPinLocation] placed port_x
  set outward [expr {$port_x < ([$die xMin] + [$die xMax]) / 2 ? "-increasing" : "-decreasing"}]
  set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
  set flops [lsort -real -index 2 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat [snake [lrange $band 0 [expr {$half - 1}]] $outward] [snake [lrange $band $half end] $inward]]

    set bit [lindex $bits $chain]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set previous [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The RTL ties each scan_out bit low. The tie is removed and the port
    # moves to the last flop of the chain.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    $scan_out connect $previous
    puts "scan: chain $bit on $clock, [llength $order] flops"
  }
}
