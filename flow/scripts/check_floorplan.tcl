source flow/lib/flow.tcl
source flow/scripts/scan_stitch.tcl
source $::env(BLOCK_CONFIG)
source $::env(BLOCK_TARGETS)
set stage $::env(CHECK_STAGE)

foreach lef [flow_lef_files $platform $cell_flavors $macro_cells] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}
proc listed {items} {
  if {[llength $items] == 0} {
    return none
  }
  return [lrange $items 0 4]
}
proc um {value} {
  global units
  return [expr {$value / $units}]
}
proc layer_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}
set top_level [layer_level $target_top_layer]

# box: dbBox of a wire, pin or via; returns the highest routing level it touches
proc box_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Rows under and between the north macros are cut away, so the core is
# taken from the die and the flow's margin, not from the rows.
set core_area [expr {([um [$die dx]] - 2 * $core_margin) * ([um [$die dy]] - 2 * $core_margin)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - $target_utilization_pct) <= $target_utilization_tolerance_pct}] \
    start_utilization [format "%.2f %% of the core (target %.1f +- %.1f)" $utilization \
      $target_utilization_pct $target_utilization_tolerance_pct]
} else {
  puts [format "INFO utilization: %.2f %% of the core at stage %s" $utilization $stage]
}
verdict [expr {abs(100.0 * $start_utilization - $target_utilization_pct) <= 1e-6}] utilization_setting \
  [format "the flow sizes the core for %.1f %%" [expr {100.0 * $start_utilization}]]
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
verdict [expr {$aspect <= $target_max_aspect}] aspect [format "die %.3f x %.3f um, %.3f:1 (at most %.2f)" \
  [um [$die dx]] [um [$die dy]] $aspect $target_max_aspect]

# KEEP-OUTS
set no_halo {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    lappend no_halo [$inst getName]
  }
}
verdict [expr {[llength $no_halo] == 0}] macro_halos "[llength $macros] macros, without halo: [listed $no_halo]"

# A gap between two macros that is narrower than a tapped row must be a
# placement blockage with no cell in it.
set channels {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {[$b xMin] <= [$a xMax]} {
      continue
    }
    set gap [um [expr {[$b xMin] - [$a xMax]}]]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$gap < $min_row_channel && $y1 > $y0} {
      lappend channels [list [$a xMax] $y0 [$b xMin] $y1 [$first getName] [$second getName]]
    }
  }
}
set open_channels {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 left right
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_channels "$left|$right"
  }
}
verdict [expr {[llength $open_channels] == 0}] channel_blockages \
  "[llength $channels] narrow channels between macros, unblocked: [listed $open_channels]"
set intruders 0
foreach inst [expr {$stage eq "floorplan" ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
    }
  }
}
if {$stage ne "floorplan"} {
  verdict [expr {$intruders == 0}] channel_cells "$intruders cells inside narrow channels"
}

# PIN SIDES AND LAYERS
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}
foreach {edge patterns} [list north $target_north_ports south $target_south_ports] {
  set count 0
  set wrong {}
  foreach pattern $patterns {
    foreach name [flow_find_ports $pattern] {
      incr count
      set side [pin_side [$block findBTerm $name]]
      if {$side ne $edge} {
        lappend wrong "$name ($side)"
      }
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] pins_$edge \
    "$count ports of {$patterns}, elsewhere: [listed $wrong]"
}
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[box_level $box] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $unplaced] == 0}] pins_placed "unplaced: [listed $unplaced]"
verdict [expr {[llength $high_pins] == 0}] pin_layers "pins above $target_top_layer: [listed $high_pins]"

# ROUTING LAYERS
set setting_top [lindex [split $signal_layers -] end]
verdict [expr {[layer_level $setting_top] <= $top_level}] layer_setting \
  "signals routed on $signal_layers, limit $target_top_layer"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_level $box] > $top_level} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] wire_layers "$high_wires supply or signal shapes above $target_top_layer"

