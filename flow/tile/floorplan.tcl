source $::env(TILE_FLOW)/setup.tcl
load_design netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE FROM THE BANK
# The height stacks the south band, the bank row and the north band, and the width follows
# from the 1.6:1 aspect ratio. The banks stand in one row with 12 um channels, and what is
# left of the width is split into two equal edge margins.
set bank_master [$db findMaster amu_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set channel 12.0
set south_band 48.0
set north_band_min 165.0
set aspect 1.6

# A height on a 0.005 um step keeps the width on the 0.001 um manufacturing grid.
set die_height [flow_snap [expr {$south_band + $bank_height + $north_band_min}] 0.005 up]
set die_width [expr {round($aspect * $die_height * 1000) / 1000.0}]
set north_band [expr {$die_height - $south_band - $bank_height}]
set edge_margin [expr {($die_width - 4 * $bank_width - 3 * $channel) / 2}]
if {$edge_margin < $channel} {
  error "edge margins of [format %.3f $edge_margin] um are narrower than the channels"
}

set die_aspect [expr {$die_width / $die_height}]
if {$die_aspect < 1.59 || $die_aspect > 1.61} {
  error "aspect ratio [format %.4f $die_aspect] is outside 1.59 to 1.61"
}

set core_margin 1.08
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# BANKS
set banks [flow_find_insts amu_bank {^u_bank[0-3]$}]
if {[llength $banks] != 4 || [llength [flow_find_insts amu_bank]] != 4} {
  error "expected the four banks u_bank0 to u_bank3"
}
# Bank origins stand on the 0.048 um M5 pitch, which the bank's pins follow. Each origin is
# rounded down from the one before, so no channel is wider than 12 um.
set pin_pitch 0.048
set bank_x [list [flow_snap $edge_margin $pin_pitch up]]
for {set index 1} {$index < 4} {incr index} {
  lappend bank_x [flow_snap [expr {[lindex $bank_x end] + $bank_width + $channel}] $pin_pitch down]
}
foreach inst $banks {
  set index [string index [$inst getName] end]
  place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $index] $south_band] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# INGRESS SRAMS
# Each port's six SRAMs stand in three pairs under its pins. The fakeregfile pins are on the
# macro's left edge, so the left one of a pair is mirrored and both face a shared pin channel.
set sram_master [$db findMaster fakeregfile_64x64]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set pin_channel 10.0
set north_gap 10.0
set sram_y [expr {$die_height - $north_gap - $sram_height}]

# Hierarchy in a flat netlist shows in instance names, escaped and split by dots or slashes.
proc ingress_port {name} {
  set parts [split [string map {\\ {}} $name] ./]
  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {[string match *ingress* [lindex $parts $i]]} {
      if {[regexp {(\d+)\]?$} [lindex $parts $i] -> port]} {
        return $port
      }
      if {$i > 0 && [regexp {(\d+)\]?$} [lindex $parts $i-1] -> port]} {
        return $port
      }
    }
  }
  return -1
}

set ingress_srams [dict create]
foreach inst [flow_find_insts fakeregfile_64x64] {
  set port [ingress_port [$inst getName]]
  if {$port < 0 || $port > 3} {
    error "SRAM [$inst getName] belongs to no ingress port"
  }
  dict lappend ingress_srams $port [$inst getName]
}
for {set port 0} {$port < 4} {incr port} {
  if {![dict exists $ingress_srams $port] || [llength [dict get $ingress_srams $port]] != 6} {
    error "ingress port $port does not have six SRAMs"
  }
}

