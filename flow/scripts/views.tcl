# -----------------------------------------------------------------------------
# views.tcl : ASAP7 views that the flow stages read
# -----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(BUILD_DIR)
set lib_dir   $platform/lib/NLDM

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]

# Slow corner, LVT and SLVT, with the macros' only (typical) view
set slow_libs {}
foreach flavour {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# Fast corner, for hold, with the same macro views
set fast_libs {}
foreach flavour {LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# Typical corner, for the hand-off timing model
set typical_libs {}
foreach flavour {LVT SLVT} {
  lappend typical_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
lappend typical_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# Cells that no stage may add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# =============================================================================
# Wire estimate before routing
# =============================================================================
# Signal wires are estimated at 50 ohm and 0.182 fF per um of Steiner length.
# The platform's 32.3 ohm is the routed metal alone. In run 9 the router
# added about 1.8 vias per um of wire (14 ohm each on average), and nets of
# 5 to 40 um carried 49 to 55 ohm per estimated um. Nets over 80 um, which
# the router lifts to M4 and M5, carried 20 to 29 ohm, so they read high
# and get more buffers than they need.
set signal_wire_resistance  0.050
set signal_wire_capacitance 0.182
