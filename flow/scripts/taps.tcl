# -----------------------------------------------------------------------------
# taps.tcl : row cuts around macros, well taps and end caps
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/2_3_pins.odb

# Rows are cut at the macro halo, and every remaining row segment gets a tap
# at each end, so short rows beside the macros are covered too.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       $::env(TAP_DISTANCE) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

write_db $build/2_4_taps.odb
