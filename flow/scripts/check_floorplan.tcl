source flow/lib/flow.tcl
source flow/scripts/scan_stitch.tcl
if {[info exists ::env(BLOCK_CONFIG)] && $::env(BLOCK_CONFIG) ne ""} {
  source $::env(BLOCK_CONFIG)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set cell_flavors {L SL}
  set macro_cells {fakeregfile_128x64 fakeregfile_64x64}
}
source $::env(BLOCK_TARGETS)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed routed}} {
  error "unknown stage $stage"
}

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
proc finish {} {
  global stage passed failed
  puts "stage $stage of [file tail $::env(CHECK_DEF)]"
  puts "floorplan: $passed passed, $failed failed"
  if {$failed > 0} {
    exit 1
  }
}
proc listed {items} {
  if {[llength $items] == 0} {
    return none
  }
  return [lrange $items 0 4]
}

# DATABASE
# A missing database is a failure of the stage, never a skip.
if {![file isfile $::env(CHECK_DEF)]} {
  verdict 0 database "no $::env(CHECK_DEF)"
  finish
}
foreach lef [flow_lef_files $platform $cell_flavors $macro_cells] {
  read_lef $lef
}
if {[info exists ::env(CHECK_EXTRA_LEFS)]} {
  foreach lef $::env(CHECK_EXTRA_LEFS) {
    if {![file isfile $lef]} {
      verdict 0 database "no $lef"
      finish
    }
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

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
set supply_top_level [layer_level $target_supply_top_layer]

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

# box: dbBox or {x0 y0 x1 y1}; returns the area shared with x0 y0 x1 y1 in um2
proc overlap {box x0 y0 x1 y1} {
  if {[llength $box] == 4} {
    lassign $box a0 b0 a1 b1
  } else {
    set a0 [$box xMin]
    set b0 [$box yMin]
    set a1 [$box xMax]
    set b1 [$box yMax]
  }
  set dx [expr {min($a1, $x1) - max($a0, $x0)}]
  set dy [expr {min($b1, $y1) - max($b0, $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? [um $dx] * [um $dy] : 0.0}]
}

# Taps, fill, decaps and end caps are not logic and count in no utilization.
proc logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}
proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[info exists target_partition_master] && [[$inst getMaster] getName] eq $target_partition_master} {
      lappend partitions $inst
    }
  }
}
# Partition b is the instance whose name ends in b (u_bank0 to u_bank3).
proc partition {index} {
  global partitions
  foreach inst $partitions {
    if {[regexp {(\d+)$} [$inst getName] -> number] && $number == $index} {
      return $inst
    }
  }
  error "no partition $index"
}

