# ECO STEPS SHARED BY THE ECO STAGE (flow/tile/eco.tcl) AND THE TIMING STAGE (timing_eco.tcl)

# Standing cells are locked while hold repair runs, so that only its own buffers find places.
proc eco_lock_standing {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# PLACEMENT AND ROUTING OF THE EDITS
# The router's report goes to prefix_drc.rpt, and the nets of leftover violations are routed
# again in up to two calls. Returns report lines, each beginning with tag.
proc eco_route {prefix tag} {
  join_fences
  file delete ${prefix}_drc.rpt
  set lines {}
  dict for {key value} [eco_session_route M2 M7 ${prefix}_drc.rpt] {
    lappend lines "${tag}_route_$key $value"
  }
  check_placement -verbose
  lassign [route_report_markers ${prefix}_drc.rpt] markers nets
  lappend lines "${tag}_first_call_violations $markers"

  # With hundreds of violations left the router rests, and nets whose wires are taken off stay
  # open (a trial went from 25,242 to 147,702), so only a few are routed afresh.
  if {$markers <= 300} {
    lassign [route_nets_again $markers $nets ${prefix}_again 2] markers round_lines
    lappend lines {*}$round_lines
  }
  lappend lines "${tag}_router_violations $markers"
  global_connect
  return $lines
}

# ELECTRICAL REPAIR FROM AN EXTRACTED REPORT
# Long wires from weak drivers get a repeater half-way between the driver and each load over
# the limit, nets with many loads get one buffer for each group of loads that lie together, and
# clock nets are left to eco_fix_clock_slew.

proc eco_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# loads: list of {name x y}; returns groups of at most size loads, split across the wider span
proc eco_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [eco_groups [lrange $sorted $half end] $size]]
}

proc eco_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# report: report_check_types -max_slew -violators; returns report lines
proc eco_fix_slew {report buffer group_size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report r]
  set nets {}
  set pins 0
  set marked 0
  while {[gets $channel line] >= 0} {
    if {[string first VIOLATED $line] >= 0} {
      incr marked
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line - pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      error "violating pin $pin of $report has no net"
    }
    incr pins
    dict lappend nets [get_full_name $net] $pin
  }
  close $channel
  if {$pins != $marked} {
    error "$report: [expr {$marked - $pins}] of $marked violation lines not read"
  }
  set repeated 0
  set grouped 0
  set skipped {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      lappend skipped $name
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [eco_pin_xy $iterm] x y
      if {[$iterm isOutputSignal]} {
        set driver [list $pin_name $x $y [[[$iterm getInst] getMaster] getName]]
      } else {
        lappend loads [list $pin_name $x $y]
      }
    }
    # A gated clock (driven by a clock gate) is left to the tree, as are nets of ports.
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0 ||
        [string match ICG* [lindex $driver 3]]} {
      lappend skipped $name
      continue
    }
    if {[llength $loads] > $group_size} {
      foreach group [eco_groups $loads $group_size] {
        lassign [eco_centre $group] x y
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      incr grouped
      continue
    }
    # Each load over the limit gets its own repeater half-way from the driver; a miss at the
    # driver's own pin takes the loads' centre. (Loads on both sides of a driver put a single
    # repeater at the centre back beside the driver, which mended nothing in a first try.)
    # The database escapes brackets in names, and the timing report does not.
    set over [lmap pin [dict get $nets $name] {string map {\\ {}} $pin}]
    set far {}
    foreach load $loads {
      if {[string map {\\ {}} [lindex $load 0]] in $over} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} {
      set far [list [concat [list {}] [eco_centre $loads]]]
    }
    foreach load $far {
      set x [expr {([lindex $driver 1] + [lindex $load 1]) / 2.0 / $dbu}]
      set y [expr {([lindex $driver 2] + [lindex $load 2]) / 2.0 / $dbu}]
      if {[lindex $load 0] eq ""} {
        insert_buffer -buffer_cell $buffer -net $name -location [list $x $y]
      } else {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [lindex $load 0]] -location [list $x $y]
      }
      incr repeated
    }
  }
  return [list "slew_pins $pins" "slew_nets [dict size $nets]" "slew_repeaters $repeated" \
    "slew_nets_grouped $grouped" "slew_nets_left [llength $skipped] [join $skipped { }]"]
}

# A clock net from one driver to one load whose load breaks the slew limit (a clock gate's
# output that runs far to the first buffer of its tree) gets a clock buffer half-way, so that
# each half is short. Other clock nets over the limit are left and listed. report:
# report_check_types -max_slew -violators; returns report lines.
proc eco_fix_clock_slew {report buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report r]
  set inserted {}
  set left {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line - pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      error "violating pin $pin of $report has no net"
    }
    set db_net [$block findNet [get_full_name $net]]
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    set is_clock [expr {[$db_net getSigType] eq "CLOCK" || ($driver ne "" &&
      [regexp {^(ICG|CKINV|BUFx(12f|16f|8|4)_)} [[[$driver getInst] getMaster] getName]] &&
      [llength [get_property [get_pins -quiet $pin] clocks]] > 0)}]
    if {!$is_clock} {
      continue
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$db_net getBTerms]] > 0} {
      lappend left [get_full_name $net]
      continue
    }
    lassign [eco_pin_xy $driver] x0 y0
    lassign [eco_pin_xy [lindex $loads 0]] x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer -net [get_full_name $net] -location [list $x $y]
    lappend inserted [get_full_name $net]
  }
  close $channel
  return [list "clock_slew_buffers [llength $inserted] [join $inserted { }]" \
    "clock_slew_nets_left [llength $left] [join $left { }]"]
}
