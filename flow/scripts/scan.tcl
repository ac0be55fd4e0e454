# -----------------------------------------------------------------------------
# scan.tcl : replace flip-flops by their scan twins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/2_5_pdn.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net, made if the netlist left the port unread
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# =============================================================================
# Swap
# =============================================================================
# DFFHQNxN and SDFHxN both have only QN, so the swap keeps the logic. ODB
# swaps only masters with the same pins, so each flop is made anew. The
# scan input stays open until the chains are stitched after placement.
# Flip-flops with an asynchronous reset have no scan twin and stay, which is
# meant only for the reset synchronizers' first stages.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $name
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect

puts "scan flip-flops: $swapped"
dict for {name count} $kept {
  puts [format "kept %-28s %6d" $name $count]
}

write_db $build/2_6_scan.odb
