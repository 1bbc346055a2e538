# A register's domain is the port at the root of its clock pin, traced back through clock
# gates, buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [flow_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Walks a chain back from its scan_out port through the SI pins, past repair buffers and
# inverters, and returns its flops from scan_out towards scan_in. It stops with an error where
# the chain breaks.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return $flops
      }
    }
    set driver [flow_net_driver $net]
    if {$driver eq ""} {
      error "chain $chain has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes through [$inst getName], a $master"
    }
    if {[llength $flops] > 100000} {
      error "chain $chain loops"
    }
  }
}
