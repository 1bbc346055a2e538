# The bank's timing view gives the insertion delay from its clk pin to its earliest and latest
# register as min_clock_tree_path and max_clock_tree_path tables over the input slew. The
# middle of the two, at the slew seen at the pin, is taken as the bank's own insertion delay.
proc liberty_clock_tree_tables {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel

  set templates [dict create]
  foreach {all name body} [regexp -all -inline {lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
      dict set templates $name [split [string map {{ } {}} $index] ,]
    }
  }

  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin(clk)} $text]
  }
  if {$start < 0} {
    error "$path has no clk pin"
  }
  set tables [dict create]
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0} {
      error "$path has no $kind table on clk"
    }
    set rest [string range $text $at [expr {$at + 2000}]]
    if {![regexp {cell_rise\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $rest -> template values]} {
      error "$path: the $kind table of clk cannot be read"
    }
    if {![dict exists $templates $template]} {
      error "$path: no index for template $template"
    }
    dict set tables $kind [list [dict get $templates $template] [split [string map {{ } {}} $values] ,]]
  }
  return $tables
}

# Linear between the table's points, held at its ends.
proc table_value {table slew} {
  lassign $table index values
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index $i-1]
    set high [lindex $index $i]
    if {$slew <= $high} {
      set fraction [expr {($slew - $low) / double($high - $low)}]
      return [expr {[lindex $values $i-1] + $fraction * ([lindex $values $i] - [lindex $values $i-1])}]
    }
  }
  return [lindex $values end]
}

# Register clock pins on the top that launch into or capture from one bank.
proc bank_neighbour_clock_pins {bank} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $bank/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    if {[get_full_name $inst] eq $bank} continue
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate is_register_clock]} {
        dict set found [get_full_name $candidate] $candidate
      }
    }
  }
  return [dict values $found]
}

# corner: ss or ff; returns one line a bank with the clk pin arrival, the bank's insertion delay,
# their sum and the mean arrival at the top registers that talk to the bank, in ps. The lead is
# the sum less that mean, so a positive lead means the bank's registers are clocked late.
proc clock_bank_balance {corner} {
  set library $::env(TILE_BANK_LIB_[string toupper $corner])
  set tables [liberty_clock_tree_tables $library]
  set lines [list [format "%-8s %-6s %9s %8s %9s %9s %9s %6s %7s" bank corner pin_ps slew_ps bank_ps sum_ps top_ps pins lead_ps]]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pin [get_pins $bank/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set internal [expr {([table_value [dict get $tables min_clock_tree_path] $slew] +
      [table_value [dict get $tables max_clock_tree_path] $slew]) / 2.0}]
    set top_pins [bank_neighbour_clock_pins $bank]
    if {[llength $top_pins] == 0} {
      error "no top register talks to $bank"
    }
    set sum 0.0
    foreach top_pin $top_pins {
      set sum [expr {$sum + [get_property $top_pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $top_pins]}]
    lappend lines [format "%-8s %-6s %9.1f %8.1f %9.1f %9.1f %9.1f %6d %7.1f" $bank $corner $arrival $slew \
      $internal [expr {$arrival + $internal}] $mean [llength $top_pins] [expr {$arrival + $internal - $mean}]]
  }
  return $lines
}

# The tree builder does not count the banks' own insertion delay, so the bank clock pins leave
# the net while the register tree is built, and each is then driven from the clock port by a
# chain of buffers of its own that brings the bank's registers to the mean of the top registers
# that talk to it.
proc clock_detach_banks {} {
  set detached {}
  foreach inst [flow_find_insts amu_bank] {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no clock pin on a net"
    }
    $iterm disconnect
    lappend detached $iterm
  }
  return $detached
}