# The pairs of a port stand side by side at the end of its bank's width that faces the middle
# of the tile, where the queue control that addresses them is placed. The far end keeps the
# rows for the port's registers.
set pair_width [expr {2 * $sram_width + $pin_channel}]
set pair_gap 4.0
set pair_pitch [expr {$pair_width + $pair_gap}]
set sram_pairs {}
dict for {port names} $ingress_srams {
  set names [lsort -dictionary $names]
  set left_edge [lindex $bank_x $port]
  for {set pair 0} {$pair < 3} {incr pair} {
    if {$left_edge + $bank_width / 2 < $die_width / 2} {
      set centre [expr {$left_edge + $bank_width - $pair_width / 2 - $pair_pitch * (2 - $pair)}]
    } else {
      set centre [expr {$left_edge + $pair_width / 2 + $pair_pitch * $pair}]
    }
    set left_x [expr {$centre - $pin_channel / 2 - $sram_width}]
    set right_x [expr {$centre + $pin_channel / 2}]
    set left [lindex $names [expr {2 * $pair}]]
    set right [lindex $names [expr {2 * $pair + 1}]]
    place_macro -macro_name $left -location [list $left_x $sram_y] -orientation MY
    place_macro -macro_name $right -location [list $right_x $sram_y] -orientation R0
    lappend sram_pairs [list $left $right]
  }
}
foreach inst [flow_find_insts fakeregfile_64x64] {
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# The bank channels and edge margins carry wires between the bands, so they get no logic. The
# middle channel keeps rows under a soft blockage, because the clock enters below it and its
# trunk to the north band needs repeaters on the way. Without them the trunk crossed the bank
# row as one wire with edges of 240 ps. The other channels and the margins get no rows.
set core [$block getCoreArea]
set bank_top [expr {$south_band + $bank_height}]
set middle_low [expr {[lindex $bank_x 1] + $bank_width}]
set middle_high [lindex $bank_x 2]
set channel_rows {}
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($south_band * $dbu) && [$box yMin] < round($bank_top * $dbu)} {
    if {[$box yMin] >= round($south_band * $dbu) && [$box yMax] <= round($bank_top * $dbu)} {
      lappend channel_rows [list [$box yMin] [$row getOrient]]
    }
    odb::dbRow_destroy $row
  }
}
set site_x [$site getWidth]
set channel_x [expr {int(ceil(round(($middle_low + 2.0) * $dbu) / double($site_x))) * $site_x}]
set channel_sites [expr {int((round(($middle_high - 2.0) * $dbu) - $channel_x) / $site_x)}]
set index 0
foreach row $channel_rows {
  lassign $row y orient
  odb::dbRow_create $block "channel_row_$index" $site $channel_x $y $orient HORIZONTAL $channel_sites $site_x
  incr index
}
set channel_edges [list [um [$core xMin]]]
foreach x $bank_x {
  lappend channel_edges $x [expr {$x + $bank_width}]
}
lappend channel_edges [um [$core xMax]]
foreach {low high} $channel_edges {
  set blockage [odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round($south_band * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round($bank_top * $dbu)}]]
  if {$low == $middle_low} {
    $blockage setSoft
  }
}

# Soft blockages keep logic out of the SRAM pin channels but let hold buffers in.
foreach pair $sram_pairs {
  set left [[$block findInst [lindex $pair 0]] getBBox]
  set right [[$block findInst [lindex $pair 1]] getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$right yMax]]
  $blockage setSoft
}

# PASS STAGE COLUMNS
# pass_east runs west to east, so its first stage stands at one third of the width and its
# second at two thirds; pass_west meets them in the opposite order.
proc instances_under {prefix} {
  set members [flow_find_insts * "^$prefix\[./\]"]
  if {$members eq {}} {
    error "no instances under $prefix"
  }
  return $members
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Columns are sized for the scan flops that replace the registers, at 50% utilization.
set column_utilization 0.5
set scan_growth [expr {1.35 / 1.08}]
set column_height [expr {$south_band - $core_margin - 2.0}]
set column_specs [list \
  pass_column_west [expr {$die_width / 3.0}] {u_pass_east0 u_pass_west1} \
  pass_column_east [expr {2.0 * $die_width / 3.0}] {u_pass_east1 u_pass_west0}]
set columns {}
foreach {column centre stages} $column_specs {
  set members {}
  foreach stage $stages {
    lappend members {*}[instances_under $stage]
  }
  set width [expr {[cell_area $members] * $scan_growth / ($column_height * $column_utilization)}]
  set width [expr {0.054 * ceil($width / 0.054)}]
  set low [expr {$centre - $width / 2}]
  set region [odb::dbRegion_create $block $column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($low * $dbu)}] [$core yMin] \
    [expr {round(($low + $width) * $dbu)}] [expr {round(($core_margin + $column_height) * $dbu)}]
  set group [odb::dbGroup_create $region $column]
  foreach inst $members {
    $group addInst $inst
  }
  lappend columns $column $low $width [llength $members]
}

