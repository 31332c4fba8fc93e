# The level's SDC read afresh on its placed database, as sign-off reads it.
# openroad through ORFS's "run" target, with ODB and PROJECT_SDC set; fails on
# an object that a constraint does not find, an unconstrained endpoint, an
# unclocked register or a combinational loop.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

sta::redirect_string_begin
source $::env(PROJECT_SDC)
check_setup -verbose
set text [sta::redirect_string_end]
puts $text

set faults [regexp -all -inline -line {^.*(not found|no valid objects|unconstrained endpoints|unclocked|combinational loops).*$} $text]
foreach {line kind} $faults {
  puts "FAIL: $line"
}
puts "constraint check: [expr {[llength $faults] / 2}] faults"
if {[llength $faults] > 0} {
  exit 1
}
