source $::env(TILE_FLOW)/setup.tcl
load_design 1_floorplan
source $::env(TILE_FLOW)/grid.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# TILE GRID
# M5 and M6 straps every 5.4 um. The short straps that feed the ends of the rails are added
# after the clock tree (global_route.tcl).
tile_grid 5.4 0

flow_save_stage $results 2_pdn