# UTILIZATION
if {[info exists target_fence_utilization]} {
  # A fence's free area leaves out the macros and placement blockages inside it.
  set fences {}
  foreach region [$block getRegions] {
    set free 0.0
    foreach box [$region getBoundaries] {
      set free [expr {$free + [um [$box getDX]] * [um [$box getDY]]}]
      foreach inst $macros {
        set free [expr {$free - [overlap [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
      }
      foreach blockage [$block getBlockages] {
        set free [expr {$free - [overlap [$blockage getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
      }
    }
    set area 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[logic_cell [$inst getMaster]]} {
          set area [expr {$area + [inst_area $inst]}]
        }
      }
    }
    set percent [expr {$free > 0 ? 100.0 * $area / $free : 1e9}]
    dict set fences [$region getName] $percent
    puts [format "INFO fence %s: %.1f um2 of cells in %.1f um2, %.1f %%" [$region getName] $area $free $percent]
  }
  if {$stage eq "floorplan"} {
    dict for {fence target} $target_fence_utilization {
      if {![dict exists $fences $fence]} {
        verdict 0 utilization_$fence "no fence $fence"
        continue
      }
      set percent [dict get $fences $fence]
      verdict [expr {abs($percent - $target) <= $target_utilization_tolerance_pct}] utilization_$fence \
        [format "%.2f %% of the fence (target %.1f +- %.1f)" $percent $target $target_utilization_tolerance_pct]
    }
  }
  set over {}
  dict for {fence percent} $fences {
    if {$percent > $target_max_utilization_pct} {
      lappend over [format "%s %.1f %%" $fence $percent]
    }
  }
  verdict [expr {[dict size $fences] > 0 && [llength $over] == 0}] utilization_fences \
    "[dict size $fences] fences at most $target_max_utilization_pct %, over: [listed $over]"

  # Bands: south of the partition row, the row itself and north of it, each cell by its centre.
  # Cells have no place on the floorplan yet.
  if {$stage ne "floorplan"} {
    set core [$block getCoreArea]
    set row_low [$core yMax]
    set row_high [$core yMin]
    foreach inst $partitions {
      set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
      set row_high [expr {max($row_high, [[$inst getBBox] yMax])}]
    }
    set bands [list south [$core yMin] $row_low partitions $row_low $row_high north $row_high [$core yMax]]
    set band_area [dict create south 0.0 partitions 0.0 north 0.0]
    set band_cells [dict create south 0 partitions 0 north 0]
    set row_repeaters 0
    if {![info exists target_channel_repeaters]} {
      set target_channel_repeaters {}
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![logic_cell $master]} {
        continue
      }
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach {band low high} $bands {
        if {$y >= $low && $y < $high} {
          dict set band_area $band [expr {[dict get $band_area $band] + [inst_area $inst]}]
          # Repeaters may stand in the channel rows that the floorplan keeps for them.
          set repeater 0
          foreach pattern $target_channel_repeaters {
            if {[string match $pattern [$master getName]]} {
              set repeater 1
            }
          }
          if {$band eq "partitions" && $repeater} {
            incr row_repeaters
          } else {
            dict incr band_cells $band
          }
        }
      }
    }
    puts "INFO repeaters in the partition row: $row_repeaters"
    set over {}
    foreach {band low high} $bands {
      set x0 [$core xMin]
      set x1 [$core xMax]
      set free [overlap [list $x0 $low $x1 $high] $x0 $low $x1 $high]
      foreach inst $macros {
        set free [expr {$free - [overlap [$inst getBBox] $x0 $low $x1 $high]}]
      }
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
          set free [expr {$free - [overlap [$blockage getBBox] $x0 $low $x1 $high]}]
        }
      }
      set area [dict get $band_area $band]
      if {$band eq "partitions"} {
        continue
      }
      set percent [expr {$free > 0 ? 100.0 * $area / $free : 1e9}]
      puts [format "INFO band %s: %.1f um2 of cells in %.1f um2, %.1f %%" $band $area $free $percent]
      if {$percent > $target_max_utilization_pct} {
        lappend over [format "%s %.1f %%" $band $percent]
      }
    }
    verdict [expr {[llength $over] == 0}] utilization_bands \
      "south and north at most $target_max_utilization_pct %, over: [listed $over]"
    verdict [expr {[llength $partitions] > 0 && [dict get $band_cells partitions] == 0}] partition_row_cells \
      "[dict get $band_cells partitions] cells other than repeaters in the row of [llength $partitions] partitions"
  }
} else {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [inst_area $inst]}]
    } elseif {[logic_cell $master]} {
      set cell_area [expr {$cell_area + [inst_area $inst]}]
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
    verdict [expr {abs(100.0 * $start_utilization - $target_utilization_pct) <= 1e-6}] utilization_setting \
      [format "the flow sizes the core for %.1f %%" [expr {100.0 * $start_utilization}]]
  } else {
    verdict [expr {$utilization <= $target_max_utilization_pct}] utilization \
      [format "%.2f %% of the core at stage %s (at most %.1f)" $utilization $stage $target_max_utilization_pct]
  }
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
if {[info exists target_max_aspect]} {
  set aspect [expr {max($width, $height) / min($width, $height)}]
  verdict [expr {$aspect <= $target_max_aspect}] aspect [format "die %.3f x %.3f um, %.3f:1 (at most %.2f)" \
    $width $height $aspect $target_max_aspect]
} else {
  set aspect [expr {$width / $height}]
  verdict [expr {$aspect >= $target_aspect_min && $aspect <= $target_aspect_max}] aspect \
    [format "die %.3f x %.3f um, width over height %.4f (%.2f to %.2f)" $width $height $aspect \
      $target_aspect_min $target_aspect_max]
}

# KEEP-OUTS
set no_halo {}
foreach inst $macros {
  if {$inst in $partitions} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    lappend no_halo [$inst getName]
  }
}
if {[info exists min_row_channel]} {
  verdict [expr {[llength $no_halo] == 0}] macro_halos "[llength $macros] macros, without halo: [listed $no_halo]"
}

