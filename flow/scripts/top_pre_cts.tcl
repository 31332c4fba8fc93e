# ahead of the tree builder: the scan order by clock net, then the H-tree and
# the band tree's roots
source $::env(FLOW_SCRIPTS)/scan_order.tcl
source $::env(FLOW_SCRIPTS)/top_htree.tcl
