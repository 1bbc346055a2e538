# A scan bit belongs to a bank when its scan_in port reaches one of that bank's pins, through
# any buffers that repair put on the way; the others carry the top's own chains.
proc bank_scan_bits {bank} {
  global block
  set bits {}
  foreach name [flow_find_ports {scan_in\[*\]}] {
    set pending [list [[$block findBTerm $name] getNet]]
    set found 0
    while {$pending ne {} && !$found} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] eq $bank} {
          set found 1
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$found} {
      regexp {\[(\d+)\]} $name -> bit
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

proc top_scan_bits {} {
  set bank_bits {}
  foreach inst [flow_find_insts amu_bank] {
    lappend bank_bits {*}[bank_scan_bits [$inst getName]]
  }
  set bits {}
  foreach name [flow_find_ports {scan_in\[*\]}] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit ni $bank_bits} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

# The top's last chain takes the pclk registers of the APB block. The core chains are shared
# between the two pass stage columns, the lower half of them in the west one.
proc scan_chain_split {} {
  set bits [top_scan_bits]
  if {[llength $bits] < 3} {
    error "the top has [llength $bits] scan chains of its own, too few for two columns and APB"
  }
  set core [lrange $bits 0 end-1]
  set half [expr {([llength $core] + 1) / 2}]
  return [list [lrange $core 0 [expr {$half - 1}]] [lrange $core $half end] [lindex $bits end]]
}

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
