add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M5 straps are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each bank draws 4 mW through the vias onto its M4 stripes. At a 5.4 um
# pitch a bank sat under one or two pairs and dropped 1.2% against the
# lane's 1%. Straps in the banks' own grid cut these at the banks and left
# the banks an island, and signals used under a fifth of M5 at global
# routing, so the lane's straps are twice as dense everywhere.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# banks: their M4 stripes run under the M5 straps
set banks [lsort -unique [lmap inst [find_macros] {[$inst getMaster] getName}]]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $banks -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
