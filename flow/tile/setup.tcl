source [file dirname $::env(TILE_FLOW)]/lib/flow.tcl

set platform $::env(PLATFORM_DIR)
set results $::env(TILE_RESULTS)
set reports $results/reports
set_thread_count $::env(TILE_THREADS)

# TECHNOLOGY AND CELLS
# Synthesis maps to LVT and SLVT, and repair keeps to the same two.
set cell_flavors {L SL}
set macro_cells {fakeregfile_64x64}
foreach lef [flow_lef_files $platform $cell_flavors $macro_cells] {
  read_lef $lef
}
read_lef $::env(TILE_BANK_LEF)

# LIBERTY, SLOW CORNER FIRST
# Repair loads both corners. A report of one corner loads that corner alone, as sign-off does,
# so that no arrival or view of the other corner enters it.
set corner_tags {ss SS ff FF}
if {[info exists ::env(TILE_CORNER)]} {
  set corner_tags [list [string tolower $::env(TILE_CORNER)] [string toupper $::env(TILE_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  foreach file [flow_liberty_files $platform $tag $cell_flavors $macro_cells] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $::env(TILE_BANK_LIB_$tag)
}

# CELLS KEPT OUT OF REPAIR
# Scan flops and clock gates are placed by the flow itself, never by sizing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# DESIGN
proc load_design {stage} {
  global results
  if {$stage eq "netlist"} {
    read_verilog $::env(TILE_NETLIST)
    link_design amu_tile
  } else {
    read_db $results/$stage.odb
  }
  read_sdc $::env(TILE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock nets are estimated on M5, which the tree uses, instead of the platform's average.
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which the grid analysis refuses.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # M1 carries the cell pins and rails, so signals route from M2 up to the tile's limit of M7.
  if {$stage ne "netlist"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}
