# CLOCK REPAIR ON THE ROUTED TILE
# The sign-off's clock check of the fourth routed tile found two misses.
# - Port skew: the register of rsp0_valid, u_response_switch.output_valid[0], was clocked
#   116 ps after the mean of the clk port registers at SS, against 41.65 ps. It is the only
#   register behind the response switch's u_gate_valid. Its gated clock runs about 230 um from
#   the gate through the buffer that the timing stage put half-way for slew, and then through
#   four buffers of the tree builder beside the register, each with one load (about 80 ps).
# - Clock slew: two register clock pins on one leaf of the request switch read 61 ps at TT
#   against 60 ps, behind a BUFx8 with nine loads.
# This stage
# - takes each chain of the tree builder's buffers with one load each off the clock path of a
#   clk port register that is later than the aim below, hangs the register on the chain's
#   input, and sizes up the clock gate of such a register where that register is its only load;
# - sizes up the driver of each leaf whose register clock pins read over the slew aim at SS;
# and then routes the changed nets. Each edit only brings clock edges earlier on the branch
# that it touches.
set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_5_hold
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/route_markers.tcl
source $::env(TILE_ECO_STEPS)
source $::env(TILE_FLOW)/eco_common.tcl
source [file dirname $::env(TILE_FLOW)]/scripts/clock_report.tcl
set stage_start [clock seconds]
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Aims in ps at SS. The sign-off allows 41.65 ps from the mean (5% of the period) and read the
# late register 4 ps further out than this flow. Its slew limit of 60 ps holds at TT, where the
# leaf's pins read 0.81 times their slew at SS.
set late_aim_ps 30
set slew_aim_ps 68
set gate_sizes {ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# PORT REGISTERS OF CLK
# As in the clock report (clocks.tcl): the registers one level from the tile's ports, without
# the clock ports and the held test controls.
proc clk_port_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach pin [clock_report_clock_pins [concat [get_fanout -from $inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell eq "amu_bank" || [string match fakeregfile_* $cell]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} continue
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "no clk port registers found"
  }
  return $pins
}

proc arrival_ps {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread_line {tag pins} {
  lassign [clock_report_spread $pins] count mean low high worst
  return [format "%s_port_registers %d mean_ps %.1f min_ps %.1f max_ps %.1f from_mean_ps %.1f" \
    $tag $count $mean $low $high $worst]
}

# Register clock pins over the slew aim, with their leaf nets
proc slow_clock_pins {aim} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $aim} {
      lappend found [list [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] $slew]
    }
  }
  return $found
}

proc slew_lines {tag aim} {
  set lines [list "${tag}_clock_pins_over_${aim}_ps [llength [slow_clock_pins $aim]]"]
  foreach item [slow_clock_pins $aim] {
    lassign $item pin net slew
    lappend lines [format "%s_slew_ps %.1f %s" $tag $slew $pin]
  }
  return $lines
}

flow_extract $rules $results/clock_eco_before.spef {ss ff}
flow_report_corners $reports/clock_eco_before.txt {ss ff}
set port_pins [clk_port_pins]
set lines [list [spread_line before $port_pins]]
lappend lines {*}[slew_lines before $slew_aim_ps]
set cells_before [llength [$block getInsts]]
lassign [clock_report_spread $port_pins] count mean

eco_session_open

# LATE PORT REGISTERS
# A chain is the run of the tree builder's buffers (clkbuf_*) above the register's clock pin in
# which each buffer drives one load. The register takes the chain's input net, and the chain's
# buffers and nets go.
set late {}
foreach pin $port_pins {
  set arrival [arrival_ps $pin]
  if {$arrival - $mean > $late_aim_ps} {
    lappend late [list [get_full_name $pin] $arrival]
  }
}
set removed 0
set gates_sized {}
foreach item $late {
  lassign $item name arrival
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "no clock pin $name in the database"
  }
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [flow_net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} break
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  lappend lines [format "late_register %s arrival_ps %.1f from_mean_ps %.1f chain_buffers %d" $name $arrival \
    [expr {$arrival - $mean}] [llength $chain]]
  if {[llength $chain] == 0} continue
  $iterm disconnect
  foreach inst $chain {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  $iterm connect $net

  # The gate of a register that is now its only load
  set driver [flow_net_driver $net]
  set loads [expr {[llength [$net getITerms]] - 1}]
  while {$driver ne "" && $loads == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set up [[[$driver getInst] findITerm A] getNet]
    if {[llength [$up getITerms]] != 2} break
    set driver [flow_net_driver $up]
  }
  if {$driver ne "" && [dict exists $gate_sizes [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set from [[$gate getMaster] getName]
    $gate swapMaster [[ord::get_db] findMaster [dict get $gate_sizes $from]]
    lappend gates_sized [$gate getName]
    lappend lines "gate_sized [$gate getName] $from [dict get $gate_sizes $from]"
  }
}
lappend lines "chain_buffers_removed $removed"

# SLOW LEAVES
set leaves {}
foreach item [slow_clock_pins $slew_aim_ps] {
  lassign $item pin net slew
  if {$net ni $leaves} {
    lappend leaves $net
  }
}
foreach name $leaves {
  set driver [flow_net_driver [$block findNet $name]]
  if {$driver eq ""} {
    error "slow clock net $name has no driving cell"
  }
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  if {![dict exists $leaf_sizes $from]} {
    error "the driver [$inst getName] of slow clock net $name is a $from, which has no larger step"
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $leaf_sizes $from]]
  lappend lines "leaf_sized [$inst getName] $from [dict get $leaf_sizes $from] net $name"
}

lappend lines {*}[eco_route $reports/clock_eco clock]
flow_extract $rules $results/clock_eco_after.spef {ss ff}
flow_report_corners $reports/clock_eco_after.txt {ss ff}
set port_pins [clk_port_pins]
lappend lines [spread_line after $port_pins]
foreach item $late {
  set name [lindex $item 0]
  lappend lines [format "after_register %s arrival_ps %.1f" $name [arrival_ps [get_pins $name]]]
}
lappend lines {*}[slew_lines after $slew_aim_ps]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_eco_design_rules.txt
global_connect

lappend lines "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
lappend lines "stage_seconds [expr {[clock seconds] - $stage_start}]"
flow_write_lines $reports/clock_eco.txt $lines
flow_save_stage $results 6_6_clock
