# chains max_flops: chain count and limit; in_port out_port first_bit: chain c on bit first_bit + c
# sync_pattern: regexp on synchronizer first stages; buffer_cell: scan output driver; order_file: chain order
proc scan_stitch_chains {chains max_flops in_port out_port first_bit sync_pattern buffer_cell order_file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]

  # Flops by clock domain, where a scan flop is any cell with SI and SE
  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst [expr {$x / $units}] [expr {$y / $units}]]
  }
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  if {$total == 0} {
    error "no scan flops found"
  }

  # Chains per domain, in proportion to its flops
  set shares [dict create]
  set given 0
  foreach root [lsort [dict keys $domains]] {
    set share [expr {max(1, int(round($chains * [llength [dict get $domains $root]] / double($total))))}]
    dict set shares $root $share
    incr given $share
  }
  while {$given != $chains} {
    set step [expr {$given < $chains ? 1 : -1}]
    set chosen ""
    foreach root [lsort [dict keys $shares]] {
      set share [expr {[dict get $shares $root] + $step}]
      if {$share < 1} {
        continue
      }
      set load [expr {[llength [dict get $domains $root]] / double($share)}]
      if {$chosen eq "" || ($step > 0 && $load > $best) || ($step < 0 && $load < $best)} {
        set chosen $root
        set best $load
      }
    }
    if {$chosen eq ""} {
      error "[dict size $domains] clock domains need more than $chains chains"
    }
    dict incr shares $chosen $step
    incr given $step
  }

  # A chain over the limit is stitched all the same, so that the layout goes
  # on, and the floorplan check fails on it.
  dict for {root share} $shares {
    set count [llength [dict get $domains $root]]
    if {$count > $share * $max_flops} {
      puts "WARNING: $count scan flops of clock $root on $share chains exceed $max_flops a chain"
    }
  }

  # Order: each domain is cut into vertical strips of equal count, west to
  # east, and each strip is walked north up its west half and back south
  # down its east half, so that a chain starts and ends at the south edge.
  set order {}
  set chain 0
  foreach root [lsort [dict keys $domains]] {
    set flops [lsort -real -index 1 [dict get $domains $root]]
    set share [dict get $shares $root]
    set count [llength $flops]
    for {set strip 0} {$strip < $share} {incr strip} {
      set first [expr {$strip * $count / $share}]
      set last [expr {($strip + 1) * $count / $share - 1}]
      set members [lrange $flops $first $last]
      set half [expr {[llength $members] / 2}]
      set west [lsort -real -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
      set east [lsort -real -decreasing -index 2 [lrange $members $half end]]
      set path {}
      foreach flop [concat $west $east] {
        lappend path [lindex $flop 0]
      }
      set path [scan_move_sync_end $path $sync_pattern]
      lappend order [list $chain $root $path]
      incr chain
    }
  }

  # Wiring, with a buffer on each scan output in place of the RTL's constant
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set lines [list "chain\tbit\tdomain\tposition\tinstance"]
  set result {}
  foreach item $order {
    lassign $item chain root path
    set bit [expr {$first_bit + $chain}]
    set previous_net [scan_port_net $in_port\[$bit\]]
    set position 0
    foreach inst $path {
      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_output_net $inst]
      lappend lines "$chain\t$bit\t$root\t$position\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
    set out_net [scan_port_net $out_port\[$bit\]]
    scan_free_port_net $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    foreach mterm [$buffer_master getMTerms] {
      if {[flow_is_supply $mterm]} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $previous_net
      } else {
        [$buffer findITerm [$mterm getName]] connect $out_net
      }
    }
    set last_box [[lindex $path end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    lappend result [list $chain $root [llength $path]]
  }
  flow_write_lines $order_file $lines
  return $result
}

# iterm: clock pin; returns the port that the clock comes from, through buffers and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [flow_net_driver $net]
    if {$driver eq ""} {
      return "net:[$net getName]"
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && ![flow_is_supply [$pin getMTerm]]} {
        lappend inputs $pin
      }
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "net:[$net getName]"
    }
  }
  return "open"
}

# path: flops in chain order; moves a synchronizer first stage off the end
proc scan_move_sync_end {path sync_pattern} {
  set last [expr {[llength $path] - 1}]
  if {![regexp -- $sync_pattern [[lindex $path $last] getName]]} {
    return $path
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp -- $sync_pattern [[lindex $path $index] getName]]} {
      set tail [lindex $path $last]
      set path [lreplace $path $last $last [lindex $path $index]]
      return [lreplace $path $index $index $tail]
    }
  }
  error "every flop of a chain is a synchronizer first stage"
}

# name: port name; returns its net, made if the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# inst: scan flop; returns the net on its QN, made if it has none
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_net"]
    $iterm connect $net
  }
  return $net
}

# net: net of a scan output port; takes off the constant that the RTL drives it with
proc scan_free_port_net {net} {
  set driver [flow_net_driver $net]
  if {$driver eq ""} {
    return
  }
  $driver disconnect
  scan_remove_dead [$driver getInst]
}

# inst: cell whose output was disconnected; removes it and any tie or buffer left without loads
proc scan_remove_dead {inst} {
  set inputs {}
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![flow_is_supply $mterm]} {
      incr signals
    }
  }
  if {$signals > 2} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [flow_is_supply [$iterm getMTerm]]} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && ![flow_is_supply [$iterm getMTerm]]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [flow_net_driver $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $driver disconnect
      odb::dbNet_destroy $net
      scan_remove_dead [$driver getInst]
    }
  }
}
