# Shift holds scan_en at 1. With a constant on a clock gate's SE pin
# OpenSTA drops the rising edge of the gated clock, and every gated register
# goes unclocked, so the 1 goes on the scan flops' SE pins instead, and the
# gates, with their enables left free, pass the clock.
proc hold_scan_enables {} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {![get_property $pin is_hierarchical] && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
}
