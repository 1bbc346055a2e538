source $::env(TILE_FLOW)/setup.tcl
load_design 2_pdn

set block [ord::get_db_block]

# FIRST PLACEMENT
# A quick placement gives the flop locations that the chains are ordered by.
global_placement -density 0.4 -skip_io

# CLOCK DOMAINS
source $::env(TILE_FLOW)/scan_trace.tcl

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    error "register [$inst getName] is clocked from '$root', not from clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# CHAIN ORDER
# The top's last chain takes the pclk registers of the APB block and the others the core
# registers. In function the scan ports carry the port budget, and the SI pins are timed too,
# so the first and last flops of a chain must stand near its south edge pins. Each core chain
# therefore starts up a slice of a pass stage column above its ports, takes one vertical stripe
# of the other registers, west to east, north in the west half of the stripe and back south in
# the east half, and ends down the rest of its column slice. The lower half of the core chains
# use the west column and the upper half the east one.
set limit 900
lassign [scan_chain_split] west_chains east_chains apb_chain
set core_chain_list [concat $west_chains $east_chains]
set core_chains [llength $core_chain_list]
set column_chains [dict create pass_column_west $west_chains pass_column_east $east_chains]
set body {}
set columns [dict create pass_column_west {} pass_column_east {}]
foreach entry [dict get $domains clk] {
  set group [[lindex $entry 0] getGroup]
  if {$group ne "NULL" && [dict exists $columns [$group getName]]} {
    dict lappend columns [$group getName] $entry
  } else {
    lappend body $entry
  }
}
set core_count [llength [dict get $domains clk]]
if {$core_count > $core_chains * $limit} {
  error "$core_count core registers need [expr {int(ceil($core_count / double($limit)))}] chains of\
    $limit, and the top has $core_chains for them"
}
set apb_registers [dict get $domains pclk]
if {[llength $apb_registers] > $limit} {
  error "[llength $apb_registers] pclk registers do not fit one chain of $limit"
}

proc serpentine {registers} {
  set registers [lsort -integer -index 1 $registers]
  set half [expr {[llength $registers] / 2}]
  set north [lsort -integer -index 2 [lrange $registers 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $registers $half end]]
  return [concat $north $south]
}

# Splits registers into count slices of equal size by x, west first.
proc slices {registers count} {
  set registers [lsort -integer -index 1 $registers]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * [llength $registers] / $count}]
    set last [expr {($i + 1) * [llength $registers] / $count - 1}]
    lappend result [lrange $registers $first $last]
  }
  return $result
}

# A chain must not end on a synchronizer's first stage, whose output would then be a port
# that the crossing checks see as unsynchronized.
proc first_stage {entry} {
  return [regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [string map {\\ {}} [[lindex $entry 0] getName]]]
}

proc settle_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "a chain holds synchronizer first stages only"
}

set chains [dict create]
set stripes [slices $body $core_chains]
dict for {column members} $column_chains {
  set column_slices [slices [dict get $columns $column] [llength $members]]
  foreach chain $members column_slice $column_slices {
    lassign [slices $column_slice 2] head tail
    set head [lsort -integer -index 2 $head]
    set tail [lsort -integer -decreasing -index 2 $tail]
    set stripe [lindex $stripes [lsearch -exact $core_chain_list $chain]]
    dict set chains $chain [settle_end [concat $head [serpentine $stripe] $tail]]
  }
}
dict set chains $apb_chain [settle_end [serpentine $apb_registers]]
dict for {chain members} $chains {
  if {[llength $members] > $limit} {
    error "chain $chain of [llength $members] flops is over the limit of $limit"
  }
}

# STITCHING
# The RTL ties scan_out low. The tie and its buffers are taken off, and each port is driven
# by the QN of its chain's last flop.
proc remove_undriven_loads {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

set report [open $reports/scan_chains.txt w]
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_undriven_loads $tie_net
  $scan_out connect $net
  set domain [expr {$chain == $apb_chain ? "pclk" : "clk"}]
  set last [[lindex $members end 0] getName]
  puts $report "chain $chain domain $domain flops [llength $members] last $last"
}
close $report

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  error "$unstitched scan flops are on no chain"
}

flow_save_stage $results 3_1_scan
