# scan flops for the plain flops
# ASAP7's scan_replace crashes, so each DFFHQN is rebuilt as the SDFH of the
# same drive and threshold. The first stage of every synchroniser stays plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync_meta* $name]} {
    incr kept
    continue
  }

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # each flop shifts into itself until the chains are stitched
  set own [[$inst findITerm QN] getNet]
  if {$own ne "NULL"} {
    [$scan findITerm SI] connect $own
  }

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 901 "scan: $swapped flops swapped, $kept synchroniser first stages kept"
