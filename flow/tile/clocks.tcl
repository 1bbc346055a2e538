set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
set stage $::env(TILE_CLOCK_STAGE)
set corner [string tolower $::env(TILE_CORNER)]
load_design $stage
source [file dirname $::env(TILE_FLOW)]/scripts/clock_report.tcl
source $::env(TILE_FLOW)/clock_balance.tcl

# PARASITICS
# A routed stage is extracted, a globally routed one is estimated from its routes and an
# earlier one from the placement.
switch -glob $stage {
  6_route - final {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/clocks_${stage}_$corner.spef
    read_spef $results/clocks_${stage}_$corner.spef
  }
  5_groute {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# PORT REGISTERS
# Registers one level from the tile's ports, each clock on its own. The clock ports
# and the test controls, which are held in function, start no data path.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
    lappend inputs $port
  }
}
set port_pins [clock_report_clock_pins [concat [get_fanout -from $inputs -endpoints_only] \
  [get_fanin -to [all_outputs] -startpoints_only]]]

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  return [get_full_name [lindex $clocks 0]]
}

set groups [dict create]
foreach pin $port_pins {
  set cell [get_property [get_property $pin instance] ref_name]
  if {$cell eq "amu_bank" || [string match fakeregfile_* $cell]} continue
  dict lappend groups "port_registers_[clock_of $pin]" $pin
}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {$cell eq "amu_bank"} continue
  set kind [expr {[string match fakeregfile_* $cell] ? "srams" : "registers"}]
  dict lappend groups "all_${kind}_[clock_of $pin]" $pin
}

# The SRAMs take no port directly, so they are listed whole.
set lines [list "group\tcorner\tpins\tmean_ps\tmin_ps\tmax_ps\tspread_ps\tfrom_mean_ps"]
foreach group {port_registers_clk port_registers_pclk all_registers_clk all_srams_clk all_registers_pclk} {
  if {![dict exists $groups $group]} {
    error "no clock pins in group $group"
  }
  lassign [clock_report_spread [dict get $groups $group]] count mean low high worst
  lappend lines [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $group $corner $count $mean $low $high \
    [expr {$high - $low}] $worst]
}

# BANKS
lappend lines ""
lappend lines {*}[clock_bank_balance $corner]

# FURTHEST PORT REGISTERS
lassign [clock_report_spread [dict get $groups port_registers_clk]] count mean
set distances {}
foreach pin [dict get $groups port_registers_clk] {
  set arrival [get_property $pin arrival_max_rise]
  lappend distances [list [expr {abs($arrival - $mean)}] $arrival [get_full_name $pin]]
}
lappend lines ""
lappend lines "clk port registers furthest from the mean of [format %.1f $mean] ps"
foreach item [lrange [lsort -real -decreasing -index 0 $distances] 0 9] {
  lassign $item distance arrival name
  lappend lines [format "%.1f\t%.1f\t%s" $distance $arrival $name]
}
flow_write_lines $reports/clocks_${stage}_$corner.txt $lines
