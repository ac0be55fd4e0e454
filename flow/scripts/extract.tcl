# -----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database, in a session of its own
# -----------------------------------------------------------------------------
# Run as: EXTRACT_DIR=<folder> EXTRACT_NAME=<name> openroad -exit extract.tcl
# Reads <folder>/<name>.odb and writes <folder>/<name>_named.odb, with the
# objects renamed for the SPEF reader and the wires as the router left them,
# and <folder>/<name>.spef. The extractor orders every wire in place, so a
# session that changes, routes or writes the database reads the named
# database and the SPEF, never an extracted database.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

foreach name {EXTRACT_DIR EXTRACT_NAME} {
  if {![info exists ::env($name)]} {
    error "extract: $name is not set"
  }
}
set build $::env(EXTRACT_DIR)
set name $::env(EXTRACT_NAME)
if {![file exists $build/$name.odb]} {
  error "extract: $build/$name.odb not found"
}

read_db $build/$name.odb
eco_name_objects
write_db $build/${name}_named.odb

eco_via_resistance
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$name.spef
puts "extract: $build/${name}_named.odb and $build/$name.spef written"
