# THRESHOLD VOLTAGE RECOVERY
# Repair sizes all cells together before detailed routing and swaps many to SLVT on paths that
# met, which took the routed tile to 40% SLVT cells against the specification's 35%. Cells
# whose worst setup slack at SS stands over a threshold go back to the LVT cell of the same
# size and pins, in rounds of falling thresholds, until the share is under the aim. A round that
# worsens the worst or total setup slack at SS by more than its tolerance is taken back, and the
# recovery ends there.

# Share of SLVT among the standard cells, physical cells left out: {cells slvt}
proc vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Worst setup slack at any output pin of an instance, in ps.
proc vt_inst_slack {inst corner} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# aim_pct: share to reach; thresholds: slack in ps above which a cell is swapped, one a round;
# wns_tolerance_ps, tns_tolerance_pct: how far a round may worsen setup at the corner.
proc vt_recover {corner aim_pct thresholds wns_tolerance_ps tns_tolerance_pct} {
  set db [ord::get_db]
  set lines {}
  lassign [vt_share] cells slvt
  lappend lines [format "start cells %d slvt %d share %.1f%%" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  foreach threshold $thresholds {
    if {100.0 * $slvt / max(1, $cells) <= $aim_pct} {
      break
    }
    set wns [worst_slack -max -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    # All slacks are read before any cell changes, so that the timing is updated once.
    set chosen {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
        continue
      }
      if {[vt_inst_slack $inst $corner] <= $threshold} {
        continue
      }
      set lvt [string range $name 0 end-2]L
      if {[$db findMaster $lvt] ne "NULL"} {
        lappend chosen [list [$inst getName] $name $lvt]
      }
    }
    set swapped {}
    foreach item $chosen {
      lassign $item inst_name slvt_master lvt_master
      replace_cell $inst_name $lvt_master
      lappend swapped [list $inst_name $slvt_master]
    }
    set new_wns [worst_slack -max -corner $corner]
    set new_tns [total_negative_slack -max -corner $corner]
    set tns_limit [expr {$tns - abs($tns) * $tns_tolerance_pct / 100.0}]
    if {$new_wns < $wns - $wns_tolerance_ps || $new_tns < $tns_limit} {
      foreach item $swapped {
        replace_cell [lindex $item 0] [lindex $item 1]
      }
      lappend lines [format "threshold %.0f ps: %d cells, WNS %.1f to %.1f ps, TNS %.0f to %.0f ps, taken back" \
        $threshold [llength $swapped] $wns $new_wns $tns $new_tns]
      break
    }
    lassign [vt_share] cells slvt
    lappend lines [format "threshold %.0f ps: %d cells to LVT, WNS %.1f to %.1f ps, TNS %.0f to %.0f ps, share %.1f%%" \
      $threshold [llength $swapped] $wns $new_wns $tns $new_tns [expr {100.0 * $slvt / max(1, $cells)}]]
  }
  lassign [vt_share] cells slvt
  lappend lines [format "end cells %d slvt %d share %.1f%%" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  return $lines
}
