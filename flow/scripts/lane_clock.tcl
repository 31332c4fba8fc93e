# scan order by clock net, while the clock nets are still one per gate
source $::env(FLOW_SCRIPTS)/scan_order.tcl

# clock wires
# The platform's clock wire estimate (51 ohm/um) is for thin layers; the tree
# is routed on M5, so the builder and the later repair use M5's values.
set_wire_rc -clock -layer M5

# bank clock pins
# The builder would put the banks on a macro tree of their own and clock
# them last. They are taken off the clock net here and joined to the register
# tree after it is built, about 40 ps ahead of the flops, which covers most of
# their hold time.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend ::bank_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "bank clock pins taken off the tree: [llength $::bank_clock_pins]"

# tree buffers out of the bank channels
# A leaf buffer that the builder puts in a channel between banks reaches
# sinks on the far side of a bank only around it, on M4 and M5, and those
# sinks saw up to 165 ps of clock slew. While the tree is built and
# legalised, the channels and the gap between the pairs are blocked, and the
# placed cells are held so that only the new buffers move. lane_post_cts.tcl
# lifts both before the banks join the tree.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set banks [lsort -integer -index 0 $banks]
set ::channel_blockages {}
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  set west [lindex $west 1]
  set east [lindex $east 1]
  lappend ::channel_blockages [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
set ::held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend ::held_cells $inst
  }
}
puts "tree stage: [llength $::channel_blockages] bank channels blocked, [llength $::held_cells] placed cells held"
