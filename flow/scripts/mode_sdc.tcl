# -----------------------------------------------------------------------------
# mode_sdc.tcl : flattened constraints of one mode for hand-off
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set out  $::env(VIEW_OUT)
set mode $::env(VIEW_MODE)
file mkdir $out
read_db $::env(VIEW_DATABASE)

# All three corners are loaded, so that the port budgets' reference register
# is the one nearest the mean clock arrival at every corner.
define_corners ss tt ff
foreach {corner libs} [list ss $slow_libs tt $typical_libs ff $fast_libs] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# Without -corner the one SPEF serves all three corners and is held once.
# It is read ahead of the constraints, since they pick the reference
# register from the extracted clock arrivals.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The written file holds only the resolved commands, so it names no helper
# procedure or installed file that the mode's own SDC sources.
write_sdc -no_timestamp $out/brotli_verifier_$mode.sdc
