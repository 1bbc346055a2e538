source $::env(TILE_FLOW)/setup.tcl
load_design 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Rails and M5/M6 straps feed the bands; the banks obstruct M1 to M6, so those stop at their
# edges. M7 to M9 run over the whole tile, and M8/M9 form the mesh under the bumps. With M5
# and M6 straps every 5.4 um, the project's static drop estimate of the first routed tile
# (make ir-tile) read 2.45% on VDD and 2.79% on VSS against 2%, at the rails of the control
# logic above the banks and of the north band; the straps now stand every 2.7 um, as the
# bank's M6 straps do.
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tile -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid tile -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# The default via arrays above M6 break the kit's cut spacing, so the cut pitch is set.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The banks are joined from the tile's M7 straps down to their own M6 straps, and the SRAMs
# from the M5 straps down to their M4 pins.
define_pdn_grid -name bank -macro -cells amu_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

flow_save_stage $results 2_pdn
