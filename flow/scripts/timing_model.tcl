# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty timing model of one corner
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set out    $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
file mkdir $out
read_db $::env(VIEW_DATABASE)

# One corner a session. With several corners loaded, every model took the
# slow corner's clock-to-output.
foreach lib [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The constraints carry no driving cell. The model would otherwise count the
# clock port's driver into the clock-tree arcs and every clock-to-output.
read_sdc $::env(VIEW_MODEL_SDC)

# Nothing is reported before the model is written. After report_clock_latency
# in the same session, the clock-to-output arcs at SS came out 12 to 35 ps
# later and no longer matched the path reports of their registers.
write_timing_model -library_name brotli_verifier_$corner -cell_name brotli_verifier \
  $out/brotli_verifier_$corner.lib

# =============================================================================
# Mean register latency
# =============================================================================
# The port budgets count from this mean, which the model does not hold. The
# macros' clock pins are left out of it, as they are for the budgets.
foreach clock {core_clk csr_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  puts [format "latency: %s mean %.1f ps over %d registers at %s" $clock [expr {$total / $count}] $count $corner]
}
