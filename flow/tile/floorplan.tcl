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
# The die follows the bank's LEF: four banks in a row, three channels and two edge margins
# across, and the height from the 1.6:1 aspect ratio.
set bank_master [$db findMaster amu_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set channel 12.0
set edge_margin 14.0
set south_band 48.0
set aspect 1.6

# A width on a 0.008 um step keeps the height on the 0.001 um manufacturing grid.
set die_width [flow_snap [expr {4 * $bank_width + 3 * $channel + 2 * $edge_margin}] 0.008]
set die_height [expr {$die_width / $aspect}]
set north_band [expr {$die_height - $south_band - $bank_height}]

# The crossbars need about 76 um of band and the SRAM row about 34 um.
if {$north_band < 110.0} {
  error "north band of [format %.3f $north_band] um is under the 110 um that the crossbars\
    and SRAM row need"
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

set sram_pairs {}
dict for {port names} $ingress_srams {
  set names [lsort -dictionary $names]
  set left_edge [lindex $bank_x $port]
  for {set pair 0} {$pair < 3} {incr pair} {
    set centre [expr {$left_edge + $bank_width * (2 * $pair + 1) / 6.0}]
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
# The bank channels and edge margins carry wires between the bands only, so they get no cells
# and no rows; rows there would hold only taps under the blockage.
set core [$block getCoreArea]
set bank_top [expr {$south_band + $bank_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($south_band * $dbu) && [$box yMin] < round($bank_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}
set channel_edges [list [um [$core xMin]]]
foreach x $bank_x {
  lappend channel_edges $x [expr {$x + $bank_width}]
}
lappend channel_edges [um [$core xMax]]
foreach {low high} $channel_edges {
  odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round($south_band * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round($bank_top * $dbu)}]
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

# PINS
source $::env(TILE_FLOW)/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# SCAN FLOPS
source $::env(TILE_FLOW)/scan_swap.tcl

# FLOORPLAN RECORD
set record [open $reports/floorplan.txt w]
puts $record "bank outline [format {%.3f x %.3f} $bank_width $bank_height] um"
puts $record "die width 4 x [format %.3f $bank_width] + 3 x $channel + 2 x $edge_margin = [format %.3f $die_width] um"
puts $record "die height [format %.3f $die_width] / $aspect = [format %.3f $die_height] um"
puts $record "aspect [format %.4f [expr {$die_width / $die_height}]]"
puts $record "south band $south_band um, banks [format %.3f $south_band] to [format %.3f $bank_top] um, north band [format %.3f $north_band] um"
puts $record "bank origins x [join [lmap x $bank_x {format %.3f $x}] { }] um"
set gaps {}
for {set index 1} {$index < 4} {incr index} {
  lappend gaps [format %.3f [expr {[lindex $bank_x $index] - [lindex $bank_x $index-1] - $bank_width}]]
}
puts $record "bank channels $gaps um, edge margins [format %.3f [lindex $bank_x 0]] and [format %.3f [expr {$die_width - [lindex $bank_x 3] - $bank_width}]] um"
puts $record "SRAM row y [format %.3f $sram_y] to [format %.3f [expr {$sram_y + $sram_height}]] um, pin channel $pin_channel um"
foreach {column low width count} $columns {
  puts $record "$column x [format %.3f $low] to [format %.3f [expr {$low + $width}]] um, $count instances"
}
close $record

flow_save_stage $results 1_floorplan
