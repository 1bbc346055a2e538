set load_stage 3_global_place
source flow/bank/setup.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the tile sees one
# known load and drive at each pin. Ports held by case analysis get theirs
# from the repair below.
buffer_ports -inputs -outputs

# REPAIR
# The scan enable is held by case analysis in the functional constraints, so
# its tree is only built with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
global_connect

# LEGAL PLACEMENT
detailed_placement
improve_placement

# The thinned areas under the SRAM channel mouths hold taps, which a legal
# placement may not leave under a blockage, so they end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
flow_report_timing $reports/4_place_timing.txt 10
report_design_area > $reports/4_place_area.txt
report_cell_usage >> $reports/4_place_area.txt
flow_save_stage $results 4_place

# CONGESTION
# A global route of the placed bank, which is not saved with it.
global_route -allow_congestion -verbose
flow_write_lines $reports/4_place.txt [list "stage_seconds [expr {[clock seconds] - $stage_start}]"]