# CHANNELS
# A gap is two macros facing each other with no third one between them. One that is not
# mostly covered by rows free of hard blockages is a plain channel, and the gaps between
# partitions are channels whatever they hold.
proc between_free {first second x0 y0 x1 y1} {
  global macros
  foreach inst $macros {
    if {$inst eq $first || $inst eq $second} {
      continue
    }
    if {[overlap [$inst getBBox] $x0 $y0 $x1 $y1] > 0} {
      return 0
    }
  }
  return 1
}
set gaps {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {[$b xMin] >= [$a xMax]} {
      set axis x
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      set rect [list [$a xMax] $y0 [$b xMin] $y1]
    } elseif {[$b yMin] >= [$a yMax]} {
      set axis y
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set rect [list $x0 [$a yMax] $x1 [$b yMin]]
    } else {
      continue
    }
    lassign $rect x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0 || ![between_free $first $second {*}$rect]} {
      continue
    }
    lappend gaps [list $first $second $axis $rect]
  }
}
set rows [lmap row [$block getRows] {$row getBBox}]
set plain_widths {}
set partition_widths {}
set wide {}
foreach gap $gaps {
  lassign $gap first second axis rect
  lassign $rect x0 y0 x1 y1
  set gap_width [um [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]]
  set covered 0.0
  foreach box $rows {
    set covered [expr {$covered + [overlap $box {*}$rect]}]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set covered [expr {$covered - [overlap [$blockage getBBox] {*}$rect]}]
    }
  }
  set area [overlap $rect {*}$rect]
  set between_partitions [expr {$first in $partitions && $second in $partitions}]
  if {!$between_partitions && $covered >= 0.5 * $area} {
    continue
  }
  set label "[$first getName]|[$second getName] [format %.3f $gap_width]"
  if {$between_partitions} {
    lappend partition_widths [format %.3f $gap_width]
  } else {
    lappend plain_widths [format %.3f $gap_width]
  }
  if {$gap_width > $target_max_channel_um} {
    lappend wide $label
  }
}
verdict [expr {[llength $wide] == 0}] channel_widths \
  "[llength $plain_widths] plain channels between macros up to [lindex [lsort -real [concat 0 $plain_widths]] end] um,\
  [llength $partition_widths] between partitions {$partition_widths} (at most $target_max_channel_um), wider: [listed $wide]"
if {[llength $partitions] > 1} {
  verdict [expr {[llength $partition_widths] == [llength $partitions] - 1}] partition_channels \
    "[llength $partition_widths] channels found between [llength $partitions] partitions in a row"
}

# A gap between two macros that is narrower than a tapped row must be a
# placement blockage with no cell in it.
if {[info exists min_row_channel]} {
  set narrow {}
  foreach gap $gaps {
    lassign $gap first second axis rect
    lassign $rect x0 y0 x1 y1
    if {$axis eq "x" && [um [expr {$x1 - $x0}]] < $min_row_channel} {
      lappend narrow [list $x0 $y0 $x1 $y1 [$first getName] [$second getName]]
    }
  }
  set open_channels {}
  foreach channel $narrow {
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
    "[llength $narrow] narrow channels between macros, unblocked: [listed $open_channels]"
  if {$stage ne "floorplan"} {
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      foreach channel $narrow {
        lassign $channel x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          incr intruders
        }
      }
    }
    verdict [expr {$intruders == 0}] channel_cells "$intruders cells inside narrow channels"
  }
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
proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set assigned [dict create]
foreach edge {north south west east} {
  set patterns [set target_${edge}_ports]
  set count 0
  set wrong {}
  foreach pattern $patterns {
    foreach name [flow_find_ports $pattern] {
      incr count
      dict set assigned $name $edge
      set side [pin_side [$block findBTerm $name]]
      if {$side ne $edge} {
        lappend wrong "$name ($side)"
      }
    }
  }
  if {[llength $patterns] > 0} {
    verdict [expr {$count > 0 && [llength $wrong] == 0}] pins_$edge \
      "$count ports of {$patterns}, elsewhere: [listed $wrong]"
  }
}
set unassigned {}
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $assigned [$bterm getName]]} {
    lappend unassigned [$bterm getName]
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
verdict [expr {[llength $unassigned] == 0}] pins_assigned "ports with no edge in the targets: [listed $unassigned]"
verdict [expr {[llength $unplaced] == 0}] pins_placed "unplaced: [listed $unplaced]"
verdict [expr {[llength $high_pins] == 0}] pin_layers "pins above $target_top_layer: [listed $high_pins]"

# Port p of the tile stands within the width of partition p.
if {[info exists target_partition_ports]} {
  set astray {}
  set count 0
  set index 0
  foreach patterns $target_partition_ports {
    set box [[partition $index] getBBox]
    foreach pattern $patterns {
      foreach name [flow_find_ports $pattern] {
        incr count
        set x [lindex [pin_centre $name] 0]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend astray $name
        }
      }
    }
    incr index
  }
  verdict [expr {$count > 0 && [llength $astray] == 0}] pins_over_partitions \
    "$count port bits, outside their partition's width: [listed $astray]"
}

