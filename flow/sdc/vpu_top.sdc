source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# clocks
# In shift both clocks follow one 10 ns waveform, so the chain that starts in
# the mgmt_clk domain crosses to clk behind its lockup latch like any path.
create_clock -name clk -period $period [get_ports clk]
# The flow runs mgmt_clk at nine clk periods, so that the timer finds a
# common period and times hold across the crossings as shift does.
set mgmt_period [expr {[info exists ::env(SIGNOFF_MODE)] ? 10000 : 9 * $period}]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk mgmt_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en and test_mode are static in each sign-off mode
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {scan_en test_mode}]
} elseif {![info exists ::env(TIMING_VIEW)]} {
  # The flow leaves both free, so that hold repair also covers the shift
  # paths. They change only between shift cycles, so their setup counts over
  # the 10 ns shift period, nine clk cycles; hold stays at the launch edge.
  # Into the mgmt_clk domain, one cycle already is the shift period.
  # A timing view keeps their plain arcs for the level above.
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
  # their delays count from clk, so without this the crossing bound below
  # would take the test_mode bypass to the register port's outputs for a
  # clk to mgmt_clk crossing
  set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks mgmt_clk]
}

# boundary
set_load 10 [all_outputs]
# A timing view has no driving cell, since write_timing_model would add its
# delay to every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the store-queue macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# core interface
set core [at_mean_arrival clk]
# Flat timing of the die counts these budgets from the register nearest the
# mean clock arrival of every register, the lanes' included, which at FF sat
# 3.5 ps ahead of the top's own reference register (run clean-4: 187.5 ps
# against 191.0 ps), so ld_data into the store queue's return registers read
# +10.1 ps of hold at the top and +6.6 ps flat. The flow therefore repairs
# the hold of the inputs on clk against an early minimum delay; sign-off and
# the timing views keep 0.
set core_min 0
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(TIMING_VIEW)]} {
  set core_min -5
}
set issue [get_ports {op_valid op_code* op_vd* op_vs* op_mask* op_rm* op_sel* op_tag*}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $issue
set_input_delay {*}$core -min $core_min $issue
set_input_delay {*}$core -max [expr {0.45 * $period}] [get_ports op_scalar*]
set_input_delay {*}$core -min $core_min [get_ports op_scalar*]
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports {op_ready cmp_*}]
set_output_delay {*}$core -min 0 [get_ports {op_ready cmp_*}]

# L1 interface
set from_l1 [get_ports -filter "direction == input" {ld_* st_*}]
set_input_delay {*}$core -max [expr {0.50 * $period}] $from_l1
set_input_delay {*}$core -min $core_min $from_l1
set to_l1 [get_ports -filter "direction == output" {ld_* st_*}]
set_output_delay {*}$core -max [expr {0.50 * $period}] $to_l1
set_output_delay {*}$core -min 0 $to_l1

# register port
set register [at_mean_arrival mgmt_clk]
set mgmt_inputs [get_ports {mgmt_req mgmt_we mgmt_addr* mgmt_wdata*}]
set_input_delay {*}$register -max 4000 $mgmt_inputs
set_input_delay {*}$register -min 0 $mgmt_inputs
set mgmt_outputs [get_ports {mgmt_ack mgmt_err mgmt_rdata*}]
set_output_delay {*}$register -max 4000 $mgmt_outputs
set_output_delay {*}$register -min 0 $mgmt_outputs

# scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$core -min $core_min $scan_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
# rst_n and mgmt_rst_n are asserted asynchronously and released through
# vpu_reset_sync; the bound keeps each assertion within one cycle of its clock
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports mgmt_rst_n] 10000
set_false_path -hold -from [get_ports mgmt_rst_n]

# clock domain crossings
# In func the clocks are asynchronous. Every crossing is a two-flop
# synchroniser on a toggle, or data that its sender holds until the toggle has
# been seen, so one clk period bounds the skew between data and toggle.
if {$mode eq "func"} {
  set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk] 1111
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk] 1111
}
if {[info exists ::env(SIGNOFF_MODE)] && $mode eq "func"} {
  # sign-off drops hold across the crossings; the flow keeps it so that the
  # same paths, timed in shift on one waveform, get hold repair
  set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
}
