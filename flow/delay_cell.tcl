# The kit's delay cell HB4xp67, for hold repair and the input port buffers only
# The platform bars the narrow *xp* cells, the kit's delay cells among them. HB4xp67 is freed for hold repair, since
# at FF one delays as much as two or three BUFx2: at the clock tree it took the hold buffers from 3,817 to 1,787.
# Its pins lie on M1 at the cell's two edges, as those of BUFx2 do. Release 1.2 freed it for whole sessions, and the
# port buffers placed in such a session took it on 586 outputs and 354 inputs, where it adds up to 160 ps at SS. It
# is now freed only around the commands that are to use it.

proc with_delay_cell {command} {
  unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
  set failed [catch {uplevel 1 $command} message options]
  set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
  if {$failed} {
    return -options $options $message
  }
  return $message
}
