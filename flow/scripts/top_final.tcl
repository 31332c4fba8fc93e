# The platform gives M8 and M9 no resistance, so the drop analysis of the
# M8 and M9 mesh stops (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# instances that share a net's name
# The H-tree and band balance name each buffer after the net that it drives
# (clock_root, clock_band, clock_tap_u_lane0, clock_pad*), which a Verilog
# netlist cannot hold: sign-off's reading of the final netlist stopped with
# "Cannot add cell `\clock_band' because a signal with the same name was
# already created" (run top-route-2). The buffers take a suffix here, before
# the final database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new ${name}_cell
  set count 0
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    incr count
    set new ${name}_cell$count
  }
  $inst rename $new
  incr renamed
}
puts "final: $renamed instances renamed away from the names of nets"