# Places count buffers of a chain evenly along the way from (x0, y0) to (x1, y1), first up to the
# middle of the south band, then across and up to the pin, and wires it from net to the pin. The
# first buffer stands at the port, so that the port's own net stays short.
proc clock_bank_chain {name net iterm count buffer_cell x0 y0 x1 y1 lane} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set legs [list [expr {abs($lane - $y0)}] [expr {abs($x1 - $x0)}] [expr {abs($y1 - $lane)}]]
  set length [tcl::mathop::+ {*}$legs]
  set cells {}
  set nets {}
  set input $net
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$count == 1 ? $length : $length * $i / double($count - 1)}]
    if {$along <= [lindex $legs 0]} {
      set x $x0
      set y [expr {$y0 + ($lane > $y0 ? 1 : -1) * $along}]
    } elseif {$along <= [lindex $legs 0] + [lindex $legs 1]} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - [lindex $legs 0])}]
      set y $lane
    } else {
      set x $x1
      set y [expr {$lane + ($y1 > $lane ? 1 : -1) * ($along - [lindex $legs 0] - [lindex $legs 1])}]
    }
    set buffer [odb::dbInst_create $block $master "${name}_buffer_$i"]
    set output [odb::dbNet_create $block "${name}_net_$i"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    lappend nets $output
    set input $output
  }
  $iterm connect $input
  return [list $cells $nets]
}

proc clock_remove_chain {chain iterm} {
  lassign $chain cells nets
  $iterm disconnect
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# iterms: the bank clock pins taken off before the tree; port: clock port; tolerance: ps. Runs
# at the slow corner with the clock propagated, and legalizes each chain before timing it.
proc clock_hang_banks {iterms port buffer_cell tolerance} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set tables [liberty_clock_tree_tables $::env(TILE_BANK_LIB_SS)]
  set port_term [$block findBTerm $port]
  set port_net [$port_term getNet]
  set box [[lindex [$port_term getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane [expr {round(24.0 * $units)}]
  set port_arrival [get_property [get_ports $port] arrival_max_rise]

  foreach iterm $iterms {
    set bank [[$iterm getInst] getName]
    lassign [clock_iterm_centre $iterm] x1 y1
    # The last buffer stands just under the bank, in the south band's top rows.
    set y1 [expr {[[[$iterm getInst] getBBox] yMin] - round(1.5 * $units)}]
    set top_pins [bank_neighbour_clock_pins $bank]
    set sum 0.0
    foreach pin $top_pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $top_pins]}]

    # Each pass sets the chain's length from the lead of the last one.
    set stage_delay 25.0
    set internal [expr {([table_value [dict get $tables min_clock_tree_path] 30.0] +
      [table_value [dict get $tables max_clock_tree_path] 30.0]) / 2.0}]
    set count [expr {max(1, round(($mean - $internal - $port_arrival) / $stage_delay))}]
    set tried {}
    set best {}
    for {set pass 0} {$pass < 10} {incr pass} {
      set chain [clock_bank_chain "bank_clock_$bank" $port_net $iterm $count $buffer_cell $x0 $y0 $x1 $y1 $lane]
      join_fences
      detailed_placement
      estimate_parasitics -placement
      set pin [get_pins $bank/clk]
      set arrival [get_property $pin arrival_max_rise]
      set internal [expr {([table_value [dict get $tables min_clock_tree_path] [get_property $pin slew_max_rise]] +
        [table_value [dict get $tables max_clock_tree_path] [get_property $pin slew_max_rise]]) / 2.0}]
      set lead [expr {$arrival + $internal - $mean}]
      dict set tried $count $lead
      if {$best eq {} || abs($lead) < abs([dict get $tried $best])} {
        set best $count
      }
      set stage_delay [expr {max(5.0, ($arrival - $port_arrival) / $count)}]
      set step [expr {round(-$lead / $stage_delay)}]
      if {abs($lead) <= $tolerance || $step == 0 || [dict exists $tried [expr {$count + $step}]] ||
          $pass == 9} break
      clock_remove_chain $chain $iterm
      set count [expr {max(1, $count + $step)}]
    }

    # The chain that came closest stays.
    if {$count != $best} {
      clock_remove_chain $chain $iterm
      set count $best
      clock_bank_chain "bank_clock_$bank" $port_net $iterm $count $buffer_cell $x0 $y0 $x1 $y1 $lane
      join_fences
      detailed_placement
      estimate_parasitics -placement
      set lead [dict get $tried $best]
    }
    puts [format "bank %s chain of %d buffers, lead %.1f ps" $bank $count $lead]
  }
}

