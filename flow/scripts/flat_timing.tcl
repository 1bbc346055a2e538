source flow/lib/flow.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set path_count 10
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]

# The bank is read either as its routed netlist and parasitics (flat) or as its timing view.
set bank_liberty ""
if {[info exists ::env(FLAT_BANK_LIBERTY)]} {
  set bank_liberty $::env(FLAT_BANK_LIBERTY)
}
set session [expr {$bank_liberty eq "" ? "flat" : "views"}]

# INPUTS
proc require_file {label path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    puts stderr "flat timing: missing $label: '$path'"
    exit 1
  }
}

set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
require_file "tile netlist" $tile_netlist
require_file "constraints" $::env(FLAT_SDC)
# A placed tile has no parasitics of its own, and only the development switch lets it through.
if {!$development || $tile_spef ne ""} {
  require_file "tile parasitics" $tile_spef
}
if {$session eq "flat"} {
  set bank_netlist $::env(FLAT_BANK_NETLIST)
  set bank_spef $::env(FLAT_BANK_SPEF)
  require_file "bank netlist" $bank_netlist
  require_file "bank parasitics" $bank_spef
} else {
  set bank_netlist -
  set bank_spef -
  require_file "bank timing view" $bank_liberty
}

# LIBRARIES AND NETLISTS
# The first Liberty read sets the units, so the SDC's ps and fF are also set explicitly.
foreach file [flow_liberty_files $platform $corner {L SL} {fakeregfile_128x64 fakeregfile_64x64}] {
  read_liberty $file
}
if {$session eq "flat"} {
  read_verilog $bank_netlist
} else {
  read_liberty $bank_liberty
}
read_verilog $tile_netlist
link_design amu_tile

set banks {}
foreach cell [get_cells -quiet -filter "ref_name == amu_bank" *] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
if {[llength $banks] == 0} {
  puts stderr "flat timing: no amu_bank instance in $tile_netlist"
  exit 1
}

# PARASITICS
if {$tile_spef ne ""} {
  read_spef $tile_spef
}
if {$session eq "flat"} {
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
}

# CONSTRAINTS
set_cmd_units -time ps -capacitance fF

# A placed tile has no clock tree, so every clock stays ideal, the banks' own trees included. The
# tile alone then reads each bank's view the same way, because the view's clock tree arcs take the
# bank's insertion delay out of its ideal paths.
set ::clock_tree_built [expr {!$development}]
read_sdc $::env(FLAT_SDC)

# The SDC's port loads come after the first read, so the tile's parasitics are read again.
if {$tile_spef ne ""} {
  read_spef $tile_spef
}

# ANNOTATION
# Drivers without parasitics are split into loaded ones, which count, and unloaded ones
# (unused macro outputs, spare adder carries), which time nothing.
set annotation_file [file rootname $report].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set unannotated_top 0
set unannotated_bank 0
set unannotated_names {}
set unloaded 0
set partial 0
set section none
set channel [open $annotation_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    lappend unannotated_names $name
    continue
  }

  # A driver that cannot be found again counts as loaded. A pin without a net gives NULL.
  set loads 1
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  } elseif {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
  }
  if {$loads == 0} {
    incr unloaded
    continue
  }
  lappend unannotated_names $name
  if {[regexp {^([^/]+)/} $name -> owner] && $owner in $banks} {
    incr unannotated_bank
  } else {
    incr unannotated_top
  }
}
close $channel

# SUMMARY
proc owner {pin_name} {
  if {[regexp {^([^/]+)/} $pin_name -> prefix] && $prefix in $::banks} {
    return $prefix
  }
  return top
}

# The SDC's port delays count from this reference, which names a pin once the tree is built.
set port_reference -
if {[info exists core_clock]} {
  set port_reference {}
  foreach word $core_clock {
    if {[catch {get_full_name $word} name]} {
      set name $word
    }
    lappend port_reference $name
  }
}

set lines [list "session $session" "corner $corner" "mode $mode" "development $development" \
  "sdc $::env(FLAT_SDC)" "tile_netlist $tile_netlist" "tile_spef [expr {$tile_spef eq "" ? "-" : $tile_spef}]" \
  "bank_netlist $bank_netlist" "bank_spef $bank_spef" \
  "bank_liberty [expr {$bank_liberty eq "" ? "-" : $bank_liberty}]" "banks $banks" \
  "port_reference $port_reference" "unannotated_loaded_top $unannotated_top" \
  "unannotated_loaded_bank $unannotated_bank" "unannotated_unloaded $unloaded" \
  "partially_annotated $partial"]
foreach name [lrange $unannotated_names 0 19] {
  lappend lines "unannotated $name"
}
foreach {check side} {setup max hold min} {
  lappend lines [format "%s_wns_ps %.1f" $check [worst_slack -$side]]
  lappend lines [format "%s_tns_ps %.1f" $check [total_negative_slack -$side]]
  lappend lines [format "%s_violations %d" $check [sta::endpoint_violation_count $side]]
}

# BANK PORT CROSSINGS
# Inputs count the paths from the top into each bank, outputs those from the bank out. A view's
# inputs are path ends, so they are taken with -to.
set crossing_paths {}
foreach bank $banks {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $bank/*] {
    if {[lindex [split [get_full_name $pin] /] end] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {direction pins} [list in $inputs out $outputs] {
    set option [expr {$direction eq "in" && $session eq "views" ? "-to" : "-through"}]
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach timing_path [find_timing_paths $option $pins -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $timing_path slack] < [get_property $worst slack]} {
          set worst $timing_path
        }
      }
      if {$worst eq ""} {
        lappend lines "crossing $bank $direction $check none - -"
        continue
      }
      lappend crossing_paths $check $worst
      lappend lines [format "crossing %s %s %s %.1f %s %s" $bank $direction $check \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# WORST PATHS
foreach {check side} {setup max hold min} {
  # Each path group gives its own worst paths, so an endpoint can come twice.
  set listed {}
  foreach timing_path [find_timing_paths -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $timing_path startpoint]]
    set end [get_full_name [get_property $timing_path endpoint]]
    if {$end in $listed || [llength $listed] == $path_count} {
      continue
    }
    lappend listed $end
    lappend lines [format "path %s %.1f %s %s %s %s" $check [get_property $timing_path slack] \
      [owner $start] [owner $end] $start $end]
  }
}
lappend lines end
flow_write_lines $report $lines

# Full reports of the worst path overall and of the worst path across each bank's ports
set paths_file [file rootname $report].paths.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
foreach {check timing_path} $crossing_paths {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  report_checks -path_delay $side -from [get_property $timing_path startpoint] \
    -to [get_property $timing_path endpoint] -format full_clock_expanded -digits 1 >> $paths_file
}
