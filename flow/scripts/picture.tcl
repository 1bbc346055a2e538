source flow/lib/flow.tcl
source $::env(BLOCK_CONFIG)

foreach lef [flow_lef_files $platform $cell_flavors $macro_cells] {
  read_lef $lef
}
if {[info exists extra_lefs]} {
  foreach lef $extra_lefs {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# The supply straps and their pins are taken out of the copy in memory, so
# that the picture shows the cells and macros at the scale of the block.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -resolution 0.1 $::env(PICTURE_PNG)
