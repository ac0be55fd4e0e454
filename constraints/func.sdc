# -----------------------------------------------------------------------------
# func.sdc : functional mode, core_clk at 870 MHz
# -----------------------------------------------------------------------------

# CORE_CLK_PERIOD in the environment, in ps, replaces the period. The 900 MHz
# revision reads eco/func.sdc instead, which sets 1111 ps.
set core_period 1149.0
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
}
set csr_period  5000.0
set test_value  0

source [file join [file dirname [info script]] common.sdc]