# UNIT FENCES
# Every unit is held to its band, because a cell pulled across the bank row leaves a wire there
# with no row for a repeater. The north band holds two kinds of fence. Port p, the column above
# bank p from just under the SRAM row up to the pins, holds the input register of request port
# p, its SRAMs and the output register of response port p. Control, a box in the middle of the
# band from the banks up to the port columns, holds the rest of both switches and of the four
# ingress units. Their queue control, the oldest-first selectors of all four banks and the loads
# of the head and next registers close one loop in each cycle, so they are kept together, and
# the box is only as wide as the logic needs at 40% utilization. The input register of a port
# takes along the multiplexers that feed it alone. The band outside the fences is left to
# repeaters. The APB block and the core reset synchronizer take the south band between the
# stage columns, beside their pins.
proc logic_area {insts} {
  global scan_growth
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match DFFHQN* [$master getName]]} {
      set cell [expr {$cell * $scan_growth}]
    }
    set area [expr {$area + $cell}]
  }
  return $area
}

proc create_fence {name boxes members} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# The input register of port p is every flop whose D pin a req<p>_flit port drives, with the
# clock gate in front of it.
proc input_register {port} {
  global block
  set members {}
  foreach name [flow_find_ports "req${port}_flit\\\[*\\\]"] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "D"} continue
      set flop [$iterm getInst]
      lappend members $flop
      set driver [flow_net_driver [[$flop findITerm CLK] getNet]]
      if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend members [$driver getInst]
      }
    }
  }
  if {[llength $members] < 352} {
    error "req${port}_flit drives [llength $members] input flops"
  }
  return [lsort -unique $members]
}

# The one-bit registers at the ports of port p (valid, ready and credit, both ways): each flop
# whose D pin an input drives directly or through one gate that feeds flops alone, with that
# gate, and each flop that drives an output directly or through buffers and inverters. In the
# control fence they left 430 um of wire within the port budget.
proc port_control_registers {port} {
  global block
  set members {}
  foreach name [concat [flow_find_ports "req${port}_*"] [flow_find_ports "rsp${port}_*"]] {
    if {[string match *_flit* $name]} continue
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend members $inst
          continue
        }
        if {[$inst getFirstOutput] eq "NULL" || [regexp {^(DFF|SDF|ICG|TIE)} $master] ||
            [[$inst getMaster] isBlock]} continue
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        set flops {}
        set only_flops 1
        foreach load [$output getITerms] {
          if {$load eq [$inst getFirstOutput]} continue
          if {[string match DFF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            lappend flops [$load getInst]
          } else {
            set only_flops 0
          }
        }
        if {$only_flops && $flops ne {}} {
          lappend members $inst {*}$flops
        }
      }
    } else {
      set driver [flow_net_driver $net]
      for {set depth 0} {$depth < 4 && $driver ne ""} {incr depth} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
          lappend members $inst
          break
        }
        if {![regexp {^(BUF|INV)} $master]} break
        lappend members $inst
        set driver [flow_net_driver [[$inst findITerm A] getNet]]
      }
    }
  }
  return [lsort -unique $members]
}

# Cells whose names start with one of the prefixes, which are plain text without escapes.
proc register_group {prefixes expected} {
  global block
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] < $expected} {
    error "[llength $members] cells start with $prefixes, fewer than $expected"
  }
  return $members
}

