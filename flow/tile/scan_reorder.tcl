# After the clock tree, the flops of each chain that hang on one clock net are put next to each
# other, so that a scan path leaves its clock net only where the chain passes to the next one.
# Ordered by place alone, the chains crossed from branch to branch of the gated tree at nearly
# every flop, and 9,000 scan inputs missed hold at FF. The flops in the
# pass stage columns at both ends of a core chain keep their places, since the chain's ports
# stand below them. Needs scan_trace.tcl, a propagated clock and estimated parasitics.

proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# Takes off buffers and inverters whose output drives nothing, until none is left.
proc scan_remove_dangling {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} {
        lappend found [list $inst NULL]
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        lappend found [list $inst $output]
      }
    }
    if {$found eq {}} break
    foreach item $found {
      lassign $item inst net
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

proc scan_reorder_chains {} {
  set block [ord::get_db_block]
  set lines {}
  foreach chain [top_scan_bits] {
    set flops [lreverse [trace_chain $chain]]

    # Column flops at the ends stay; the stripe between them is sorted.
    set head {}
    set tail {}
    set body $flops
    while {$body ne {} && [[lindex $body 0] getGroup] ne "NULL" &&
           [string match pass_column_* [[[lindex $body 0] getGroup] getName]]} {
      lappend head [lindex $body 0]
      set body [lrange $body 1 end]
    }
    while {$body ne {} && [[lindex $body end] getGroup] ne "NULL" &&
           [string match pass_column_* [[[lindex $body end] getGroup] getName]]} {
      set tail [linsert $tail 0 [lindex $body end]]
      set body [lrange $body 0 end-1]
    }
    # Flops on one clock net share their whole clock path, so they follow each other. The
    # nets go up the west half of the stripe and down the east half by their centres, as the
    # chain did before, so that it crosses no more wire than that.
    set leaves [dict create]
    foreach inst $body {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      set placed {}
      foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        lappend placed [list $inst $inst_x $inst_y]
      }
      set count [llength $members]
      lappend keyed [list [expr {$x / $count}] [expr {$y / $count}] [lsort -integer -index 2 $placed]]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set north [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
    set body {}
    foreach item $north {
      lappend body {*}[lmap entry [lindex $item 2] {lindex $entry 0}]
    }
    foreach item $south {
      lappend body {*}[lmap entry [lreverse [lindex $item 2]] {lindex $entry 0}]
    }
    set order [concat $head $body $tail]

    # A chain must not end on a synchronizer's first stage, so the last other flop moves to
    # the end.
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![regexp {(^|[./])stage1($|[^0-9A-Za-z_])} [string map {\\ {}} [[lindex $order $i] getName]]]} {
        break
      }
    }
    if {$i < 0} {
      error "chain $chain holds synchronizer first stages only"
    }
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [scan_output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $net
    lappend lines "chain $chain flops [llength $order] head [llength $head] tail [llength $tail]"
  }
  lappend lines "dangling buffers removed [scan_remove_dangling]"
  return $lines
}
