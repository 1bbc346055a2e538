set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 4_cts
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/route_layers.tcl
source $::env(TILE_FLOW)/clock_balance.tcl
source [file dirname $::env(TILE_FLOW)]/scripts/clock_macros.tcl
source $::env(TILE_FLOW)/clock_groups.tcl
source $::env(TILE_FLOW)/vt_recover.tcl
source $::env(TILE_FLOW)/grid.tcl

# RAIL ENDS
# The project's static drop estimate of the first routed tile read 2.45% on VDD and 2.79% on
# VSS against 2%, worst where rails run on past their last strap at the edges of rows beside
# the SRAMs and the banks. The grid is built again with short straps at those ends: on the
# first tile's tree the estimate fell from 2.04% and 2.23% to 1.24% and 1.09% (straps every
# 2.7 um gave 0.88% and 0.83%, but on a full layout they moved the placement, and its tree
# then missed hold on 6,679 ends). The grid is rebuilt here, after the tree, so that a change
# of the grid does not move the placement and the tree.
pdngen -ripup
pdngen -reset
tile_grid 5.4 1

# GLOBAL ROUTE
# Unlike the trial route after placement, this one must end without overflow.
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
flow_report_corners $reports/global_route_before_repair.txt {ss ff}

# CLOCK BALANCE ON THE ROUTES
# On the global routes the trunks of the tree to the north band are longer and slower than the
# estimate on the placement foretold: registers that stood within 120 ps of each other at SS
# spread over 280 ps, and hold at FF missed by up to 190 ps. The branches are balanced again on
# the routes, and the banks' chains are lengthened to follow the top registers.
set balance_lines [clock_balance_branches clk 8.0 20.0 3 BUFx4_ASAP7_75t_L global_routing]
set bank_lines [clock_extend_bank_chains BUFx4_ASAP7_75t_L 15.0 20.0 3]
flow_report_corners $reports/global_route_balanced.txt {ss ff}

# REPAIR
# repair_design is not run on the global routes: the first try here buffered 670,000 nets and
# asked for more than the rows hold, while the placement-based repair of the tree stage had
# left 40 slew and no capacitance violations. Repairs move cells, so the routes of the nets
# that they touch are redone at the end.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 2 -max_buffer_percent 30

# SLVT SHARE
# Cells with over 75 ps of setup slack at SS go back to LVT until the SLVT share is under 33%,
# two points inside the specification's 35%. On the second layout's global routes this took
# the share from 40.7% to 31.1% and left setup WNS unchanged and TNS 0.3% worse.
set vt_lines [vt_recover ss 33.0 {200 150 100 75 50} 2.0 2.0]
flow_write_lines $reports/global_route_vt.txt $vt_lines
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# REPORTS
estimate_parasitics -global_routing
flow_report_corners $reports/global_route_corners.txt {ss ff}
flow_report_timing $reports/global_route_timing.txt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_design_rules.txt
report_design_area > $reports/global_route_area.txt
set record [open $reports/global_route_balance.txt w]
puts $record [join $balance_lines \n]
puts $record [join $bank_lines \n]
puts $record [join [clock_bank_balance ss] \n]
close $record

flow_save_stage $results 5_groute
