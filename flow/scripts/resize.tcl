# -----------------------------------------------------------------------------
# resize.tcl : electrical repair after placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

read_db $build/3_2_scan_chains.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair buffers come from LVT alone, since SLVT is kept for timing repair.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# =============================================================================
# Input buffers
# =============================================================================
# Every input gets a buffer at its port, so that the integrator's driver
# sees one pin and the port nets are short (run 7 left four inputs that met
# logic directly: core_rst_n, csr_req, csr_rst_n, desc_valid). The clocks
# are left to the tree, and scan_en to the tree stage, which buffers it
# after the clock gates are split.
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk csr_clk scan_en}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  # A flat name with brackets is lost between the SPEF writer and reader
  # (run 9: about 350 input-buffer nets without parasitics, STA-1650).
  set name input_[string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name $name -net_name ${name}_net
  lappend buffered [$bterm getName]
}
puts "input buffers: [llength $buffered]"

estimate_parasitics -placement
repair_design

# =============================================================================
# Setup repair
# =============================================================================
# SLVT is allowed from here on. The share that repair takes is measured
# against the specification's limit by the Vt check.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# =============================================================================
# Legalization
# =============================================================================
# The hold-buffer strips beside the macro pins were held to a low density
# for global placement. The detailed placer takes any such blockage as a
# full one: kept, it moved every cell out of the strips (run 7: only the end
# caps stayed there, and the placement check counted those 3,116 as outside
# the rows). They are removed before the first legalization, so that the
# strips keep global placement's density and take hold buffers later.
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr strips
  }
}
if {!$strips} {
  error "no hold-buffer strips found"
}
puts "hold-buffer strips released: $strips"
detailed_placement
global_connect

write_db $build/3_3_resize.odb
