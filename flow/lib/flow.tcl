# LIBRARIES

# corner: SS, TT or FF; flavors: cell Vt tags such as {L SL}; macros: macro cell names
proc flow_liberty_files {platform corner flavors macros} {
  set lib_dir $platform/lib/NLDM
  set files {}
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*.lib*]]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# platform: kit folder; flavors: cell Vt tags; macros: macro cell names
proc flow_lef_files {platform flavors macros} {
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor $flavors {
    lappend files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $platform/lef/$macro.lef
  }
  return $files
}

# files: Liberty files, read in order
proc flow_read_liberty {files} {
  foreach file $files {
    read_liberty $file
  }
}

# platform corners flavors macros: as flow_liberty_files, with one entry in corners for each timing corner
proc flow_read_corners {platform corners flavors macros} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [flow_liberty_files $platform $corner $flavors $macros] {
      read_liberty -corner $corner $file
    }
  }
}

# STAGES

# results: stage folder; stage: file stem; writes STAGE.odb and STAGE.def
proc flow_save_stage {results stage} {
  file mkdir $results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

# path: report file; lines: text written to it, one list element a line
proc flow_write_lines {path lines} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# QUERIES

# master_pattern: glob on master names; name_pattern: regexp on instance names; returns dbInsts by name
proc flow_find_insts {master_pattern {name_pattern .*}} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [regexp -- $name_pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set insts {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend insts [dict get $found $name]
  }
  return $insts
}

# net: dbNet; returns the output dbITerm that drives it, or an empty string
proc flow_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# mterm: dbMTerm; 1 for a supply pin
proc flow_is_supply {mterm} {
  return [expr {[$mterm getSigType] in {POWER GROUND}}]
}

# port: bus name; returns the number of its bits, 0 if the design has no such bus
proc flow_bus_width {port} {
  return [llength [flow_find_ports "$port\\\[*\\\]"]]
}

# pattern: glob on port names; returns port names in bus order
proc flow_find_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# macros: 1 sums macros, 0 standard cells (taps and fill left out); swap_map: regexp and replacement pairs that count a master as the one it becomes
proc flow_cell_area {macros {swap_map {}}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] != $macros || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set name [$master getName]
    foreach {from to} $swap_map {
      if {[regexp -- $from $name]} {
        regsub -- $from $name $to name
        set master [[ord::get_db] findMaster $name]
        break
      }
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  }
  return $area
}

# FLOORPLAN

# value: um; step: um; direction: down, up or nearest
proc flow_snap {value step {direction nearest}} {
  set count [expr {$value / double($step)}]
  switch $direction {
    down { set count [expr {floor($count + 1e-9)}] }
    up { set count [expr {ceil($count - 1e-9)}] }
    default { set count [expr {round($count)}] }
  }
  return [expr {$count * $step}]
}

# inst: dbInst of a macro; x y: lower left in um; orient: R0, MY and so on; halo: {left bottom right top} in um
proc flow_place_macro {inst x y orient halo} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  lassign $halo left bottom right top
  odb::dbBox_create $inst [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
}

# inst: dbInst; returns {width height} of its master in um
proc flow_master_size {inst} {
  set master [$inst getMaster]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
}

# ports: port names in order; edge: north, south, east or west; layer: pin layer; from to: stretch of the edge in um
proc flow_place_pin_row {ports edge layer from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / $units}]] }
      south { set location [list $along [expr {[$die yMin] / $units}]] }
      east { set location [list [expr {[$die xMax] / $units}] $along] }
      west { set location [list [expr {[$die xMin] / $units}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# TIMING

# path: report file; count: worst endpoints listed; writes slack figures, a table of the worst paths and their full reports
proc flow_report_timing {path count} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $channel [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $channel [format "setup_violations %d" [sta::endpoint_violation_count max]]
  puts $channel [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts $channel [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  puts $channel [format "hold_violations %d" [sta::endpoint_violation_count min]]
  puts $channel ""
  puts $channel "slack_ps\tarrival_ps\tlevels\tstartpoint\tendpoint"
  foreach timing_path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set levels 0
    foreach point [lrange [get_property $timing_path points] 1 end] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr levels
      }
    }
    puts $channel [format "%.1f\t%.1f\t%d\t%s\t%s" [get_property $timing_path slack] \
      [get_property $timing_path arrival] $levels \
      [get_full_name [get_property $timing_path startpoint]] [get_full_name [get_property $timing_path endpoint]]]
  }
  puts $channel ""
  close $channel
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $path
}

# path: report file; corners: corner names; writes setup and hold WNS and TNS of each corner
proc flow_report_corners {path corners} {
  set lines {}
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s_%s_wns_ps %.1f" $check $corner [worst_slack -$side -corner $corner]]
      lappend lines [format "%s_%s_tns_ps %.1f" $check $corner [total_negative_slack -$side -corner $corner]]
    }
  }
  lappend lines [format "setup_violations %d" [sta::endpoint_violation_count max]]
  lappend lines [format "hold_violations %d" [sta::endpoint_violation_count min]]
  flow_write_lines $path $lines
}

# rules: extraction rules file; spef: file written; corners: corners that read it, or {} with one corner loaded
proc flow_extract {rules spef corners} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {[llength $corners] == 0} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