# Adds to each group the logic cells whose output reaches only that group's cells, walking back
# from the D pins of its flops, so that a data multiplexer stands beside its register.
proc absorb_cones {groups_name} {
  upvar $groups_name groups
  set owner [dict create]
  dict for {name members} $groups {
    foreach inst $members {
      dict set owner [$inst getName] $name
    }
  }
  dict for {name members} $groups {
    set pending {}
    foreach inst $members {
      if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend pending $inst
      }
    }
    while {$pending ne {}} {
      set inst [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [flow_net_driver $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $owner [$source getName]] || [$master isBlock] ||
            [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} continue
        set alone 1
        foreach sink [$net getITerms] {
          if {$sink eq $driver} continue
          set sink_name [[$sink getInst] getName]
          if {![dict exists $owner $sink_name] || [dict get $owner $sink_name] ne $name} {
            set alone 0
            break
          }
        }
        if {!$alone || [llength [$net getBTerms]] > 0} continue
        dict set owner [$source getName] $name
        dict lappend groups $name $source
        lappend pending $source
      }
    }
  }
}

set row_height 0.27
set site_width 0.054
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]

# Column p reaches from the middle of the channel west of bank p to the middle of the one east
# of it, and the outer columns to the core's edges.
set column_edges [list $core_left]
for {set index 1} {$index < 4} {incr index} {
  set middle [expr {([lindex $bank_x $index-1] + $bank_width + [lindex $bank_x $index]) / 2}]
  lappend column_edges [flow_snap $middle $site_width]
}
lappend column_edges $core_right

# The response crossbar stays in the control fence with the rest of the switch, and only its
# output registers go up to the port columns. Taken along with its registers, it drew the four
# banks' response buses up to every port column, so that each port column carried 1,152 wires
# across the top of the band and the trial route overflowed on a tenth of the die.
set data_groups [dict create]
for {set index 0} {$index < 4} {incr index} {
  dict set data_groups port$index [input_register $index]
}
absorb_cones data_groups
for {set index 0} {$index < 4} {incr index} {
  dict lappend data_groups port$index {*}[register_group [list "u_response_switch.g_output\[$index\]."] 288]
  set taken [dict create]
  foreach inst [dict get $data_groups port$index] {
    dict set taken [$inst getName] 1
  }
  foreach inst [port_control_registers $index] {
    if {![dict exists $taken [$inst getName]]} {
      dict lappend data_groups port$index $inst
    }
  }
}

set fenced [dict create]
dict for {name members} $data_groups {
  foreach inst $members {
    dict set fenced [$inst getName] 1
  }
}
set control_members {}
foreach unit {u_request_switch u_response_switch u_ingress0 u_ingress1 u_ingress2 u_ingress3} {
  foreach inst [instances_under $unit] {
    if {![dict exists $fenced [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend control_members $inst
    }
  }
}

# The port columns start 2 um under the SRAM row, the rows that the macros' halo leaves.
set cut_y [flow_snap [expr {$sram_y - 2.0}] $row_height down]
for {set index 0} {$index < 4} {incr index} {
  set left [lindex $column_edges $index]
  set right [lindex $column_edges $index+1]
  create_fence port$index [list [list $left $cut_y $right $core_top]] [dict get $data_groups port$index]
}
set control_utilization 0.40
set control_area [logic_area $control_members]
set control_width [expr {$control_area / ($control_utilization * ($cut_y - $bank_top))}]
if {$control_width > $core_right - $core_left} {
  error "control needs [format %.1f $control_width] um of width, more than the band"
}
set control_left [flow_snap [expr {$die_width / 2 - $control_width / 2}] $site_width]
set control_right [flow_snap [expr {$die_width / 2 + $control_width / 2}] $site_width]
create_fence control [list [list $control_left $bank_top $control_right $cut_y]] $control_members

foreach {column low width count} $columns {
  if {$column eq "pass_column_west"} {
    set west_column_end [expr {$low + $width}]
  } else {
    set east_column_start $low
  }
}
set south_members [concat [instances_under u_apb_regs] [instances_under u_reset_sync]]
set south_box [list [flow_snap [expr {$west_column_end + 2.0}] $site_width] $core_bottom \
  [flow_snap [expr {$east_column_start - 2.0}] $site_width] $south_band]
create_fence south [list $south_box] $south_members

# Inverters and buffers that synthesis left between the units belong to none. Each joins the
# fence that holds most of the cells on its nets, in rounds, so that a chain of them follows its
# ends.
proc join_neighbours {} {
  global block
  for {set round 0} {$round < 4} {incr round} {
    set joined 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} continue
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict incr votes [$group getName]
          }
        }
      }
      if {[dict size $votes] == 0} continue
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      [$block findGroup $best] addInst $inst
      incr joined
    }
    if {$joined == 0} break
  }
}
join_neighbours

