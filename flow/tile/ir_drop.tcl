# STATIC IR DROP OF THE ROUTED TILE
# The project's own estimate of the tile's static drop, at the typical corner (0.7 V) on the
# extracted wires. Cell power comes from the timing libraries with the tool's default switching
# activity; each bank takes the power of its own whole sign-off run and each ingress SRAM the
# specification's macro power. Both supplies are fed over their top straps. The figures go to
# reports/ir_drop.txt, which the make rule holds against the limit.
set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design final
set corner [string tolower $::env(TILE_CORNER)]
read_spef -corner $corner $results/final_SS.spef

set supply_volts 0.7
set bank_watts [expr {$::env(TILE_BANK_POWER_MW) / 1000.0}]
set sram_watts [expr {$::env(TILE_SRAM_POWER_MW) / 1000.0}]
set banks [flow_find_insts amu_bank]
set srams [flow_find_insts fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $srams] != 24} {
  error "expected 4 banks and 24 ingress SRAMs, found [llength $banks] and [llength $srams]"
}
foreach inst $banks {
  set_pdnsim_inst_power -inst [$inst getName] -power $bank_watts -corner $corner
}
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts -corner $corner
}
report_power -corner $corner > $reports/ir_power.txt

set lines [list "corner $corner" "supply_volts $supply_volts" \
  "bank_power_mw $::env(TILE_BANK_POWER_MW)" "sram_power_mw $::env(TILE_SRAM_POWER_MW)"]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
  analyze_power_grid -net $net -corner $corner -source_type STRAPS \
    -voltage_file $reports/ir_${net}.csv -error_file $reports/ir_${net}_errors.txt
  # The worst drop is read back from the voltage file: the largest distance of a pin's
  # voltage from the supply's.
  set channel [open $reports/ir_${net}.csv r]
  gets $channel
  set worst 0.0
  set pins 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts_here [lindex $fields end]
    if {![string is double -strict $volts_here]} {
      error "unparsed line in $reports/ir_${net}.csv: $line"
    }
    set worst [expr {max($worst, abs($volts - $volts_here))}]
    incr pins
  }
  close $channel
  if {$pins == 0} {
    error "no pin voltages in $reports/ir_${net}.csv"
  }
  lappend lines "${net}_pins $pins" "${net}_worst_drop_mv [format %.3f [expr {1000 * $worst}]]" \
    "${net}_worst_drop_pct [format %.4f [expr {100 * $worst / $supply_volts}]]"
}
flow_write_lines $reports/ir_drop.txt $lines
