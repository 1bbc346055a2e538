set load_stage ""
source flow/bank/setup.tcl
source flow/scripts/scan_swap.tcl

# OUTLINE
# The core is sized for the netlist as it will stand after the scan swap, so
# the starting utilization holds for the cells that placement actually sees.
set macro_area [flow_cell_area 1]
set netlist_area [flow_cell_area 0]
set cell_area [flow_cell_area 0 $scan_swap_map]
set core_target [expr {($macro_area + $cell_area) / $start_utilization}]
set width_target [expr {sqrt($core_target / $height_over_width)}]
set sites [expr {round($width_target / $site_width)}]
set rows [expr {round($width_target * $height_over_width / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set lane_cell [lindex $macro_cells 0]
set lanes [dict create]
foreach inst [flow_find_insts $lane_cell $lane_macro_pattern] {
  regexp -- $lane_macro_pattern [$inst getName] -> lane
  if {[dict exists $lanes $lane]} {
    error "two lane SRAMs carry lane number $lane: [$inst getName]"
  }
  dict set lanes $lane $inst
}
if {[dict size $lanes] != $lane_count} {
  error "found [dict size $lanes] lane SRAMs, expected $lane_count"
}
set pending {}
foreach inst [flow_find_insts $pending_macro_cell] {
  if {![regexp -- $lane_macro_pattern [$inst getName]]} {
    lappend pending $inst
  }
}
set assembly [flow_find_insts $assembly_macro_cell]
if {[llength $pending] != $pending_macro_count || [llength $assembly] != $assembly_macro_count} {
  error "found [llength $pending] pending and [llength $assembly] assembly SRAMs"
}

set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

# North row: pending queue under the request pins, assembly under the
# response pins, in pairs whose pin edges face a shared channel (MY, R0).
set row [concat $pending $assembly]
set row_width 0.0
foreach inst $row {
  set row_width [expr {$row_width + [lindex [flow_master_size $inst] 0]}]
}
set pair_count [expr {[llength $row] / 2}]
set pin_channel [flow_snap [expr {($core_width - $row_width) / $pair_count}] $site_width down]
if {$pin_channel < $min_pin_channel} {
  error "north row pin channels of $pin_channel um are under $min_pin_channel um"
}
set x $core_x0
set row_bottom $core_y1
set channels {}
set mouths {}
foreach {left right} $row {
  lassign [flow_master_size $left] left_width left_height
  lassign [flow_master_size $right] right_width right_height
  set left_y [flow_snap [expr {$core_y1 - $left_height}] $macro_y_step down]
  set right_y [flow_snap [expr {$core_y1 - $right_height}] $macro_y_step down]
  flow_place_macro $left $x $left_y MY $halo
  set channel_x0 [expr {$x + $left_width}]
  set channel_x1 [expr {$channel_x0 + $pin_channel}]
  flow_place_macro $right $channel_x1 $right_y R0 $halo
  set channel_y0 [expr {max($left_y, $right_y)}]
  lappend channels [list $channel_x0 $channel_y0 $channel_x1 $core_y1]
  lappend mouths [list $channel_x0 [expr {min($left_y, $right_y)}] $channel_x1 $channel_y0]
  set row_bottom [expr {min($row_bottom, $channel_y0)}]
  set x [expr {$channel_x1 + $right_width}]
}

# Lane columns: stacked from the south edge, lane 0 at the top of the west
# column, pins facing the centre (west column MY, east column R0). The columns
# stand a little above the core's edge, because the router could not reach
# the lowest pin of a macro set right on it.
set per_column [expr {$lane_count / 2}]
set column_top $core_y0
foreach lane [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $lane]
  lassign [flow_master_size $inst] width height
  set column [expr {$lane / $per_column}]
  set slot [expr {$per_column - 1 - $lane % $per_column}]
  set y [expr {[flow_snap [expr {$core_y0 + $column_lift}] $macro_y_step up] + $slot * $height}]
  if {$column == 0} {
    flow_place_macro $inst $core_x0 $y MY $halo
  } else {
    flow_place_macro $inst [expr {$core_x1 - $width}] $y R0 $halo
  }
  set column_top [expr {max($column_top, $y + $height)}]
}

# BLOCKAGES
# The pin channels are left to the SRAM wires. Their rows are narrower than
# a tapped row can be, and the tap stage drops them.
foreach channel $channels {
  create_blockage -region $channel
}

# Every SRAM wire of a pair leaves its channel at the row's lower edge, so
# the cells under each mouth are thinned out to leave the wires room.
lassign $pin_mouth mouth_margin mouth_depth mouth_density
# They start below the halo, where the rows run whole and hold no end caps.
foreach mouth $mouths {
  lassign $mouth x0 low_y x1
  set top [expr {[flow_snap [expr {$low_y - $macro_halo - $core_y0}] $row_height down] + $core_y0 - $row_height}]
  create_blockage -region [list [expr {$x0 - $mouth_margin}] [expr {$top - $mouth_depth}] \
    [expr {$x1 + $mouth_margin}] $top] -max_density $mouth_density
}
set column_gap [expr {$row_bottom - $column_top - 2 * $macro_halo}]

# TIES AND SCAN FLOPS
# Each constant pin gets its own tie cell, so that the SRAM write masks are
# not wired from one tie across the bank.
set ties_before [llength [flow_find_insts TIE*]]
repair_tie_fanout -separation $tie_separation
set ties [expr {[llength [flow_find_insts TIE*]] - $ties_before}]
set swapped [scan_swap_flops $scan_swap_map $scan_enable_port]

# PINS
set middle [expr {$die_width / 2.0}]
set edge_start $core_x0
set edge_end $core_x1
set request {}
foreach pattern $request_ports {
  lappend request {*}[flow_find_ports $pattern]
}
set response {}
foreach pattern $response_ports {
  lappend response {*}[flow_find_ports $pattern]
}
flow_place_pin_row $request north $north_pin_layer $edge_start $middle
flow_place_pin_row $response north $north_pin_layer $middle $edge_end

# Scan pins stand below the strip that each chain will fill; the clock and
# the other controls sit at the middle of the south edge.
set scan_chains [flow_bus_width $scan_in_port]
set strip [expr {$core_width / double($scan_chains)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_bit + $chain}]
  set centre [expr {$core_x0 + ($chain + 0.5) * $strip}]
  flow_place_pin_row [list $scan_in_port\[$bit\] $scan_out_port\[$bit\]] south $south_pin_layer \
    [expr {$centre - 1.0}] [expr {$centre + 1.0}]
}
set controls [list clk]
foreach pattern $south_control_ports {
  lappend controls {*}[flow_find_ports $pattern]
}
flow_place_pin_row $controls south $south_pin_layer [expr {$middle - 1.5}] [expr {$middle + 1.5}]

# REPORT
set placed_area [expr {[flow_cell_area 0] + [flow_cell_area 1]}]
flow_write_lines $reports/1_floorplan.txt [list \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "cell_area_netlist_um2 %.1f" $netlist_area] \
  [format "cell_area_scan_um2 %.1f" $cell_area] \
  [format "core_target_um2 %.1f" $core_target] \
  [format "core_um %.3f %.3f" $core_width $core_height] \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "aspect %.3f" [expr {max($die_width, $die_height) / min($die_width, $die_height)}]] \
  [format "start_utilization_pct %.2f" [expr {100.0 * $placed_area / ($core_width * $core_height)}]] \
  [format "pin_channel_um %.3f" $pin_channel] \
  [format "column_gap_um %.3f" $column_gap] \
  "tie_cells_added $ties" \
  "scan_flops_swapped $swapped" \
  "stage_seconds [expr {[clock seconds] - $stage_start}]"]
flow_save_stage $results 1_floorplan
