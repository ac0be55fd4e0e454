# -----------------------------------------------------------------------------
# func.sdc : functional mode, core_clk at 870 MHz
# -----------------------------------------------------------------------------

# The 900 MHz revision sets CORE_CLK_PERIOD to 1111.
set core_period 1149.0
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period $::env(CORE_CLK_PERIOD)
}
set csr_period  5000.0
set test_value  0

source [file join [file dirname [info script]] common.sdc]
