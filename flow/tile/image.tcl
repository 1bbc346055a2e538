set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(TILE_BANK_LEF)
set stage $::env(TILE_IMAGE_STAGE)
read_def $::env(TILE_RESULTS)/$stage.def

# VIEW
# Cells, macros and pins on their own show the bands; the supply grid would hide them. A routed
# stage shows its signal wires on M4 to M7 as well.
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
if {$stage eq "final"} {
  foreach kind {Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible true
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -resolution 0.25 $::env(TILE_IMAGE)
exit
