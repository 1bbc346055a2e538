# The tree builder balances the branches of the tree against each other only coarsely. After
# the build, the registers of the south band, close to the clock entry, came about 120 ps ahead
# of those of the north band, while most gated groups of the north band stood within 8 ps of
# each other. Each branch whose registers are all early is therefore delayed as a whole by a
# chain of buffers in front of its driver, and a clock gate whose registers are all late by more
# than three times the tolerance is hung one level higher in the tree, once.

# Children of a net of the tree: {driver_input output_net} for each buffer or clock gate that
# it drives, and the register clock pins on it.
proc clock_children {net} {
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend children [list $iterm [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $iterm [[$inst findITerm GCLK] getNet]]
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  return [list $children $registers]
}

proc clock_pin_time {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Offsets of the register clock pins below a net from target: {count sum min max}.
proc clock_branch_offsets {net target cache_name} {
  upvar $cache_name cache
  set key [$net getName]
  if {[dict exists $cache $key]} {
    return [dict get $cache $key]
  }
  lassign [clock_children $net] children registers
  set count 0
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach iterm $registers {
    set offset [expr {[clock_pin_time $iterm] - $target}]
    incr count
    set sum [expr {$sum + $offset}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  foreach child $children {
    set output [lindex $child 1]
    if {$output eq "NULL"} continue
    lassign [clock_branch_offsets $output $target cache] child_count child_sum child_low child_high
    incr count $child_count
    set sum [expr {$sum + $child_sum}]
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  dict set cache $key [list $count $sum $low $high]
  return [list $count $sum $low $high]
}

# Puts a chain of count buffers between the net of pin and pin, at the pin.
proc clock_chain_before {name pin count buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  lassign [clock_iterm_centre $pin] x y
  set input [$pin getNet]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "${name}_$i"]
    set output [odb::dbNet_create $block "${name}_net_$i"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $pin disconnect
  $pin connect $input
}

# port: clock port; tolerance and stage: ps; passes: rounds. Runs at the slow corner with the
# clock propagated and the parasitics estimated, and returns one line a round. With wires
# global_routing, the design is globally routed: each round's new nets are routed
# incrementally and the parasitics are estimated on the routes; else on the placement.
proc clock_balance_branches {port tolerance stage passes buffer_cell {wires placement}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set lines {}
  set index 0
  set prefix [dict get {placement clock_balance global_routing clock_balance_gr} $wires]
  set raised_gates [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    if {$wires eq "global_routing"} {
      global_route -start_incremental
    }
    set times {}
    set nets [list $root]
    while {$nets ne {}} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      lassign [clock_children $net] children registers
      foreach iterm $registers {
        lappend times [clock_pin_time $iterm]
      }
      foreach child $children {
        if {[lindex $child 1] ne "NULL"} {
          lappend nets [lindex $child 1]
        }
      }
    }
    set times [lsort -real $times]
    if {$pass == 0} {
      set target [lindex $times [expr {[llength $times] / 2}]]
    }
    set spread [expr {[lindex $times end] - [lindex $times 0]}]

    # Top down, the first branch whose registers are all early gets a chain, and a clock gate
    # whose registers are all late moves up one level.
    set cache [dict create]
    set delayed 0
    set raised 0
    set pending [list [list $root {}]]
    while {$pending ne {}} {
      lassign [lindex $pending end] net pin
      set pending [lrange $pending 0 end-1]
      lassign [clock_branch_offsets $net $target cache] count sum low high
      if {$count == 0} continue
      set mean [expr {$sum / $count}]
      if {$pin ne {} && $high < -$tolerance} {
        set buffers [expr {int(-$mean / $stage)}]
        if {$buffers > 0} {
          clock_chain_before "${prefix}_$index" $pin $buffers $buffer_cell
          incr index
          incr delayed
          continue
        }
      }
      if {$pin ne {} && $low > 3 * $tolerance && [string match ICG* [[[$pin getInst] getMaster] getName]] &&
          ![dict exists $raised_gates [[$pin getInst] getName]]} {
        dict set raised_gates [[$pin getInst] getName] 1
        set driver [flow_net_driver [$pin getNet]]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          $pin disconnect
          $pin connect [[[$driver getInst] findITerm A] getNet]
          incr raised
          continue
        }
      }
      lassign [clock_children $net] children registers
      foreach child $children {
        if {[lindex $child 1] ne "NULL"} {
          lappend pending [list [lindex $child 1] [lindex $child 0]]
        }
      }
    }
    lappend lines [format "round %d target %.1f ps, registers %.1f to %.1f ps, %d branches delayed, %d gates raised" \
      $pass $target [lindex $times 0] [lindex $times end] $delayed $raised]
    if {$delayed != 0 || $raised != 0} {
      join_fences
      detailed_placement
    }
    if {$wires eq "global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics -$wires
    if {$delayed == 0 && $raised == 0} break
  }
  return $lines
}

# A clock gate whose registers stand in several fences gets a copy for each fence but the one
# that holds most of them, and the copy drives the registers in that fence. The one-bit port registers of the
# response switch share one gate across the four port columns, and its tree reached them
# 110 ps apart. Runs before the tree is built.
proc clock_split_gates {} {
  set block [ord::get_db_block]
  set lines {}
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set fences [dict create]
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set group [[$iterm getInst] getGroup]
      set name [expr {$group eq "NULL" ? "" : [$group getName]}]
      dict lappend fences $name $iterm
    }
    if {[dict size $fences] < 2} continue
    set largest ""
    dict for {name pins} $fences {
      if {$largest eq "" || [llength $pins] > [llength [dict get $fences $largest]]} {
        set largest $name
      }
    }
    set copy 0
    dict for {name pins} $fences {
      if {$name eq $largest} continue
      set clone [odb::dbInst_create $block $master "[$gate getName]_$name"]
      foreach mterm [$master getMTerms] {
        if {[flow_is_supply $mterm] || [$mterm getName] eq "GCLK"} continue
        set net [[$gate findITerm [$mterm getName]] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm [$mterm getName]] connect $net
        }
      }
      set clock [odb::dbNet_create $block "[$output getName]_$name"]
      $clock setSigType CLOCK
      [$clone findITerm GCLK] connect $clock
      set x 0
      set y 0
      foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $iterm disconnect
        $iterm connect $clock
      }
      # The copy stays in the gate's own fence, where its enable logic is, at the point
      # nearest its registers.
      $clone setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $clone setPlacementStatus PLACED
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $clone
      }
      incr copy
    }
    lappend lines "[$gate getName] copied $copy times for [join [dict keys $fences] {, }]"
  }
  return $lines
}
