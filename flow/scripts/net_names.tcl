# -----------------------------------------------------------------------------
# net_names.tcl : nets renamed apart from instances
# -----------------------------------------------------------------------------
# A net named like an instance breaks the SPEF, whose readers take the net's
# inner nodes (net:node) for that instance's pins. The clock tree stage and
# insert_buffer name some buffer outputs after their buffers, so those nets
# get a suffix before any parasitics are written.
proc rename_nets_like_instances {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL"} {
        error "cannot rename net $name: ${name}_net exists"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}
