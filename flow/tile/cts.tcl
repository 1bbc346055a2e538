source $::env(TILE_FLOW)/setup.tcl
load_design 3_2_place
set block [ord::get_db_block]
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/clock_balance.tcl
source [file dirname $::env(TILE_FLOW)]/scripts/clock_macros.tcl
source $::env(TILE_FLOW)/clock_srams.tcl
source $::env(TILE_FLOW)/clock_groups.tcl
source $::env(TILE_FLOW)/scan_trace.tcl
source $::env(TILE_FLOW)/scan_reorder.tcl

# SRAM CLOCK PINS
# The tree builder would put the ingress SRAMs on a macro tree of their own, clocked well
# ahead of the registers, so their clock pins leave the net for the build and are hung on the
# register tree after it.
set sram_pins [clock_detach_macro_pins {fakeregfile_64x64} {rclk wclk}]

# GATES ACROSS FENCES
set split_lines [clock_split_gates]
detailed_placement

# BANK CLOCK PINS
# The bank views carry the bank's insertion delay as clock tree path tables, but the tree
# builder left the banks' registers 44 to 169 ps ahead of the top registers that talk to them,
# and the banks apart from each other. The pins therefore leave the net for the build too.
set bank_pins [clock_detach_banks]

# CLOCK TREES
# clk enters at the middle of the south edge and pclk beside it. The tree is built for balance
# alone (-no_timing): skew that the builder spends on the data paths of the placement estimate
# does not hold on the routes, where the first routed tile came out with its registers 200 ps
# apart. Clock gates may be copied towards their registers, so that a gate's clock comes
# nearer to theirs. On the same placement this took the tree from 773-1,011 ps to 613-776 ps,
# setup at SS after the tree's repair from -200.1 to -95.2 ps, and setup after the global
# route's repair from -277.9 to -191.3 ps, with hold at FF from -115.5 to -4.1 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 20 -distance_between_buffers 60 \
  -no_timing -clone_clock_gates
join_fences
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets take their reference pin once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# GROUP BALANCE
set balance_rounds [clock_balance_branches clk 8.0 20.0 3 BUFx4_ASAP7_75t_L]
foreach line $balance_rounds {
  puts $line
}

# SRAMS ON THE TREE
set hung [clock_attach_srams $sram_pins clk BUFx12f_ASAP7_75t_L 40 0.3 25 3]
join_fences
detailed_placement
estimate_parasitics -placement

# BANK BALANCE
# Each bank is clocked through its own chain from the clock port, sized at the slow corner so
# that the bank's insertion delay ends at the mean of the top registers that talk to it.
clock_hang_banks $bank_pins clk BUFx4_ASAP7_75t_L 15.0

# SCAN ORDER
set scan_lines [scan_reorder_chains]
estimate_parasitics -placement
set balance_before [clock_bank_balance ss]
flow_report_corners $reports/cts_before_repair.txt {ss ff}

# REPAIR
# Setup is repaired at SS and hold at FF, with both corners loaded so that no hold buffer costs
# setup at the slow corner.
estimate_parasitics -placement
repair_design
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 2 -max_buffer_percent 30
join_fences
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
flow_report_corners $reports/cts_corners.txt {ss ff}
flow_report_timing $reports/cts_timing.txt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_design_rules.txt
set record [open $reports/cts_balance.txt w]
puts $record "clock gates copied"
puts $record [join $split_lines \n]
puts $record "gated groups and free registers"
puts $record [join $balance_rounds \n]
puts $record "before repair, ss"
puts $record [join $balance_before \n]
puts $record "after repair, ss"
puts $record [join [clock_bank_balance ss] \n]
puts $record "scan chains in clock order"
puts $record [join $scan_lines \n]
puts $record "SRAM clock pins hung on the register tree"
foreach item $hung {
  puts $record [join $item { }]
}
close $record

flow_save_stage $results 4_cts