# Free area of each fence, without the SRAMs and their pin channels.
set sram_blocked [expr {6 * 2 * $sram_width * $sram_height + 3 * $pin_channel * $sram_height}]
set fences {}
for {set index 0} {$index < 4} {incr index} {
  set width [expr {[lindex $column_edges $index+1] - [lindex $column_edges $index]}]
  lappend fences port$index [logic_area [dict get $data_groups port$index]] \
    [expr {$width * ($core_top - $cut_y) - $sram_blocked}]
}
lappend fences control $control_area [expr {($control_right - $control_left) * ($cut_y - $bank_top)}]
lassign $south_box x0 y0 x1 y1
lappend fences south [logic_area $south_members] [expr {($x1 - $x0) * ($y1 - $y0)}]

# PINS
source $::env(TILE_FLOW)/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# RESET BYPASS
source $::env(TILE_FLOW)/reset_mux.tcl

# SCAN FLOPS
source $::env(TILE_FLOW)/scan_swap.tcl

# FLOORPLAN RECORD
set record [open $reports/floorplan.txt w]
puts $record "bank outline [format {%.3f x %.3f} $bank_width $bank_height] um"
puts $record "die height $south_band + [format %.3f $bank_height] + $north_band_min, rounded up = [format %.3f $die_height] um"
puts $record "die width $aspect x [format %.3f $die_height] = [format %.3f $die_width] um, edge margins (W - 4 x [format %.3f $bank_width] - 3 x $channel) / 2 = [format %.3f $edge_margin] um"
puts $record "aspect [format %.4f [expr {$die_width / $die_height}]]"
puts $record "south band $south_band um, banks [format %.3f $south_band] to [format %.3f $bank_top] um, north band [format %.3f $north_band] um"
puts $record "bank origins x [join [lmap x $bank_x {format %.3f $x}] { }] um"
set gaps {}
for {set index 1} {$index < 4} {incr index} {
  lappend gaps [format %.3f [expr {[lindex $bank_x $index] - [lindex $bank_x $index-1] - $bank_width}]]
}
puts $record "bank channels $gaps um, edge margins [format %.3f [lindex $bank_x 0]] and [format %.3f [expr {$die_width - [lindex $bank_x 3] - $bank_width}]] um"
puts $record "SRAM row y [format %.3f $sram_y] to [format %.3f [expr {$sram_y + $sram_height}]] um, pin channel $pin_channel um"
puts $record "control x [format %.3f $control_left] to [format %.3f $control_right] um, y [format %.3f $bank_top] to [format %.3f $cut_y] um, port columns above"
puts $record "column edges x [join [lmap x $column_edges {format %.3f $x}] { }] um"
foreach {fence area free} $fences {
  puts $record [format "fence %-9s cells %8.1f um2 of %8.1f um2 free, %4.1f%%" $fence $area $free [expr {100.0 * $area / $free}]]
}
foreach {column low width count} $columns {
  puts $record "$column x [format %.3f $low] to [format %.3f [expr {$low + $width}]] um, $count instances"
}
close $record

flow_save_stage $results 1_floorplan
