# -----------------------------------------------------------------------------
# abstract.tcl : hand-off views of the routed block
# -----------------------------------------------------------------------------
# With VIEW_MODE set (func or shift), the session writes that mode's
# constraints as the block reads them. With VIEW_CORNER set (slow, typical
# or fast), it writes that corner's timing model, and at the slow corner the
# LEF abstract. Each corner has a session of its own, since with several
# corners loaded every model takes the slow corner's clock-to-output.
source [file join [file dirname [info script]] views.tcl]

set out $build/views
file mkdir $out
read_db $build/6_final.odb
set ::clock_tree_built 1

# =============================================================================
# Constraints of one mode
# =============================================================================
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
  read_spef $build/6_final.spef
  write_sdc -no_timestamp $out/brotli_verifier_$mode.sdc
  exit
}

# =============================================================================
# Timing model of one corner
# =============================================================================
set corner $::env(VIEW_CORNER)
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}

# The model is taken without the ports' driving cell, which it would
# otherwise count into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_spef $build/6_final.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name brotli_verifier_$corner -cell_name brotli_verifier \
  $out/brotli_verifier_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/brotli_verifier.lef
}
