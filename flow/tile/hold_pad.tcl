# HOLD PADS ON THE ENDS THAT THE SIGN-OFF READ SHORT
# The sign-off times one corner a session and read hold at FF up to 10 ps worse than this flow,
# with both corners loaded, on a few ends that the flow read as met (+10 ps). Those ends are
# listed in TILE_HOLD_ENDS. Every path into such an end that the flow reads under the target
# below gets a buffer ahead of its first load pin, on that branch only. Padding the shortest
# branch alone left the next one short at sign-off. Paths above the target, such as the SRAM
# data into the request switch's bank registers, keep their delay.
set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_4_reroute
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/route_markers.tcl
source $::env(TILE_ECO_STEPS)
source $::env(TILE_FLOW)/eco_common.tcl
set stage_start [clock seconds]
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Target in ps at FF, and the most buffers on one branch. A pad that the flow read as 10 ps
# gained 5 ps at sign-off.
set target_ps 20
set pad_cell BUFx2_ASAP7_75t_L
set pad_limit 4

# LISTED ENDS
set ends {}
set channel [open $::env(TILE_HOLD_ENDS) r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {func shift}} {
    error "unparsed line of $::env(TILE_HOLD_ENDS): $line"
  }
  lassign $line mode end start
  if {[get_pins -quiet $end] eq ""} {
    error "end $end of $::env(TILE_HOLD_ENDS) is not in this layout"
  }
  dict lappend ends $mode [list $end $start]
}
close $channel

# SHIFT MODE
# As in the timing stage: scan_en and test_mode held high, the resets timed from their pins.
proc shift_mode {on} {
  if {$on} {
    unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
  } else {
    unset_input_delay -min -clock clk [get_ports rst_n]
    unset_input_delay -min -clock pclk [get_ports presetn]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {rst_n presetn}]
  }
}

proc start_objects {start} {
  if {[get_ports -quiet $start] ne ""} {
    return [get_ports $start]
  }
  return [get_pins $start]
}

# Hold path from start to end at FF, or {} where none is timed
proc hold_path {start end} {
  return [find_timing_paths -path_delay min -from [start_objects $start] -to [get_pins $end] \
    -corner ff -group_path_count 1]
}

# Hold paths into end at FF under the target, one for each branch
proc short_paths {end target_ps} {
  return [find_timing_paths -path_delay min -to [get_pins $end] -corner ff -group_path_count 64 \
    -endpoint_path_count 64 -unique_paths_to_endpoint -slack_max $target_ps]
}

# The first load pin on the path, where a pad delays this branch alone
proc branch_pin {path} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  error "no load pin on the hold path to [get_full_name [get_property $path endpoint]]"
}

proc slack_ps {path} {
  return [expr {[get_property $path slack] * 1.0}]
}

# One round: each branch short of the target into a listed end gets one more buffer
proc pad_round {ends target_ps pad_cell pad_limit counts_name} {
  upvar 1 $counts_name counts
  set added 0
  dict for {mode pairs} $ends {
    if {$mode eq "shift"} {
      shift_mode 1
    }
    foreach pair $pairs {
      lassign $pair end start
      if {[hold_path $start $end] eq ""} {
        error "no hold path from $start to $end in $mode"
      }
      set pins {}
      foreach path [short_paths $end $target_ps] {
        set pin [get_full_name [branch_pin $path]]
        if {$pin in $pins} {
          continue
        }
        lappend pins $pin
        if {[dict exists $counts $pin] && [dict get $counts $pin] >= $pad_limit} {
          continue
        }
        insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -buffer_name hold_pad \
          -net_name hold_pad
        dict incr counts $pin
        incr added
      }
    }
    if {$mode eq "shift"} {
      shift_mode 0
    }
  }
  return $added
}

proc end_lines {ends tag} {
  set lines {}
  dict for {mode pairs} $ends {
    if {$mode eq "shift"} {
      shift_mode 1
    }
    foreach pair $pairs {
      lassign $pair end start
      set path [find_timing_paths -path_delay min -to [get_pins $end] -corner ff -group_path_count 1]
      set setup [find_timing_paths -path_delay max -to [get_pins $end] -corner ss -group_path_count 1]
      lappend lines [format "%s %s %s hold_ff_ps %.1f setup_ss_ps %.1f" $tag $mode $end [slack_ps $path] \
        [slack_ps $setup]]
    }
    if {$mode eq "shift"} {
      shift_mode 0
    }
  }
  return $lines
}

flow_extract $rules $results/hold_pad_before.spef {ss ff}
set lines [end_lines $ends before]
set cells_before [llength [$block getInsts]]

# PADS IN ROUNDS
# Each round is routed and extracted before the next reads the ends again.
set counts {}
foreach round {1 2 3} {
  set added [pad_round $ends $target_ps $pad_cell $pad_limit counts]
  lappend lines "round${round}_pads $added"
  if {$added == 0} {
    break
  }
  lappend lines {*}[eco_route $reports/hold_pad_round$round round$round]
  flow_extract $rules $results/hold_pad_round$round.spef {ss ff}
  lappend lines {*}[end_lines $ends round$round]
}

flow_report_corners $reports/hold_pad_corners.txt {ss ff}
global_connect
lappend lines "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
lappend lines "stage_seconds [expr {[clock seconds] - $stage_start}]"
flow_write_lines $reports/hold_pad.txt $lines
flow_save_stage $results 6_5_hold
