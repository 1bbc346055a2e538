# TILE POWER GRID
# Rails and M5/M6 straps feed the bands; the banks obstruct M1 to M6, so those stop at their
# edges. M7 to M9 run over the whole tile, and M8/M9 form the mesh under the bumps. The banks
# are joined from the tile's M7 straps down to their own M6 straps, and the SRAMs from the M5
# straps down to their M4 pins.
# strap_pitch: pitch of the M5 and M6 straps in um; feed_rail_ends: 1 to add short straps where
# a rail runs on past its last strap.
proc tile_grid {strap_pitch feed_rail_ends} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name tile -voltage_domains CORE -pins M9
  add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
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

  define_pdn_grid -name bank -macro -cells amu_bank -voltage_domains CORE
  add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1 1 1 1}
  add_pdn_connect -grid sram -layers {M4 M5}

  if {$feed_rail_ends} {
    pdngen -feed_rail_ends
  } else {
    pdngen
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
