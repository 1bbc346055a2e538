set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
# LVT is read first, so it sets the units and gives every flop and clock gate. SLVT follows
# for late paths, and the register-file macros come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which is swapped for SDFH after the
# floorplan. The xp and x1p sizes follow the platform's own list, and SLVT is kept off the
# sequential cells.
set_dont_use {
  DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# A level may keep modules so that its layout can fence units by name. The netlist stays flat,
# and every cell name then starts with the path of its kept module.
set kept_modules $::env(SYNTH_KEEP_HIERARCHY)
if {$kept_modules ne {}} {
  set_keep_hierarchy {*}$kept_modules
}

# DESIGN
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$::env(SYNTH_RTL)
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the depth of the clock
# tree must not be charged to port paths. A zero latency makes synthesis time them that way.
set_clock_latency 0 [all_clocks]

# ECO spare bits are constant in the base revision and must survive to the layout.
set spare_registers {}
foreach register [all_registers -cells] {
  if {[regexp {(^|[./])spare_} [get_full_name $register]]} {
    lappend spare_registers $register
  }
}
if {[llength $spare_registers] == 0} {
  error "no register named spare_* in $top"
}
set_dont_touch $spare_registers

# Instances of these modules keep the form of their logic. A reset synchronizer's test_mode
# multiplexer that synthesis folds into other gates can keep a redundant path from the reset
# pin, which case analysis on test_mode no longer cuts.
foreach module $::env(SYNTH_DONT_TOUCH_MODULES) {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {[llength $instances] == 0} {
    error "no instance of $module to keep"
  }
  puts "keeping the logic of [llength $instances] instances of $module"
  set_dont_touch $instances
}

# The clock gates are instantiated, and one whose enable is constant must stay as well. Gates
# inside kept modules are found by a hierarchical search.
set clock_gates [concat [get_cells -quiet {u_icg *.u_icg}] [get_cells -hierarchical -quiet u_icg]]
if {[llength $clock_gates] > 0} {
  puts "keeping [llength $clock_gates] instantiated clock gates"
  set_dont_touch $clock_gates
}

# BUILD
synthesize -stages $out_dir/stages -removed $out_dir/removed.tsv

if {$kept_modules ne {}} {
  write_netlist -flat -paths $out_dir/$top.v
} else {
  write_netlist $out_dir/$top.v
}
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt

# CELL COUNTS
set counts [dict create cells 0 flops 0 gates 0 macros 0 blocks 0 slvt 0 buffers 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeregfile_* $master]} {
    dict incr counts macros
  } elseif {[lsearch -exact $::env(SYNTH_BLACKBOX) $master] >= 0} {
    dict incr counts blocks
    continue
  } else {
    dict incr counts cells
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts gates }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
    if {[string match BUF* $master] || [string match INV* $master]} { dict incr counts buffers }
  }
  set area [expr {$area + [get_property $cell area]}]
}
set spare_flops 0
foreach register [all_registers -cells] {
  if {[regexp {(^|[./])spare_} [get_full_name $register]]} {
    incr spare_flops
  }
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]

set summary [open $out_dir/cells.txt w]
puts $summary [format "%-22s %s" level $top]
puts $summary [format "%-22s %d" "standard cells" [dict get $counts cells]]
puts $summary [format "%-22s %d" flip-flops [dict get $counts flops]]
puts $summary [format "%-22s %d" "clock gates" [dict get $counts gates]]
puts $summary [format "%-22s %d" "buffers and inverters" [dict get $counts buffers]]
puts $summary [format "%-22s %d (%.1f%%)" "slvt cells" [dict get $counts slvt] $slvt_share]
puts $summary [format "%-22s %d" "spare flip-flops" $spare_flops]
puts $summary [format "%-22s %d" "sram macros" [dict get $counts macros]]
puts $summary [format "%-22s %d" "hard blocks" [dict get $counts blocks]]
puts $summary [format "%-22s %.1f" "area um2" $area]
close $summary

# TARGET CHECKS
# SLVT may be at most 35% of the cells, and every spare flop must be kept.
if {$slvt_share > 35.0} {
  error [format "SLVT share %.1f%% is above 35%%" $slvt_share]
}
if {$spare_flops < [llength $spare_registers]} {
  error "[llength $spare_registers] spare registers in the RTL but $spare_flops spare flops in the netlist"
}
