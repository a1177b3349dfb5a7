# Rename each net that shares its name with an instance
# repair_design names each buffer that it adds on the scan enable tree and the buffer's output net alike. The
# timer then reads the SPEF's nodes of such nets as pins of the buffers (STA-1652, 1,000 warnings), so the
# nets have no wires in timing: the flow read 200 ps of slew at scan enable pins where sign-off read 336 ps
# (runs/signoff_a.rst). Each such net gets the suffix _net (and more underscores while that name is taken).
# Returns a dict of old and new names. Sourced by the placement stage, where those nets are made, and by the
# ECO stage for any net that a later stage names the same way.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
      }
      $net rename $new_name
      dict set renamed $name $new_name
    }
  }
  return $renamed
}
