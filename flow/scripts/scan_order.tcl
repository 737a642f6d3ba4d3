proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The scan flop whose SI the net reaches, through buffers only.
proc next_flop {net} {
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_buffer [$iterm getInst]]} {
        lappend front [output_net [$iterm getInst]]
      }
    }
  }
  return ""
}

# The pin on the net through which it reaches the port, directly or through
# buffers.
proc exit_pin {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_buffer [$iterm getInst]]} {
      if {[exit_pin [output_net [$iterm getInst]] $port] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

proc chain_flops {scan_in} {
  set flops {}
  set net [$scan_in getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# A buffer that fed only a scan input moved away is removed, and so is the
# buffer before it, if that fed nothing else.
proc remove_idle_buffers {block names} {
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if {[[$driver getMTerm] getIoType] ne "OUTPUT" || ![is_buffer $inst]} break
      set input "NULL"
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}

# ORDER BY CLOCK LEAF
# The chains are stitched by location before the tree exists, so neighbours
# in a chain often hang on different leaves, and a hop from an early to a
# late leaf needs hold buffers (3,229 of the bank's 4,277 in the second
# pass). Each chain keeps its flops, its ports and its order along the
# floorplan, except that the flops of one leaf net follow each other, in the
# order in which the leaf first appears in the chain. Only the hops between
# leaves are then exposed to skew.
set block [ord::get_db_block]
set reordered 0
set idle_nets {}
foreach scan_in [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$scan_in getName] -> bit]} continue
  set flops [chain_flops $scan_in]
  if {[llength $flops] == 0} continue
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set exit [exit_pin [[[lindex $flops end] findITerm QN] getNet] $scan_out]
  if {$exit eq ""} {
    puts "scan: chain $bit does not end on scan_out\[$bit\], left as stitched"
    continue
  }

  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered [concat {*}[dict values $groups]]

  # The first flop in the new order takes the net that fed the old first
  # flop, and the last one drives the old exit to scan_out.
  set entry [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $flops {
    lappend idle_nets [[[$flop findITerm SI] getNet] getName]
    [$flop findITerm SI] disconnect
  }
  $exit disconnect
  set previous $entry
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $exit connect $previous

  if {[llength [chain_flops $scan_in]] != [llength $flops]} {
    error "scan: chain $bit lost flops in reordering"
  }
  set hops 0
  set last ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $last} {
      incr hops
    }
    set last $leaf
  }
  puts "scan: chain $bit, [llength $flops] flops on [dict size $groups] leaf nets, $hops leaf changes before"
  incr reordered
}
puts "scan: $reordered chains ordered by leaf, [remove_idle_buffers $block [lsort -unique $idle_nets]] idle buffers removed"
