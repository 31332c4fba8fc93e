# The lane is a hardened block, so its instances must carry no parameters;
# the SystemVerilog front end can copy inner names onto the blackbox.
set cells [tee -q -s result.string dump t:vpu_lane]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
  setparam -unset $name t:vpu_lane
}
