# ECO ON THE ROUTED TILE
# One repair round on the routed database, on parasitics extracted from its own wires. The
# sign-off checks of the second routed tile found three kinds of fault that the stages before
# routing cannot see or do not repair:
# - ports that meet logic with no buffer between (ten APB and reset inputs, and the scan
#   outputs, which the chains' last flops drive straight);
# - slew over the limit at SS on nets that the clock tree stage changed after its electrical
#   repair (the test-enable pins of the copied clock gates) and on long wires into hold
#   buffers, which the global-route stage does not repair;
# - hold in shift mode from the reset inputs, which the function SDC leaves out, and a few
#   scan inputs in function mode.
# Only new and resized cells move, and only the nets whose pins changed are routed again.
set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_1_route
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/route_markers.tcl
source $::env(TILE_ECO_STEPS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set lines {}

# PARASITICS OF THE ROUTED WIRES
# The kit has one set of extraction rules, so both corners read the same file.
flow_extract $platform/rcx_patterns.rules $results/eco_before.spef {ss ff}
flow_report_corners $reports/eco_before.txt {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_design_rules.txt

proc eco_cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# The edits go into one session of the layout tool's own ECO command, which places the cells
# that changed and routes only the nets that changed. A first try with a plain incremental
# global route rerouted 6,570 nets for about 200 edits, and its detailed route went from
# 162,000 markers down to 33,000 and back up to 181,000 in eight iterations.
set cells_before [eco_cell_count]
eco_session_open

# PORT BUFFERS
# A signal port whose net reaches any pin other than a buffer's or an inverter's gets a buffer
# of its own beside the pin, between the port and the net: inputs drive the old net through it,
# outputs are driven from it. Clock and supply ports are left alone. (Taking inverters for
# logic, a first try buffered 714 ports, where the sign-off's port check names 47.)
proc eco_is_buffer {iterm} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
}

proc eco_port_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set core [$block getCoreArea]
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set needs 0
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock] && ![eco_is_buffer $iterm]} {
        set needs 1
      }
    }
    if {!$needs} {
      continue
    }
    # Place beside the pin, inside the core
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    # The port keeps its net, so that the net is still named after the port, and the cells move
    # to a new inner net behind the buffer.
    set inst [odb::dbInst_create $block $master "eco_port_[regsub -all {[\[\]]} $name _]"]
    set inner [odb::dbNet_create $block "eco_port_net_[regsub -all {[\[\]]} $name _]"]
    $inner setSigType SIGNAL
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $name
  }
  return $added
}

set buffered [eco_port_buffers BUFx4_ASAP7_75t_L]
lappend lines "port_buffers [llength $buffered]"
lappend lines "ports_buffered [join $buffered { }]"

# ELECTRICAL REPAIR
# repair_design cannot serve here: it judges slew on its own estimate of the wires, which on
# this tile found 6,371 slew misses and 13,293 long wires and added 30,000 cells, where the
# extraction finds about 150 pins over the limit. The misses are mended one net at a time
# instead, from the extracted report: long wires from weak drivers (scan flops, small
# inverters, 100 to 400 um) get a repeater half-way between the driver and each load over the
# limit, and
# nets with many loads (the copied clock gates' test enables) get one buffer for each group of
# loads that lie together. Clock nets are left to the tree.
source $::env(TILE_FLOW)/eco_common.tcl

lappend lines {*}[eco_fix_slew $reports/eco_before_design_rules.txt BUFx6f_ASAP7_75t_L 6]
set added [expr {[eco_cell_count] - $cells_before}]
lappend lines "cells_after_slew_repair $added"

# HOLD IN FUNCTION MODE
# Hold repair legalizes around its buffers and moved 3,625 cells in a first try (the SRAMs' tie
# cells among them), each a net to route again. The cells that stand are locked while it runs,
# so that only its own buffers find places.
set locked [eco_lock_standing]
# A margin just under zero pads no end that already meets: on this tile the padding for
# coupling resized a thousand cells, and every resized cell costs a route.
eco_hold_repair -0.5 2

# HOLD IN SHIFT MODE
# The shift SDC holds scan_en and test_mode high, and the resets then reach the registers
# straight from their pins; it gives rst_n and presetn input delays on their clocks and times
# their hold, which the function SDC leaves out at the synchronizers. Hold is repaired once more
# under those changes.
if {[info commands at_mean_arrival] eq ""} {
  error "the SDC's port budget helper at_mean_arrival is not loaded"
}
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
flow_report_corners $reports/eco_shift_before.txt {ss ff}
eco_hold_repair -0.5 2
flow_report_corners $reports/eco_shift.txt {ss ff}
unset_input_delay -min -clock clk [get_ports rst_n]
unset_input_delay -min -clock pclk [get_ports presetn]
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {rst_n presetn}]
eco_unlock $locked
lappend lines "cells_added [expr {[eco_cell_count] - $cells_before}]"

# PLACEMENT AND ROUTING OF THE EDITS
lappend lines {*}[eco_route $reports/eco_round1 round1]

# SECOND ROUND
# The first round's repeaters leave a few pins over the limit (19 of 155 at SS on the second
# tile, most of them inputs of hold buffers whose nets were only halved). A second round reads
# the extraction of the first round's wires, mends those the same way, repairs any hold that the
# new cells cost in function mode and routes again.
flow_extract $platform/rcx_patterns.rules $results/eco_round1.spef {ss ff}
flow_report_corners $reports/eco_round1.txt {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_round1_design_rules.txt
eco_session_open
foreach line [eco_fix_slew $reports/eco_round1_design_rules.txt BUFx6f_ASAP7_75t_L 6] {
  lappend lines "round2_$line"
}
set locked [eco_lock_standing]
eco_hold_repair -0.5 2
eco_unlock $locked
lappend lines {*}[eco_route $reports/eco_round2 round2]
lappend lines "cells_added_in_all [expr {[eco_cell_count] - $cells_before}]"

lappend lines "stage_seconds [expr {[clock seconds] - $stage_start}]"
flow_write_lines $reports/eco.txt $lines
flow_save_stage $results 6_2_eco
