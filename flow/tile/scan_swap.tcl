# Every register becomes the scan flop of the same drive and threshold voltage. SDFH has QN
# only, like DFFHQN, so the functional nets stay as they are and the chains invert.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend registers $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "register [$inst getName] is a $master, which has no scan flop in this flow"
  }
}

foreach inst $registers {
  set master [[$inst getMaster] getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "scan flops swapped: [llength $registers]"
