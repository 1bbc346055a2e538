set load_stage 4_place
set multi_corner 1
source flow/bank/setup.tcl
source flow/scripts/clock_macros.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops, so their clock pins leave the net for the build and are
# hung on the register tree after it. Each SRAM gets its own buffer, fed from
# an ungated leaf near it whose arrival brings the SRAM closest to the mean of
# the registers, so that its wire slows no register of that leaf.
set sram_pins [clock_detach_macro_pins $macro_cells $macro_clock_pins]

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# CONSTRAINTS WITH THE TREE
# The port budgets take their reference pin once the tree is built, and the
# SRAMs are hung by the arrivals of the built tree.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
set hung [clock_attach_macro_pins $sram_pins $clock_port $macro_clock_buffer {*}$macro_clock_search]
estimate_parasitics -placement
flow_report_corners $reports/5_cts_before_repair.txt $timing_corners

# REPAIR
repair_clock_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
flow_report_corners $reports/5_cts_corners.txt $timing_corners
flow_report_timing $reports/5_cts_timing.txt 10
report_clock_skew -digits 1 > $reports/5_cts_clock.txt
report_clock_latency -digits 1 >> $reports/5_cts_clock.txt
report_design_area > $reports/5_cts_area.txt
report_cell_usage >> $reports/5_cts_area.txt
set lines {}
foreach item $hung {
  lappend lines "sram_clock [join $item { }]"
}
lappend lines "stage_seconds [expr {[clock seconds] - $stage_start}]"
flow_write_lines $reports/5_cts.txt $lines
flow_save_stage $results 5_cts