# tolerance and stage: ps; passes: rounds. After the global route the top registers' clock
# comes later than the estimate on the placement foretold, while the banks' chains run along the
# south band and change little, so each bank whose registers lead the top registers that talk to
# it by more than tolerance gets more buffers in front of its clock pin, beside the chain's last
# buffer. The first round takes stage as the delay of one buffer; each later round takes the
# delay that the bank's chain gave, removes it and puts in one of the length that this asks for.
# The design is globally routed, and each round's new nets are routed incrementally. Returns
# one line a round and bank.
proc clock_bank_lead {bank tables} {
  set pin [get_pins $bank/clk]
  set internal [expr {([table_value [dict get $tables min_clock_tree_path] [get_property $pin slew_max_rise]] +
    [table_value [dict get $tables max_clock_tree_path] [get_property $pin slew_max_rise]]) / 2.0}]
  set sum 0.0
  set top_pins [bank_neighbour_clock_pins $bank]
  foreach top_pin $top_pins {
    set sum [expr {$sum + [get_property $top_pin arrival_max_rise]}]
  }
  return [expr {[get_property $pin arrival_max_rise] + $internal - $sum / [llength $top_pins]}]
}

proc clock_extend_bank_chains {buffer_cell tolerance stage passes} {
  set block [ord::get_db_block]
  set tables [liberty_clock_tree_tables $::env(TILE_BANK_LIB_SS)]
  set lines {}
  set first [dict create]
  set counts [dict create]
  foreach inst [flow_find_insts amu_bank] {
    dict set first [$inst getName] [clock_bank_lead [$inst getName] $tables]
    dict set counts [$inst getName] 0
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    global_route -start_incremental
    set changed 0
    foreach inst [flow_find_insts amu_bank] {
      set bank [$inst getName]
      set lead [clock_bank_lead $bank $tables]
      set lead0 [dict get $first $bank]
      set count [dict get $counts $bank]
      set want $count
      if {$count == 0 && $lead < -$tolerance} {
        set want [expr {int(round(-$lead / $stage))}]
      } elseif {$count > 0 && abs($lead) > $tolerance && $lead != $lead0} {
        set delay [expr {($lead - $lead0) / $count}]
        set want [expr {$delay > 0 ? max(0, int(round(-$lead0 / $delay))) : $count}]
      }
      lappend lines [format "round %d %s lead %.1f ps with %d buffers, %d wanted" $pass $bank $lead $count $want]
      if {$want == $count} continue
      set iterm [$inst findITerm clk]
      # The chain of the last round goes: its buffers are taken out and their nets joined.
      for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set buffer [$block findInst "bank_clock_gr_${bank}_$i"]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load getInst] eq $buffer} continue
          $load disconnect
          $load connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      set driver [flow_net_driver [$iterm getNet]]
      lassign [[$driver getInst] getLocation] x y
      clock_chain_before "bank_clock_gr_$bank" $iterm $want $buffer_cell
      for {set i 0} {$i < $want} {incr i} {
        [$block findInst "bank_clock_gr_${bank}_$i"] setLocation $x $y
      }
      dict set counts $bank $want
      incr changed
    }
    if {$changed > 0} {
      join_fences
      detailed_placement
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$changed == 0} break
  }
  foreach inst [flow_find_insts amu_bank] {
    lappend lines [format "final %s lead %.1f ps with %d buffers" [$inst getName] \
      [clock_bank_lead [$inst getName] $tables] [dict get $counts [$inst getName]]]
  }
  return $lines
}
