# Pins are placed in order along an edge, each on the nearest free track of its layer at or
# beyond its aim and at least gap tracks from the one before. A pin pushed past limit (um) is
# an error, since it would leave its band.
proc place_edge_pins {edge layer aims gap limit} {
  global block dbu die_width die_height
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set next -1
  foreach aim [lsort -real -index 1 $aims] {
    lassign $aim name position
    set track [expr {max($next, round(($position * $dbu - $origin) / double($step)))}]
    set next [expr {$track + $gap}]
    set along [expr {($origin + $track * $step) / double($dbu)}]
    if {$along > $limit} {
      error "pin $name on $layer lands at $along um, past $limit um"
    }
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

proc spread {names low high} {
  set count [llength $names]
  set aims {}
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {$count == 1 ? 0.5 : $i / double($count - 1)}]
    lappend aims [list [lindex $names $i] [expr {$low + ($high - $low) * $fraction}]]
  }
  return $aims
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# NORTH EDGE
# Port p's request and response pins lie within bank p's width, the two flits merged by bit
# position, and alternate between M5 and M7.
for {set port 0} {$port < 4} {incr port} {
  set merged {}
  set i 0
  foreach bit [bus req${port}_flit 352] {
    lappend merged [list $bit [expr {$i / 352.0}]]
    incr i
  }
  set i 0
  foreach bit [bus rsp${port}_flit 288] {
    lappend merged [list $bit [expr {($i + 0.5) / 288.0}]]
    incr i
  }
  set names [list req${port}_valid req${port}_ready req${port}_credit rsp${port}_valid rsp${port}_ready rsp${port}_credit]
  foreach entry [lsort -real -index 1 $merged] {
    lappend names [lindex $entry 0]
  }
  set low [expr {[lindex $bank_x $port] + 1.0}]
  set high [expr {[lindex $bank_x $port] + $bank_width - 1.0}]
  set lower {}
  set upper {}
  foreach {first second} $names {
    lappend lower $first
    lappend upper $second
  }
  # The one-bit pins lead the list, so they stand at the end of the port that faces the middle
  # of the tile, nearest the switches.
  if {[lindex $bank_x $port] + $bank_width / 2 < $die_width / 2} {
    set lower [lreverse $lower]
    set upper [lreverse $upper]
  }
  set bank_edge [expr {[lindex $bank_x $port] + $bank_width}]
  place_edge_pins north M5 [spread $lower $low $high] 2 $bank_edge
  place_edge_pins north M7 [spread $upper $low $high] 2 $bank_edge
}

# WEST AND EAST EDGES
# Bit i of a pass-through bus is at one height on both edges, so abutted tiles join. pass_east
# takes M4 and pass_west M6, at one track or more apart.
set side_low [expr {$core_margin + 0.5}]
set side_high [expr {$south_band - 1.5}]
set side_limit [expr {$south_band - 0.5}]
place_edge_pins west M4 [spread [bus pass_east_in 512] $side_low $side_high] 1 $side_limit
place_edge_pins east M4 [spread [bus pass_east_out 512] $side_low $side_high] 1 $side_limit
place_edge_pins west M6 [spread [bus pass_west_out 512] $side_low $side_high] 1 $side_limit
place_edge_pins east M6 [spread [bus pass_west_in 512] $side_low $side_high] 1 $side_limit

# SOUTH EDGE
# Clock and reset enter at the middle, APB beside them, and each bank's scan bits below it.
source $::env(TILE_FLOW)/scan_trace.tcl
lassign [scan_chain_split] west_chains east_chains apb_chain
set middle [expr {$die_width / 2}]
set south [list \
  [list clk $middle] [list rst_n [expr {$middle + 1}]] \
  [list scan_en [expr {$middle + 2}]] [list test_mode [expr {$middle + 3}]] \
  [list pclk [expr {$middle - 1}]] [list presetn [expr {$middle - 2}]] \
  [list "scan_in\[$apb_chain\]" [expr {$middle - 47}]] [list "scan_out\[$apb_chain\]" [expr {$middle - 46.5}]]]
set apb [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr]
lappend south {*}[spread $apb [expr {$middle - 45}] [expr {$middle - 4}]]
# The top's core chains end in the pass stage columns, so their scan ports stand below those
# columns.
foreach {column low width count} $columns {
  set centre [expr {$low + $width / 2}]
  set chains [expr {$column eq "pass_column_west" ? $west_chains : $east_chains}]
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set reach [expr {0.25 * [llength $names]}]
  lappend south {*}[spread $names [expr {$centre - $reach}] [expr {$centre + $reach}]]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set names {}
  foreach bit [bank_scan_bits u_bank$bank] {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set left [lindex $bank_x $bank]
  lappend south {*}[spread $names [expr {$left + 10}] [expr {$left + $bank_width - 10}]]
}
place_edge_pins south M5 $south 2 [expr {$die_width - 1}]

# Abutted tiles join only where both edges have bit i at the same height.
proc pin_height {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set bit 0} {$bit < 512} {incr bit} {
  foreach {west east} {pass_east_in pass_east_out pass_west_out pass_west_in} {
    if {[pin_height "$west\[$bit\]"] != [pin_height "$east\[$bit\]"]} {
      error "$west\[$bit\] and $east\[$bit\] are at different heights"
    }
  }
}

# Every port must have been placed.
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$bterm getFirstPinPlacementStatus]] < 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}
