# summary of one stage: cells, area, utilisation and slack at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set flops 0
set scan_flops 0
set thresholds {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr thresholds $vt
  }
  if {[string match DFF* [$master getName]]} {
    incr flops
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

puts "summary stage $::env(STAGE)"
puts [format "summary cells %d" $cells]
puts [format "summary cell_area_um2 %.1f" $cell_area]
puts [format "summary macro_area_um2 %.1f" $macro_area]
puts [format "summary core_area_um2 %.1f" $core_area]
puts [format "summary tap_area_um2 %.1f" $tap_area]
puts [format "summary utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "summary plain_flops %d" $flops]
puts [format "summary scan_flops %d" $scan_flops]
dict for {vt count} $thresholds {
  puts [format "summary vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