# Bit i of a through bus leaves at the height at which it enters, so that abutted tiles join.
if {[info exists target_matched_pins]} {
  set apart {}
  set count 0
  foreach {first second} $target_matched_pins {
    set width [flow_bus_width $first]
    if {$width == 0 || $width != [flow_bus_width $second]} {
      lappend apart "$first/$second widths"
      continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      incr count
      if {[lindex [pin_centre "$first\[$bit\]"] 1] != [lindex [pin_centre "$second\[$bit\]"] 1]} {
        lappend apart "$first\[$bit\]"
      }
    }
  }
  verdict [expr {$count > 0 && [llength $apart] == 0}] pins_matched "$count bit pairs, at different heights: [listed $apart]"
}

# ROUTING LAYERS
# The bank holds its layers in its configuration. Elsewhere the settings are read from the
# set_routing_layers and detailed_route lines of the scripts named by CHECK_SETTINGS, and a
# value that is not a layer name fails.
set settings {}
if {[info exists signal_layers]} {
  lappend settings "signal $signal_layers" [lindex [split $signal_layers -] end]
  lappend settings "clock $clock_layers" [lindex [split $clock_layers -] end]
  lappend settings "route_top_layer $route_top_layer" $route_top_layer
}
if {[info exists ::env(CHECK_SETTINGS)]} {
  foreach path $::env(CHECK_SETTINGS) {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      foreach option {signal clock} {
        if {[regexp -- "set_routing_layers.*-$option\\s+(\\S+)" $line -> layers]} {
          lappend settings "$option $layers in [file tail $path]" [lindex [split $layers -] end]
        }
      }
      if {[regexp -- {detailed_route.*-top_routing_layer\s+(\S+)} $line -> layer]} {
        lappend settings "top_routing_layer $layer in [file tail $path]" $layer
      }
    }
    close $channel
  }
}
set high_settings {}
foreach {name layer} $settings {
  if {[layer_level $layer] > $top_level} {
    lappend high_settings $name
  }
}
verdict [expr {[llength $settings] > 0 && [llength $high_settings] == 0}] layer_setting \
  "[expr {[llength $settings] / 2}] layer settings, limit $target_top_layer, above it: [listed $high_settings]"

# Routed wires are walked with the wire decoder. A via counts on its upper layer.
proc wire_layers {wire decoder} {
  set layers {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend layers [[[[$decoder getVia] getViaParams] getTopLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
set decoder [odb::dbWireDecoder]
set high_signal 0
set high_supply 0
set signal_layers_used [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_top_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_level $box] > $limit} {
        incr [expr {$supply ? "high_supply" : "high_signal"}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire $decoder] {
      dict set signal_layers_used $layer 1
      if {[layer_level $layer] > $limit} {
        incr [expr {$supply ? "high_supply" : "high_signal"}]
      }
    }
  }
}
verdict [expr {$high_signal == 0}] wire_layers "$high_signal signal nets or special wires above $target_top_layer"
verdict [expr {$high_supply == 0}] supply_layers "$high_supply supply wires above $target_supply_top_layer"
if {$stage eq "routed"} {
  verdict [expr {[dict size $signal_layers_used] > 0}] routed_wires \
    "signal wires on [lsort [dict keys $signal_layers_used]]"
}

# MACRO ORIENTATION
# A partition keeps its request and response pins on the north edge, so it may be mirrored
# about the vertical axis only. Each other macro's pins face the middle of the die, or a macro
# across a channel whose pins face back.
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
  if {$inst in $partitions} {
    if {[$inst getOrient] ni $target_partition_orientations} {
      lappend astray "[$inst getName] ([$inst getOrient])"
    }
    continue
  }
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set ok [expr {($edge eq "east" && $centre_x < $middle_x) || ($edge eq "west" && $centre_x > $middle_x) ||
                ($edge eq "north" && $centre_y < $middle_y) || ($edge eq "south" && $centre_y > $middle_y)}]
  foreach gap $gaps {
    lassign $gap left right axis
    if {$axis ne "x"} {
      continue
    }
    if {$edge eq "west" && $right eq $inst && [pin_edge $left] eq "east"} {
      set ok 1
    }
    if {$edge eq "east" && $left eq $inst && [pin_edge $right] eq "west"} {
      set ok 1
    }
  }
  if {!$ok} {
    lappend astray "[$inst getName] ([$inst getOrient], pins $edge)"
  }
}
verdict [expr {[llength $macros] > 0 && [llength $astray] == 0}] macro_orientation \
  "[llength $macros] macros, facing away: [listed $astray]"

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
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}

