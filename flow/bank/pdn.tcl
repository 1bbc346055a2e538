set load_stage 1_floorplan
source flow/bank/setup.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_channel

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps run over the whole bank, SRAMs included, and end on M6, where
# they become the bank's supply pins for the tile's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across each macro, joined to the M5 straps
# that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

flow_write_lines $reports/2_pdn.txt [list \
  "taps [llength [flow_find_insts $tap_cell]]" \
  "stage_seconds [expr {[clock seconds] - $stage_start}]"]
flow_save_stage $results 2_pdn
