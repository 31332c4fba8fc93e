add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band rails and straps under an M8 and M9 mesh across the die
# pdngen's default via arrays break the cut spacing above M5, hence the pitches.
# M9 at 5.4 um puts three straps of each rail under every bump. Each M8
# strap blocks the M6 tracks under it with via stacks, so the band keeps
# five rows of each rail. Straps 1.6 um wide need 1.0 um of spacing.
# At an offset of 2.7 um an M8 VSS strap straddled the south lanes' edge, and
# the band's M5 straps ran down to it, 0.1 um from the lanes' M5 pins, where
# the router left 52 violations (run top-route-4). At 5.3 um no M8 strap
# crosses a lane's edge. The M5 to M8 stacks take at most six cut rows, since
# a stack under a whole 1.6 um strap lands on M6 taller than its 0.64 um
# maximum width.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.3
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes: their own M8 straps, which replace the mesh's over each lane
# The top's drop analysis draws a lane's current from each of its straps at
# the lane's centre line, and a strap is 3.9 ohm/um. With the mesh's M8 the
# nearest VSS stack stood 2.4 um from that line and the lanes read 19.1 mV
# (run top-route-5). Straps of 1.0 um at 4.0 um put a stack of each rail
# 1.0 um either side of it. The offset counts from the lane's lower edge in
# either orientation.
set lane_height [expr {[[[ord::get_db] findMaster vpu_lane] getHeight] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set lane_pitch 4.0
set lane_offset [expr {round(fmod($lane_height / 2 - 1.0, $lane_pitch) * 1000) / 1000.0}]
set lane_sets [expr {int(($lane_height - 2 * $lane_offset - 2.0) / $lane_pitch + 0.001) + 1}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vpu_lane
add_pdn_stripe -grid lanes -layer M8 -width 1.0 -spacing 1.0 -pitch $lane_pitch -offset $lane_offset -number_of_straps $lane_sets
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch {0.114 0.114}

# store queue: wide M5 straps over each bank's M4 stripes
# The band's 0.12 um straps at 2.7 um fed each bank's 9 mW through three
# single-column stacks of each rail, and bank 1 read 17.8 mV (run
# top-route-5). Straps of 0.408 um take five-column stacks, and the band's
# own straps at 5.4 um then leave fewer M7 tracks blocked than before. At a
# 2.7 um pitch bank 1 lost its third VDD strap beside the abutting bank 2,
# hence 2.6 um.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.408 -spacing 0.072 -pitch 2.6 -offset 1.0 -number_of_straps 3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
