set load_stage final
set multi_corner 1
set ::clock_tree_built 1
source flow/bank/setup.tcl
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The repair works on the sign-off extraction of the routed bank, one file a corner.
set spef_dir $::env(PNR_ECO_SPEF)
foreach eco_corner $timing_corners {
  set spef [lindex [glob -nocomplain $spef_dir/*$eco_corner*.spef $spef_dir/*[string tolower $eco_corner]*.spef] 0]
  if {$spef eq ""} {
    error "no parasitics of corner $eco_corner in $spef_dir"
  }
  read_spef -corner $eco_corner $spef
}
flow_report_corners $reports/eco_before.txt $timing_corners

# Pins and places of every net before the change, to find the nets it touches
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# REPAIR
remove_fillers
set before [eco_net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# Nets whose pins were added, removed, moved or resized lose their wires and are routed again.
set touched 0
dict for {name pins} [eco_net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1

# FILL
filler_placement $filler_cells
check_placement
global_connect

foreach stage {final} {
  foreach suffix {odb def v} {
    file copy -force $results/$stage.$suffix $results/${stage}_before_eco.$suffix
  }
}
flow_save_stage $results final
write_verilog $results/final.v

flow_extract $rcx_rules $results/final.spef $timing_corners
flow_report_corners $reports/eco_corners.txt $timing_corners
flow_report_timing $reports/eco_timing.txt 10
flow_write_lines $reports/eco.txt [list "nets_rerouted $touched" \
  "stage_seconds [expr {[clock seconds] - $stage_start}]"]
