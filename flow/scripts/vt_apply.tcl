# -----------------------------------------------------------------------------
# vt_apply.tcl : final Vt swaps applied to the written database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/6_final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set swap_file [open $build/6_final_vt_swaps.txt]
set swaps [split [string trim [read $swap_file]] \n]
close $swap_file

set applied 0
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap inst_name master_name
  set inst [$block findInst $inst_name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_apply: $inst_name or $master_name not found"
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base_before
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  if {$base ne $base_before} {
    error "vt_apply: $inst_name is [[$inst getMaster] getName], not a Vt twin of $master_name"
  }
  $inst swapMaster $master
  incr applied
}
puts "vt_apply: $applied Vt swaps applied"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
