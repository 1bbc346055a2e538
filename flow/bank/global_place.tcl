set load_stage 2_pdn
source flow/bank/setup.tcl
source flow/scripts/scan_stitch.tcl

# FIRST PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
set scan_chains [flow_bus_width $scan_in_port]
if {$scan_chains == 0 || $scan_chains != [flow_bus_width $scan_out_port]} {
  error "scan ports $scan_in_port and $scan_out_port differ in width or are missing"
}
set chains [scan_stitch_chains $scan_chains $scan_max_flops $scan_in_port $scan_out_port \
  $scan_first_bit $scan_sync_pattern $scan_buffer_cell $results/scan_chains.tsv]
global_connect

set lines {}
foreach chain $chains {
  lassign $chain index domain length
  lappend lines "chain $index domain $domain flops $length"
}
lappend lines "stage_seconds [expr {[clock seconds] - $stage_start}]"
flow_write_lines $reports/3_global_place.txt $lines
flow_save_stage $results 3_global_place
