# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode, both clocks at 100 MHz
# -----------------------------------------------------------------------------

set core_period 10000.0
set csr_period  10000.0
set test_value  1

source [file join [file dirname [info script]] common.sdc]
