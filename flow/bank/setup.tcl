source flow/lib/flow.tcl
source flow/bank/config.tcl

set results $::env(PNR_RESULTS)
set reports $results/reports
set corner SS
if {[info exists ::env(PNR_CORNER)]} {
  set corner $::env(PNR_CORNER)
}
set stage_start [clock seconds]

# LIBRARIES AND DESIGN
if {$load_stage eq ""} {
  foreach lef [flow_lef_files $platform $cell_flavors $macro_cells] {
    read_lef $lef
  }
}
if {[info exists multi_corner] && $multi_corner} {
  flow_read_corners $platform $timing_corners $cell_flavors $macro_cells
} else {
  flow_read_liberty [flow_liberty_files $platform $corner $cell_flavors $macro_cells]
}
if {$load_stage eq ""} {
  read_verilog $::env(BANK_NETLIST)
  link_design $design
} else {
  read_db $results/$load_stage.odb
}

# CONSTRAINTS AND WIRES
read_sdc $::env(BANK_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
if {$load_stage ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
