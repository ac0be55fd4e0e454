# -----------------------------------------------------------------------------
# func.sdc : functional mode of the ECO revision, 900 MHz
# -----------------------------------------------------------------------------

set core_period 1111.0
set csr_period  5000.0
set test_value  0

source [file join [file dirname [info script]] .. constraints common.sdc]
