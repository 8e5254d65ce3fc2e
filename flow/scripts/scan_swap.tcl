# Scan flop swap

# Replace every DFFHQN by the scan flop SDFHx1 of the same threshold voltage, with SE on scan_en.
# Until the chains are stitched, each SI is looped to its own QN. That loads every QN as a chain
# will and needs no tie cells. A synchronizer's first stage stays a plain flop, so that no chain
# ends on it.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_([A-Z]+)$} $master_name -> vt]} {
    continue
  }
  if {[string match {*_sync*stage1*} [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Stop on any plain flop left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
set left [expr {$left - $kept}]
puts "Scan swap: $swapped flops now SDFHx1, $kept synchronizer first stages kept, $left plain flops left"
if {$left > 0} {
  error "Scan swap: $left flops have no scan twin"
}
