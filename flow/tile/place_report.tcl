set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# BANDS
set bank_low $core_high
set bank_high $core_low
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amu_bank"} continue
  set box [$inst getBBox]
  set bank_low [expr {min($bank_low, [$box yMin] / double($dbu))}]
  set bank_high [expr {max($bank_high, [$box yMax] / double($dbu))}]
}
set bands [list south $core_low $bank_low banks $bank_low $bank_high north $bank_high $core_high]

proc band_of {y} {
  global bands
  foreach {band low high} $bands {
    if {$y >= $low && $y < $high} {
      return $band
    }
  }
  return north
}

set cell_area [dict create south 0.0 banks 0.0 north 0.0]
set macro_area [dict create south 0.0 banks 0.0 north 0.0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
  set band [band_of [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  if {[$master isBlock]} {
    dict set macro_area $band [expr {[dict get $macro_area $band] + $area}]
    continue
  }
  dict set cell_area $band [expr {[dict get $cell_area $band] + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set record [open $reports/place_utilization.txt w]
puts $record [format "%-6s %9s %9s %10s %10s %6s" band low_um high_um cells_um2 free_um2 util]
foreach {band low high} $bands {
  set free [expr {($high - $low) * ($core_right - $core_left) - [dict get $macro_area $band]}]
  set used [dict get $cell_area $band]
  puts $record [format "%-6s %9.3f %9.3f %10.1f %10.1f %5.1f%%" $band $low $high $used $free [expr {100.0 * $used / $free}]]
}
puts $record [format "SLVT cells %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# FENCES
# A fence's free area leaves out the macros and placement blockages inside its boxes.
proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
puts $record ""
puts $record [format "%-18s %7s %10s %10s %6s %8s" fence cells cells_um2 free_um2 util outside]
foreach region [$block getRegions] {
  set free 0.0
  foreach box [$region getBoundaries] {
    set free [expr {$free + double([$box getDX]) * [$box getDY]}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      set free [expr {$free - [overlap $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]}]
    }
  }
  set free [expr {$free / ($dbu * $dbu)}]
  set area 0.0
  set count 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set bbox [$inst getBBox]
      set area [expr {$area + [$bbox getDX] * double([$bbox getDY]) / ($dbu * $dbu)}]
      incr count
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] &&
            [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  puts $record [format "%-18s %7d %10.1f %10.1f %5.1f%% %8d" [$region getName] $count $area $free \
    [expr {100.0 * $area / $free}] $outside]
}
close $record

# SCAN CHAINS
source $::env(TILE_FLOW)/scan_trace.tcl
set record [open $reports/place_scan.txt w]
set longest 0
foreach chain [top_scan_bits] {
  set flops [trace_chain $chain]
  set roots [lsort -unique [lmap inst $flops {clock_root [[$inst findITerm CLK] getNet]}]]
  puts $record "chain $chain flops [llength $flops] clocks $roots"
  set longest [expr {max($longest, [llength $flops])}]
  if {[llength $roots] != 1} {
    error "chain $chain mixes clocks $roots"
  }
}

# The scan enable tree is walked from the port through the buffers and inverters that repair
# added.
set pending [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set sinks 0
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [[$inst getFirstOutput] getNet]
    } else {
      incr sinks
    }
  }
}
puts $record "longest chain $longest flops"
puts $record "scan_en tree $buffers buffers, $sinks sinks"
close $record