# The tile's ports carry the top's chains on bits 0 to target_top_chains - 1 and chain c of
# partition b on bit target_top_chains + target_partition_chains * b + c.
set scan_width [flow_bus_width scan_in]
if {[info exists target_top_chains]} {
  set own_chains $target_top_chains
  set expected_width [expr {$target_top_chains + [llength $partitions] * $target_partition_chains}]
} else {
  set own_chains $scan_width
  set expected_width $target_chains
}
verdict [expr {$scan_width == $expected_width && [flow_bus_width scan_out] == $expected_width}] scan_ports \
  "scan_in and scan_out of [flow_bus_width scan_in] and [flow_bus_width scan_out] bits, expected $expected_width"

if {[llength $partitions] > 0} {
  set miswired {}
  set misplaced {}
  foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    for {set chain 0} {$chain < $target_partition_chains} {incr chain} {
      set bit [expr {$target_top_chains + $target_partition_chains * $index + $chain}]
      set in_net [port_net "scan_in\[$bit\]"]
      set out_net [port_net "scan_out\[$bit\]"]
      set reached 0
      if {$in_net ne "NULL"} {
        foreach net [scan_fanout_nets $in_net] {
          foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
              set reached 1
            }
          }
        }
      }
      set pin_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {!$reached || $out_net eq "NULL" || $pin_net eq "NULL" ||
          [lsearch -exact [scan_fanout_nets $pin_net] $out_net] < 0} {
        lappend miswired "[$inst getName] chain $chain on bit $bit"
      }
      foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        if {[$block findBTerm $name] eq "NULL"} {
          continue
        }
        set x [lindex [pin_centre $name] 0]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend misplaced $name
        }
      }
    }
  }
  verdict [expr {[llength $miswired] == 0}] scan_partition_bits \
    "[llength $partitions] partitions of $target_partition_chains chains, not on their bits: [listed $miswired]"
  verdict [expr {[llength $misplaced] == 0}] scan_partition_pins "scan pins not below their partition: [listed $misplaced]"
}

# The bank's configuration names the synchronizer first stages for the stitch as well.
if {![info exists target_sync_pattern]} {
  set target_sync_pattern $scan_sync_pattern
}
if {$stage ne "floorplan"} {
  set problems {}
  set lengths {}
  set on_chain 0
  for {set bit 0} {$bit < $own_chains} {incr bit} {
    set net [port_net "scan_in\[$bit\]"]
    set length 0
    set domains {}
    set last ""
    while {$net ne "NULL"} {
      set next [scan_loads $net SI]
      if {[llength $next] != 1} {
        break
      }
      set last [lindex $next 0]
      incr length
      lappend domains [scan_clock_root [$last findITerm CLK]]
      set net [[$last findITerm QN] getNet]
      if {$length > 100000} {
        break
      }
    }
    set out_net [port_net "scan_out\[$bit\]"]
    set ends [expr {$net ne "NULL" && $out_net ne "NULL" && [lsearch -exact [scan_fanout_nets $net] $out_net] >= 0}]
    if {!$ends} {
      lappend problems "chain $bit does not reach scan_out\[$bit\] after $length flops"
    }
    if {$length > $target_max_chain_flops} {
      lappend problems "chain $bit has $length flops"
    }
    set clock [dict get $target_chain_clocks default]
    if {[dict exists $target_chain_clocks $bit]} {
      set clock [dict get $target_chain_clocks $bit]
    }
    set roots [lsort -unique $domains]
    if {$length > 0 && $roots ne [list $clock]} {
      lappend problems "chain $bit is clocked by {$roots}, not $clock"
    }
    if {$last ne "" && [regexp -- $target_sync_pattern [$last getName]]} {
      lappend problems "chain $bit ends on synchronizer stage [$last getName]"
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
  verdict [expr {$own_chains > 0 && [llength $problems] == 0}] scan_chains \
    "$own_chains chains of at most $target_max_chain_flops, longest [lindex [lsort -integer [concat 0 $lengths]] end],\
    lengths {$lengths}; [join [listed $problems] {; }]"
}

finish
