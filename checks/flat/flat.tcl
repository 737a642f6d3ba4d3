package require json

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
sta::set_thread_count $::env(FLAT_THREADS)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FLAT TIMING FAIL $::mode $::corner: [llength $::failures] failures"
    exit 1
  }
  puts "FLAT TIMING PASS $::mode $::corner"
  exit 0
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
if {[llength $failures]} {
  finish
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design brc_top

# Physical cells (taps, fill, decap) have no Liberty and link as empty black
# boxes. Any other cell without Liberty would leave its paths untimed.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    set name [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr unknown $name
    }
  }
}
dict for {name count} $unknown {
  fail "$count instances of $name have no Liberty"
}

set banks [lsort [lmap cell [get_cells -filter "ref_name == brc_bank" *] { get_full_name $cell }]]
puts "flat: [llength [get_cells -hierarchical *]] instances, banks $banks"
if {[llength $banks] != 4} {
  fail "expected four brc_bank instances, found [llength $banks]"
  finish
}

# PARASITICS
# One SPEF a level serves both corners, since ASAP7 has one set of rules.
# Each bank copy takes the bank's SPEF under its instance name.
set missing {}
if {[file exists $::env(FLAT_TOP_SPEF)]} {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  lappend missing "top '$::env(FLAT_TOP_SPEF)'"
}
if {[file exists $::env(FLAT_BANK_SPEF)]} {
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
} else {
  lappend missing "bank '$::env(FLAT_BANK_SPEF)'"
}
if {[llength $missing] == 2} {
  puts "flat: NO PARASITICS WERE READ, every wire delay is zero (no SPEF at [join $missing { or }])"
} elseif {[llength $missing]} {
  puts "flat: parasitics of one level only, no SPEF at [join $missing]"
}
if {[llength $missing]} {
  if {$::env(FLAT_DEV) ne ""} {
    puts "flat: FLAT_DEV is set, so the missing parasitics are not counted as a failure"
  } else {
    fail "no SPEF at [join $missing { or }]"
  }
}

# Unloaded drivers (dummy clock loads, unused SRAM outputs) carry no
# parasitics. A loaded one without them would be timed with no wire at all.
if {![llength $missing]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated 0
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $pin]} {
      lappend loaded $name
      continue
    }
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        lappend loaded $name
        break
      }
    }
    $others finish
  }
  puts "flat: $unannotated drivers without parasitics, [llength $loaded] of them loaded"
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
  }
}

# CONSTRAINTS
# The SDC counts port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "reading $::env(FLAT_SDC): $message"
  finish
}

# The top has no SRAM of its own, so its constraints carry no derate for the
# banks' SRAMs. They have a typical view only and get the 10% each way that
# the bank's constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# SLACK
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts "flat $mode $corner: setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps; hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
if {$setup_wns < 0} {
  fail "setup WNS [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  fail "hold WNS [ps $hold_wns] ps"
}

# CLOCKS AND CHECKS
# A register counts as clocked when a clock reaches its clock pin on the
# edge that it acts on. OpenSTA's own count misses a register behind an ICG
# whose SE is held at 1, which still passes the falling edge.
proc clocked {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} {
    return 0
  }
  set found 0
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    if {[string match "*(clock *" [[$paths next] tag]]} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}

set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  if {![clocked $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  foreach name [lrange $error 1 end] {
    if {$name ni $unclocked} {
      lappend unclocked $name
    }
  }
}
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $error 1 end]
}
puts "flat $mode $corner: [llength $registers] registers, [llength $unclocked] unclocked;\
  [llength $unconstrained] unconstrained endpoints"
if {![llength $registers]} {
  fail "no registers found"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers without a clock at their active edge, such as [lrange $unclocked 0 4]"
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

sta::redirect_file_begin $report
puts "Flat timing of brc_top, mode $mode, corner $corner"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# SCAN ENABLE
# The shift constraints hold scan_en at the scan flops' SE pins, which are
# then not timed. The hold is lifted here for the search from scan_en to
# those pins, and put back after it.
if {$mode eq "shift"} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  set flop_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "lib_pin_name == SE"]
  if {![llength $gate_enables] || ![llength $flop_enables]} {
    fail "found [llength $gate_enables] clock gate and [llength $flop_enables] scan flop SE pins"
    finish
  }
  unset_case_analysis $flop_enables
  foreach {ends pins} [list "clock gates" $gate_enables "scan flops" $flop_enables] {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        fail "no timed $side path from scan_en to the SE pins of [llength $pins] $ends"
        continue
      }
      lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
    }
    if {[llength $slacks] != 2} {
      continue
    }
    lassign $slacks setup hold
    puts "flat $mode $corner: scan_en to the SE pins of [llength $pins] $ends, setup [ps $setup] ps, hold [ps $hold] ps"
    if {$setup < 0 || $hold < 0} {
      fail "scan_en to the SE pins of the $ends: setup [ps $setup] ps, hold [ps $hold] ps"
    }
  }
  sta::redirect_file_append_begin $report
  report_checks -from [get_ports scan_en] -to $flop_enables -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -from [get_ports scan_en] -to $flop_enables -path_delay min -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  set_case_analysis 1 $flop_enables
}

