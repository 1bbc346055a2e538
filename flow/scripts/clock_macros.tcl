# macros: macro master names; pins: their clock pin names; takes each such pin off its net and returns the dbITerms
proc clock_detach_macro_pins {macros pins} {
  set detached {}
  foreach inst [flow_find_insts *] {
    if {[[$inst getMaster] getName] ni $macros} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      $iterm disconnect
      lappend detached $iterm
    }
  }
  return $detached
}

# root: clock net at the port; returns {net points} with the pin centres of each net of the tree that clocks flops or
# clock gates and is reached from the root through buffers alone, so no gated or inverted branch
proc clock_register_leaves {root} {
  set leaves {}
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
                ([$inst findITerm SI] ne "NULL" || [$inst findITerm GCLK] ne "NULL")} {
        incr flops
      }
    }
    if {$flops > 0 && [flow_net_driver $net] ne ""} {
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [clock_iterm_centre $iterm]
      }
      lappend leaves [list $net $points]
    }
  }
  return $leaves
}

# iterm: placed pin; returns the centre of its shapes in database units
proc clock_iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# iterm: dbITerm; returns its late rising arrival in the timer, in ps
proc clock_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# iterms: macro clock pins taken off before the tree; port: clock port; buffer_cell: driver master;
# reach: um beyond the nearest leaf pin that a macro may look; wire_delay: ps per um of the
# buffer's input wire; buffer_delay: ps of the buffer; gives the clock pins of each macro a buffer
# of their own, placed at the pins and fed from the register leaf that brings the macro nearest to
# the mean register arrival, and returns {macro net distance_um arrival_ps} for each.
# The clock must be propagated and the parasitics estimated.
proc clock_attach_macro_pins {iterms port buffer_cell reach wire_delay buffer_delay} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "no clock buffer $buffer_cell"
  }
  set root [[$block findBTerm $port] getNet]
  set leaves [clock_register_leaves $root]
  if {[llength $leaves] == 0} {
    error "no buffered register leaf on the tree of $port"
  }
  # Pins that no clock reaches read as infinite and are left out.
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock pin has an arrival"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set sources [dict create]
  foreach leaf $leaves {
    lassign $leaf net points
    dict set sources [$net getName] [clock_pin_arrival [flow_net_driver $net]]
  }
  set macros [dict create]
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }

  # Each leaf feeds one SRAM at most, so that no leaf's registers slow down.
  set result {}
  set index 0
  set taken [dict create]
  dict for {name pins} $macros {
    lassign [clock_iterm_centre [lindex $pins 0]] x y

    # Nearest pin of each leaf
    set candidates {}
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf net points
      set distance ""
      foreach point $points {
        lassign $point leaf_x leaf_y
        set reach_here [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $units}]
        if {$distance eq "" || $reach_here < $distance} {
          set distance $reach_here
        }
      }
      lappend candidates [list $net $distance]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }

    # The leaf within reach whose estimated arrival at the macro is nearest the mean
    set best ""
    foreach candidate $candidates {
      lassign $candidate net distance
      if {$distance > $nearest + $reach || [dict exists $taken [$net getName]]} {
        continue
      }
      set estimate [expr {[dict get $sources [$net getName]] + $buffer_delay + $wire_delay * $distance}]
      set cost [expr {abs($estimate - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_distance $distance
        set best_estimate $estimate
      }
    }

    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_net_$index"]
    $net setSigType CLOCK
    foreach mterm [$master getMTerms] {
      if {[flow_is_supply $mterm]} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $best
      } else {
        [$buffer findITerm [$mterm getName]] connect $net
      }
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    dict set taken [$best getName] 1

    # The buffer stands at the SRAM's clock pins, which load far more than its
    # input, so the long wire is on the light side. Legalization moves it out of
    # the macro's halo.
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend result [list $name [$best getName] [format %.1f $best_distance] [format %.1f $best_estimate] \
      [format %.1f $target]]
    incr index
  }
  return $result
}
