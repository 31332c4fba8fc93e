# The lane's constraints with one more that finds nothing; the constraint
# check must fail on it.
source $::env(BROKEN_FROM)
set_false_path -to [get_ports no_such_port]