# BANK PORT GROUPS
# The port delay is the part of the worst path that lies outside the bank,
# counted as the bank's constraints count their budgets, from the mean clock
# arrival at the bank's registers. For an input it is the arrival at the
# first cell inside the bank. For an output it is the delay from the last
# cell inside the bank to the capturing register, plus that register's setup
# time and the lead of its clock on the bank's mean.
set groups {
  req_* input
  fill_* input
  fetch_ready input
  mc_grant input
  ack_* output
  fetch_* output
  mc_req_* output
  mc_beat_* output
}
set orientation {u_bank0 R0 u_bank1 MY u_bank2 R0 u_bank3 MY} ;# as the top's floorplan places them

set mean {}
dict for {pin corners} [dict get [::clock_arrival::latencies fakeregfile_128x64] core_clk] {
  regexp {^([^/]+)/} [get_full_name $pin] -> owner
  dict lappend mean $owner [lindex [dict values $corners] 0]
}
foreach bank $banks {
  set times [dict get $mean $bank]
  dict set mean $bank [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "flat: $bank mean core_clk arrival [ps [dict get $mean $bank]] ps"
}

# Returns the worst path's points as {pin arrival} pairs, with its setup
# margin, crpr and capture clock arrival.
proc worst_path {pins} {
  sta::redirect_string_begin
  report_checks -through $pins -path_delay max -format json
  set text [sta::redirect_string_end]
  set checks [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks]
  if {![llength $checks]} {
    return {}
  }
  set check [lindex $checks 0]
  set points [lmap point [dict get $check source_path] { list [dict get $point pin] [dict get $point arrival] }]
  set capture 0.0
  if {[dict exists $check target_clock_path]} {
    set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
  }
  set margin [expr {[dict exists $check margin] ? [dict get $check margin] : 0.0}]
  set crpr [expr {[dict exists $check crpr] ? [dict get $check crpr] : 0.0}]
  return [list $points $margin $crpr $capture]
}

puts [format "%-12s %-8s %-4s %10s %10s %10s" group bank as setup hold "port delay"]
set summary {}
foreach {pattern direction} $groups {
  foreach bank $banks {
    set pins {}
    foreach pin [get_pins -quiet $bank/$pattern] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      fail "no $direction pins $bank/$pattern"
      continue
    }
    # A search frees the path ends of the one before, so each slack is
    # taken at once.
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        lappend slacks [[lindex $ends 0] slack]
      }
    }
    if {[llength $slacks] != 2} {
      fail "no timed path through $bank/$pattern"
      continue
    }
    lassign $slacks setup hold

    # The boundary is where the path's pins change sides of the bank.
    lassign [worst_path $pins] points margin crpr capture
    set delay ""
    set inside [lmap point $points { string match $bank/* [lindex $point 0] }]
    for {set index 1} {$index < [llength $points]} {incr index} {
      set before [lindex $inside [expr {$index - 1}]]
      set after [lindex $inside $index]
      if {$direction eq "input" && !$before && $after} {
        set delay [expr {[lindex $points $index 1] - [dict get $mean $bank]}]
        break
      }
      if {$direction eq "output" && $before && !$after} {
        set outside [expr {[lindex $points end 1] - [lindex $points [expr {$index - 1}] 1]}]
        set delay [expr {[dict get $mean $bank] - $capture + $margin + $outside - $crpr}]
        break
      }
    }
    if {$delay eq ""} {
      fail "the worst path through $bank/$pattern does not cross the bank's edge"
      continue
    }
    set placed [expr {[dict exists $orientation $bank] ? [dict get $orientation $bank] : "?"}]
    puts [format "%-12s %-8s %-4s %10s %10s %10s" $pattern $bank $placed \
      [ps $setup] [ps $hold] [ps $delay]]
    dict lappend summary $pattern [list $setup $hold $delay]
  }
}

# One set of budgets serves both orientations, so each group is summarized
# over all four copies as the least slack and the largest port delay.
puts [format "%-12s %10s %10s %10s" "worst of 4" setup hold "port delay"]
dict for {pattern rows} $summary {
  set setup [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
  set hold [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
  set delay [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
  puts [format "%-12s %10s %10s %10s" $pattern [ps $setup] [ps $hold] [ps $delay]]
}

finish
