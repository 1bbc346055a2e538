set load_stage 7_route
set multi_corner 1
set ::clock_tree_built 1
source flow/bank/setup.tcl

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
check_placement
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
flow_save_stage $results final
write_verilog $results/final.v

# TIMING ON EXTRACTED WIRES
flow_extract $rcx_rules $results/final.spef $timing_corners
flow_report_corners $reports/final_corners.txt $timing_corners
flow_report_timing $reports/final_timing.txt 10
report_design_area > $reports/final_area.txt
report_cell_usage >> $reports/final_area.txt
flow_write_lines $reports/final.txt [list "stage_seconds [expr {[clock seconds] - $stage_start}]"]
