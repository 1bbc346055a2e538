set load_stage $::env(PNR_VIEW_STAGE)

# The views are timed without the driving cell of the slow library, whose
# delay would otherwise be counted into every arc from an input.
proc set_driving_cell {args} {}

if {$load_stage ni {1_floorplan 2_pdn 3_global_place 4_place}} {
  set ::clock_tree_built 1
}
source flow/bank/setup.tcl
set views $::env(PNR_VIEWS)
file mkdir $views

if {$load_stage in $routed_stages} {
  flow_extract $rcx_rules $views/${design}_$corner.spef {}
} else {
  estimate_parasitics -placement
}
flow_report_timing $views/reports/${design}_${corner}_timing.txt 3
write_timing_model -library_name amu_bank_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