# MACRO ORIENTATION
# Each macro's pins face the middle of the die, or a macro across a channel
# whose pins face back.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[flow_is_supply [$iterm getMTerm]]} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {$x - [$box xMin] < 0.1 * $width} {
    return west
  } elseif {[$box xMax] - $x < 0.1 * $width} {
    return east
  } elseif {$y - [$box yMin] < 0.1 * $height} {
    return south
  } elseif {[$box yMax] - $y < 0.1 * $height} {
    return north
  }
  return other
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set astray {}
foreach inst $macros {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set ok [expr {($edge eq "east" && $centre_x < $middle_x) || ($edge eq "west" && $centre_x > $middle_x) ||
                ($edge eq "north" && $centre_y < $middle_y) || ($edge eq "south" && $centre_y > $middle_y)}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 left right
    if {$edge eq "west" && $right eq [$inst getName] && [pin_edge [$block findInst $left]] eq "east"} {
      set ok 1
    }
    if {$edge eq "east" && $left eq [$inst getName] && [pin_edge [$block findInst $right]] eq "west"} {
      set ok 1
    }
  }
  if {!$ok} {
    lappend astray "[$inst getName] ([$inst getOrient], pins $edge)"
  }
}
verdict [expr {[llength $macros] > 0 && [llength $astray] == 0}] macro_orientation \
  "[llength $macros] macros, pins facing away: [listed $astray]"

# SCAN CHAINS
# Repairs may have put buffers or inverters into a chain, so each link is
# followed through cells with one input and one output.
proc scan_fanout_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set signals {}
      foreach pin [[$iterm getInst] getITerms] {
        if {![flow_is_supply [$pin getMTerm]]} {
          lappend signals $pin
        }
      }
      if {[llength $signals] != 2} {
        continue
      }
      foreach pin $signals {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $nets
}
proc scan_loads {net pin_name} {
  set loads {}
  foreach fanout [scan_fanout_nets $net] {
    foreach iterm [$fanout getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name && [[$iterm getInst] findITerm SE] ne "NULL"} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

if {$stage ne "floorplan"} {
  set problems {}
  set target_chains [flow_bus_width $scan_in_port]
  if {$target_chains == 0} {
    lappend problems "no $scan_in_port port"
  }
  set lengths {}
  set on_chain 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bit [expr {$scan_first_bit + $chain}]
    set net [[$block findBTerm $scan_in_port\[$bit\]] getNet]
    set length 0
    set domains {}
    set last ""
    while {1} {
      set next [scan_loads $net SI]
      if {[llength $next] != 1} {
        break
      }
      set last [lindex $next 0]
      incr length
      lappend domains [scan_clock_root [$last findITerm CLK]]
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL" || $length > 100000} {
        break
      }
    }
    set out_net [[$block findBTerm $scan_out_port\[$bit\]] getNet]
    set ends [expr {$net ne "NULL" && [lsearch -exact [scan_fanout_nets $net] $out_net] >= 0}]
    if {!$ends} {
      lappend problems "chain $chain does not reach $scan_out_port\[$bit\] after $length flops"
    }
    if {$length > $target_max_chain_flops} {
      lappend problems "chain $chain has $length flops"
    }
    if {[llength [lsort -unique $domains]] > 1} {
      lappend problems "chain $chain mixes clocks [lsort -unique $domains]"
    }
    if {$last ne "" && [regexp -- $scan_sync_pattern [$last getName]]} {
      lappend problems "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr on_chain $length
  }
  set scan_flops [llength [flow_find_insts SDF*]]
  if {$on_chain != $scan_flops} {
    lappend problems "$on_chain of $scan_flops scan flops on the chains"
  }
  set plain_flops [llength [flow_find_insts DFF*]]
  if {$plain_flops > 0} {
    lappend problems "$plain_flops flops without scan"
  }
  verdict [expr {[llength $problems] == 0}] scan_chains \
    "$target_chains chains of at most $target_max_chain_flops, lengths {$lengths}; [join [listed $problems] {; }]"
}

puts "stage $stage of [file tail $::env(CHECK_DEF)]"
puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
