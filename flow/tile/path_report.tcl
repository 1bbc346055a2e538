# Lists the worst setup paths with their length on the die, so that a path that crosses the
# tile or holds deep logic can be told from one that placement or repair left long. Levels
# count the logic cells only, without buffers and inverters, and the length sums the Manhattan
# steps from pin to pin along the path.
proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

proc write_path_lengths {path count} {
  set channel [open $path w]
  puts $channel [format "%8s %6s %6s %8s %8s  %s -> %s" slack_ps logic cells span_um length_um \
    startpoint endpoint]
  foreach timing_path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set logic 0
    set cells 0
    set length 0.0
    set previous {}
    foreach point [get_property $timing_path points] {
      set pin [get_property $point pin]
      set location [pin_location $pin]
      if {$previous ne {}} {
        set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0]) +
          abs([lindex $location 1] - [lindex $previous 1])}]
      }
      set previous $location
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr cells
        set master [get_property [get_property $pin instance] ref_name]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
          incr logic
        }
      }
    }
    set start [pin_location [get_property $timing_path startpoint]]
    set end [pin_location [get_property $timing_path endpoint]]
    set span [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    puts $channel [format "%8.1f %6d %6d %8.1f %8.1f  %s (%.0f, %.0f) -> %s (%.0f, %.0f)" \
      [get_property $timing_path slack] $logic $cells $span $length \
      [get_full_name [get_property $timing_path startpoint]] {*}$start \
      [get_full_name [get_property $timing_path endpoint]] {*}$end]
  }
  close $channel
}
