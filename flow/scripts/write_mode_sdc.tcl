# one sign-off mode's constraints as plain SDC for the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen on the built tree with the extracted wires at each corner
# of the flow.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

set mode $::env(SIGNOFF_MODE)

if {$mode eq "shift"} {
  source [file dirname [info script]]/shift_enables.tcl
  hold_scan_enables

  # Through the test_mode bypass the resets reach the lanes' reset pins and
  # a few flops with no clocked start point, which the timer counts as
  # unconstrained. An input delay gives them one, and the bound and the hold
  # false path on each reset still decide what is timed.
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]
}

file mkdir $::env(VIEWS_DIR)
set sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -no_timestamp $sdc

# units of the written numbers, after current_design
set file [open $sdc]
set lines [split [read -nonewline $file] "\n"]
close $file
set units "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
set index [lsearch -regexp $lines {^current_design }]
if {$index < 0} {
  utl::error FLW 950 "sdc: no current_design line in $sdc"
}
set file [open $sdc w]
puts $file [join [linsert $lines [expr {$index + 1}] $units] "\n"]
close $file
