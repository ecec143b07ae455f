set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# FLOPS
# sync_bit names its first flop first_stage, the Gray pointers' synchronizers
# included. A first stage stays a plain flop, so no chain can end on it.
set scan_first_stage {(^|[./])first_stage($|[$\[])}
set scan_plain {}
set scan_first_stages {}
set scan_reset_flops 0
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASR} $master]} {
    incr scan_reset_flops
  } elseif {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} $master]} {
    if {[regexp $scan_first_stage [string map {\\ {}} [$inst getName]]]} {
      lappend scan_first_stages $inst
    } else {
      lappend scan_plain $inst
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    # DFFHQx4 has Q, falling-edge flops and latches have no SDFH twin.
    error "scan swap: [$inst getName] ($master) has no scan twin of the same function"
  }
}

# SCAN ENABLE NET
set scan_en_bterm [$scan_block findBTerm scan_en]
if {$scan_en_bterm eq "NULL"} {
  error "scan swap: no scan_en port on [$scan_block getName]"
}
set scan_en_net [$scan_en_bterm getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_bterm connect $scan_en_net
}

# SWAP
# SDFH has only QN, as DFFHQN does, so the function stays as it was.
set scan_swapped 0
foreach inst $scan_plain {
  set name [$inst getName]
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  set scan_inst [odb::dbInst_create $scan_block $scan_master "${name}.scan"]
  if {$module ne "NULL" && $module ne [$scan_block getTopModule]} {
    $module addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  incr scan_swapped
}

# SUMMARY
puts "scan swap: [$scan_block getName]: $scan_swapped flops swapped to SDFH"
puts "scan swap: kept [llength $scan_first_stages] synchronizer first stages and $scan_reset_flops reset synchronizer flops"
foreach inst $scan_first_stages {
  puts "scan swap:   first stage [$inst getName]"
}
