# Hangs the ingress SRAMs' clock pins on the register tree after it is built. Each SRAM gets
# a buffer of its own at its clock pins, fed from an ungated leaf of the tree: the leaf within
# reach of the nearest one whose estimated arrival at the SRAM comes closest to the mean of the
# registers. Most port registers sit behind clock gates, so the nearest ungated leaf can lie
# 100 um away, and up to share SRAMs may hang on one leaf. Needs clock_macros.tcl, a propagated
# clock and estimated parasitics. Returns {sram leaf distance_um estimate_ps target_ps}.
proc clock_attach_srams {iterms port buffer_cell reach wire_delay buffer_delay share} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "no clock buffer $buffer_cell"
  }
  set leaves [clock_register_leaves [[$block findBTerm $port] getNet]]
  if {[llength $leaves] == 0} {
    error "no ungated leaf on the tree of $port"
  }

  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set sources [dict create]
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    dict set sources [$net getName] [clock_pin_arrival [flow_net_driver $net]]
  }

  set macros [dict create]
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }

  set result {}
  set index 0
  set load [dict create]
  dict for {name pins} $macros {
    lassign [clock_iterm_centre [lindex $pins 0]] x y

    # Nearest pin of each leaf with room left
    set candidates {}
    set nearest ""
    foreach leaf $leaves {
      lassign $leaf net points
      if {[dict exists $load [$net getName]] && [dict get $load [$net getName]] >= $share} continue
      set distance ""
      foreach point $points {
        lassign $point leaf_x leaf_y
        set here [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / $units}]
        if {$distance eq "" || $here < $distance} {
          set distance $here
        }
      }
      lappend candidates [list $net $distance]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$candidates eq {}} {
      error "no leaf of $port has room for SRAM $name"
    }

    set best ""
    foreach candidate $candidates {
      lassign $candidate net distance
      if {$distance > $nearest + $reach} continue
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
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    dict incr load [$best getName]

    # The buffer stands at the SRAM's clock pins, which load far more than its input, so the
    # long wire is on the light side. Legalization moves it out of the macro's halo.
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend result [list $name [$best getName] [format %.1f $best_distance] [format %.1f $best_estimate] \
      [format %.1f $target]]
    incr index
  }
  return $result
}
