# Scan flop swap
# scan_replace fails on ASAP7, so every DFFHQN register becomes its SDFH twin here (same drive, QN only,
# no reset). Synchronizer flops keep their plain masters and stay out of the chains. The twin has two more
# pins, which swapMaster refuses, so each register is made again under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  if {[regexp {u_sync|sync_stage} [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$flavor]
  if {$scan_master == "NULL"} {
    utl::error FLW 901 "No scan twin for [$inst getName] ($master_name)."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped registers to SDFH, $kept synchronizer flops kept"
