set block [ord::get_db_block]
set swapped 0
set kept 0

# Each flop becomes the scan flop of the same drive and threshold, except
# the synchronizer first stages, which stay plain so that no chain can end
# on one or hang a second load on it. SE and SI are connected when the
# chains are stitched after global placement, so that the unbuffered scan
# enable does not steer timing-driven placement.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive library]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)first_stage(\$|\[|$)} $name]} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_$library]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"
