# pins: sta pins; returns the register clock pins of their instances, each once
proc clock_report_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
      if {[get_property $candidate is_register_clock]} {
        dict set found [get_full_name $candidate] $candidate
      }
    }
  }
  return [dict values $found]
}

# pins: clock pins; returns {count mean min max worst_distance_from_mean} of their rising arrivals
proc clock_report_spread {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no clock pins to report"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [llength $arrivals] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}

# path: report file; corner: name for the lines; skip: input ports that start no data path
# (the clock and the held test controls); writes the clock arrival at the registers and
# macros one level from the ports, and at every register, in ps
proc clock_report_ports {path corner skip} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set input_side [clock_report_clock_pins [get_fanout -from $inputs -endpoints_only]]
  set output_side [clock_report_clock_pins [get_fanin -to [all_outputs] -startpoints_only]]
  set port_pins [dict create]
  foreach pin [concat $input_side $output_side] {
    dict set port_pins [get_full_name $pin] $pin
  }
  set registers {}
  set macros {}
  dict for {name pin} $port_pins {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend registers $pin
    } else {
      lappend macros $pin
    }
  }

  set lines [list "group\tcorner\tpins\tmean_ps\tmin_ps\tmax_ps\tspread_ps\tfrom_mean_ps"]
  foreach {group pins} [list port_registers $registers port_macros $macros \
                           all_registers [all_registers -clock_pins]] {
    if {[llength $pins] == 0} {
      lappend lines "$group\t$corner\t0\t-\t-\t-\t-\t-"
      continue
    }
    lassign [clock_report_spread $pins] count mean low high worst
    lappend lines [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $group $corner $count $mean $low $high \
      [expr {$high - $low}] $worst]
  }

  # The port registers furthest from their mean, for the run record
  lassign [clock_report_spread $registers] count mean
  set distances {}
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    lappend distances [list [expr {abs($arrival - $mean)}] $arrival [get_full_name $pin]]
  }
  lappend lines ""
  lappend lines "furthest port registers from the mean of [format %.1f $mean] ps"
  foreach item [lrange [lsort -real -decreasing -index 0 $distances] 0 9] {
    lassign $item distance arrival name
    lappend lines [format "%.1f\t%.1f\t%s" $distance $arrival $name]
  }
  flow_write_lines $path $lines
}
